# Later clocks for clock gates whose enable misses setup
# The tree balances each gated bank to the ungated registers, so a gate's
# own clock pin comes early by the delay of the gate and of the tree below
# it: in the layout of 9bc42b9 lane 3's code generator gate took its clock
# at 2.94 ns and the register launching its enable at 4.10 ns (slow
# corner). The enable's path, a carry chain of about 30 cells that the
# placement spread over 550 um, then missed setup by 0.096 ns after every
# ECO round, since the library has no larger nand3 and rebuffering failed
# (RSZ-0075).
#
# delay_failing_gates gives such a gate buf_2 stages in front of its clock
# pin, as the clock tree stage's balancing does, enough for the enable's
# miss and the margin. The bank behind the gate moves as late, so a gate
# is delayed only where every path out of its bank keeps reserve of setup
# slack after the move; hold into the bank is repaired after it with the
# rest of the round. Returns the number of stages added. Needs
# flow/long_nets.tcl (db_sta_pin).
proc gate_bank_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend sinks {*}[gate_bank_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks $inst
    }
  }
  return $sinks
}

proc delay_failing_gates {margin reserve stage_delay} {
  set block [ord::get_db_block]
  set stage_master [[ord::get_db] findMaster sg13g2_buf_2]
  set added 0
  set number 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
      continue
    }
    set gate_pin [db_sta_pin $inst GATE]
    set slack [get_property $gate_pin slack_max]
    if {$slack eq "" || $slack >= 0} {
      continue
    }
    # The worst setup slack of the paths out of the bank
    set out_slack ""
    foreach sink [gate_bank_sinks [[$inst findITerm GCLK] getNet]] {
      foreach iterm [$sink getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set value [get_property [db_sta_pin $sink [[$iterm getMTerm] getName]] slack_max]
        if {$value ne "" && ($out_slack eq "" || $value < $out_slack)} {
          set out_slack $value
        }
      }
    }
    set count [expr {int(ceil((-$slack + $margin) / $stage_delay))}]
    if {$out_slack ne "" && $out_slack - $count * $stage_delay < $reserve} {
      puts [format "gate skew: %s enable slack %.3f ns, bank out slack %.3f ns, left as it is" \
        [$inst getName] $slack $out_slack]
      continue
    }
    set clock_pin [$inst findITerm CLK]
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      while {[$block findInst "clkbuf_skew_stage_$number"] ne "NULL"} {
        incr number
      }
      set stage [odb::dbInst_create $block $stage_master "clkbuf_skew_stage_$number"]
      set net [odb::dbNet_create $block "clknet_skew_stage_$number"]
      $net setSigType CLOCK
      [$stage findITerm A] connect [$clock_pin getNet]
      [$stage findITerm X] connect $net
      $clock_pin disconnect
      $clock_pin connect $net
      $stage setLocation [expr {$x - ($index + 1) * [$stage_master getWidth]}] $y
      $stage setPlacementStatus PLACED
      incr added
    }
    puts [format "gate skew: %s enable slack %.3f ns, bank out slack %s ns, %d stages added" \
      [$inst getName] $slack [expr {$out_slack eq "" ? "none" : [format %.3f $out_slack]}] $count]
  }
  return $added
}
