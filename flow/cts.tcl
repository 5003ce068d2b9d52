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
# builder puts the SRAM clock pins, the clock gates and the test clock
# muxes (every clock pin that is not a register's) on a branch of its own,
# which clocks the SRAMs about 1.2 ns ahead of the registers and so gives
# the binding SRAM read path that much more time. It moves each gate to the
# middle of its flip-flops' bounding box and builds the tree below the gate
# as a tree of its own. Its latency balancing inserted no delay buffer on
# this design, so the gated banks are balanced after the tree, below. With
# -no_insertion_delay it puts the gates and SRAM clock pins among the
# registers: on the placed database of release 1.1 the SRAMs then lost
# their lead and the gated banks came 0.7 to 1.4 ns behind the ungated
# flip-flops. Level balancing is obsolete in this OpenROAD.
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
  -macro_clustering_size 4 -distance_between_buffers 200 -repair_clock_nets \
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
# a buffer of its own at its first sink: buf_8 for an SRAM or a clock gate,
# buf_4 else.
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
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [string match *lgcp* [$master getName]]} {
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

# Give SRAM clock pins and clock gates buf_8 leaves
# With buf_4 leaves the drivers stage of the release run at d3d6ab5 had to
# split the leaf nets of state0's clock pins (0.715 ns of slew) and of the
# gates of lanes 3 and 5 on the routed database.
set sized 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match *lgcp* [$master getName]]} {
    continue
  }
  foreach pin {A_CLK A_BIST_CLK CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getFirstOutput] eq "NULL"} {
      continue
    }
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    if {[regexp {^clkbuf_} [$driver getName]] && [[$driver getMaster] getName] in {sg13g2_buf_2 sg13g2_buf_4}} {
      $driver swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
      incr sized
    }
  }
}
puts "cts: $sized leaf buffers of SRAM clock pins and clock gates sized to buf_8"

# Split the tree nets that drive more than 8 loads
# The builder buffers an H-tree's branches only every 200 um, so below a
# gate whose bank spans less than that its root buffer drives every leaf
# buffer at once: 32 under each lane's epoch mark gate and 16 under 14
# other gates, against the library's fanout limit of 8, which sign-off
# holds on clock nets too (clean clone at 5c864fd, from this stage to the
# modes stage). The loads of such a net are cut in halves across the
# longer side of their bounding box until each part holds at most 8, and
# each part gets a buf_8 at its middle, driven by the net; a net whose
# new buffers are more than 8 is split again. The balancing below sees
# the added level.
proc split_clock_loads {loads} {
  if {[llength $loads] <= 8} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach iterm $loads x $xs y $ys {
    lappend keyed [list [expr {$wide ? $x : $y}] [expr {$wide ? $y : $x}] $iterm]
  }
  set sorted {}
  foreach entry [lsort -real -index 0 [lsort -real -index 1 $keyed]] {
    lappend sorted [lindex $entry 2]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_clock_loads [lrange $sorted 0 [expr {$half - 1}]]] \
    [split_clock_loads [lrange $sorted $half end]]]
}
set buf8 [[ord::get_db] findMaster sg13g2_buf_8]
set fanout_splits 0
set fanout_nets 0
set found 1
while {$found} {
  set found 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= 8} {
      continue
    }
    incr found
    incr fanout_nets
    foreach part [split_clock_loads $loads] {
      set sx 0
      set sy 0
      foreach iterm $part {
        set box [$iterm getBBox]
        incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set buffer [odb::dbInst_create $block $buf8 "clkbuf_fanout_$fanout_splits"]
      set branch [odb::dbNet_create $block "clknet_fanout_$fanout_splits"]
      $branch setSigType CLOCK
      foreach iterm $part {
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm X] connect $branch
      [$buffer findITerm A] connect $net
      $buffer setLocation [expr {$sx / [llength $part]}] [expr {$sy / [llength $part]}]
      $buffer setPlacementStatus PLACED
      incr fanout_splits
    }
  }
}
puts "cts: $fanout_nets clock nets over a fanout of 8 split, $fanout_splits buf_8 added"

# Legalize the tree
join_fences
detailed_placement

# Time the built tree
# The SDC leaves the clocks ideal, so the flow propagates them from here on.
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source scripts/report_clock_tree.tcl

