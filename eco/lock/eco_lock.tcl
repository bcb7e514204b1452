# Configuration lock patched into release 1.2's routed database
#
# Run by 'make lock-eco' in the ORFS environment of the ECO's variant, from the start database that the target
# copies in (r27g's 6_final.odb) and the plan of eco/lock/cone_diff.py. Every cell of the start database stays
# where it is: only the patch's gates, the new flop and the hold cells that repair adds are placed. The nets whose
# pins change lose their wires and get new guides, and the result is written as 5_2_eco_groute.odb, from which
# eco/lock/eco_lock_route.tcl routes them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_eco_start.odb 5_2_eco_start.sdc
source $::env(PROJECT_ROOT)/flow/flow_sdc.tcl
package require json

set block [ord::get_db_block]
set db [ord::get_db]
set handle [open $::env(LOCK_PLAN)]
set plan [json::json2dict [read $handle]]
close $handle

proc lock_fail {message} {
  puts "SSF LOCK FAIL: $message"
  exit 1
}

# Start state: every cell's master and place, every net's pins
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]@[[$inst getMaster] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "port/[$bterm getName]"
  }
  return [lsort $pins]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set before_nets [$net getName] [net_signature $net]
  }
}

# Parasitics of the start's wires, for the hold repair below
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_eco_start.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_eco_start.spef
}

remove_fillers
global_route -start_incremental

# Nets of the plan
proc plan_net {target} {
  global block
  if {[dict exists $target net]} {
    set net [$block findNet [dict get $target net]]
    if {$net eq "NULL"} {
      lock_fail "no net [dict get $target net] in the start database"
    }
    return $net
  }
  if {[dict exists $target new_net]} {
    set name [dict get $target new_net]
  } elseif {[dict exists $target new_register]} {
    set name "[dict get $target new_register]_[dict get $target pin]"
  } else {
    lock_fail "plan target $target is neither a net nor a new net"
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    lock_fail "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Patch gates, under names of their own
set added {}
dict for {name cell} [dict get $plan cells] {
  set master [$db findMaster [dict get $cell type]]
  if {$master eq "NULL"} {
    lock_fail "no master [dict get $cell type]"
  }
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin target} [dict get $cell connections] {
    connect $inst $pin [plan_net $target]
  }
  lappend added $inst
}
puts "SSF LOCK: [llength $added] patch gates added"

# New registers: a scan flop of the family that the shift constraints hold, on the clock net of the register that
# it follows in its chain, stitched in directly after that register
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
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

proc register_instance {name} {
  global block
  foreach inst [$block getInsts] {
    if {[regsub {\$_[A-Z0-9_]+_$} [$inst getName] ""] eq $name} {
      return $inst
    }
  }
  lock_fail "no register $name in the start database"
}

set stitched {}
foreach register [dict get $plan new_registers] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [dict get $register type] -> drive vt]} {
    lock_fail "new register [dict get $register name] is a [dict get $register type], not a DFFHQN"
  }
  set previous [register_instance $::env(LOCK_CHAIN_AFTER)]
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [dict get $register patched_cell]]
  dict for {pin target} [dict get $register inputs] {
    connect $inst $pin [plan_net $target]
  }
  connect $inst CLK [[$previous findITerm CLK] getNet]
  connect $inst SE [[$previous findITerm SE] getNet]
  set output [plan_net [dict create new_register [dict get $register name] pin QN]]
  connect $inst QN $output

  # The chain's next element is the scan input, lockup latch or scan output on the previous register's output
  set chain_net [[$previous findITerm QN] getNet]
  set next {}
  foreach iterm [$chain_net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master])} {
      lappend next $iterm
    }
  }
  if {[llength $next] != 1 || [llength [$chain_net getBTerms]] != 0} {
    lock_fail "[$previous getName] has [llength $next] scan successors and [llength [$chain_net getBTerms]] ports"
  }
  set next [lindex $next 0]
  set successor [$next getInst]
  $next disconnect
  $next connect $output
  connect $inst SI $chain_net

  # Each new link stays in one clock domain, or has a lockup latch
  foreach {from to} [list $previous $inst $inst $successor] {
    set from_clock [clock_source [$from findITerm CLK]]
    set to_clock [clock_source [$to findITerm CLK]]
    if {$from_clock eq "" || $to_clock eq ""} {
      lock_fail "no clock source for the link [$from getName] to [$to getName]"
    }
    if {$from_clock ne $to_clock && ![string match DLL* [[$to getMaster] getName]]} {
      lock_fail "scan link [$from getName] ($from_clock) to [$to getName] ($to_clock) crosses domains without a lockup latch"
    }
  }
  puts "SSF LOCK: [$inst getName] stitched after [$previous getName], before [$successor getName], clock net [[[$inst findITerm CLK] getNet] getName]"
  lappend added $inst
}

