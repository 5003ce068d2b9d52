# Placement of kankan_corr

source flow/platform.tcl
source flow/scan.tcl
source flow/fences.tcl
source flow/buffer_tree.tcl
set out $::env(FLOW_OUT)
set reports $::env(FLOW_REPORTS)
read_db $out/3_pdn.odb
load_rc
set_dont_use $dont_use
set ::sta_recovery_removal_checks_enabled 1
read_sdc flow/constraints/func.sdc
set block [ord::get_db_block]

# Free scan_en in the flow
# Repair then buffers its fanout, which it leaves alone under case analysis,
# and hold repair later sees the shift paths too.
unset_case_analysis [get_ports scan_en]

# Route signals on Metal2 to Metal5 only
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Lift the reserved corner's placement blockage for global placement
# The placer counts every blockage into each fence region's fixed area,
# which made the fences' utilization negative and the placer diverge
# (GPL-0305). The corner has no rows, so no cell can land there meanwhile.
set corner_blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend corner_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}

# Place globally
# A smaller step limit keeps the fenced regions from diverging (GPL-0307 at the
# stock 1.05 once the pipelined checker added 5,000 cells).
global_placement -density 0.62 -pad_left 1 -pad_right 1 -max_phi_coef 1.03 -timing_driven

# Restore the corner's blockage
foreach box $corner_blockages {
  odb::dbBlockage_create $block {*}$box
}

# Stitch the scan chains by location
# The front-end branch leads and the SPI branch trails, so the chains cross
# clocks only from fe_clk to clk and from clk to spi_sck, where functional
# crossings are bounded already.
stitch_scan_chains 3 {*fe*.select * *spi*.select} $reports/scan_chains.txt

# Give each tied pin a tie cell of its own
# One tie cell served the 130 tied pins of each SRAM (2.1 ns of slew).
repair_tie_fanout -separation 2.0 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 2.0 sg13g2_tielo/L_LO

# Share the SRAM tie cells in groups of 8 pins
# A tie cell for each of the 896 tied bit-mask pins took 6,500 um2 (7.26
# um2 each), which counts against the utilization target. Neighbouring
# pins along one SRAM edge, up to 8 of them within 60 um, share the tie
# cell in the middle of their group, which meets the Liberty fanout limit
# and keeps the tie net short.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tied_pins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo}} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    continue
  }
  set load [lindex $loads 0]
  set pin [$load getBBox]
  set key [list [[$load getInst] getName] [[$inst getMaster] getName] [$pin yMin]]
  dict lappend tied_pins $key [list [$pin xMin] $inst $net $load]
}
set removed 0
dict for {key pins} $tied_pins {
  set group {}
  foreach pin [concat [lsort -integer -index 0 $pins] {{}}] {
    set first_x [lindex $group 0 0]
    if {[llength $group] > 0 && ($pin eq {} || [llength $group] == 8 || [lindex $pin 0] - $first_x > round(60.0 * $dbu))} {
      set keeper [lindex $group [expr {[llength $group] / 2}]]
      foreach member $group {
        if {$member eq $keeper} {
          continue
        }
        lassign $member x inst net load
        $load disconnect
        $load connect [lindex $keeper 2]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      }
      set group {}
    }
    if {$pin ne {}} {
      lappend group $pin
    }
  }
}
puts "place: $removed SRAM tie cells removed, [dict size $tied_pins] SRAM edges tied"

# Build the reset trees
build_reset_trees 8 {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# Repair slew, capacitance and fanout
# The scan_mode net is freed for repair alone. Its 225 loads are the reset
# bypass gates, which case analysis otherwise hides from repair.
estimate_parasitics -placement
size_reset_trees 0.5
estimate_parasitics -placement
unset_case_analysis [get_ports scan_mode]
set_repair_bounds
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $repair_wire_length
set_case_analysis 0 [get_ports scan_mode]

# Repair setup at the slow corner
# Repair design leaves strings of small buffers on long nets, which alone
# cost up to 5 ns. The margin covers the clock tree's skew to come.
repair_timing -setup -setup_margin 0.1 -repair_tns 20 -max_utilization 70

# Legalize and connect the new cells' supplies
# A collar register of state0, placed inside its fence, found no free site
# within the legalizer's default reach (DPL-0017) on the RTL of ac020d9.
# The legalizer then tries again with a reach of 2,000 um and 400 um, and
# the database before it is kept for the record.
join_fences
if {[catch {detailed_placement} message]} {
  puts "place: legalization failed ($message), trying again with a wider reach"
  write_db $out/4_place_unlegalized.odb
  detailed_placement -max_displacement {2000 400}
}
optimize_mirroring
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
write_db $out/4_place.odb

# Report utilization
# Cells and macros count over the core less the 300 um reserved corner.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_area - 300.0 * 300.0)}]
set whole [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set handle [open $reports/place_summary.txt w]
puts $handle [format "cells %d" $cells]
puts $handle [format "cell_area_um2 %.0f" $cell_area]
puts $handle [format "macro_area_um2 %.0f" $macro_area]
puts $handle [format "utilization_pct %.1f" $utilization]
puts $handle [format "utilization_whole_core_pct %.1f" $whole]

# Report timing at both corners
estimate_parasitics -placement
foreach corner {slow fast} {
  puts $handle [format "setup_wns_%s_ns %.3f" $corner [sta::worst_slack -max -corner $corner]]
  puts $handle [format "setup_tns_%s_ns %.3f" $corner [sta::total_negative_slack -max -corner $corner]]
  puts $handle [format "hold_wns_%s_ns %.3f" $corner [sta::worst_slack -min -corner $corner]]
}
close $handle
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $reports/place_setup_ends.txt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/place_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/place_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.txt
check_setup -verbose > $reports/place_check_setup.txt

# Estimate routing overflow
global_route -verbose -congestion_iterations 30 -allow_congestion -congestion_report_file $reports/place_congestion.rpt

# Save a picture of the placement
set die [$block getDieArea]
save_image -resolution 5.0 -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] $reports/place.png

puts [exec cat $reports/place_summary.txt]
