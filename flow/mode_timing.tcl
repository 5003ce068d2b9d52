# Timing of one mode on extracted parasitics

source flow/platform.tcl
set mode $::env(TIMING_MODE)
set spef $::env(TIMING_SPEF)
read_db $::env(TIMING_ODB)
foreach corner {slow fast} {
  read_spef -corner $corner ${spef}_$corner.spef
}
set ::clock_tree_built 1
set ::sta_recovery_removal_checks_enabled 1
read_sdc flow/constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Find the worst slack of each kind of check
# Recovery and removal are the asynchronous path group, setup and hold
# every other group, clock gating checks included.
proc check_slack {delay corner asynchronous} {
  set worst ""
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained" || ($group eq "asynchronous") != $asynchronous} {
      continue
    }
    foreach path [find_timing_paths -path_group [list $group] -path_delay $delay -corner $corner -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
}

# Write the slack of every check at both corners
set handle [open $::env(TIMING_REPORT) w]
puts $handle "mode $mode"
foreach corner {slow fast} {
  foreach {check delay asynchronous} {setup max 0 recovery max 1 hold min 0 removal min 1} {
    puts $handle "${check}_${corner}_ns [check_slack $delay $corner $asynchronous]"
  }
  puts $handle [format "max_tns_%s_ns %.3f" $corner [sta::total_negative_slack -max -corner $corner]]
  puts $handle [format "min_tns_%s_ns %.3f" $corner [sta::total_negative_slack -min -corner $corner]]
}

# Count the electrical misses at both corners
# The output pads are judged against the board load in sign-off, so they
# are counted apart. The SRAM outputs count like any other pin: sign-off
# holds them to the end of the macro's load table, 0.064 pF, which is the
# limit that the flow's copy of the SRAM Liberty states (flow/platform.tcl);
# state0's A_DOUT[30] at 66.85 fF failed sign-off's release run at 3235022
# while this count set it apart. The report leaves the slack column blank
# where a fanout misses by one.
# A fanout miss counts the loads other than antenna diodes: sign-off read
# a fanout of 8 on fanout30934, whose net had 24 loads with its diodes
# (release run at commit 8cff119), and diodes that antenna repair puts on
# a reset tree net are no load that repair can move.
proc count_misses {text} {
  set misses {}
  set excepted 0
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+(?:-\S+\s+)?\(VIOLATED\)} $text] {
    if {[string match pad_*/pad $pin]} {
      incr excepted
    } else {
      lappend misses $line
    }
  }
  if {[llength $misses] + $excepted != [regexp -all {\(VIOLATED\)} $text]} {
    error "mode_timing: a line of a report was not read"
  }
  return [list $misses $excepted]
}
foreach corner {slow fast} {
  set drv [file rootname $::env(TIMING_REPORT)]_drv_$corner.txt
  report_check_types -max_slew -max_capacitance -violators -corner $corner -no_line_splits > $drv
  lassign [count_misses [exec cat $drv]] misses excepted
  set fanout_report [file rootname $::env(TIMING_REPORT)]_fanout_$corner.txt
  report_check_types -max_fanout -violators -corner $corner -no_line_splits > $fanout_report
  lassign [count_misses [exec cat $fanout_report]] fanout_lines fanout_excepted
  set fanout 0
  set diode_only 0
  foreach line $fanout_lines {
    if {![regexp {^(\S+)\s+(\d+)\s+(\d+)} $line -> pin limit count]} {
      error "mode_timing: unreadable fanout line in $fanout_report: $line"
    }
    set driver [get_pins -quiet $pin]
    if {![llength $driver]} {
      error "mode_timing: no pin $pin in the design"
    }
    set loads 0
    foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      if {[get_property [get_cells -of_objects $load] ref_name] ne "sg13g2_antennanp"} {
        incr loads
      }
    }
    if {$loads > $limit} {
      incr fanout
    } else {
      incr diode_only
    }
  }
  puts $handle "electrical_${corner} [expr {[llength $misses] + $fanout}]"
  puts $handle "electrical_${corner}_excepted [expr {$excepted + $fanout_excepted}]"
  puts $handle "electrical_${corner}_fanout_with_diodes $diode_only"
}
close $handle
puts [exec cat $::env(TIMING_REPORT)]
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3 > [file rootname $::env(TIMING_REPORT)]_setup.txt
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 > [file rootname $::env(TIMING_REPORT)]_hold.txt
