# Chip ports on the bond pads

# Put each signal port on its bond pad's metal and list the bond pads
# place_bondpad draws every port on the bond pad's TopMetal2, but signals
# must stay on Metal1 to Metal5, ports included. Each signal port therefore
# takes the bond pad's rectangle on the given layer that lies over the I/O
# cell's pad pin, which is on the pad net and carries the port's label into
# the GDS. Supply ports keep their TopMetal2, where the grid is fed. The
# bond pad's square is the lower part of its cell, below the neck, as
# flow/bondpad_lef.py draws it, so its centre is taken from the master.
proc place_ports_on_bond_pads {layer_name report} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "ports: no layer $layer_name"
  }

  # Find the bond pads and the I/O cells
  set bond_pads {}
  set pad_cells {}
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type eq "COVER"} {
      lappend bond_pads $inst
    } elseif {[string match PAD* $type] && $type ne "PAD_SPACER"} {
      lappend pad_cells $inst
    }
  }
  if {![llength $bond_pads]} {
    error "ports: the design has no bond pads"
  }

  # Pair each bond pad with the I/O cell under its neck
  set rows {}
  set moved 0
  set die [$block getDieArea]
  foreach bond $bond_pads {
    set bond_box [$bond getBBox]
    set pad_cell NULL
    foreach inst $pad_cells {
      set box [$inst getBBox]
      if {[$box xMin] < [$bond_box xMax] && [$box xMax] > [$bond_box xMin] \
            && [$box yMin] < [$bond_box yMax] && [$box yMax] > [$bond_box yMin]} {
        set pad_cell $inst
      }
    }
    if {$pad_cell eq "NULL"} {
      error "ports: bond pad [$bond getName] lies over no I/O cell"
    }
    set net [[$bond findITerm pad] getNet]
    set pad_pin [$pad_cell findITerm pad]
    if {$net eq "NULL" || ($pad_pin ne "NULL" && [$pad_pin getNet] ne $net)} {
      error "ports: bond pad [$bond getName] is not on the net of [$pad_cell getName]/pad"
    }

    # Find the bond pad's centre
    set width [[$bond getMaster] getWidth]
    set centre [odb::new_Point [expr {$width / 2}] [expr {$width / 2}]]
    [$bond getTransform] apply $centre
    set x [expr {[$centre getX] / double($dbu)}]
    set y [expr {[$centre getY] / double($dbu)}]

    # Move a signal port to the bond pad's rectangle over the pad pin
    set ports [$net getBTerms]
    if {[$net getSigType] ni {POWER GROUND}} {
      if {[llength $ports] != 1 || $pad_pin eq "NULL"} {
        error "ports: net [$net getName] of bond pad [$bond getName] has [llength $ports] ports and pad pin $pad_pin"
      }
      set pins {}
      foreach shape [$pad_pin getGeometries] {
        lassign $shape shape_layer rect
        if {$shape_layer eq $layer} {
          lappend pins $rect
        }
      }
      set target {}
      foreach shape [[$bond findITerm pad] getGeometries] {
        lassign $shape shape_layer rect
        if {$shape_layer ne $layer} {
          continue
        }
        foreach pin $pins {
          if {[$rect xMin] < [$pin xMax] && [$rect xMax] > [$pin xMin] && [$rect yMin] < [$pin yMax] && [$rect yMax] > [$pin yMin]} {
            set target [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
          }
        }
      }
      if {![llength $target]} {
        error "ports: bond pad [$bond getName] has no $layer_name over the pad pin of [$pad_cell getName]"
      }
      set port [lindex $ports 0]
      foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
      }
      set pin [odb::dbBPin_create $port]
      odb::dbBox_create $pin $layer {*}$target
      $pin setPlacementStatus FIRM
      incr moved
      puts [format "ports: %s on %s at %.2f %.2f to %.2f %.2f um" [$port getName] $layer_name \
        {*}[lmap value $target {expr {$value / double($dbu)}}]]
    }

    # Name the layer of the port pin on this bond pad
    set port_layer none
    foreach port $ports {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          if {[$box xMin] >= [$bond_box xMin] && [$box xMax] <= [$bond_box xMax] \
                && [$box yMin] >= [$bond_box yMin] && [$box yMax] <= [$bond_box yMax]} {
            set port_layer [[$box getTechLayer] getName]
          }
        }
      }
    }
    lappend rows [list [$bond getName] [$pad_cell getName] [$net getName] $port_layer $x $y]
  }

  # Write the bond pads by side and position
  set sides {}
  foreach row $rows {
    lassign $row - - - - x y
    set edges [list [expr {$x - [$die xMin] / double($dbu)}] west [expr {[$die xMax] / double($dbu) - $x}] east \
                 [expr {$y - [$die yMin] / double($dbu)}] south [expr {[$die yMax] / double($dbu) - $y}] north]
    set side [lindex [lsort -real -stride 2 -index 0 $edges] 1]
    set position [expr {$side in {west east} ? $y : $x}]
    lappend sides [list $side $position {*}$row]
  }
  set handle [open $report w]
  puts $handle "# Bond pads of [$block getName], written by flow/ports.tcl"
  puts $handle "# West and east run from south to north, south and north from west to east."
  puts $handle [format "%-6s %-30s %-24s %-12s %-10s %10s %10s" side bond_pad pad_cell net port_layer x_um y_um]
  foreach side {west east south north} {
    foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $sides $side]] {
      lassign $row side - bond pad_cell net port_layer x y
      puts $handle [format "%-6s %-30s %-24s %-12s %-10s %10.3f %10.3f" $side $bond $pad_cell $net $port_layer $x $y]
    }
  }
  close $handle
  puts "ports: $moved signal ports on $layer_name, [llength $rows] bond pads listed in $report"
}