# Read a clock pin's arrival at the slow corner
# The middle of the early and late arrival, as for the banks.
proc pin_arrival {iterm} {
  set arrivals [clock_tree_arrivals [sta::find_pin [$iterm getName]] clk]
  if {![dict exists $arrivals slow]} {
    return ""
  }
  set values [dict get $arrivals slow]
  return [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
}
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Delay the register tree to the gated banks
# A gated bank's clock arrives after its gate's by the gate and the tree
# below it, 0.46 to 1.18 ns on the gated RTL, and the builder hangs the
# gates on the early branch, which left the banks up to 0.87 ns behind the
# ungated flip-flops there. So the buffer at the root of the register tree
# (clkbuf_regs) gets buf_8 stages before it, about 0.1 ns each, that bring
# the ungated flip-flops to the ninth latest bank. Only the eight later
# banks then need a clock from nearer the root. In a trial that fed every
# late gate from there, the long wires to the gates made the whole early
# branch later, and 87 of 160 banks stayed late. The gated RTL leaves 2,882
# flip-flops ungated against 6,073 in release 1.1, so its register tree is
# shallower, and the delay gives the SRAM clock pins back about the lead
# over the registers that they had in release 1.1.
set tolerance 0.05
estimate_parasitics -placement
lassign [gated_bank_offsets clk] ungated_mean banks
set late {}
dict for {gate entry} $banks {
  lappend late [expr {[lindex $entry 1] - $ungated_mean}]
}
set late [lsort -real -decreasing $late]
set shift [expr {[llength $late] > 8 ? [lindex $late 8] : 0.0}]
set shift_master [[ord::get_db] findMaster sg13g2_buf_8]
set shift_stages 0
set root [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] clkbuf_regs_*_clk] 0]
if {$shift > $tolerance && $root ne ""} {
  set root [$block findInst $root]
  set input [$root findITerm A]
  lassign [$root getLocation] x y
  for {set index 0} {$index < max(1, int($shift / 0.1))} {incr index} {
    set stage [odb::dbInst_create $block $shift_master "clkbuf_regs_delay_$index"]
    set net [odb::dbNet_create $block "clknet_regs_delay_$index"]
    $net setSigType CLOCK
    [$stage findITerm A] connect [$input getNet]
    [$stage findITerm X] connect $net
    $input disconnect
    $input connect $net
    $stage setLocation [expr {$x - ($index + 1) * [$shift_master getWidth]}] $y
    $stage setPlacementStatus PLACED
    incr shift_stages
  }
  join_fences
  detailed_placement
}
puts [format "cts: register tree delayed by %d buf_8 stages for a bank offset of %.3f ns" $shift_stages $shift]

