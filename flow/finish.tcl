# Finishing of kankan_corr

source flow/platform.tcl
set out $::env(FLOW_OUT)
set reports $::env(FLOW_REPORTS)
read_db $out/5_retime.odb
load_rc
set_dont_use $dont_use
set block [ord::get_db_block]

# Fill the rows with plain filler cells
# Decap cells placed after routing can break Metal1 spacing to the wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Write the database and the DEF for streaming
# Both are written ahead of extraction, which drops the router's patches.
write_db $out/6_final.odb
write_def $out/6_final.def

# Record the reserved corner for the GDS stage
# It is the largest obstruction on Metal1, which the floorplan put there.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set keepout {}
set largest 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "Metal1" && [$box getDX] * [$box getDY] > $largest} {
    set largest [expr {[$box getDX] * [$box getDY]}]
    set keepout [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  }
}
if {![llength $keepout]} {
  error "finish: no Metal1 obstruction marks the reserved corner"
}
set handle [open $out/6_final.keepout w]
puts $handle $keepout
close $handle

# Report timing at both corners from extracted parasitics
# The extraction runs in a session of its own on the written database,
# with the kit's cut resistances and the corner scaling, as in the ECO
# stage. Extraction inside this session, without the cut resistances and
# the corners' scaling, read setup +1.56 ns on the second pass's layout,
# where sign-off read -3.07 ns.
exec env EXTRACT_ODB=$out/6_final.odb EXTRACT_SPEF=$out/6_final openroad -no_init -exit \
  -threads $::env(FLOW_THREADS) flow/extract.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_final_$corner.spef
}
set ::clock_tree_built 1
set ::sta_recovery_removal_checks_enabled 1
read_sdc flow/constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set handle [open $reports/final_summary.txt w]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr cells
  }
}
puts $handle [format "cells %d" $cells]
puts $handle [format "cell_area_um2 %.0f" $cell_area]
foreach corner {slow fast} {
  puts $handle [format "setup_wns_%s_ns %.3f" $corner [sta::worst_slack -max -corner $corner]]
  puts $handle [format "setup_tns_%s_ns %.3f" $corner [sta::total_negative_slack -max -corner $corner]]
  puts $handle [format "hold_wns_%s_ns %.3f" $corner [sta::worst_slack -min -corner $corner]]
  puts $handle [format "hold_tns_%s_ns %.3f" $corner [sta::total_negative_slack -min -corner $corner]]
}
close $handle
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $reports/final_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 > $reports/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_drv.txt
puts [exec cat $reports/final_summary.txt]

# Save a picture of the layout
set die [$block getDieArea]
save_image -resolution 5.0 -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] $reports/final.png
