# Long routed signal nets: repeaters at their middle, and strength for the
# outputs over their capacitance limit, on the routed wires
# A strong driver does not help a net whose routed wire is long: the wire's
# own resistance sets the slew at its far pins. In the layout of 9bc42b9 the
# dump store's access_data[50] register stood above the right SRAM column
# and five of its loads below it. The column is flush with the core edge,
# so the route went round it through the core's middle, 4.0 mm long
# (0.69 pF, about 4 kohm), and the far pins read 2.62 ns of slew against
# the library's 2.51 ns, with the drivers stage's buf_8 at the register.
# The resizer reads a net's length from its pins, 0.9 mm there, and so
# never buffered it.
#
# long_net_split walks the routed wire of a net from its driver and gives
# the loads that lie beyond the middle of the path to its farthest load a
# buf_8 at that middle, so that each half of the wire carries half of the
# resistance. It returns the new buffer, or "" where the farthest load lies
# nearer than min_length along the wire, or the wire does not join the
# driver to every load.

# Read a net's routed wire as a graph of points
# The router writes a wire as short paths, many of them a single segment,
# and a branch may meet another segment between its ends. Points are
# joined where they share coordinates, whatever their layer, since a via
# adds no length, and each segment is cut at every point that lies on it.
# The points within one pin's shape are joined too, since the router may
# end two wires on a pin at different places.
# Each pin of the net goes on the wire at the nearest point of a segment.
# Returns {graph pins}: graph maps a point to its list of {neighbour
# length}, pins maps a pin to {point offset}, its point and its distance
# from the wire.
proc long_net_graph {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list {} {}]
  }
  set segments {}
  set points [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  set ids [dict create]
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    # A branch starts at the point that its junction names
    if {$op == $odb::dbWireDecoder_JUNCTION} {
      set junction [$decoder getJunctionValue]
      set previous [expr {[dict exists $ids $junction] ? [dict get $ids $junction] : ""}]
      continue
    }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous ""
      continue
    }
    # A via stands at the last point, and a branch may start at it
    if {($op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA) && $previous ne ""} {
      dict set ids [$decoder getJunctionId] $previous
      continue
    }
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$op == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint_ext] 0 1]
      }
      dict set points $point 1
      if {$previous ne "" && $previous ne $point} {
        lappend segments [list {*}$previous {*}$point]
      }
      dict set ids [$decoder getJunctionId] $point
      set previous $point
    }
  }
  # Put each pin on the wire, at the point of a segment nearest to it
  set pins [dict create]
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set best ""
    set best_offset 0
    foreach segment $segments {
      lassign $segment x1 y1 x2 y2
      set x [long_net_clamp [expr {([$box xMin] + [$box xMax]) / 2}] [expr {min($x1, $x2)}] [expr {max($x1, $x2)}]]
      set y [long_net_clamp [expr {([$box yMin] + [$box yMax]) / 2}] [expr {min($y1, $y2)}] [expr {max($y1, $y2)}]]
      set dx [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x > [$box xMax] ? $x - [$box xMax] : 0)}]
      set dy [expr {$y < [$box yMin] ? [$box yMin] - $y : ($y > [$box yMax] ? $y - [$box yMax] : 0)}]
      if {$best eq "" || $dx + $dy < $best_offset} {
        set best [list $x $y]
        set best_offset [expr {$dx + $dy}]
      }
    }
    if {$best ne ""} {
      dict set points $best 1
      dict set pins $iterm [list [join $best ,] $best_offset]
    }
  }
  # A pin's metal joins the wires that end on it at different points
  set bridges {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set inside {}
    dict for {point -} $points {
      lassign $point x y
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        lappend inside $point
      }
    }
    for {set index 1} {$index < [llength $inside]} {incr index} {
      lappend bridges [list {*}[lindex $inside 0] {*}[lindex $inside $index]]
    }
  }
  set graph [dict create]
  dict for {point -} $points {
    dict set graph [join $point ,] {}
  }
  foreach segment $segments {
    lassign $segment x1 y1 x2 y2
    set on {}
    dict for {point -} $points {
      lassign $point x y
      if {($x1 == $x2 && $x == $x1 && $y >= min($y1, $y2) && $y <= max($y1, $y2))
          || ($y1 == $y2 && $y == $y1 && $x >= min($x1, $x2) && $x <= max($x1, $x2))} {
        lappend on [list [expr {abs($x - $x1) + abs($y - $y1)}] $x $y]
      }
    }
    set last ""
    foreach entry [lsort -integer -index 0 $on] {
      lassign $entry along x y
      set key "$x,$y"
      if {$last ne ""} {
        lassign $last last_along last_key
        if {$along > $last_along} {
          dict lappend graph $last_key [list $key [expr {$along - $last_along}]]
          dict lappend graph $key [list $last_key [expr {$along - $last_along}]]
        }
      }
      set last [list $along $key]
    }
  }
  foreach bridge $bridges {
    lassign $bridge x1 y1 x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    dict lappend graph "$x1,$y1" [list "$x2,$y2" $length]
    dict lappend graph "$x2,$y2" [list "$x1,$y1" $length]
  }
  return [list $graph $pins]
}

