# Twelve scan chains stitched by placement, with lockup latches where a chain changes clock domain

set chains 12
set block [ord::get_db_block]
set db [ord::get_db]
regexp {_ASAP7_75t_(\w+)$} [lindex $::env(TAP_CELL_NAME) 0] -> vt
set latch_master [$db findMaster DLLx1_ASAP7_75t_$vt]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_$vt]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The input port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The register or input port that drives a data pin, through buffers and inverters
proc data_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {[[$inst getMaster] isSequential]} {
      return [list register $inst]
    }
    return {}
  }
  return {}
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops and the flops left off the chains
set flops {}
set excluded {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} $master] && ![string match *lockup* [$inst getName]]} {
    lappend excluded $inst
  }
}
set domain {}
foreach inst $flops {
  dict set domain $inst [clock_source [$inst findITerm CLK]]
}

# Synchronizer stages: a first stage takes a register of another domain or an asynchronous port, and a later
# stage takes the stage before it, and every flop of an ssf_sync wrapper counts too. None may end a chain, or
# scan_out would load the synchronizer.
set asynchronous_ports {rst_fab_n rst_cfg_n trst_n}
set synchronizer {}
foreach inst $flops {
  lassign [data_source [$inst findITerm D]] kind source
  if {$kind eq "port" && $source in $asynchronous_ports} {
    dict set synchronizer $inst 1
  } elseif {$kind eq "register" && [dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain $inst]} {
    dict set synchronizer $inst 1
  } elseif {$kind eq "register" && ![dict exists $domain $source] && [$source findITerm CLK] ne "NULL"} {
    set clock [clock_source [$source findITerm CLK]]
    if {$clock ne [dict get $domain $inst]} {
      dict set synchronizer $inst 1
    }
  }
}
foreach inst $flops {
  if {[regexp {_sync\.stage} [$inst getName]]} {
    dict set synchronizer $inst 1
  }
}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $flops {
    lassign [data_source [$inst findITerm D]] kind source
    if {$kind eq "register" && [dict exists $synchronizer $source]} {
      dict set synchronizer $inst 1
    }
  }
}

# Stripes along x, cut at equal flop counts
set placed {}
foreach inst $flops {
  lassign [centre $inst] x y
  lappend placed [list $x $y $inst]
}
set placed [lsort -integer -index 0 $placed]
set total [llength $placed]
set stripes {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  lappend stripes [lrange $placed $first $last]
}

# Serpentine through lanes about 6 um wide, an even number of them, so each chain starts and ends at the south edge
proc serpentine {members} {
  if {![llength $members]} {
    return {}
  }
  set xs [lmap member $members {lindex $member 0}]
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  set lanes [expr {max(2, 2 * int(round(($high - $low) / 12000.0)))}]
  set width [expr {max(1.0, double($high - $low + 1) / $lanes)}]
  set by_lane {}
  foreach member $members {
    dict lappend by_lane [expr {min($lanes - 1, int(([lindex $member 0] - $low) / $width))}] $member
  }
  set ordered {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    if {![dict exists $by_lane $lane]} continue
    set direction [expr {$lane % 2 ? "-decreasing" : "-increasing"}]
    foreach member [lsort -integer $direction -index 1 [dict get $by_lane $lane]] {
      lappend ordered [lindex $member 2]
    }
  }
  return $ordered
}

proc split_even {items parts} {
  set pieces {}
  set count [llength $items]
  for {set part 0} {$part < $parts} {incr part} {
    lappend pieces [lrange $items [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
  }
  return $pieces
}

# Each chain starts and ends on clk_fab, and visits the other domains in between, one block each
proc chain_order {stripe domain} {
  set groups {}
  foreach member $stripe {
    dict lappend groups [dict get $domain [lindex $member 2]] $member
  }
  set main [expr {[dict exists $groups clk_fab] ? [serpentine [dict get $groups clk_fab]] : {}}]
  set others [lsort [lsearch -all -inline -not [dict keys $groups] clk_fab]]
  if {![llength $others]} {
    return $main
  }
  set pieces [split_even $main [expr {[llength $others] + 1}]]
  set ordered [lindex $pieces 0]
  foreach other $others piece [lrange $pieces 1 end] {
    lappend ordered {*}[serpentine [dict get $groups $other]] {*}$piece
  }
  return $ordered
}

proc new_net {block name} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    utl::error FLW 30 "scan_stitch: net $name exists already"
  }
  return $net
}

proc place_beside {inst near} {
  lassign [centre $near] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set report {}
set lockups 0
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [chain_order [lindex $stripes $chain] $domain]

  # Move a synchronizer stage off the end of the chain
  set end [expr {[llength $order] - 1}]
  for {set index $end} {$index > 0 && [dict exists $synchronizer [lindex $order $index]]} {incr index -1} {}
  if {$index != $end} {
    set moved [lindex $order $index]
    set order [linsert [lreplace $order $index $index] end $moved]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set source [$scan_in getNet]
  set previous ""
  foreach inst $order {
    if {$previous ne "" && [dict get $domain $previous] ne [dict get $domain $inst]} {
      # Lockup latch, open while the launching clock is low, gives the next domain half a cycle of hold
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$lockups"]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $source
      set source [new_net $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm Q] connect $source
      place_beside $latch $previous
      lappend report "chain $chain lockup [$latch getName] [dict get $domain $previous] to [dict get $domain $inst]"
      incr lockups
    }
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $source
    set source [[$inst findITerm QN] getNet]
    if {$source eq "NULL"} {
      set source [new_net $block "scan_chain_${chain}_[llength $lengths]_qn"]
      [$inst findITerm QN] connect $source
    }
    set previous $inst
  }

  # The RTL ties scan_out low: free the port from its tie and drive it from the last flop through a buffer
  set port_net [$scan_out getNet]
  set driver [net_driver $port_net]
  if {$driver ne ""} {
    set tie [$driver getInst]
    $driver disconnect
    if {![llength [lsearch -all -inline -not [lmap iterm [$tie getITerms] {$iterm getNet}] NULL]]} {
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $port_net
  place_beside $buffer $previous

  set domains [lsort -unique [lmap inst $order {dict get $domain $inst}]]
  lappend lengths [llength $order]
  lappend report "chain $chain length [llength $order] domains [join $domains ,] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
}

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $longest}]
utl::info FLW 31 "scan_stitch: $chains chains of $shortest to $longest flops ([format %.2f $spread]% apart), $lockups lockup latches, [llength $excluded] flops off the chains"
if {$spread > 2.0} {
  utl::error FLW 32 "scan_stitch: chain lengths differ by more than 2%"
}

set handle [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $handle [join $report "\n"]
close $handle

# Flops left off the chains and why: every one of them has an asynchronous clear or set, which no ASAP7 scan flop has
set handle [open $::env(REPORTS_DIR)/scan_excluded.txt w]
puts $handle "# Written by flow/scan_stitch.tcl: flops left off the scan chains"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $excluded] {
  set master [[$inst getMaster] getName]
  set reason [expr {[string match DFFASR* $master] ? "asynchronous clear, no scan flop has one" : "not a positive-edge flop with a scan twin"}]
  puts $handle "[$inst getName]\t$master\t$reason"
}
close $handle
