# Reset buffer trees

# Split placed loads into groups of at most size by halving the longer side
# Each load is {x y iterm}. The split keeps whole groups on the first side.
proc split_loads {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lsort -integer [lmap load $loads {lindex $load 0}]]
  set ys [lsort -integer [lmap load $loads {lindex $load 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]
  set groups [expr {([llength $loads] + $size - 1) / $size}]
  set first [expr {max(1, $groups / 2) * $size}]
  return [concat [split_loads [lrange $sorted 0 [expr {$first - 1}]] $size] \
                 [split_loads [lrange $sorted $first end] $size]]
}

# Return the placed input pins of a net as {x y iterm}
proc placed_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  return $loads
}

# Drive a net's loads through a tree of buffers, level by level
# Each buffer drives at most fanout pins and sits at the centre of its
# group. The bottom level uses the first cell in cells, the levels above
# the next ones.
proc build_buffer_tree {net fanout cells prefix} {
  set block [ord::get_db_block]
  set loads [placed_loads $net]
  set level 0
  set count 0
  while {[llength $loads] > $fanout} {
    set master [[ord::get_db] findMaster [lindex $cells [expr {min($level, [llength $cells] - 1)}]]]
    set next {}
    foreach group [split_loads $loads $fanout] {
      set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
      set name "${prefix}_$count"
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block "${name}_net"]
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm X] connect $branch
      [$buffer findITerm A] connect $net
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      lappend next [list $x $y [$buffer findITerm A]]
      incr count
    }
    set loads $next
    incr level
  }
  puts "tree: [$net getName] now drives [llength $loads] pins through $count buffers on $level levels"
}

# Collect the buffers below a net and the pins that they end on
proc buffered_fanout {net} {
  set buffers {}
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend buffers [$inst getName]
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend pins $iterm
      }
    }
  }
  return [list $buffers $pins]
}

# Build trees for the nets that mainly drive asynchronous resets
# Repair strings small buffers along such nets, which missed recovery by
# over a nanosecond at the slow corner. The buffers that placement's own
# repair left on them are removed first.
proc build_reset_trees {fanout cells} {
  set block [ord::get_db_block]
  set roots {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] in {POWER GROUND CLOCK} || $driver eq "NULL"
        || [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [buffered_fanout $net] buffers pins
    if {[llength $pins] <= 4 * $fanout} {
      continue
    }
    set resets [llength [lsearch -all [lmap iterm $pins {[$iterm getMTerm] getName}] RESET_B]]
    if {$resets < 0.9 * [llength $pins]} {
      continue
    }
    lappend roots [$net getName] $buffers
  }
  if {![llength $roots]} {
    error "tree: no reset net found"
  }
  set index 0
  foreach {name buffers} $roots {
    if {[llength $buffers]} {
      remove_buffers {*}$buffers
    }
    set net [$block findNet $name]
    puts "tree: $name had [llength $buffers] buffers"
    build_buffer_tree $net $fanout $cells "reset_tree_$index"
    incr index
  }
}

# Size the reset tree buffers to their loads and keep repair off them
# Later repair rebuilt the trees: fanout repair hung 24 loads of one tree
# on a buf_1 (0.60 pF, 3.7 ns of slew) in the last ECO round of the release
# run at commit 8cff119, which missed recovery. Each tree buffer takes the
# smallest size whose output slew at the slow corner is within the bound
# on the current parasitics, and the nets that they drive are then marked
# dont_touch, so that repair does not rebuffer them. The buffers stay free
# to be resized, and the root net, whose loads they are, to be buffered.
proc size_reset_trees {slew} {
  set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set cells [get_cells -quiet reset_tree_*]
  if {![llength $cells]} {
    error "tree: no reset tree buffer to size"
  }
  set nets [get_nets -of_objects [get_pins -of_objects $cells -filter "direction == output"]]
  unset_dont_touch $nets
  set resized 0
  set over 0
  foreach cell $cells {
    set name [get_full_name $cell]
    set pin [get_pins $name/X]
    set index [lsearch $sizes [get_property $cell ref_name]]
    while {[get_property $pin slew_max] > $slew && $index >= 0 && $index < [llength $sizes] - 1} {
      incr index
      replace_cell $name [lindex $sizes $index]
      incr resized
    }
    if {[get_property $pin slew_max] > $slew} {
      incr over
    }
  }
  set_dont_touch $nets
  puts "tree: [llength $cells] reset tree buffers, $resized size steps, $over still over $slew ns"
}
