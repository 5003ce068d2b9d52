# Verilog netlist of a placed or routed database

set odb_file $::env(SCAN_ODB)
set netlist $::env(SCAN_NETLIST)
if {![file exists $odb_file]} {
  puts "scan netlist: FAIL no database $odb_file"
  exit 1
}
read_db $odb_file

# Write the netlist without the bond pads
# The bond pads are layout only and the kit has no model for them.
write_verilog -remove_cells {bondpad_70x70} $netlist
puts "scan netlist: [llength [[ord::get_db_block] getInsts]] cells of $odb_file written to $netlist"
