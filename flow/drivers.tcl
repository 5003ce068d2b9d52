# Strong drivers for the slow nets of the routed kankan_corr
# Reads DRIVERS_INPUT, writes DRIVERS_OUTPUT. Repair by the resizer reads
# a net's length from its pins, and the routed nets into the wrapper strips
# run up to four times their half-perimeter (0.32 pF of wire on a 375 um
# net in a trial route). On those nets it neither buffered nor found a
# larger size: in the release run at commit 1109557 an o21ai_1 drove
# 0.183 pF at a 2.73 ns slew on the worst setup path, and two buf_1
# repeaters on the reset net into the sbuf3 collar drove 0.36 and 0.27 pF,
# which left recovery 0.6 ns short. This step works from the extracted
# wires alone: every driver whose output slew exceeds DRIVERS_SLEW at the
# slow corner, or whose load exceeds DRIVERS_CAP, gets a strong buffer at
# its output pin, or a larger size where it is a buffer or an inverter.
# The flow's bound is 1.5 ns, 60% of the library's 2.51 ns limit: on the
# release run's ECO database it takes 310 drivers, against 1,107 over
# 1.0 ns and 87 over 2.0 ns, and it holds the weak drivers of the setup
# and recovery misses (2.73, 2.23 and 1.69 ns).
# The changed nets are then routed again, with every other wire kept.

source flow/platform.tcl
source flow/fences.tcl
source flow/dont_touch.tcl
source flow/eco_route.tcl
source flow/weak_drivers.tcl
source flow/long_nets.tcl
set out $::env(FLOW_OUT)
set reports $::env(FLOW_REPORTS)
set input $::env(DRIVERS_INPUT)
set output $::env(DRIVERS_OUTPUT)
set slew_limit $::env(DRIVERS_SLEW)
set cap_limit $::env(DRIVERS_CAP)
read_db $out/$input.odb
# The strong buffers may go on a reset tree net too (flow/dont_touch.tcl)
set touch_nets [free_dont_touch_nets]
load_rc
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set ::sta_recovery_removal_checks_enabled 1

# Read the extracted parasitics of the input
eco_read_extracted $input
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
puts [format "drivers: before, slow setup WNS %.3f ns TNS %.1f ns, fast hold WNS %.3f ns" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
  [sta::worst_slack -min -corner fast]]

# List the pins over the slew bound or the capacitance bound
# Limits hold in every mode, so scan_mode is left free here. The bounds
# are applied to every pin for this report only. The capacitance bound,
# DRIVERS_CAP at the slow corner, whose extraction is 1.12 times nominal,
# stands for the 300 fF output limit of the typical and fast corners'
# Liberty: the release run at commit 1109557 had 17 outputs over it at the
# typical corner, which the slow corner's 600 fF limit passed. The output pads' pins and
# the SRAM outputs are judged against the board load and the macro's
# table (see the sign-off configuration), so they are left out.
unset_case_analysis [get_ports scan_mode]
set_max_transition $slew_limit [current_design]
set_max_capacitance $cap_limit [current_design]
report_check_types -max_slew -max_capacitance -violators -corner slow > $reports/${output}_candidates.txt
set handle [open $reports/${output}_candidates.txt]
set text [read $handle]
close $handle
set pins [regexp -all -inline -line {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text]
if {[regexp -line {VIOLATED} $text] && [llength $pins] == 0} {
  error "drivers: the report lists violators but no line was read"
}

# Find the driver of each listed pin's net
set drivers [dict create]
foreach {line name} $pins {
  set iterm [report_pin_iterm $name]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set master [[$driver getInst] getMaster]
  if {[$master isBlock] || [string match PAD* [$master getType]]} {
    continue
  }
  dict set drivers [$net getName] $driver
}
puts "drivers: [expr {[llength $pins] / 2}] pins over the bound, on [dict size $drivers] nets"

# Add the weak repeaters on paths near failing
# Repair in the ECO rounds sizes its repeaters from the net's pins, and
# fanout repair chose buf_1 cells that drove up to 0.60 pF (3.7 ns of
# slew) on the routed wires in the release run at commit 8cff119. In a
# trial on that run's last-round database this rule took 15 cells and,
# with the bounds above, setup from -0.115 to +0.292 ns (runs/12). A buffer or inverter of size 1 or 2 whose
# output slew exceeds DRIVERS_WEAK_SLEW and whose setup slack is under
# DRIVERS_WEAK_SLACK is sized up like the drivers above.
set case_off [get_ports scan_mode]
set_case_analysis 0 $case_off
set weak 0
foreach master {sg13g2_buf_1 sg13g2_buf_2 sg13g2_inv_1 sg13g2_inv_2} {
  foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
    set pin [get_pins -of_objects $cell -filter "direction == output"]
    if {[get_property $pin slew_max] > $::env(DRIVERS_WEAK_SLEW)
        && [get_property $pin slack_max] < $::env(DRIVERS_WEAK_SLACK)} {
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      if {$net ne "NULL" && ![dict exists $drivers [$net getName]]} {
        dict set drivers [$net getName] $iterm
        incr weak
      }
    }
  }
}
puts "drivers: $weak weak repeaters near failing paths"

