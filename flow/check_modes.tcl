# Every register clocked in one mode at one corner, with the mode's constraints read as delivered
# Through the environment: MODE_LIBS, MODE_DB, MODE_SPEF (empty: no parasitics, ideal clocks), MODE_NAME, MODE_SDC,
# MODE_CORNER (a label for the report)
#
# A constant that reaches a clock gate's test enable or enable makes this OpenSTA disable the gate's CLK to GCLK
# rising arc, and check_setup stays clean, since a clock still reaches every pin behind the gate by its falling
# arc. So the check counts the clock-network arcs that a constant disables, and the register clock pins at which
# an edge that the register acts on has no arrival. It prints one
# result line and fails on any of either, on a register whose active edge it cannot find, and on an empty design.

set label "$::env(MODE_NAME) $::env(MODE_CORNER)"
foreach lib $::env(MODE_LIBS) {
  read_liberty $lib
}
read_db $::env(MODE_DB)
if {$::env(MODE_SPEF) ne ""} {
  read_spef $::env(MODE_SPEF)
  # Port budgets count from the built tree's mean arrival, as in sign-off
  set ::clock_tree_built 1
}
read_sdc $::env(MODE_SDC)
sta::worst_slack_cmd max

set stopped {}
foreach edge [sta::disabled_edges_sorted] {
  if {[$edge is_disabled_constant] && [$edge role] eq "combinational" && [sta::is_clock [$edge from_pin]]} {
    lappend stopped $edge
  }
}

# The clock edges that a register acts on: a flop's from its clock-to-output arcs, and both for a latch, which
# opens on its enable arc's edge and closes, for its setup check, on the other
proc active_edges {pin} {
  set found {}
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q"}} {
      continue
    }
    foreach arc [$edge timing_arcs] {
      dict set found [$arc from_edge_name] 1
    }
    if {[$edge role] eq "Latch En to Q"} {
      dict set found rise 1
      dict set found fall 1
    }
  }
  $edges finish
  return [dict keys $found]
}

set pins 0
set unclocked {}
set unknown {}
foreach pin [all_registers -clock_pins] {
  incr pins
  set edges [active_edges $pin]
  if {![llength $edges]} {
    lappend unknown [get_full_name $pin]
    continue
  }
  foreach edge $edges {
    set arrival [get_property $pin arrival_max_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      lappend unclocked "[get_full_name $pin] $edge"
      break
    }
  }
}

foreach edge [lrange $stopped 0 9] {
  puts "MISS  $label: clock arc [get_full_name [$edge from_pin]] to [get_full_name [$edge to_pin]] stopped by\
    [lmap pin [$edge disabled_constant_pins] {get_full_name $pin}]"
}
foreach item [lrange $unclocked 0 9] {
  puts "MISS  $label: no arrival of the active edge at $item"
}
foreach item [lrange $unknown 0 9] {
  puts "MISS  $label: no clock-to-output arc found at $item"
}
set failed [expr {$pins == 0 || [llength $stopped] || [llength $unclocked] || [llength $unknown]}]
puts "SSF MODE $label: [expr {$failed ? "FAIL" : "PASS"}], $pins register clock pins, [llength $stopped] clock arcs\
  stopped by a constant, [llength $unclocked] registers without their active edge, [llength $unknown] without a\
  clock-to-output arc"
if {$failed} {
  exit 1
}
