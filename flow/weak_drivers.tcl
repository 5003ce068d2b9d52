# Weak logic outputs on paths near failing, for the global route and
# drivers stages
# A logic cell or flip-flop whose output slew exceeds a bound and whose
# setup slack is under a margin drives a wire too long for it. The cell
# takes the size of 2 where the library has it; otherwise a buf_8 placed at
# its output pin drives the net. Buffers and inverters are left to the
# callers' own rules, and clock gates, latches, delay cells and ties are
# left as they are.

# List the weak outputs: a list of pairs of an output pin (odb) and the
# larger master, or an empty master where a buffer is to be inserted.
# Nets named in the dictionary skip are left out.
proc weak_logic_outputs {slew_bound slack_bound skip} {
  set found {}
  set nets [dict create]
  foreach cell [get_cells -quiet -filter "ref_name =~ sg13g2_*" *] {
    set master [get_property $cell ref_name]
    if {[regexp {^sg13g2_(buf|inv|dly|tie|antenna|decap|fill|lgcp|slgcp|dl|sighold|ebufn|einvn)} $master]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[get_property $pin slew_max] <= $slew_bound || [get_property $pin slack_max] >= $slack_bound} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      if {$net eq "NULL" || [dict exists $skip [$net getName]] || [dict exists $nets [$net getName]]} {
        continue
      }
      dict set nets [$net getName] 1
      set larger [regsub {_1$} $master _2]
      if {$larger eq $master || [[ord::get_db] findMaster $larger] eq "NULL"} {
        set larger ""
      }
      lappend found [list $iterm $larger]
    }
  }
  return $found
}

# Give one output strength: the larger master, or a buf_8 at the pin that
# joins the driver's fence group. Returns "sized" or "buffered".
proc strengthen_output {iterm larger} {
  set inst [$iterm getInst]
  if {$larger ne ""} {
    replace_cell [$inst getName] $larger
    return sized
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set made [insert_buffer -net [[$iterm getNet] getName] -buffer_cell sg13g2_buf_8 \
    -location [list $x $y] -buffer_name drive_buffer -net_name drive_net]
  set buffer [sta::sta_to_db_inst $made]
  if {$buffer eq "NULL" || $buffer eq ""} {
    error "weak drivers: insert_buffer made no buffer on [[$iterm getNet] getName]"
  }
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group addInst $buffer
  }
  return buffered
}
