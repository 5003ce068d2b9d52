# Liberty timing model of kankan_corr at one corner

set corner $::env(HANDOFF_CORNER)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(FLOW_THREADS)

# Read this corner's cell views alone
# With both corners loaded, the model takes the slow corner's delays for
# every view, and the fast view would hide hold misses.
set views {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C}
}
if {![dict exists $views $corner]} {
  error "handoff liberty: no corner $corner"
}
foreach lib [dict get $views $corner] {
  read_liberty $platform/lib/$lib.lib
}

# Read the routed design and its extraction at this corner
read_db $::env(HANDOFF_ODB)

# List the signal ports that the view must hold
set handle [open $::env(HANDOFF_PORTS) w]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    puts $handle [$bterm getName]
  }
}
close $handle

# Take the bond pads out of this session
# A bond pad is layout alone, but its INOUT pin stands as a second driver of
# the port's net, and the model then gives each output a single delay
# without the pad cell's load table. The extraction holds no wire on these
# nets, so nothing is lost.
set bond_pads 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "bondpad_70x70"} {
    odb::dbInst_destroy $inst
    incr bond_pads
  }
}
puts "handoff liberty: $bond_pads bond pads left out"
read_spef $::env(HANDOFF_SPEF)
report_parasitic_annotation

# Constrain the functional mode without a driving cell
# The model would count the driving cell's delay into every arc.
set ::sta_recovery_removal_checks_enabled 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Write the model
write_timing_model -library_name kankan_corr_$corner -cell_name kankan_corr $::env(HANDOFF_LIBERTY)
puts "handoff liberty: wrote $::env(HANDOFF_LIBERTY)"

# Read the model back
read_liberty $::env(HANDOFF_LIBERTY)
puts "handoff liberty: $::env(HANDOFF_LIBERTY) reads back"
