# LEF abstract of the kankan_corr die

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top_metal [$tech findLayer TopMetal2]
set dbu [$tech getDbUnitsPerMicron]

# Find the bond opening of every bond pad
# The opening is the lower 70 um square of the bond pad cell, and its neck
# runs on to the I/O cell.
set side [expr {round(70.0 * $dbu)}]
set openings {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bondpad_70x70"} {
    continue
  }
  set net [[$inst findITerm pad] getNet]
  if {$net eq "NULL"} {
    error "handoff lef: [$inst getName] is on no net"
  }
  set transform [$inst getTransform]
  set corners {}
  foreach {x y} [list 0 0 $side $side] {
    set point [odb::new_Point $x $y]
    $transform apply $point
    lappend corners [$point getX] [$point getY]
  }
  lassign $corners ax ay bx by
  lappend openings [list [$net getName] [$inst getName] \
    [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
}
puts "handoff lef: [llength $openings] bond pads"

# Give each port a pin on its bond openings
# The abstract shows the chip where it is bonded. A port whose pin lies
# elsewhere, such as on the pad cell, gets its openings added in this
# session only.
set added 0
foreach opening $openings {
  lassign $opening net_name inst_name x1 y1 x2 y2
  set bterms [[$block findNet $net_name] getBTerms]
  if {![llength $bterms]} {
    error "handoff lef: the net $net_name of $inst_name reaches no port"
  }
  set covered 0
  foreach bterm $bterms {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $top_metal && [$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
          set covered 1
        }
      }
    }
  }
  if {!$covered} {
    set bpin [odb::dbBPin_create [lindex $bterms 0]]
    odb::dbBox_create $bpin $top_metal $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
    incr added
  }
}
puts "handoff lef: $added bond openings added as pins"

# Write the abstract and the openings that it must show
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
set handle [open $::env(HANDOFF_OPENINGS) w]
set die [$block getDieArea]
puts $handle [format "die %.3f %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
foreach opening $openings {
  lassign $opening net_name inst_name x1 y1 x2 y2
  puts $handle [format "%s %s %.3f %.3f %.3f %.3f" $net_name $inst_name \
    [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]]
}
close $handle
puts "handoff lef: wrote $::env(HANDOFF_LEF)"
