# Parasitic extraction of a routed kankan_corr database

# Extract in a session of its own
# extract_parasitics drops the router's patches from the wires in memory,
# and a later detailed_route then stops on non-orthogonal wires (DRT-1010).
source flow/platform.tcl
read_db $::env(EXTRACT_ODB)

# Use the kit's cut resistances
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
set prefix $::env(EXTRACT_SPEF)
write_spef $prefix.spef

# Write the slow and fast views
# The slow corner takes the capacitance 12% high and the fast one 12% low,
# the spread of the kit's extraction rules.
set handle [open $prefix.spef]
set text [read $handle]
close $handle
foreach {corner scale} {slow 1.12 fast 0.88} {
  set scaled $text
  if {![regsub {\*C_UNIT 1 PF} $scaled "*C_UNIT $scale PF" scaled]} {
    error "extract: no capacitance unit in $prefix.spef"
  }
  set handle [open ${prefix}_$corner.spef w]
  puts -nonewline $handle $scaled
  close $handle
}
puts "extract: wrote ${prefix}_slow.spef and ${prefix}_fast.spef"