# Add the weak logic cells on paths near failing
# The final global route of the run at commit 622b998 gave a nand3_1 in
# lane 3's code generator 0.093 pF at 1.27 ns of slew on the worst setup
# path (-0.435 ns in the estimate), under the bound above. A logic cell
# or flip-flop whose output slew exceeds DRIVERS_WEAK_SLEW and whose setup
# slack is under DRIVERS_WEAK_SLACK takes the size of 2 where the library
# has it, and otherwise drives a buf_8 at its output like the drivers
# above (flow/weak_drivers.tcl).
set logic_sized {}
set weak_logic 0
foreach pair [weak_logic_outputs $::env(DRIVERS_WEAK_SLEW) $::env(DRIVERS_WEAK_SLACK) $drivers] {
  lassign $pair iterm larger
  incr weak_logic
  if {$larger ne ""} {
    lappend logic_sized $pair
  } else {
    dict set drivers [[$iterm getNet] getName] $iterm
  }
}
puts "drivers: $weak_logic weak logic outputs near failing paths, [llength $logic_sized] of them sized to 2"

# Find the clock nets whose sinks' slew exceeds the clock bound
# Sign-off holds each clock pin to 150 ps at the typical corner. In the
# release run at commit 12c11b9 the routed tree net clknet_leaf_5 of clk,
# a buf_8 beside the state0 SRAM, drove its clock pins 70 um away and a
# far leaf buffer 520 um away, whose wire took 0.27 of the net's 0.30 pF:
# the SRAM's A_CLK read 0.332 ns of slew at the slow corner, the clock
# gate beside it 0.237 ns, where the clock tree's estimate had read at
# most 0.168 ns. Every sink (a register's, clock gate's or SRAM's clock
# pin) whose slew at the slow corner exceeds DRIVERS_CLOCK_SLEW marks its
# net. The slow corner reads about 1.4 times the typical one (0.387 and
# 0.272 ns on the worst sink of the release run at commit 1baa63d), so
# the bound of 0.18 ns stands for about 0.13 ns at the typical corner.
set clock_bound $::env(DRIVERS_CLOCK_SLEW)
set clock_far [expr {$::env(DRIVERS_CLOCK_FAR) * $dbu}]
set clock_nets [dict create]
set clock_sinks_over 0
foreach pin [get_pins -hierarchical -quiet {*/CLK */A_CLK */A_BIST_CLK}] {
  if {[get_property $pin slew_max] <= $clock_bound} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  puts [format "drivers: clock pin %s slew %.3f ns on %s" [get_full_name $pin] \
    [get_property $pin slew_max] [$net getName]]
  incr clock_sinks_over
  dict set clock_nets [$net getName] $net
}
puts "drivers: $clock_sinks_over clock pins over the clock bound, on [dict size $clock_nets] nets"

if {[info exists ::env(DRIVERS_LIST_ONLY)]} {
  puts "drivers: DRIVERS_LIST_ONLY set, stopping before any change"
  exit
}

# Give each driver strength
# A buffer or an inverter takes the size of 8, or of 16 where it already
# had 8; a logic cell or a flip-flop keeps its size and drives a buf_8
# placed at its output pin, which then drives the whole net. The buffer
# joins the driver's fence group, so that it stays beside the driver.
# The changes are made in incremental global routing, so that the router
# routes the new and changed nets afresh (begun after them, it left the
# new nets without a guide, and detailed routing left them open).
eco_snapshot
remove_fillers
global_route -start_incremental

