# Clock tree preparation: clock wires on M5, macros off the tree

# The platform's clock wire estimate is 51 ohm/um, M5 has about 19, so the tree is sized for M5
set_wire_rc -clock -layer M5

# Each clock gate drives its registers directly as a leaf of the tree (flow/icg_split.tcl)
if {![info exists ::env(SSF_ICG_SPLIT)] || $::env(SSF_ICG_SPLIT)} {
  source $::env(PROJECT_ROOT)/flow/icg_split.tcl
}

set block [ord::get_db_block]

# Input buffers: the flow's buffer_ports skips the resets, which its SDC holds by case analysis, and the scan inputs
# are joined to their chains after it has run. Each such input gets a buffer beside its pin.
set ssf_port_buffers 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getIoType] ne "INPUT" || ![string match {rst_*_n} $name] && $name ne "trst_n" && ![string match {scan_in*} $name]} {
    continue
  }
  set bare 0
  foreach iterm [[$port getNet] getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set box [$port getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [[$port getNet] getName]] -location [list $x $y] \
    -buffer_name ssf_port_buffer_$ssf_port_buffers -net_name ssf_port_buffered_$ssf_port_buffers
  incr ssf_port_buffers
}
puts "SSF port buffers: $ssf_port_buffers inputs buffered"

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
