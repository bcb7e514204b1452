# ECO on the routed database: slew, capacitance, hold and setup repair at extracted parasitics, then routing again
#
# Run by 'make eco' (flow/flow.mk) in the ORFS environment of a new variant, from the routed database of the variant
# ECO_FROM. Detailed routing lengthens nets, and the flow repairs nothing after it: the slew misses and the last
# setup and hold misses of a routed run are mended here at the parasitics extracted from its wires. The repaired
# database then enters the flow again at global routing, written as the variant's 4_cts.odb with every signal wire
# removed: incremental detailed routing in this session (only the touched nets) ended with two million markers and a
# crash on r22 (r22e, first try), while the flow's own routing from guides had routed r22 clean.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

source $::env(PROJECT_ROOT)/flow/flow_sdc.tcl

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

# Snapshot of every cell's master, to find what the repair added or resized
set block [ord::get_db_block]
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [[$inst getMaster] getName]
}

remove_fillers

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

# Every signal wire goes; the flow routes the whole block again from global routing
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "SSF ECO: wires of $unrouted nets removed"

estimate_parasitics -placement
ssf_report "after, at placement parasitics"
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
