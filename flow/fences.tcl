# Memory wrapper fences

# Add the new cells of a wrapper and of its macro's pin paths to its group
# Repair, tie and hold cells join no group when they are made, so the
# legalizer may leave them far from the macro whose pins they serve. A free
# cell near the fence joins when repair named it inside the wrapper or when
# it shares a net with the macro, and a buffer when it shares one with a
# cell that joined so. A buffer or delay cell whose every signal net reaches
# the macro or a cell of the group joins too: hold repair puts delay cells
# between a wrapper's register and the buffers at the macro pin, and one such
# cell, left outside the state0 strip, stood 65.7 um from the pin edge in the
# trial layout at fb71453, over the specification's 60 um. Locked cells stay. A cell far from the fence stays
# where repair put it, even when named inside the wrapper: repair names the
# repeaters of a long net after its loads, and pulled into the fence such a
# repeater left the first part of the net unbuffered (0.54 pF and 3.7 ns
# on a net into the dump wrapper in the release run at commit c0cc3d9).
proc join_fences {{reach 60.0}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set reach [expr {round($reach * $dbu)}]
  set fences {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    set box [lindex [$region getBoundaries] 0]
    regexp {^(.*)_cells$} [$group getName] -> wrapper
    lappend fences [list $group $wrapper [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set joined 0
  set found 1
  set pass 0
  set anchors [dict create]
  while {$found && $pass < 4} {
    set found 0
    set added {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$inst getGroup] ne "NULL" || ![$master isCore] || [$master isFiller]
          || [$inst getPlacementStatus] ne "PLACED"} {
        continue
      }
      if {$pass > 0 && ![string match sg13g2_buf_* [$master getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      foreach fence $fences {
        lassign $fence group wrapper x1 y1 x2 y2
        if {$x < $x1 - $reach || $x > $x2 + $reach || $y < $y1 - $reach || $y > $y2 + $reach} {
          continue
        }
        if {$pass == 0 && [regexp "(^|\[./\])${wrapper}\[./\]" [$inst getName]]} {
          $group addInst $inst
          lappend added $inst
          incr joined
          incr found
          break
        }
        if {[fence_neighbour $inst $wrapper $anchors] || [fence_path_buffer $inst $group $wrapper $anchors]} {
          $group addInst $inst
          lappend added $inst
          incr joined
          incr found
          break
        }
      }
    }
    foreach inst $added {
      dict set anchors $inst 1
    }
    incr pass
  }
  puts "fences: $joined new cells joined a wrapper's group"
}

# Tell whether a cell shares a signal net with the macro or with a cell
# that joined before
proc fence_neighbour {inst wrapper anchors} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] > 64} {
      continue
    }
    foreach other $pins {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} {
        continue
      }
      if {[dict exists $anchors $neighbour]} {
        return 1
      }
      if {[[$neighbour getMaster] isBlock] && [regexp "(^|\[./\])${wrapper}\[./\]macro\$" [$neighbour getName]]} {
        return 1
      }
    }
  }
  return 0
}

# Tell whether a buffer or delay cell lies on a path inside a wrapper: every
# other pin on each of its signal nets belongs to the macro, to a member of
# the group or to a cell that joined before, so a repeater of a net that
# leaves the wrapper never joins
proc fence_path_buffer {inst group wrapper anchors} {
  if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
    return 0
  }
  set nets 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
      return 0
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} {
        continue
      }
      if {!([$neighbour getGroup] eq $group || [dict exists $anchors $neighbour]
          || ([[$neighbour getMaster] isBlock] && [regexp "(^|\[./\])${wrapper}\[./\]macro\$" [$neighbour getName]]))} {
        return 0
      }
    }
    incr nets
  }
  return [expr {$nets >= 2}]
}