proc long_net_clamp {value low high} {
  return [expr {$value < $low ? $low : ($value > $high ? $high : $value)}]
}

# Shortest distances along the wire from one point (Dijkstra)
# Returns {distances predecessors} as dicts.
proc long_net_distances {graph source} {
  set distance [dict create $source 0]
  set previous [dict create]
  set open [dict create $source 0]
  set done [dict create]
  while {[dict size $open]} {
    set node ""
    set best 0
    dict for {key value} $open {
      if {$node eq "" || $value < $best} {
        set node $key
        set best $value
      }
    }
    dict unset open $node
    dict set done $node 1
    foreach edge [dict get $graph $node] {
      lassign $edge next length
      if {[dict exists $done $next]} {
        continue
      }
      set candidate [expr {$best + $length}]
      if {![dict exists $distance $next] || $candidate < [dict get $distance $next]} {
        dict set distance $next $candidate
        dict set previous $next $node
        dict set open $next $candidate
      }
    }
  }
  return [list $distance $previous]
}

# Routed length of a net's wire, in database units
proc long_net_length {graph} {
  set total 0
  dict for {key edges} $graph {
    foreach edge $edges {
      incr total [lindex $edge 1]
    }
  }
  return [expr {$total / 2}]
}

proc long_net_split {net min_length buffer_cell} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  # Clock nets are the clock tree's
  if {[$net getSigType] ne "SIGNAL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  lassign [long_net_graph $net] graph pins
  if {![dict size $graph]} {
    return ""
  }
  # A pin more than 1 um from every segment of the wire is not on it
  if {![dict exists $pins $driver] || [lindex [dict get $pins $driver] 1] > $dbu} {
    puts "long nets: [$net getName] has no wire at its driver, left as it is"
    return ""
  }
  set source [lindex [dict get $pins $driver] 0]
  lassign [long_net_distances $graph $source] distance previous
  set loads {}
  set far_point ""
  set far_distance -1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![dict exists $pins $iterm]} {
      puts "long nets: [$net getName] has no wire to [[$iterm getInst] getName], left as it is"
      return ""
    }
    lassign [dict get $pins $iterm] point offset
    if {$offset > $dbu || ![dict exists $distance $point]} {
      puts [format "long nets: %s has no wire to %s (%.2f um off the wire), left as it is" \
        [$net getName] [[$iterm getInst] getName] [expr {$offset / double($dbu)}]]
      return ""
    }
    lappend loads [list $iterm $point]
    if {[dict get $distance $point] > $far_distance} {
      set far_distance [dict get $distance $point]
      set far_point $point
    }
  }
  # Only a far load makes a long net: a tree of short branches needs a
  # stronger driver, not a repeater
  if {$far_distance < $min_length * $dbu} {
    return ""
  }
  # Walk back from the farthest load to the middle of its path
  set half [expr {$far_distance / 2.0}]
  set node $far_point
  while {[dict exists $previous $node] && [dict get $distance [dict get $previous $node]] >= $half} {
    set node [dict get $previous $node]
  }
  # The middle lies on the edge from the node's predecessor to the node
  lassign [split $node ,] x2 y2
  set x $x2
  set y $y2
  if {[dict exists $previous $node]} {
    set above [dict get $previous $node]
    lassign [split $above ,] x1 y1
    set d1 [dict get $distance $above]
    set d2 [dict get $distance $node]
    if {$d2 > $d1} {
      set t [expr {($half - $d1) / double($d2 - $d1)}]
      set x [expr {round($x1 + $t * ($x2 - $x1))}]
      set y [expr {round($y1 + $t * ($y2 - $y1))}]
    }
  }
  # The loads whose path passes the node go to the new buffer
  set moved {}
  foreach entry $loads {
    lassign $entry iterm point
    set walk $point
    while {1} {
      if {$walk eq $node} {
        lappend moved $iterm
        break
      }
      if {![dict exists $previous $walk]} {
        break
      }
      set walk [dict get $previous $walk]
    }
  }
  if {![llength $moved]} {
    return ""
  }
  set pins {}
  foreach iterm $moved {
    lappend pins [db_sta_pin [$iterm getInst] [[$iterm getMTerm] getName]]
  }
  set made [insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name long_net_buffer -net_name long_net]
  set buffer [sta::sta_to_db_inst $made]
  if {$buffer eq "NULL" || $buffer eq ""} {
    error "long nets: insert_buffer made no buffer on [$net getName]"
  }
  puts [format "long nets: %s routed %.0f um, farthest load %.0f um along the wire, %d of %d loads on %s at (%.1f, %.1f)" \
    [$net getName] [expr {[long_net_length $graph] / double($dbu)}] [expr {$far_distance / double($dbu)}] \
    [llength $moved] [llength $loads] [$buffer getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  return $buffer
}

# The timing pin of a database cell's pin
proc db_sta_pin {inst name} {
  set full "[string map {\\ {}} [$inst getName]]/$name"
  set pin [get_pins -quiet $full]
  if {[llength $pin] != 1} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $full]]
  }
  if {[llength $pin] != 1} {
    error "no timing pin $full"
  }
  return $pin
}

