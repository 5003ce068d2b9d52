# Clock tree and clock gate report on a routed database
# Reads ROUTED_ODB and the extracted parasitics ROUTED_SPEF_slow.spef and
# ROUTED_SPEF_fast.spef (as the flow's extraction writes them), and writes
# the clock tree and clock gate reports of the cts stage
# (scripts/report_clock_tree.tcl) into ROUTED_REPORTS, for the func mode.
source flow/platform.tcl
source scripts/report_clock_tree.tcl
foreach name {ROUTED_ODB ROUTED_SPEF ROUTED_REPORTS} {
  if {![info exists ::env($name)]} {
    error "routed clock tree: $name is not set"
  }
}
read_db $::env(ROUTED_ODB)
load_rc
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  set spef $::env(ROUTED_SPEF)_$corner.spef
  if {![file exists $spef]} {
    error "routed clock tree: no parasitics $spef"
  }
  read_spef -corner $corner $spef
}
file mkdir $::env(ROUTED_REPORTS)
report_clock_tree {clk fe_clk spi_sck} $::env(ROUTED_REPORTS)/clock_tree.txt
report_clock_gates clk "routed, extracted" $::env(ROUTED_REPORTS)/clock_gates.txt
puts [format "routed clock tree: func setup %.3f ns slow, hold %.3f ns fast" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
