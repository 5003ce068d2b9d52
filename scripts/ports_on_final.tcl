# Ports of a finished database

# Move the signal ports of 6_final.odb to Metal5 and write its DEF again
# This repeats the floorplan's port step on a database that was finished
# before that step existed, so that the GDS stage can stream it again.
source flow/ports.tcl
set out $::env(FLOW_OUT)
puts "ports: reading $out/6_final.odb"
read_db $out/6_final.odb
place_ports_on_bond_pads Metal5 $::env(FLOW_REPORTS)/bond_pads.txt
write_db $out/6_final.odb
write_def $out/6_final.def
puts "ports: wrote $out/6_final.odb and $out/6_final.def"
