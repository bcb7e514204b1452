# Leaf balancing of the clk_fab tree (sourced from flow/cts_post.tcl)
#
# The tree builder balances each clock-gate part as one sink, but the part's own delay to its up to 20 registers
# is counted short: gated registers came up to 32 ps before the ungated ones at the tree stage and up to 60 ps
# after routing (r22e), and each gate's enable lost that much and the gate's delay on top. Here every leaf driver
# (leaf buffer, gate part, macro buffer) whose registers are clocked early against the target gets delay buffers
# in front of its clock input, one at a time, until its mean arrival is within half a buffer of the target. The
# target is the SSF_BALANCE_PERCENTILE (default 90) point of all leaf means, so that only the latest leaves set it.

set ::ssf_balance_percentile [expr {[info exists ::env(SSF_BALANCE_PERCENTILE)] ? $::env(SSF_BALANCE_PERCENTILE) : 90}]
set ::ssf_balance_cell [expr {[info exists ::env(SSF_BALANCE_CELL)] ? $::env(SSF_BALANCE_CELL) : "BUFx2_ASAP7_75t_L"}]
set ::ssf_balance_rounds [expr {[info exists ::env(SSF_BALANCE_ROUNDS)] ? $::env(SSF_BALANCE_ROUNDS) : 4}]

# Leaf drivers of a clock: driver instance name -> register and macro clock pins that it drives
proc ssf_leaf_groups {clock} {
  set groups [dict create]
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    dict lappend groups [[$driver getInst] getName] $pin
  }
  return $groups
}

proc ssf_group_mean {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count}]
}

proc ssf_balance_report {label groups} {
  set means {}
  set all {}
  dict for {driver pins} $groups {
    set mean [ssf_group_mean $pins]
    if {$mean ne ""} {
      lappend means $mean
    }
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival]} {
        lappend all $arrival
      }
    }
  }
  set means [lsort -real $means]
  set all [lsort -real $all]
  puts [format "SSF leaf balance %s: %d leaves, leaf means %.1f to %.1f ps, register arrivals %.1f to %.1f ps (spread %.1f)" \
    $label [llength $means] [lindex $means 0] [lindex $means end] [lindex $all 0] [lindex $all end] \
    [expr {[lindex $all end] - [lindex $all 0]}]]
  return $means
}

proc ssf_balance_leaves {clock} {
  set block [ord::get_db_block]
  set groups [ssf_leaf_groups $clock]
  set means [ssf_balance_report "$clock before" $groups]
  set target [lindex $means [expr {int(floor(([llength $means] - 1) * $::ssf_balance_percentile / 100.0))}]]
  puts [format "SSF leaf balance %s: target %.1f ps" $clock $target]

  # One buffer's delay is measured on the first round and decides who needs another
  set step 12.0
  set added 0
  for {set round 0} {$round < $::ssf_balance_rounds} {incr round} {
    set moved [dict create]
    dict for {driver pins} $groups {
      set mean [ssf_group_mean $pins]
      if {$mean eq "" || $target - $mean < $step / 2.0} {
        continue
      }
      set inst [$block findInst $driver]
      set master [[$inst getMaster] getName]
      set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
      if {[$inst findITerm $input] eq "NULL"} {
        puts "SSF leaf balance: $driver ($master) has no input $input, left as it is"
        continue
      }
      lassign [[$inst findITerm $input] getAvgXY] found x y
      insert_buffer -buffer_cell $::ssf_balance_cell -load_pins [get_pins $driver/$input] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ssf_leaf_delay_$added -net_name ssf_leaf_delay_$added
      dict set moved $driver $mean
      incr added
    }
    estimate_parasitics -placement
    puts "SSF leaf balance $clock round $round: [dict size $moved] delay buffers"
    if {[dict size $moved] == 0} {
      break
    }
    set gain 0.0
    dict for {driver mean} $moved {
      set gain [expr {$gain + [ssf_group_mean [dict get $groups $driver]] - $mean}]
    }
    set step [expr {max(4.0, $gain / [dict size $moved])}]
    puts [format "SSF leaf balance %s round %d: %.1f ps a buffer" $clock $round $step]
  }
  ssf_balance_report "$clock after" $groups
  puts "SSF leaf balance $clock: $added delay buffers in all"
}
