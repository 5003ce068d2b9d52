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
# The output pads and the SRAM outputs are judged against the board load
# and the macro's own table in sign-off, so they are counted apart. The
# report leaves the slack column blank where a fanout misses by one.
foreach corner {slow fast} {
  set drv [file rootname $::env(TIMING_REPORT)]_drv_$corner.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators -corner $corner -no_line_splits > $drv
  set text [exec cat $drv]
  set misses 0
  set excepted 0
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+(?:-\S+\s+)?\(VIOLATED\)} $text] {
    if {[string match */A_DOUT* $pin] || [string match pad_*/pad $pin]} {
      incr excepted
    } else {
      incr misses
    }
  }
  if {$misses + $excepted != [regexp -all {\(VIOLATED\)} $text]} {
    error "mode_timing: a line of $drv was not read"
  }
  puts $handle "electrical_${corner} $misses"
  puts $handle "electrical_${corner}_excepted $excepted"
}
close $handle
puts [exec cat $::env(TIMING_REPORT)]
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3 > [file rootname $::env(TIMING_REPORT)]_setup.txt
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 > [file rootname $::env(TIMING_REPORT)]_hold.txt
