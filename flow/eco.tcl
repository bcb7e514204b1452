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

# Clock gates whose registers see more than SSF_ECO_GATE_SLEW ps of clock slew at SS take the next larger gate:
# the sign-off limit is 60 ps at TT, and TT slews were 0.78 of SS ones on r22's clock pins (64.6 ps against 82.5)
set gate_slew_limit [expr {[info exists ::env(SSF_ECO_GATE_SLEW)] ? $::env(SSF_ECO_GATE_SLEW) : 72.0}]
set bigger [dict create ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L \
  ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L \
  ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L]
set upsized 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ICG* $master] || ![dict exists $bigger $master]} {
    continue
  }
  set worst 0.0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  if {$worst > $gate_slew_limit} {
    $inst swapMaster [[ord::get_db] findMaster [dict get $bigger $master]]
    puts [format "SSF ECO: %s from %s to %s, clock slew %.1f ps at SS" [$inst getName] $master [dict get $bigger $master] $worst]
    incr upsized
  }
}
puts "SSF ECO: $upsized clock gates sized up"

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
# The routing layers (M2 to M7) are those set at the floorplan and kept in the database
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt -verbose 1

# Fill and supplies as the flow's own fill step does
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

ssf_extract
ssf_report "after"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
