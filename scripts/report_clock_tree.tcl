# Clock tree report

# Collect the rising-edge arrival of a clock at a pin, by corner
# Early and late arrivals both count, so a pin gives up to two values at
# each corner.
proc clock_tree_arrivals {pin clock} {
  set arrivals {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner name] && $name eq $clock} {
        dict lappend arrivals $corner [expr {[$path arrival] * 1e9}]
      }
    }
    $paths finish
  }
  return $arrivals
}

# Write insertion delay and skew of each clock at each corner
# Registers and macros are listed apart, because the tree builder gives the
# SRAM clock pins a branch of their own. Skew is the spread of the
# registers' arrivals. A clock that cannot be measured stops the report.
proc report_clock_tree {clocks file} {
  set lines [list [format "%-8s %-5s %6s %8s %8s %8s %8s" clock corner sinks first mean last skew]]
  set macro_lines {}
  sta::worst_slack -max
  foreach clock $clocks {
    set object [get_clocks -quiet $clock]
    if {$object eq ""} {
      error "clock tree: no clock named $clock"
    }
    if {![get_property $object is_propagated]} {
      error "clock tree: $clock is ideal, so it has no tree to report"
    }
    set registers {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set arrivals [clock_tree_arrivals $pin $clock]
      if {[[$inst getMaster] isBlock]} {
        dict for {corner values} $arrivals {
          lappend macro_lines [format "%-40s %-5s %8.3f %8.3f" [get_full_name $pin] $corner \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        }
        continue
      }
      dict for {corner values} $arrivals {
        dict lappend registers $corner [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
      }
    }
    foreach corner {slow fast} {
      if {![dict exists $registers $corner]} {
        error "clock tree: $clock reaches no register with a propagated arrival at $corner"
      }
      set values [dict get $registers $corner]
      set first [tcl::mathfunc::min {*}$values]
      set last [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      lappend lines [format "%-8s %-5s %6d %8.3f %8.3f %8.3f %8.3f" $clock $corner [llength $values] \
        $first $mean $last [expr {$last - $first}]]
      puts "clock tree: [lindex $lines end]"
    }
  }

  set handle [open $file w]
  puts $handle "Register clock pins, arrival in ns"
  puts $handle [join $lines \n]
  puts $handle "\nMacro clock pins, earliest and latest arrival in ns"
  puts $handle [join [lsort $macro_lines] \n]
  close $handle
}

# Report a saved database when run on its own
# CLOCK_TREE_ODB names the database and CLOCK_TREE_REPORT the output file.
# Parasitics are estimated from placement, also for a routed database.
if {[info exists ::env(CLOCK_TREE_ODB)]} {
  source flow/platform.tcl
  read_db $::env(CLOCK_TREE_ODB)
  load_rc
  set ::clock_tree_built 1
  read_sdc flow/constraints/func.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set clocks [expr {[info exists ::env(CLOCK_TREE_CLOCKS)] ? $::env(CLOCK_TREE_CLOCKS) : {clk fe_clk spi_sck}}]
  report_clock_tree $clocks $::env(CLOCK_TREE_REPORT)
  puts "clock tree: report in $::env(CLOCK_TREE_REPORT)"
}
