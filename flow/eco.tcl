# Timing and electrical ECO of kankan_corr on the routed database

source flow/platform.tcl
set out $::env(FLOW_OUT)
set reports $::env(FLOW_REPORTS)
read_db $out/5_route.odb
source $platform/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Read extracted parasitics of the routed wires
# The estimates of the earlier stages read the long nets between the engine
# and the far macros up to 5 ns too fast, so repair here works on extracted
# parasitics, made in a session of their own.
proc read_extracted {name} {
  global out
  exec env EXTRACT_ODB=$out/$name.odb EXTRACT_SPEF=$out/$name openroad -no_init -exit \
    -threads $::env(FLOW_THREADS) flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $out/${name}_$corner.spef
  }
}
read_extracted 5_route

read_sdc flow/constraints/func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
foreach corner {slow fast} {
  puts [format "eco: before, %s setup WNS %.3f ns TNS %.1f ns, hold WNS %.3f ns" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}

# Note each cell's master and place before the changes
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Free the sites that the decap and filler cells hold
remove_fillers

# Repair slew, capacitance, setup and hold on the extracted wires
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.2 -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement

# Unroute every net of a new, resized or moved cell
# The router then routes these nets afresh and keeps every other wire.
set touched 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  incr touched
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $touched cells changed, [dict size $nets] nets unrouted"

# Refill the free sites with decap cells ahead of routing
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# Route the changed nets
detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
global_connect

# Count what the router left
set violations 0
if {[file exists $reports/eco_drc.rpt]} {
  set handle [open $reports/eco_drc.rpt]
  set violations [regexp -all {violation type:} [read $handle]]
  close $handle
}
set antennas [check_antennas -report_file $reports/eco_antennas.txt]
write_db $out/5_eco.odb
if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}

# Report timing on a fresh extraction
read_extracted 5_eco
set handle [open $reports/eco_summary.txt w]
puts $handle "cells_changed $touched"
puts $handle "nets_rerouted [dict size $nets]"
puts $handle "router_violations $violations"
puts $handle "antenna_violations $antennas"
foreach corner {slow fast} {
  puts $handle [format "setup_wns_%s_ns %.3f" $corner [sta::worst_slack -max -corner $corner]]
  puts $handle [format "setup_tns_%s_ns %.3f" $corner [sta::total_negative_slack -max -corner $corner]]
  puts $handle [format "hold_wns_%s_ns %.3f" $corner [sta::worst_slack -min -corner $corner]]
}
close $handle
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_drv.txt
puts [exec cat $reports/eco_summary.txt]