# Find the database pin of a pin named in a timing report
proc report_pin_iterm {name} {
  set block [ord::get_db_block]
  set cut [string last / $name]
  set inst_name [string range $name 0 [expr {$cut - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    # The database escapes the brackets of bus bits in names
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    # and a slash within a name, as in the clock tree's buffers named after
    # a gated clock net (clkbuf_4_4__f_core.engine.lane[4].correlator/gated_clk)
    set inst [$block findInst [string map {[ \\[ ] \\] / \\/} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "the report names an unknown instance in $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
  if {$iterm eq "NULL"} {
    error "the report names an unknown pin $name"
  }
  return $iterm
}

# Split the long nets whose pins exceed their slew limit
# The ECO rounds reroute the nets that they change, and a reroute can take
# a long way round: the drivers stage's buf_8 on access_data[50] in the
# layout of 9bc42b9 took the net from a 1.5 mm route to the 4.0 mm one
# above. repair_design reads the length from the pins and leaves such a
# net, so a round splits every signal net that has a pin over its limit at
# the slow corner and a load at least min_length along its wire. Returns
# the number of nets split.
proc split_long_violators {report min_length} {
  report_check_types -max_slew -violators -corner slow > $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  set pins [regexp -all -inline -line {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text]
  if {[regexp -line {VIOLATED} $text] && [llength $pins] == 0} {
    error "long nets: $report lists violators but no line was read"
  }
  set nets [dict create]
  foreach {line name} $pins {
    set net [[report_pin_iterm $name] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
  set split 0
  dict for {name net} $nets {
    if {[long_net_split $net $min_length sg13g2_buf_8] ne ""} {
      incr split
    }
  }
  puts "long nets: [expr {[llength $pins] / 2}] pins over their slew limit on [dict size $nets] signal nets, $split nets split"
  return $split
}

# Strengthen the drivers of the nets over their slew or capacitance limit
# on the extracted wires
# repair_design in the ECO rounds reads a net's wire from its pins, so a
# net that a reroute made long stays over its limit: in the layout of
# 9bc42b9 the antenna stage's reroute left an output in the pass checker
# at 0.35 pF against its 0.30 pF limit (slow corner) through every retime
# round, and at 3235022 state0's A_DOUT[30] drove its capture register
# 250 um away at 66.85 fF against the 64 fF at the end of the SRAM's load
# table. Every net with a pin that report_check_types lists over its slew
# or capacitance limit at the slow corner, the output pads' nets aside
# (judged against the board load in sign-off), has its driver given
# strength as the drivers stage does: a buffer or an inverter takes the
# size of 8, or 16 where it had 8; another cell, an SRAM among them, drives
# a buf_8 at its output (strengthen_output, flow/weak_drivers.tcl). A
# round's reroute also left one of state0's A_DIN pins 0.01 ns over its
# 0.60 ns slew limit in a trial on the retime database of 3235022. The
# buffer at an SRAM pin joins the wrapper's fence group when the round
# legalizes, since it shares a net with the macro (flow/fences.tcl). Run it
# after split_long_violators, which takes the long nets. Returns the number
# of drivers changed.
proc strengthen_over_limits {report} {
  report_check_types -max_slew -max_capacitance -violators -corner slow -no_line_splits > $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  set pins [regexp -all -inline -line {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text]
  if {[llength $pins] / 2 != [regexp -all {\(VIOLATED\)} $text]} {
    error "long nets: a line of $report was not read"
  }
  set changed 0
  set nets [dict create]
  foreach {line name} $pins {
    if {[string match pad_*/pad $name]} {
      continue
    }
    set net [[report_pin_iterm $name] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match PAD* [[$inst getMaster] getType]]} {
      continue
    }
    if {[regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind size]} {
      if {$size < 16} {
        replace_cell [$inst getName] sg13g2_${kind}_[expr {$size < 8 ? 8 : 16}]
        incr changed
      }
      continue
    }
    strengthen_output $driver ""
    incr changed
  }
  puts "long nets: [dict size $nets] nets over their slew or capacitance limit, $changed drivers given strength"
  return $changed
}