# Endpoints moved onto the patch. The tree stage split each clock gate into parts of at most 16 registers
# (flow/icg_split.tcl), named after the gate with _partN and enabled by the same net or a buffer of it; the
# synthesis netlist knows only the gate, so every part moves with it (the first trial, r27t, moved the gates alone,
# and a locked write still reached region 0's registers behind a part).
set parts [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)_part\d+$} [$inst getName] -> gate]} {
    dict lappend parts $gate $inst
  }
}
# The net ahead of any buffers that drive a net: placement repair buffered some enables, so a part may hang on a
# buffer of its gate's enable
proc buffer_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}
set old_nets {}
set moved_parts 0
foreach entry [dict get $plan rewire] {
  set inst [$block findInst [dict get $entry instance]]
  if {$inst eq "NULL"} {
    lock_fail "no instance [dict get $entry instance]"
  }
  set pin [dict get $entry pin]
  set old [[$inst findITerm $pin] getNet]
  if {$old eq "NULL" || [$old getName] ne [dict get $entry old_net]} {
    lock_fail "[dict get $entry instance]/$pin is not on [dict get $entry old_net]"
  }
  lappend old_nets $old
  set net [plan_net [dict get $entry net]]
  connect $inst $pin $net
  if {[dict exists $parts [$inst getName]]} {
    foreach part [dict get $parts [$inst getName]] {
      set part_net [[$part findITerm $pin] getNet]
      if {[buffer_root $part_net] ne [buffer_root $old]} {
        lock_fail "[$part getName]/$pin is not on [$old getName], or behind buffers from the same net, with its gate"
      }
      lappend old_nets $part_net
      connect $part $pin $net
      incr moved_parts
    }
  }
}
puts "SSF LOCK: [llength [dict get $plan rewire]] pins moved onto the patch, and $moved_parts clock gate parts with them"

# Gates that now drive nothing, and the nets left without pins
set removable {^(A2O1A1|A2O1A1O1|AND|AO|AOI|BUF|HB|INV|MAJ|NAND|NOR|O2A1O1|OA|OAI|OR|TIE|XNOR|XOR)}
set removed [dict create]
set pending $old_nets
set gone [dict create]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $gone $net]} {
    continue
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  if {$driver ne ""} {
    set master [[$driver getMaster] getName]
    if {![regexp $removable $master]} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set driver ""
      }
    }
    if {$driver eq ""} {
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    dict set removed [$driver getName] $master
    odb::dbInst_destroy $driver
    lappend pending {*}$inputs
  }
  dict set gone $net 1
  odb::dbNet_destroy $net
}
set gate_count 0
foreach {name master} $removed {
  incr gate_count
  puts "SSF LOCK: removed $name ($master)"
}
puts "SSF LOCK: $gate_count gates removed that drove nothing"

# New cells start at the mean place of the cells that they connect to, then are legalized with every start cell
# held; a cell that connects only to new cells takes their mean in a later pass
set core [$block getCoreArea]
for {set pass 0} {$pass < 8} {incr pass} {
  set open 0
  foreach inst $added {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$neighbour getPlacementStatus] ni {PLACED FIRM LOCKED}} {
          continue
        }
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] == 0} {
      incr open
      continue
    }
    set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  if {$open == 0} {
    break
  }
}
if {$open > 0} {
  lock_fail "$open new cells have no placed neighbour"
}

proc legalize_new {} {
  global block before_cells
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize_new

# Repair of the patch: the copied cones come from a synthesis netlist that no placement repair has seen (a gate
# with 54 loads read 659 ps of slew and -600 ps of setup in the first trial on r27g). Every net that the patch
# leaves alone is held, and every start cell with no pin on a changed net, so that slew, capacitance, setup and
# hold are mended on the patch's nets only. A start cell with a pin on a changed net stays free, since a held load
# stops the buffering of its net (RSZ-3006); it may be resized and is then legalized with the new cells.
estimate_parasitics -placement
set touched_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before_nets $name] && [dict get $before_nets $name] eq [net_signature $net]} {
    $net setDoNotTouch 1
  } else {
    incr touched_nets
  }
}
set held_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $before_cells [$inst getName]]} {
    continue
  }
  set free 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isDoNotTouch]} {
      set free 1
    }
  }
  if {!$free} {
    $inst setDoNotTouch 1
    incr held_cells
  }
}
puts "SSF LOCK: $touched_nets nets changed by the patch, $held_cells start cells held"
set_dont_use $::env(DONT_USE_CELLS)
set hold_cells [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
set_dont_use $hold_cells
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
# Pin swaps and buffer removal rewire pins of held nets (ODB-0372), so only sizing, Vt swaps and buffering are used
repair_timing -setup -setup_margin $::env(SSF_ECO_SETUP_MARGIN) -skip_gate_cloning -skip_pin_swap \
  -skip_buffer_removal
unset_dont_use $hold_cells

# Hold of the new paths at the parasitics extracted from the start's wires; the start's worst hold at FF is +9.6
# ps in every mode (r27g), so a margin under it repairs the new paths alone
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_eco_start.spef
}
repair_timing -hold -hold_margin $::env(LOCK_HOLD_MARGIN)
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    lock_fail "[$inst getName] is not placed"
  }
}
legalize_new

# Start cells resized or moved by the repair, for the run record
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name]} {
    lassign [dict get $before_cells $name] master location
    if {$master ne [[$inst getMaster] getName]} {
      puts "SSF LOCK: start cell $name resized from $master to [[$inst getMaster] getName]"
    }
    if {$location ne [$inst getLocation]} {
      puts "SSF LOCK: start cell $name moved from $location to [$inst getLocation]"
    }
  }
}

# Nets whose pins changed get new guides and lose their wires; every other net keeps its wires
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_signature $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "SSF LOCK: $touched nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_lock.rpt

orfs_write_db $::env(RESULTS_DIR)/5_2_eco_groute.odb

# Added and removed cells by master, for the run record
set kinds [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $before_cells [$inst getName]]} {
    dict incr kinds "added [[$inst getMaster] getName]"
  }
}
foreach {name master} $removed {
  dict incr kinds "removed $master"
}
dict for {kind count} $kinds {
  puts "SSF LOCK CELLS: $kind $count"
}
