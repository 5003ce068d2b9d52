# Free the dont_touch nets for a step that adds loads, and keep them again
# The reset tree nets are dont_touch from placement on (flow/buffer_tree.tcl)
# so that repair does not rebuffer them, but antenna diodes have to join
# them: the router's antenna repair stopped with ODB-0373 (connecting a
# diode to a dont_touch reset net) at global route. Only steps that add
# diodes run between the two calls.
proc free_dont_touch_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      lappend names [$net getName]
      $net setDoNotTouch 0
    }
  }
  puts "dont_touch: [llength $names] nets freed"
  return $names
}
proc keep_dont_touch_nets {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "dont_touch: net $name is gone"
    }
    $net setDoNotTouch 1
  }
  puts "dont_touch: [llength $names] nets dont_touch again"
}
