# Read a hand-off SDC on the final netlist

set platform $::env(PLATFORM_DIR)
foreach lib {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C} {
  read_liberty $platform/lib/$lib.lib
}
read_db $::env(HANDOFF_ODB)

# Read the mode and count its clocks
# A command that fails to read stops the script, so a mode that reads
# with no clock is the remaining fault to catch.
set sdc $::env(HANDOFF_SDC)
read_sdc $sdc
set clocks [llength [all_clocks]]
if {$clocks == 0} {
  error "handoff sdc: $sdc defines no clock"
}
puts "handoff sdc: $sdc reads on the final netlist, $clocks clocks"
