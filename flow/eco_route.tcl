# Steps of a change on the routed kankan_corr database
# Extraction in a session of its own, legalization of the changed cells
# with every other cell locked, and unrouting of the changed cells' nets.
# These are the steps of the ECO rounds (flow/eco.tcl, which still holds
# its own copy of them), written as procedures for the steps after it.

# Extract the named database in a session of its own and read both corners
proc eco_read_extracted {name} {
  set out $::env(FLOW_OUT)
  exec env EXTRACT_ODB=$out/$name.odb EXTRACT_SPEF=$out/$name openroad -no_init -exit \
    -threads $::env(FLOW_THREADS) flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $out/${name}_$corner.spef
  }
}

# Note each cell's master, place and orientation before a change
proc eco_snapshot {} {
  set ::eco_before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::eco_before [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}

# Legalize the new and resized cells only
# Unchanged cells are locked, so that their wires stay as routed. Where a
# changed cell finds no free site with its neighbours locked, the cells
# within 20 um of each changed cell are unlocked and legalization runs
# again; a moved cell's nets are unrouted with those of the changed cells.
proc eco_legalize {} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::eco_before $name]
        && [lindex [dict get $::eco_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  join_fences
  if {[catch {detailed_placement} message]} {
    puts "eco: legalization with locked neighbours failed ($message)"
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set reach [expr {round(20.0 * $dbu)}]
    set bucket [expr {2 * $reach}]
    set grid [dict create]
    foreach inst $locked {
      lassign [$inst getLocation] x y
      dict lappend grid "[expr {$x / $bucket}],[expr {$y / $bucket}]" $inst
    }
    set freed 0
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
        continue
      }
      lassign [$inst getLocation] x y
      set column [expr {$x / $bucket}]
      set row [expr {$y / $bucket}]
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set key "[expr {$column + $dx}],[expr {$row + $dy}]"
          if {![dict exists $grid $key]} {
            continue
          }
          foreach neighbour [dict get $grid $key] {
            lassign [$neighbour getLocation] nx ny
            if {abs($nx - $x) <= $reach && abs($ny - $y) <= $reach
                && [$neighbour getPlacementStatus] eq "LOCKED"} {
              $neighbour setPlacementStatus PLACED
              incr freed
            }
          }
        }
      }
    }
    puts "eco: unlocked $freed cells near the new and resized cells"
    detailed_placement
  }
  eco_revert_far_moves $::eco_before $locked
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Put back the resized cells that legalization moved far
# With every unchanged neighbour locked, a resized cell in a full strip is
# legalized wherever a site is free. In the drivers stage on the routed
# database of a clean clone at 67c5535, a mux2_1 on the worst setup path
# (state1's read data into the check bits), sized to mux2_2, found no site
# in the strip between state0 and state1 and moved 146 um; its rerouted
# output went from 0.21 to 0.68 pF and setup from -0.308 to -0.774 ns.
# A cell whose master changed and that moved more than ECO_MAX_MOVE um
# (default 30) gets its old master, place and orientation back, and is
# locked there while the others are legalized again. New cells stay where
# legalization put them. Arguments: the snapshot dictionary of name to
# master, location and orientation, and the list of locked cells, which
# the caller unlocks.
proc eco_revert_far_moves {before locked} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set limit [expr {[info exists ::env(ECO_MAX_MOVE)] ? $::env(ECO_MAX_MOVE) : 30.0}]
  set reach [expr {round($limit * $dbu)}]
  set reverted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [dict get $before $name] master location orient
    if {[[$inst getMaster] getName] eq $master} {
      continue
    }
    lassign [$inst getLocation] x y
    lassign $location x0 y0
    if {abs($x - $x0) + abs($y - $y0) <= $reach} {
      continue
    }
    puts [format "eco: %s moved %.1f um as %s, put back as %s" $name \
      [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}] [[$inst getMaster] getName] $master]
    replace_cell $name $master
    $inst setOrient $orient
    $inst setLocation $x0 $y0
    $inst setPlacementStatus LOCKED
    lappend ::eco_reverted $inst
    incr reverted
  }
  puts "eco: $reverted resized cells moved over $limit um and put back"
  if {$reverted} {
    if {[catch {detailed_placement} message]} {
      puts "eco: legalization around the cells put back failed ($message), they are freed"
      foreach inst $::eco_reverted {
        $inst setPlacementStatus PLACED
      }
      detailed_placement
    }
    foreach inst $::eco_reverted {
      $inst setPlacementStatus PLACED
    }
  }
  set ::eco_reverted {}
  return $reverted
}
set ::eco_reverted {}

# Unroute every net of a new, resized or moved cell and return their count
# The router then routes these nets afresh and keeps every other wire.
proc eco_unroute {} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $::eco_before $name] && [dict get $::eco_before $name] eq $now} {
      continue
    }
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $nets] nets unrouted"
  return [dict size $nets]
}
