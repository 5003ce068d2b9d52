# Global routing of kankan_corr

source flow/platform.tcl
source flow/fences.tcl
source flow/dont_touch.tcl
set out $::env(FLOW_OUT)
set reports $::env(FLOW_REPORTS)
read_db $out/5_cts.odb
load_rc
set_dont_use $dont_use
set ::clock_tree_built 1
set ::sta_recovery_removal_checks_enabled 1
read_sdc flow/constraints/func.sdc
set_repair_bounds
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Route signals and clocks on Metal2 to Metal5
# Metal1 carries the rails, and Metal5 above the SRAMs their supply straps.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Derate the routing layers
# Metal2 holds the pin access of every cell, and keeping part of it free
# shortens detailed routing. Larger derates (0.65 and 0.5 on Metal2 and
# Metal3) left overflow at the mouths of the SRAM channels and beside the
# east pads, where nets pass around the macros. Metal4 holds no pins and
# is not derated: on the clock-tree database of commit e3abcf7 the nets from
# the strip between state0 and state1 that run north around state1's east
# end overflowed one gcell of the gap between the core and the pad ring by
# one track with a derate of 0.1 (also with 0.35 on Metal2), and none was
# left with Metal4 free.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.1

# Put a diode beside each SRAM input on a long net
# The diode goes at the pin and joins the fence group of the cell beside
# it, and legalization then finds it a site nearby. The SRAMs sit on the
# core's west and east edges, so their pins face the logic.
# An SRAM input (0.20 um2 of gate, with a cumulative ratio of 9.8 used
# inside the macro) takes about 38 um2 of metal under the cumulative ratio
# of 200, some 190 um of minimum-width wire, so a net spanning at most
# 50 um needs no diode. Nets with a driving diffusion on Metal1 or Metal2
# (tie cells and the SRAM's own outputs, 0.39 and 0.99 um2) are allowed
# ratios of 3,200 and more. Diodes on all 2,436 of these pins took
# 13,300 um2 in the release run of commit 3c0dea0, and on 641 short, 903
# tied and 448 output nets they protected nothing.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc place_diode {iterm group x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master "sram_diode_$diodes"]
  incr diodes
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$iterm getNet]
  if {$group ne "NULL"} {
    $group addInst $diode
  }
}
set halo [expr {round(5.0 * $dbu)}]
set short_net [expr {round(50.0 * $dbu)}]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  regexp {([^./]+)[./]macro$} [$macro getName] -> wrapper
  set group [$block findGroup "${wrapper}_cells"]
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![$iterm isInputSignal]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set span [$net getTermBBox]
    if {[$span dx] + [$span dy] <= $short_net} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {[$pin yMin] <= [$box yMin] ? [$box yMin] - $halo - [$diode_master getHeight] : [$box yMax] + $halo}]
    place_diode $iterm $group $x $y
  }
}
puts "grt: placed $diodes diodes at SRAM inputs on nets longer than 50 um"
detailed_placement
check_placement -verbose
global_connect

# Route globally
# The router fails the stage where congestion remains after its own
# iterations, so that detailed routing starts from a clean guide.
global_route -congestion_iterations 30 -verbose -congestion_report_file $reports/grt_congestion.rpt

