# Clock tree preparation: clock wires on M5, macros off the tree

# The platform's clock wire estimate is 51 ohm/um, M5 has about 19, so the tree is sized for M5
set_wire_rc -clock -layer M5

# Each macro is detached from its clock before the tree is built, since the tree builder would put all nine on
# one macro tree clocked well ahead of the registers around them. Each is given the ungated register nearest to
# its clock pin, whose leaf net it joins after the tree is built.
set ::ssf_macro_clocks {}
set block [ord::get_db_block]
set ungated {}
foreach iterm [[$block findNet clk_fab] getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getType] eq "CORE" && [string match SDFH* [$master getName]]} {
    lappend ungated $iterm
  }
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  lassign [$clock_pin getAvgXY] found x y
  set nearest ""
  set best 1e12
  foreach iterm $ungated {
    lassign [$iterm getAvgXY] found fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $iterm
    }
  }
  set neighbour [[$nearest getInst] getName]
  lappend ::ssf_macro_clocks [list [$inst getName] [[$clock_pin getNet] getName] $neighbour]
  puts "SSF macro clock: [$inst getName] leaves [[$clock_pin getNet] getName], joins $neighbour ([expr {$best / 1000.0}] um)"
  $clock_pin disconnect
}
