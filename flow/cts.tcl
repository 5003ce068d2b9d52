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
# The builder's dummy loads are left out. Built from the placed database
# of commit 3c0dea0 without them, the tree took 75,514 um2 against 87,808
# with them (the final layout of 4082989 held 248 buf_8, 306 inv_4, 247
# inv_2 and 230 inv_1 dummy loads), and read the same clk arrivals at the
# slow corner (2.884 to 3.955 ns against 2.883 to 3.955), and setup
# +0.054 ns and hold +0.042 ns at the fast corner after repair, as with
# them. The area counts against the utilization target.
# The leaf buffers are buf_4, which drive a cluster of at most 8 sinks
# within 60 um. The builder's own choice, buf_8, put 1,800 of them in the
# tree. From the same placed database the buf_4 leaves saved 11,300 um2
# more, and moved clk arrivals at the slow corner to 2.941 to 4.073 ns with
# setup +0.056 ns and hold +0.044 ns at the fast corner after repair.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 4 -distance_between_buffers 200 -balance_levels -repair_clock_nets \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 -sink_clustering_buffer sg13g2_buf_4 \
  -apply_ndr none -dont_use_dummy_load

# Give a leaf buffer to each group of far sinks on a tree net
# The builder hung a few lane registers straight on a trunk buffer 800 um
# away, whose wire then gave their clock pins 200 ps of slew. In the
# release run at commit 1baa63d one leaf net drove the A_CLK pins of sbuf0
# and dump 1,450 um apart, and one branch net of fe_clk drove sinks about
# 1,000 um apart, which sign-off read at up to 272 ps of slew at the
# typical corner (150 ps allowed). Sinks, registers and SRAM clock pins
# alike, farther than 100 um from the buffer that drives them are grouped
# by distance (within 60 um of a group's first sink), and each group gets
# a buffer of its own at its first sink: buf_8 for an SRAM, buf_4 else.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set leaves 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
    continue
  }
  set box [$driver getBBox]
  set dx [expr {([$box xMin] + [$box xMax]) / 2}]
  set dy [expr {([$box yMin] + [$box yMax]) / 2}]
  set groups {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]] ||
        [string match sg13g2_antennanp [$master getName]]} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($x - $dx) + abs($y - $dy) < 100.0 * $dbu} {
      continue
    }
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] gx gy members
      if {abs($x - $gx) + abs($y - $gy) < 60.0 * $dbu} {
        lset groups $index [list $gx $gy [concat $members [list $iterm]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $iterm]]
    }
  }
  foreach group $groups {
    lassign $group gx gy members
    set size 4
    foreach iterm $members {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set size 8
      }
    }
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_$size] "clkbuf_far_leaf_$leaves"]
    set branch [odb::dbNet_create $block "clknet_far_leaf_$leaves"]
    $branch setSigType CLOCK
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $branch
    }
    [$leaf findITerm X] connect $branch
    [$leaf findITerm A] connect $net
    $leaf setLocation $gx $gy
    $leaf setPlacementStatus PLACED
    incr leaves
  }
}
puts "cts: $leaves groups of far sinks on tree nets got a leaf buffer"

# Put each SRAM's A_BIST_CLK on the net of its A_CLK
# The architecture keeps the two pins on one clock net, since the macro's
# model times A_DOUT from A_CLK only. The builder clusters macro clock pins
# four at a time, and in the release run at commit 4082989 it had put
# A_CLK and A_BIST_CLK of sbuf0 and of dump on different nets, which the
# step above then gave leaf buffers of their own (the layout check's ties
# and clock rows failed on both).
set joined 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock [$inst findITerm A_CLK]
  set bist [$inst findITerm A_BIST_CLK]
  if {$clock eq "NULL" || $bist eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  if {[$bist getNet] ne [$clock getNet]} {
    set old [$bist getNet]
    $bist disconnect
    $bist connect [$clock getNet]
    incr joined
    # A leaf buffer left with no load goes, with its net
    if {$old ne "NULL"} {
      set loads 0
      foreach iterm [$old getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
        }
      }
      set driver [$old getFirstOutput]
      if {$loads == 0 && $driver ne "NULL" && [string match clkbuf_far_leaf_* [[$driver getInst] getName]]} {
        puts "cts: [[$driver getInst] getName] drove only that pin and is removed"
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $old
      }
    }
  }
}
puts "cts: $joined SRAM A_BIST_CLK pins moved to the net of their A_CLK"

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