# Repair on the global routes
# Nets between the engine and a wrapper's strip run around the macro in
# between, which the placement estimate misses. Repair on the routed
# database can resize but not rebuffer them, so buffering happens here.
# A second round repairs on the routes of the first round's changes: in a
# trial from the release run's clock-tree database (six threads), setup
# went from -0.505 ns after the first round to -0.025 ns after the second,
# with the fence rule that keeps far repeaters out of the wrapper groups.
# Repair routes each new repeater's nets at once. Where that leaves a
# gcell over capacity, the router otherwise rips up every net through it
# for up to 31 rounds and legalizes the whole die each time, about once
# a minute on this design, so congestion is allowed while the rounds run
# and the nets are routed again from the start after them; that route
# fails the stage if overflow remains.
# Pin swapping is left out: with the reset nets dont_touch since placement,
# a swap on a gate that a reset net feeds stopped repair at global route
# with ODB-0372 (disconnecting a pin of a dont_touch net).
# The build folder outlives a run: a report of an earlier run must not count
file delete -force {*}[glob -nocomplain $reports/grt_congestion*.rpt]
estimate_parasitics -global_routing
foreach {round margin} {1 0.3 2 0.2} {
  global_route -start_incremental -allow_congestion
  repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $repair_wire_length
  repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_pin_swap
  repair_timing -hold -hold_margin 0.05
  join_fences
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/grt_congestion_repair$round.rpt
  estimate_parasitics -global_routing
  puts [format "grt: after repair round %d, slow setup WNS %.3f ns, fast hold WNS %.3f ns" $round \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
}
# Route again from the start only where the rounds left overflow
# The router writes a round's congestion report only where overflow
# remains (on the runs so far no report was written for an overflow-free
# route). The final route lays every net again, and a net can then take a
# longer way than in the rounds: at commit 622b998 setup read -0.063 ns
# after round 2 and -0.435 ns (27 endpoints) on the final route, behind a
# nand3_1 in lane 3's code generator whose output that route gave
# 0.093 pF at 1.27 ns of slew, 223 um from the buf_8 that it drives. The
# library has no larger nand3, and a setup repair round on the final
# routes (commit 3c0dea0) left -0.455 ns; inserting buffers there under
# incremental routing stopped with EST-0104. So the rounds' routes are
# kept when they are free of overflow.
if {[file exists $reports/grt_congestion_repair2.rpt]} {
  puts "grt: overflow after the repair rounds, routing again from the start"
  global_route -congestion_iterations 30 -verbose -congestion_report_file $reports/grt_congestion_final.rpt
  estimate_parasitics -global_routing
  puts [format "grt: final route, slow setup WNS %.3f ns, fast hold WNS %.3f ns" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
} else {
  puts "grt: no overflow after the repair rounds, their routes are kept"
}

# Size up the weak drivers on paths near failing
# Each round's incremental route lays the repaired nets again, and a net
# between the strip south of state1 and the logic north of it can then
# take a long way round the macro that repair has not seen. On the clock
# tree database of commit 0489374 setup read -0.637 ns after round 1 and
# -1.142 ns after round 2, and -0.723 ns at the end of this stage, behind
# a buf_2 that drove 0.42 pF at 1.32 ns of slew across state1 and a
# nand4_1 at 0.70 ns; sizing those two alone took the estimate to
# +0.090 ns. The drivers stage's rules for weak repeaters and weak logic
# (flow/weak_drivers.tcl, the same bounds) apply here by sizing only: a
# buffer or inverter of size 1 or 2 takes size 8, a logic cell size 2
# where the library has it. Buffers are not inserted, since a buffer
# inserted under incremental routing stopped with EST-0104 (commit
# 3c0dea0). Sizing keeps each net's pins, so only the nets of cells that
# legalization moves are routed again.
source flow/weak_drivers.tcl
proc size_weak_drivers {slew_bound slack_bound} {
  set sized 0
  set left 0
  foreach master {sg13g2_buf_1 sg13g2_buf_2 sg13g2_inv_1 sg13g2_inv_2} {
    regexp {^sg13g2_(buf|inv)_} $master -> kind
    foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
      set pin [get_pins -of_objects $cell -filter "direction == output"]
      if {[get_property $pin slew_max] > $slew_bound && [get_property $pin slack_max] < $slack_bound} {
        replace_cell [[sta::sta_to_db_inst $cell] getName] sg13g2_${kind}_8
        incr sized
      }
    }
  }
  foreach pair [weak_logic_outputs $slew_bound $slack_bound [dict create]] {
    lassign $pair iterm larger
    if {$larger eq ""} {
      incr left
      continue
    }
    replace_cell [[$iterm getInst] getName] $larger
    incr sized
  }
  return [list $sized $left]
}
for {set pass 1} {$pass <= 2} {incr pass} {
  global_route -start_incremental -allow_congestion
  lassign [size_weak_drivers 0.6 0.5] sized left
  join_fences
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/grt_congestion_weak$pass.rpt
  estimate_parasitics -global_routing
  puts [format "grt: weak drivers pass %d, %d sized, %d logic outputs with no larger size left, slow setup WNS %.3f ns, fast hold WNS %.3f ns" \
    $pass $sized $left [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
  if {[file exists $reports/grt_congestion_weak$pass.rpt]} {
    puts "grt: overflow after the weak drivers pass $pass, routing again from the start"
    global_route -congestion_iterations 30 -verbose -congestion_report_file $reports/grt_congestion_weak_final.rpt
    estimate_parasitics -global_routing
    puts [format "grt: final route, slow setup WNS %.3f ns, fast hold WNS %.3f ns" \
      [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
    break
  }
  if {$sized == 0} {
    break
  }
}

# Repair antennas
estimate_parasitics -global_routing
set touch_nets [free_dont_touch_nets]
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
keep_dont_touch_nets $touch_nets

# Fill the free sites with decap cells ahead of detailed routing
# The kit's Activ and poly fill does not finish on a die this size, and the
# cells alone leave both under the density rules. Decap cells placed before
# routing add both and stay clear of the wires, where placed afterwards
# they break Metal1 spacing.
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
write_db $out/5_grt.odb

# Report overflow and timing at both corners
# The estimate is written too, for scripts/compare_parasitics.py against
# the extraction of the routed database.
estimate_parasitics -global_routing -spef_file $out/5_grt_estimate.spef
set handle [open $reports/grt_summary.txt w]
puts $handle "diodes_at_sram_pins $diodes"
foreach corner {slow fast} {
  puts $handle [format "setup_wns_%s_ns %.3f" $corner [sta::worst_slack -max -corner $corner]]
  puts $handle [format "setup_tns_%s_ns %.3f" $corner [sta::total_negative_slack -max -corner $corner]]
  puts $handle [format "hold_wns_%s_ns %.3f" $corner [sta::worst_slack -min -corner $corner]]
  puts $handle [format "hold_tns_%s_ns %.3f" $corner [sta::total_negative_slack -min -corner $corner]]
}
close $handle
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/grt_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/grt_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_drv.txt
puts [exec cat $reports/grt_summary.txt]
