# ECO on the routed database: slew, capacitance, hold and setup repair at extracted parasitics, then routing of
# the touched nets only
#
# Run by 'make eco' (flow/flow.mk) in the ORFS environment of a new variant, from the routed database of the variant
# ECO_FROM; it writes the variant's 5_2_route.odb, from which the flow's fill and final stages go on. Detailed
# routing lengthens nets, and the flow repairs nothing after it, so the last slew, setup and hold misses of a routed
# run are mended here at the parasitics extracted from its wires.
#
# The routed database keeps every net's guides. With the wires left in place, detailed_route routed every guided
# net again over its own wires (r22e's first try: 858,859 markers, then a crash in checkConnectivity). With the
# guides kept only on the touched nets, it stopped with DRT-1231 on a pin of an untouched net (g_bank[2] op_tag[2]
# SE, r22e, 12 minutes in). Here every signal wire is removed, the untouched nets keep their own guides and the
# touched ones get new guides from incremental global routing, so that the router follows the old routes and the
# repair at extracted parasitics holds. Global routing the whole block again instead moved setup by 24 ps (r22 to
# r22e), where the ECO had left -4.4 ps.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

source $::env(PROJECT_ROOT)/flow/flow_sdc.tcl

# M8 and M9 carry only power; the extraction rules cover M1 to M9
# Nets that the repair adds or changes lose their extracted parasitics and are timed without wire (EST-0027);
# estimating them while the rest keeps the SPEF stops the repair (EST-0104, inconsistent parasitics state, r22j).
# Hence the hold cells are kept out of slew and setup repair below: a new wire buffer on a 31 fF net looked fast
# as HB1xp67 and read 0.59 ns of slew once routed (r22i).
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

# A net's pins with their places, to find the nets that the repair touched
proc ssf_net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]@[[$inst getMaster] getName]"
  }
  return [lsort $pins]
}
set before_nets [dict create]
set before_guides [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set before_nets [$net getName] [ssf_net_signature $net]
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
  }
  dict set before_guides [$net getName] $guides
}

remove_fillers
global_route -start_incremental

# Clock gates whose registers see more than SSF_ECO_GATE_SLEW ps of clock slew at SS take the next larger gate:
# the sign-off limit is 60 ps at TT, and TT slews were 0.78 of SS ones on r22's clock pins (64.6 ps against 82.5).
# At 72 ps (56 ps at TT) six parts still read 60.3 to 63.2 ps at TT once routed again (r22e), so 66 ps leaves about
# 8 ps at TT for routing.
set gate_slew_limit [expr {[info exists ::env(SSF_ECO_GATE_SLEW)] ? $::env(SSF_ECO_GATE_SLEW) : 66.0}]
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
# The guard bands are those of flow/config.mk's ECO stage, against the few ps that routing along the old guides moves.
# repair_timing takes them in the library's unit (ps); r22e's ECO passed seconds and so repaired to zero margin.
set setup_margin $::env(SSF_ECO_SETUP_MARGIN)
set hold_margin $::env(SSF_ECO_HOLD_MARGIN)
set hold_cells [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
set_dont_use $hold_cells
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations

# Setup in rounds, each followed by a new extraction. The resizer drops the parasitics of every net whose cell it
# changes and times that net without wire (EST-0027), so a resized path looks faster than it is: r23e's repair read
# +7.4 ps and -44.8 ps once routed. Resizing and Vt swaps leave the wires in place, so extracting again gives those
# nets their wire back and the next round repairs what the first one only seemed to fix. Gate cloning, buffering,
# pin swaps and buffer removal are left out: their nets have no wire, or a wire that ends on another pin. r23e's six
# clones put 30 output ports 35.5 ps short; r23f's nine load-splitting BUFx2 looked free and read 70 ps with 110 ps
# of slew once routed (u_aw_ingress.ing_page, -7.9 ps after repair, -34.3 ps routed).
set setup_rounds [expr {[info exists ::env(SSF_ECO_SETUP_ROUNDS)] ? $::env(SSF_ECO_SETUP_ROUNDS) : 3}]
set setup_target [expr {$setup_margin / 2.0}]
source $::env(PROJECT_ROOT)/flow/eco_skew.tcl
set previous ""
for {set round 1} {$round <= $setup_rounds} {incr round} {
  set_dont_use $hold_cells
  repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_pin_swap -skip_buffer_removal \
    -skip_buffering
  unset_dont_use $hold_cells
  ssf_extract
  ssf_report "setup round $round, extracted again (new nets without wire)"
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts [format "SSF ECO: setup round %d worst slack %.1f ps at extracted parasitics" $round $worst]
  if {$worst >= $setup_target} {
    break
  }
  # Useful skew where sizing ends (flow/eco_skew.tcl)
  set delayed [ssf_useful_skew $round]
  puts "SSF ECO: useful skew round $round, $delayed clock gate parts delayed"
  if {$delayed > 0} {
    ssf_extract
    ssf_report "useful skew round $round, extracted again (new nets without wire)"
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    if {$worst >= $setup_target} {
      break
    }
  } elseif {$previous ne "" && $worst < $previous + 1.0} {
    puts "SSF ECO: setup round $round gained under 1 ps, rounds end"
    break
  }
  set previous $worst
}
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
unset_dont_use $hold_cells
ssf_report "after repair (changed nets without wire)"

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

# Touched nets: pins changed or moved since the snapshot
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [ssf_net_signature $net]} {
    $net setMark 1
    incr touched
  } else {
    $net setMark 0
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Untouched nets get their own guides back, touched ones keep the new ones, and every signal wire goes
set restored 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![$net isMarked]} {
    $net clearGuides
    foreach guide [dict get $before_guides [$net getName]] {
      lassign $guide layer via_layer box congested
      odb::dbGuide_create $net $layer $via_layer $box $congested
    }
    incr restored
  }
  $net setMark 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
puts "SSF ECO: $touched touched nets with new guides, $restored with their own guides, wires of $unrouted nets removed"

set_thread_count $::env(NUM_CORES)
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args

# Antennas as the flow's routing step repairs them
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "SSF ECO: the design has unrouted nets"
}

# The database is written ahead of the extraction: r23e and r22j, written after it, read 34,731 and thousands of
# routing markers in sign-off (minimum area, corner spacing) where the router had left none
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
ssf_extract
ssf_report "after, at extracted parasitics (no fill)"