# Split the long nets among them at the middle of their route
# A net over the bounds whose farthest load lies DRIVERS_LONG_WIRE or more
# along its routed wire gives the loads beyond the middle of that path a
# buf_8 there (flow/long_nets.tcl), before its driver gains strength below.
# Its wire's resistance, which no stronger driver removes, is then shared
# by two drivers.
set long_split 0
dict for {name driver} $drivers {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "drivers: no net $name in the database"
  }
  if {[long_net_split $net $::env(DRIVERS_LONG_WIRE) sg13g2_buf_8] ne ""} {
    incr long_split
  }
}
puts "drivers: $long_split long nets split at their middle"
set resized 0
set inserted 0
dict for {name driver} $drivers {
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind size]} {
    set size [expr {$size < 8 ? 8 : 16}]
    if {"sg13g2_${kind}_$size" ne $master} {
      replace_cell [$inst getName] sg13g2_${kind}_$size
      incr resized
    }
    continue
  }
  set box [$driver getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  # The names given are the bases of the new cell's and net's names
  set made [insert_buffer -net $name -buffer_cell sg13g2_buf_8 -location [list $x $y] \
    -buffer_name drive_buffer -net_name drive_net]
  set buffer [sta::sta_to_db_inst $made]
  if {$buffer eq "NULL" || $buffer eq ""} {
    error "drivers: insert_buffer made no buffer on $name"
  }
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    $group addInst $buffer
  }
  incr inserted
}
foreach pair $logic_sized {
  strengthen_output {*}$pair
}
puts "drivers: $resized buffers and inverters resized, $inserted buffers inserted"

# Split each marked clock net
# The loads more than DRIVERS_CLOCK_FAR from the driver move to a new
# buf_8 beside it, so that the near sinks see a short net and the long
# wire hangs on a buffer of its own. Where the loads are all near or all
# far, a buffer or an inverter driving the net takes the size of 16.
set clock_split 0
set clock_resized 0
set buf8 [[ord::get_db] findMaster sg13g2_buf_8]
dict for {name net} $clock_nets {
  set driver [$net getFirstOutput]
  set box [$driver getBBox]
  set dx [expr {([$box xMin] + [$box xMax]) / 2}]
  set dy [expr {([$box yMin] + [$box yMax]) / 2}]
  set near {}
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($x - $dx) + abs($y - $dy) > $clock_far} {
      lappend far $iterm
    } else {
      lappend near $iterm
    }
  }
  if {[llength $far] > 0 && [llength $near] > 0} {
    set buffer [odb::dbInst_create $block $buf8 "clkbuf_split_$clock_split"]
    set branch [odb::dbNet_create $block "clknet_split_$clock_split"]
    $branch setSigType CLOCK
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm X] connect $branch
    [$buffer findITerm A] connect $net
    lassign [[$driver getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "drivers: clock net $name split, [llength $far] far loads on clkbuf_split_$clock_split"
    incr clock_split
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind size] && $size < 16} {
    replace_cell [$inst getName] sg13g2_${kind}_16
    puts "drivers: clock net $name driver [$inst getName] sized to 16"
    incr clock_resized
  } else {
    puts "drivers: clock net $name left as it is ($master, [llength $near] near and [llength $far] far loads)"
  }
}
puts "drivers: $clock_split clock nets split, $clock_resized clock drivers resized"

# Legalize and route the changes
eco_legalize
set nets [eco_unroute]
global_route -end_incremental -allow_congestion -congestion_report_file $reports/${output}_congestion.rpt
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
detailed_route -output_drc $reports/${output}_drc.rpt -drc_report_iter_step 5 -verbose 1
global_connect
keep_dont_touch_nets $touch_nets
write_db $out/$output.odb
if {![design_is_routed -verbose]} {
  error "drivers: nets are left unrouted"
}
set violations 0
if {[file exists $reports/${output}_drc.rpt]} {
  set handle [open $reports/${output}_drc.rpt]
  set violations [regexp -all {violation type:} [read $handle]]
  close $handle
}
set handle [open $reports/${output}_summary.txt w]
puts $handle "slew_bound_ns $slew_limit"
puts $handle "capacitance_bound_pf $cap_limit"
puts $handle "weak_repeaters $weak"
puts $handle "weak_logic_outputs $weak_logic"
puts $handle "weak_logic_sized [llength $logic_sized]"
puts $handle "nets_over_bound [dict size $drivers]"
puts $handle "long_wire_bound_um $::env(DRIVERS_LONG_WIRE)"
puts $handle "long_nets_split $long_split"
puts $handle "drivers_resized $resized"
puts $handle "buffers_inserted $inserted"
puts $handle "clock_slew_bound_ns $clock_bound"
puts $handle "clock_pins_over_bound $clock_sinks_over"
puts $handle "clock_nets_split $clock_split"
puts $handle "clock_drivers_resized $clock_resized"
puts $handle "nets_rerouted $nets"
puts $handle "router_violations $violations"
close $handle
puts [exec cat $reports/${output}_summary.txt]
