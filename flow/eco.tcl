# Timing and electrical ECO round of kankan_corr on the routed database
# One round reads ECO_INPUT, repairs in the mode ECO_MODE and writes
# ECO_OUTPUT. The modes stage (flow/close_modes.py) chooses the rounds.

source flow/platform.tcl
source flow/fences.tcl
source flow/dont_touch.tcl
source flow/eco_route.tcl
source flow/long_nets.tcl
source flow/gate_skew.tcl
source flow/weak_drivers.tcl
set out $::env(FLOW_OUT)
set reports $::env(FLOW_REPORTS)
set mode $::env(ECO_MODE)
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
read_db $out/$input.odb
load_rc
set_dont_use $dont_use
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set ::sta_recovery_removal_checks_enabled 1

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
read_extracted $input

set ::clock_tree_built 1
read_sdc flow/constraints/$mode.sdc
set_propagated_clock [all_clocks]
if {$mode eq "func"} {
  unset_case_analysis [get_ports scan_en]
}
foreach corner {slow fast} {
  puts [format "eco: %s before, %s setup WNS %.3f ns TNS %.1f ns, hold WNS %.3f ns" $mode $corner \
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
# The shift round repairs hold alone. There the fe_clk and spi_sck
# branches carry the scan clock, and their crossings into clk are timed.
global_route -start_incremental
# With ECO_SETUP=0 a func round repairs hold alone: after the drivers
# stage, repair_design's fanout repair put back buf_1 repeaters on routed
# nets that they could not drive (release run at commit 8cff119).
set repair_setup [expr {[info exists ::env(ECO_SETUP)] ? $::env(ECO_SETUP) : 1}]
set skew_stages 0
set long_split 0
set strengthened 0
if {$mode eq "func" && $repair_setup} {
  # Give the gates whose enable misses setup a later clock
  # (flow/gate_skew.tcl): 0.05 ns over the miss, in stages of about
  # 0.11 ns (the clock tree stage's measure of a buf_2 stage), where the
  # bank's paths keep 0.3 ns. The hold repair below sees the moved bank.
  set skew_stages [delay_failing_gates 0.05 0.3 0.11]
  puts "eco: $skew_stages clock stages added before clock gates"
  # Split the long routed nets over their slew limit (flow/long_nets.tcl),
  # at the drivers stage's length
  set long_split [split_long_violators $reports/${output}_slew_before.txt $::env(DRIVERS_LONG_WIRE)]
  # Give strength to the drivers of the other nets over their slew or
  # capacitance limit on the extracted wires (flow/long_nets.tcl)
  set strengthened [strengthen_over_limits $reports/${output}_limits_before.txt]
  unset_case_analysis [get_ports scan_mode]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports scan_mode]
  # No pin swapping on the dont_touch reset nets (ODB-0372, flow/grt.tcl).
  # No buffer removal either: in the second func round of the trial at
  # commit 71a8053 its move crashed the session (signal 11 in the resizer's
  # slew estimate after a removal, Resizer::stitchTrees).
  # The rebuffering move can stop the session too: in the second func round
  # on the drivers database of a clean clone at 67c5535 it ended with
  # RSZ-0074 (no tree from the global routes for a net's pins). Where the
  # repair stops with an error, it runs again by sizing alone.
  if {[catch {repair_timing -setup -setup_margin 0.2 -repair_tns 100 -skip_pin_swap -skip_buffer_removal} message]} {
    puts "eco: setup repair stopped ($message), repairing again without buffering"
    repair_timing -setup -setup_margin 0.2 -repair_tns 100 -skip_pin_swap -skip_buffer_removal -skip_buffering
  }
}
repair_timing -hold -hold_margin 0.05

# Legalize the new and resized cells only
# Unchanged cells are locked, so that their wires stay as routed.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
join_fences
if {[catch {detailed_placement} message]} {
  # A resized cell found no free site in a full wrapper strip with every
  # neighbour locked. Unlock the cells within 20 um of each new or
  # resized cell and legalize again; a moved cell's nets are unrouted
  # below like those of the changed cells.
  puts "eco: legalization with locked neighbours failed ($message)"
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set reach [expr {round(20.0 * $dbu)}]
  set bucket [expr {2 * $reach}]
  set grid [dict create]
  foreach inst $locked {
    lassign [$inst getLocation] x y
    dict lappend grid "[expr {$x / $bucket}],[expr {$y / $bucket}]" $inst
  }
  set freed 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    set column [expr {$x / $bucket}]
    set row [expr {$y / $bucket}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr {$column + $dx}],[expr {$row + $dy}]"
        if {![dict exists $grid $key]} {
          continue
        }
        foreach neighbour [dict get $grid $key] {
          lassign [$neighbour getLocation] nx ny
          if {abs($nx - $x) <= $reach && abs($ny - $y) <= $reach && [$neighbour getPlacementStatus] eq "LOCKED"} {
            $neighbour setPlacementStatus PLACED
            incr freed
          }
        }
      }
    }
  }
  puts "eco: unlocked $freed cells near the new and resized cells"
  detailed_placement
}
eco_revert_far_moves $before $locked
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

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