# Balance each gated bank to the ungated flip-flops
# A gate whose bank is early gets buf_2 stages beside it, about 0.11 ns
# each at the slow corner. A gate whose bank is late first loses stages it
# got, and else takes its clock from the first net above its leaf that is
# early enough. Rounds repeat on the new timing, at most eight, until each
# bank's mean arrival is within 0.05 ns of the ungated mean at the slow
# corner, or within half of its gate's own last step. The stages are
# buffers like the tree, so the balance holds at the fast corner too. A
# chain ends within a few microns of its gate, so its last buf_2 drives no
# wire of the kind that the buf_8 leaves are for.
set stage_master [[ord::get_db] findMaster sg13g2_buf_2]
set stage_delay 0.13
set stage_count 0
set chains {}
set moves {}
for {set round 1} {$round <= 8} {incr round} {
  estimate_parasitics -placement
  lassign [gated_bank_offsets clk] ungated_mean banks

  # Measure a stage's delay on the chains built so far
  set measured {}
  dict for {gate chain} $chains {
    if {[llength $chain] && [dict exists $banks $gate]} {
      set head [pin_arrival [[lindex $chain 0] findITerm A]]
      if {$head ne ""} {
        lappend measured [expr {([lindex [dict get $banks $gate] 0] - $head) / [llength $chain]}]
      }
    }
  }
  if {[llength $measured]} {
    set stage_delay [expr {[tcl::mathop::+ {*}$measured] / [llength $measured]}]
  }
  set delayed 0
  set advanced 0
  set unmet {}
  set worst 0.0
  dict for {gate entry} $banks {
    lassign $entry gate_arrival bank_mean flops
    set offset [expr {$ungated_mean - $bank_mean}]
    set worst [expr {abs($offset) > abs($worst) ? $offset : $worst}]
    if {abs($offset) <= $tolerance} {
      continue
    }

    # Leave a gate that is within half of its own last step of its target
    if {[dict exists $moves $gate]} {
      lassign [dict get $moves $gate] arrival count
      if {$count != 0 && abs($offset) <= abs($gate_arrival - $arrival) / abs($count) / 2} {
        continue
      }
    }
    set clock_pin [$gate findITerm CLK]
    set chain [expr {[dict exists $chains $gate] ? [dict get $chains $gate] : {}}]

    # Take stages back from a late gate
    if {$offset < 0 && [llength $chain]} {
      set count [expr {min([llength $chain], max(1, round(-$offset / $stage_delay)))}]
      for {set index 0} {$index < $count} {incr index} {
        set stage [lindex $chain end]
        set net [$clock_pin getNet]
        $clock_pin disconnect
        $clock_pin connect [[$stage findITerm A] getNet]
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $net
        set chain [lrange $chain 0 end-1]
      }
      dict set chains $gate $chain
      dict set moves $gate [list $gate_arrival [expr {-$count}]]
      incr advanced
      continue
    }

    # Feed a late gate from the first net above it that is early enough
    # The gate's arrival on a net above is taken as that net's driver
    # output arrival plus the wire that the gate sees now.
    set target [expr {$gate_arrival + $offset}]
    set step_from $gate_arrival
    if {$offset < 0} {
      set net [$clock_pin getNet]
      set driver [$net getFirstOutput]
      set wire [expr {$driver eq "NULL" ? 0.0 : $gate_arrival - [pin_arrival $driver]}]
      set feed NULL
      while {$driver ne "NULL" && [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
        set above [[[$driver getInst] findITerm A] getNet]
        set driver [$above getFirstOutput]
        if {$driver eq "NULL" || [net_loads $above] >= 8} {
          break
        }
        set arrival [pin_arrival $driver]
        if {$arrival ne "" && $arrival + $wire <= $target + $tolerance} {
          set feed $above
          set gate_arrival [expr {$arrival + $wire}]
          break
        }
      }
      if {$feed eq "NULL"} {
        lappend unmet [$gate getName]
        continue
      }
      set old [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect $feed
      while {[net_loads $old] == 0 && [$old getFirstOutput] ne "NULL"
             && [regexp {^clkbuf_} [[[$old getFirstOutput] getInst] getName]]} {
        set leaf [[$old getFirstOutput] getInst]
        set next [[$leaf findITerm A] getNet]
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $old
        set old $next
      }
      set offset [expr {$target - $gate_arrival}]
      set step_from ""
      dict unset moves $gate
      incr advanced
    }

    # Delay an early gate by buf_2 stages beside it
    set count [expr {$offset > $tolerance ? max(1, round($offset / $stage_delay)) : 0}]
    lassign [$gate getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set stage [odb::dbInst_create $block $stage_master "clkbuf_gate_stage_$stage_count"]
      set net [odb::dbNet_create $block "clknet_gate_stage_$stage_count"]
      $net setSigType CLOCK
      incr stage_count
      [$stage findITerm A] connect [$clock_pin getNet]
      [$stage findITerm X] connect $net
      $clock_pin disconnect
      $clock_pin connect $net
      $stage setLocation [expr {$x - ($index + 1) * [$stage_master getWidth]}] $y
      $stage setPlacementStatus PLACED
      lappend chain $stage
    }
    dict set chains $gate $chain
    if {$count > 0} {
      if {$step_from ne ""} {
        dict set moves $gate [list $step_from $count]
      }
      incr delayed
    }
  }
  puts [format "cts: balance round %d, ungated mean %.3f ns, worst bank offset %+.3f ns, stage %.3f ns, %d gates delayed, %d advanced" \
    $round $ungated_mean $worst $stage_delay $delayed $advanced]
  if {!$delayed && !$advanced} {
    break
  }
  join_fences
  detailed_placement
}
if {[llength $unmet]} {
  puts "cts: [llength $unmet] gated banks stay late, with no earlier net to take: [lrange $unmet 0 4]"
}
set stages 0
dict for {gate chain} $chains {
  incr stages [llength $chain]
}
puts "cts: $stages delay stages before [dict size [dict filter $chains script {gate chain} {expr {[llength $chain] > 0}}]] clock gates"

# Save and time the balanced tree
write_db $out/5_cts_tree.odb
estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "cts: before repair, %s setup WNS %.3f ns TNS %.1f ns, hold WNS %.3f ns" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}
report_clock_gates clk "before repair" $reports/clock_gates_before_repair.txt

# Strengthen the drivers of slow clock nets
# The drivers stage of the trial at commit 71a8053 found three lane gates
# and state0's capture and collar gates at up to 0.381 ns of slew on two
# branch nets of the early branch, and sized their buf_8 drivers to buf_16
# on the routed design. The router's second route of one of those nets then
# took 0.77 pF where its first had taken 0.30, and the banks behind them
# came up to 1.2 ns late. The same pins read 0.24 to 0.34 ns here, so each
# clock net with a sink over the drivers stage's bound of 0.18 ns takes a
# driver of size 16 now, before it is routed.
estimate_parasitics -placement
set slow_nets [dict create]
foreach pin [get_pins -hierarchical -quiet {*/CLK */A_CLK */A_BIST_CLK}] {
  if {[get_property $pin slew_max] <= 0.18} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    dict set slow_nets [$net getName] $net
  }
}
set strengthened 0
dict for {name net} $slow_nets {
  set inst [[$net getFirstOutput] getInst]
  if {[regexp {^sg13g2_(buf|inv)_(\d+)$} [[$inst getMaster] getName] -> kind size] && $size < 16} {
    replace_cell [$inst getName] sg13g2_${kind}_16
    incr strengthened
  }
}
estimate_parasitics -placement
puts "cts: [dict size $slow_nets] clock nets with a sink over 0.18 ns of slew, $strengthened drivers sized to 16"

# Repair setup, then hold, at both corners
# Pin swapping is left out: with the reset nets dont_touch since placement,
# a swap on a gate that a reset net feeds stopped repair at global route
# with ODB-0372 (disconnecting a pin of a dont_touch net).
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_pin_swap -verbose
set before_hold {}
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
repair_timing -hold -hold_margin 0.05 -verbose
set hold_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $before_hold [$inst getName]]} {
    lappend hold_buffers $inst
  }
}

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
report_clock_tree {clk fe_clk spi_sck} $reports/clock_tree.txt
report_clock_gates clk "after repair" $reports/clock_gates.txt $hold_buffers
puts [exec cat $reports/cts_summary.txt]
