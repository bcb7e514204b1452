# ECO on the routed database: slew, capacitance and hold repair at extracted parasitics, then incremental routing
#
# Run by 'make eco' (flow/flow.mk) in the ORFS environment of the variant SSF_ECO_FROM, writing the variant's
# 5_route.odb in RESULTS_DIR. Detailed routing lengthens nets, and the flow repairs nothing after it: the slew
# misses and the last hold misses of a routed run are mended here, and only the nets whose pins changed or moved
# are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set ::clock_tree_built 1
source $::env(SSF_FLOW_SDC)

# M8 and M9 carry only power; the extraction rules cover M1 to M9
proc ssf_extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_eco_extracted.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc ssf_report {label} {
  puts "SSF ECO $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

ssf_extract
ssf_report "before"

# Snapshot of every net's pins and every cell's place and master, to find what the repair touched
set block [ord::get_db_block]
proc ssf_net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
  }
  return [lsort $pins]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set before_nets [$net getName] [ssf_net_signature $net]
}
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# Repairs at both corners: slew and capacitance with the flow's margins, then hold, then setup
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -hold -hold_margin [expr {$::env(HOLD_SLACK_MARGIN) * 1e-12}] -allow_setup_violations
repair_timing -setup -setup_margin [expr {$::env(SETUP_SLACK_MARGIN) * 1e-12}]

# Only new and resized cells move when legalized
set locked {}
set unlocked 0
foreach inst [$block getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr unlocked
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "SSF ECO: $unlocked new or resized cells legalized"

# Nets whose pins changed or moved lose their wires and are routed again
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [ssf_net_signature $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
puts "SSF ECO: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Fill and supplies as the flow's own fill step does
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

ssf_extract
ssf_report "after"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
