# Clock tree of kankan_corr

source flow/platform.tcl
source flow/fences.tcl
set out $::env(FLOW_OUT)
set reports $::env(FLOW_REPORTS)
read_db $out/4_place.odb
load_rc
set_dont_use $dont_use
set ::sta_recovery_removal_checks_enabled 1
read_sdc flow/constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set block [ord::get_db_block]

# Build the trees of clk, fe_clk and spi_sck
# The Liberty fanout limit of 8 binds the tree too, so leaf clusters hold
# at most 8 sinks, and the long root nets get a buffer every 200 um. The
# builder puts the SRAM clock pins, the lane clock gates and the test clock
# muxes on a branch of their own, which clocks the SRAMs about 1.2 ns ahead
# of the registers and so gives the binding SRAM read path that much more
# time. Level balancing keeps the gated lanes near the ungated registers.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 4 -distance_between_buffers 200 -balance_levels -repair_clock_nets \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 -apply_ndr none

# Give a leaf buffer to each register on a trunk net
# The builder hung a few lane registers straight on a trunk buffer 800 um
# away, whose wire then gave their clock pins 200 ps of slew. The SRAM
# clock pins stay where the builder put them, early and on one net.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
set leaves 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
    continue
  }
  set buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
      incr buffers
    } elseif {![$master isBlock]} {
      lappend registers $iterm
    }
  }
  if {$buffers == 0} {
    continue
  }
  lassign [[$driver getInst] getLocation] dx dy
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $dx) + abs($y - $dy) < 100.0 * $dbu} {
      continue
    }
    set leaf [odb::dbInst_create $block $leaf_master "clkbuf_trunk_leaf_$leaves"]
    set branch [odb::dbNet_create $block "clknet_trunk_leaf_$leaves"]
    $branch setSigType CLOCK
    $iterm disconnect
    $iterm connect $branch
    [$leaf findITerm X] connect $branch
    [$leaf findITerm A] connect $net
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    incr leaves
  }
}
puts "cts: $leaves registers on trunk nets got a leaf buffer"

# Legalize the clock buffers
estimate_parasitics -placement
join_fences
detailed_placement
write_db $out/5_cts_tree.odb

# Time the built tree
# The SDC leaves the clocks ideal, so the flow propagates them from here on.
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "cts: before repair, %s setup WNS %.3f ns TNS %.1f ns, hold WNS %.3f ns" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}

# Repair setup, then hold, at both corners
# Pin swapping is left out: with the reset nets dont_touch since placement,
# a swap on a gate that a reset net feeds stopped repair at global route
# with ODB-0372 (disconnecting a pin of a dont_touch net).
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_pin_swap -verbose
repair_timing -hold -hold_margin 0.05 -verbose

# Legalize and connect the new cells
join_fences
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $out/5_cts.odb

# Report timing and the trees
estimate_parasitics -placement
set handle [open $reports/cts_summary.txt w]
foreach corner {slow fast} {
  puts $handle [format "setup_wns_%s_ns %.3f" $corner [sta::worst_slack -max -corner $corner]]
  puts $handle [format "setup_tns_%s_ns %.3f" $corner [sta::total_negative_slack -max -corner $corner]]
  puts $handle [format "hold_wns_%s_ns %.3f" $corner [sta::worst_slack -min -corner $corner]]
  puts $handle [format "hold_tns_%s_ns %.3f" $corner [sta::total_negative_slack -min -corner $corner]]
}
close $handle
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/cts_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.txt
source scripts/report_clock_tree.tcl
report_clock_tree {clk fe_clk spi_sck} $reports/clock_tree.txt
puts [exec cat $reports/cts_summary.txt]
