# Detailed routing of the lock ECO
#
# The router could not keep the wires of the nets that the ECO leaves alone. With every net's guides in place it
# routed the whole block again over its own wires (trial on r27g: track assignment of all 484,000 wire pieces and
# 28 GB in its first iteration); with the guides taken off the nets that kept their wires, its first iteration
# read 917,103 markers at 30% (trial on r27g). So, as the flow's ECO passes do (flow/eco.tcl), every signal wire
# is removed and the whole block is routed again along the guides: the untouched nets follow their own guides, and
# the changed ones the new guides of the incremental global route.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_eco_groute.odb 5_2_eco_start.sdc

set block [ord::get_db_block]
set removed 0
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  } else {
    incr changed
  }
}
puts "SSF LOCK ROUTE: $changed changed nets without wires, wires of $removed more removed"

set_thread_count $::env(NUM_CORES)
set route_args [list -output_drc $::env(REPORTS_DIR)/5_lock_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args

# Antennas as the flow's routing step repairs them
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/lock_antennas.log
if {![design_is_routed]} {
  puts "SSF LOCK ROUTE FAIL: the design has unrouted nets"
  exit 1
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
