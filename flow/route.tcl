# Detailed routing of kankan_corr

source flow/platform.tcl
set out $::env(FLOW_OUT)
set reports $::env(FLOW_REPORTS)
read_db $out/5_grt.odb
load_rc
set_dont_use $dont_use
set block [ord::get_db_block]

# Route in detail on Metal2 to Metal5
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set route_options [list -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_options
global_connect
write_db $out/5_route.odb

# Count what the router left
# Antennas are only counted here. Repair by layer hops found nothing to
# change on the 67 nets left after routing, and the rows hold no free site
# for a diode by now, so the margin belongs to the repair at global routing.
set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set handle [open $reports/route_drc.rpt]
  set violations [regexp -all {violation type:} [read $handle]]
  close $handle
}
set antennas [check_antennas -report_file $reports/route_antennas.txt]
set handle [open $reports/route_summary.txt w]
puts $handle "router_violations $violations"
puts $handle "antenna_violations $antennas"
close $handle

# Stop on unrouted nets
if {![design_is_routed]} {
  error "route: nets are left unrouted"
}
puts [exec cat $reports/route_summary.txt]