# Route the changed nets globally
# Congestion is allowed, as in the global-route stage, and left to the
# detailed router, whose violations are counted below. The shift hold round
# on the modes database of 9bc42b9 stopped with GRT-0116 after 72 hold
# buffers in the strip of the SPI target; with the congestion allowed the
# detailed router ended with no violation.
global_route -end_incremental -allow_congestion -congestion_report_file $reports/${output}_congestion.rpt

# Refill the free sites with decap cells ahead of routing
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Route the changed nets
detailed_route -output_drc $reports/${output}_drc.rpt -drc_report_iter_step 5 -verbose 1
global_connect

# Count what the router left
set violations 0
if {[file exists $reports/${output}_drc.rpt]} {
  set handle [open $reports/${output}_drc.rpt]
  set violations [regexp -all {violation type:} [read $handle]]
  close $handle
}
set antennas [check_antennas -report_file $reports/${output}_antennas.txt]

# Repair the antennas that the router left
# Decap cells hold every free site by now, so those within 20 um of each
# gate on a net over the ratio, in its row, are removed to make room for
# its diode. Where the legalizer still finds no site for a diode (6 diodes
# in the release run at commit c0cc3d9, where 17 of the 93 nets had a gate
# inside a wrapper fence, in which a diode, joining no group, cannot
# stand), the new diodes are taken out again and decap cells are cleared in a wider
# window, up to 80 um and 20 um across rows. The sites that the diodes leave
# free get plain filler at finishing.
proc diode_set {} {
  set diodes [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      dict set diodes $inst 1
    }
  }
  return $diodes
}
proc free_decaps {antenna_nets reach_x reach_y} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set rx [expr {round($reach_x * $dbu)}]
  set ry [expr {round($reach_y * $dbu)}]
  set bx [expr {max($rx, 1)}]
  set by [expr {max($ry, 1)}]
  set decaps [dict create]
  foreach inst [$block getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      dict lappend decaps "[expr {$x / $bx}],[expr {$y / $by}]" $inst
    }
  }
  set removed 0
  foreach {line name} $antenna_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: antenna report names an unknown net $name"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set key "[expr {$x / $bx + $dx}],[expr {$y / $by + $dy}]"
          if {![dict exists $decaps $key]} {
            continue
          }
          set kept {}
          foreach decap [dict get $decaps $key] {
            lassign [$decap getLocation] cx cy
            if {abs($cx - $x) <= $rx && abs($cy - $y) <= $ry} {
              odb::dbInst_destroy $decap
              incr removed
            } else {
              lappend kept $decap
            }
          }
          dict set decaps $key $kept
        }
      }
    }
  }
  return $removed
}
set diodes_before [dict size [diode_set]]
# The reroute after a repair can leave a net over the ratio (one after the
# first retime round of the release candidate at ffcf3fe, 509 against 200
# on Metal3 at a BIST collar register of state0), so repair runs up to
# three passes, each on the nets that the last check named.
set antenna_pass 0
while {$antennas > 0 && $::env(ECO_ANTENNAS) && $antenna_pass < 3} {
  incr antenna_pass
  puts "eco: antenna pass $antenna_pass, $antennas nets over the ratio"
  set handle [open $reports/${output}_antennas.txt]
  set antenna_nets [regexp -all -inline -line {^Net: (\S+)} [read $handle]]
  close $handle
  # repair_antennas marks every cell FIRM while it legalizes its diodes and
  # leaves them so when it stops with an error. After the first retime
  # round on the trial's antenna-stage database at fb71453, whose first two
  # attempts stopped with DPL-0036, every cell stood FIRM; in the second
  # round a resized flip-flop was then never legalized and overlapped its
  # neighbour (DPL-0033). Each cell's status is put back after the repair.
  set statuses [dict create]
  foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
  }
  set repaired 0
  foreach {reach_x reach_y} {20.0 0.0 40.0 8.0 80.0 20.0} {
    set removed [free_decaps $antenna_nets $reach_x $reach_y]
    puts "eco: removed $removed decap cells within $reach_x um and $reach_y um across rows of the gates of [expr {[llength $antenna_nets] / 2}] nets over the antenna ratio"
    set present [diode_set]
    set touch_nets [free_dont_touch_nets]
    set failed [catch {repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10} message]
    keep_dont_touch_nets $touch_nets
    if {!$failed} {
      set repaired 1
      break
    }
    puts "eco: antenna repair failed ($message)"
    set undone 0
    dict for {inst -} [diode_set] {
      if {![dict exists $present $inst]} {
        odb::dbInst_destroy $inst
        incr undone
      }
    }
    puts "eco: took out the $undone diodes of the failed attempt"
  }
  set restored 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name] && [$inst getPlacementStatus] ne [dict get $statuses $name]} {
      $inst setPlacementStatus [dict get $statuses $name]
      incr restored
    }
  }
  puts "eco: placement status put back on $restored cells after antenna repair"
  if {!$repaired} {
    error "eco: antenna repair found no site for its diodes"
  }
  global_connect
  detailed_route -output_drc $reports/${output}_antenna_drc.rpt -drc_report_iter_step 5 -verbose 1
  global_connect
  if {[file exists $reports/${output}_antenna_drc.rpt]} {
    set handle [open $reports/${output}_antenna_drc.rpt]
    set violations [regexp -all {violation type:} [read $handle]]
    close $handle
  }
  set antennas [check_antennas -report_file $reports/${output}_antennas.txt]
}
set diodes [expr {[dict size [diode_set]] - $diodes_before}]
write_db $out/$output.odb
if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}

# Report timing on a fresh extraction
read_extracted $output
set handle [open $reports/${output}_summary.txt w]
puts $handle "mode $mode"
puts $handle "cells_changed $touched"
puts $handle "clock_gate_stages $skew_stages"
puts $handle "long_nets_split $long_split"
puts $handle "drivers_strengthened $strengthened"
puts $handle "nets_rerouted [dict size $nets]"
puts $handle "router_violations $violations"
puts $handle "antenna_violations $antennas"
puts $handle "diodes_added_after_routing $diodes"
foreach corner {slow fast} {
  puts $handle [format "setup_wns_%s_ns %.3f" $corner [sta::worst_slack -max -corner $corner]]
  puts $handle [format "setup_tns_%s_ns %.3f" $corner [sta::total_negative_slack -max -corner $corner]]
  puts $handle [format "hold_wns_%s_ns %.3f" $corner [sta::worst_slack -min -corner $corner]]
}
close $handle
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${output}_drv.txt
puts [exec cat $reports/${output}_summary.txt]
