# A netlist as JSON for eco/lock/cone_diff.py, the kit's cells read from Liberty as blackboxes. With NETLIST_RTLIL,
# the canonical RTLIL of a synthesis is taken through the flow's synthesis up to ABC instead, flat and with the
# registers named after their outputs, as the flow names them before mapping.
yosys -import
foreach lib $::env(NETLIST_LIBS) {
  read_liberty -lib $lib
}
if {[info exists ::env(NETLIST_RTLIL)]} {
  read_rtlil $::env(NETLIST_RTLIL)
  hierarchy -check -top ssf
  set map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
  synth -flatten -run :fine -noabc -extra-map $map
  synth -top ssf -run fine: -noabc -extra-map $map
  yosys rename -wire
  opt -purge
  setundef -zero
} else {
  read_verilog $::env(NETLIST_VERILOG)
}
write_json $::env(NETLIST_JSON)
