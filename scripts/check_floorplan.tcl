# Floorplan and scan check of the placed design

# Run the layout checks on the placed database
set layout_odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(FLOW_OUT)/4_place.odb"}]
set layout_stage place
set layout_continue 1
source [file join [file dirname [info script]] check_layout.tcl]

# Trace the scan chains from scan_in to scan_out
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

# Find what a scan net feeds, through repair buffers
# The answer is a scan flip-flop's SCD, a lockup latch's D or the scan
# output pad's c2p.
proc scan_successor {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD" && [string match sg13g2_sdf* $master]} {
        return [list flop $inst]
      } elseif {$pin eq "D" && [string match scan_lockup_* [$inst getName]]} {
        return [list latch $inst]
      } elseif {$pin eq "c2p"} {
        return [list pad $inst]
      } elseif {$pin eq "A" && [string match sg13g2_buf_* $master]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return {open {}}
}

# Follow each chain
set lengths {}
set chain_errors {}
set visited 0
for {set chain 0} {$chain < 3} {incr chain} {
  set in_pad [port_pad "scan_in\[$chain\]"]
  set out_pad [port_pad "scan_out\[$chain\]"]
  set net [expr {$in_pad eq "NULL" ? "NULL" : [[$in_pad findITerm p2c] getNet]}]
  set length 0
  set last ""
  while 1 {
    if {$net eq "NULL" || $length > $scan_flops} {
      lappend chain_errors "chain $chain open"
      break
    }
    lassign [scan_successor $net] kind inst
    if {$kind eq "pad"} {
      if {$inst ne $out_pad} {
        lappend chain_errors "chain $chain ends on [$inst getName]"
      }
      break
    }
    if {$kind eq "open"} {
      lappend chain_errors "chain $chain broken after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
      break
    }
    if {$kind eq "flop"} {
      incr length
      set last $inst
    }
    set net [[$inst findITerm Q] getNet]
  }
  if {$last ne "" && [regexp {(^|[./])(meta|chain[0-9]+\[0\])} [$last getName]]} {
    lappend chain_errors "chain $chain ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
  incr visited $length
}
verdict "three scan chains" [expr {![llength $chain_errors] && $visited == $scan_flops}] \
  "lengths $lengths of $scan_flops scan flip-flops [join $chain_errors {, }]"
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
verdict "chains within 10%" [expr {$shortest > 0 && $longest <= 1.1 * $shortest}] "shortest $shortest, longest $longest"

# Report the verdict
report_verdict
