# Antenna diodes on the routed kankan_corr
# Reads ANTENNAS_INPUT and writes ANTENNAS_OUTPUT. Each gate pin that the
# antenna check lists gets an sg13g2_antennanp beside it, in the fence
# group of its cell, and the nets with new diodes are routed again, with
# every other wire kept; up to three passes, while nets stay over the
# ratio. The router's own repair (repair_antennas) legalizes its diodes
# outside any fence group: after the drivers stage of the release run at
# commit f171f39 it stopped with DPL-0036, no site for 15 or 16 of its 161
# diodes, also with decap cells cleared 80 um around each gate (at commit
# c0cc3d9 such failures were on gates inside the wrapper fences). Here every decap cell is taken out before the
# diodes are legalized and put back after, since decap cells carry no
# signal wire.

source flow/platform.tcl
source flow/fences.tcl
source flow/dont_touch.tcl
source flow/eco_route.tcl
set out $::env(FLOW_OUT)
set reports $::env(FLOW_REPORTS)
set input $::env(ANTENNAS_INPUT)
set output $::env(ANTENNAS_OUTPUT)
read_db $out/$input.odb
set touch_nets [free_dont_touch_nets]
load_rc
set_dont_use $dont_use
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

# Read the gate pins of each net over the ratio from a check's report
proc antenna_pins {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set pins {}
  set net ""
  foreach line [split $text "\n"] {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      set net $name
    } elseif {[regexp {^\s+Pin:\s+(\S+)/([^/\s]+)\s} $line -> inst pin]} {
      if {$net eq ""} {
        error "antennas: a pin before any net in $path"
      }
      lappend pins [list $net $inst $pin]
    }
  }
  return $pins
}

# Find a cell by the name that a report prints
# The database escapes the brackets of bus bits in names.
proc find_cell {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    # and a slash within a name (clock tree buffers named after a gated
    # clock net, such as clkbuf_4_4__f_core.engine.lane[4].correlator/gated_clk)
    set inst [$block findInst [string map {[ \\[ ] \\] / \\/} $name]]
  }
  return $inst
}

set report $reports/${output}_antennas_0.txt
set nets_over [check_antennas -report_file $report]
set first $nets_over
set diodes 0
set violations 0
set passes 0
while {$nets_over > 0 && $passes < 3} {
  incr passes
  set pins [antenna_pins $report]
  if {[llength $pins] == 0} {
    error "antennas: $nets_over nets over the ratio, but no pin was read from $report"
  }
  eco_snapshot
  remove_fillers
  set decaps 0
  foreach inst [$block getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr decaps
    }
  }
  global_route -start_incremental
  set added 0
  foreach entry $pins {
    lassign $entry net_name inst_name pin_name
    set inst [find_cell $inst_name]
    if {$inst eq "NULL"} {
      error "antennas: the report names an unknown cell $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "antennas: the report names an unknown pin $inst_name/$pin_name"
    }
    set diode [odb::dbInst_create $block $diode_master "antenna_diode_${passes}_$added"]
    lassign [$inst getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      $group addInst $diode
    }
    incr added
  }
  incr diodes $added
  puts "antennas: pass $passes, $nets_over nets over the ratio, $added diodes, $decaps decap cells taken out"
  eco_legalize
  eco_unroute
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/${output}_congestion_$passes.rpt
  filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  check_placement -verbose
  detailed_route -output_drc $reports/${output}_drc_$passes.rpt -drc_report_iter_step 5 -verbose 1
  global_connect
  set violations 0
  if {[file exists $reports/${output}_drc_$passes.rpt]} {
    set handle [open $reports/${output}_drc_$passes.rpt]
    set violations [regexp -all {violation type:} [read $handle]]
    close $handle
  }
  set report $reports/${output}_antennas_$passes.txt
  set nets_over [check_antennas -report_file $report]
}
keep_dont_touch_nets $touch_nets
write_db $out/$output.odb
if {![design_is_routed -verbose]} {
  error "antennas: nets are left unrouted"
}
set handle [open $reports/${output}_summary.txt w]
puts $handle "antenna_nets_before $first"
puts $handle "passes $passes"
puts $handle "diodes_added $diodes"
puts $handle "antenna_nets_after $nets_over"
puts $handle "router_violations $violations"
close $handle
puts [exec cat $reports/${output}_summary.txt]
