# Verilog netlists of kankan_corr for simulation

read_db $::env(HANDOFF_ODB)

# List the signal ports that the view must hold
set handle [open $::env(HANDOFF_PORTS) w]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    puts $handle [$bterm getName]
  }
}
close $handle

# Write the netlist with and without supply pins
# The bond pads are layout alone, and the kit has no model for them.
set prefix $::env(HANDOFF_NETLIST)
write_verilog -remove_cells {bondpad_70x70} $prefix.v
write_verilog -include_pwr_gnd -remove_cells {bondpad_70x70} ${prefix}_power.v
puts "handoff netlist: wrote $prefix.v and ${prefix}_power.v"
