# Clock tree figures of a stage database at one corner, placement parasitics, for comparing tree variants
# Through the flow's environment: TREE_DB, TREE_CORNER (WC, BC or TC)

set corner $::env(TREE_CORNER)
read_db $::env(TREE_DB)
foreach lib $::env(${corner}_NLDM_LIB_FILES) {
  read_liberty $lib
}
foreach lib $::env(ADDITIONAL_LIBS) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
read_sdc $::env(PROJECT_ROOT)/constraints/ssf_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Arrival spread at the register and macro clock pins of each clock
foreach clock {clk_fab clk_cfg tck} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "TREE $clock: no arrival at [get_full_name $pin]"
    }
    lappend arrivals $arrival
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "TREE %s %s: %d clock pins, arrival %.1f to %.1f ps, mean %.1f, spread %.1f" $corner $clock \
    [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

# Worst slew on any pin of the clock network: clock nets and the nets that the gates drive
set worst 0.0
set worst_pin ""
set over 0
set overs {}
foreach net [[ord::get_db_block] getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" && ($driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]])} {
    continue
  }
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      continue
    }
    if {$slew > 60.0} {
      incr over
      lappend overs [list [get_full_name $pin] $slew]
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
foreach entry [lrange [lsort -real -decreasing -index 1 $overs] 0 19] {
  puts [format "TREE %s clock slew over 60 ps: %s %.1f ps" $corner {*}$entry]
}
puts [format "TREE %s clock slew: worst %.1f ps at %s, %d clock pins over 60 ps" $corner $worst $worst_pin $over]

# Setup slack at the clock-gate enables and overall
set worst_enable ""
foreach pin [get_pins -hierarchical */ENA] {
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack] && ($worst_enable eq "" || $slack < $worst_enable)} {
    set worst_enable $slack
  }
}
puts [format "TREE %s gate enables: worst setup slack %.1f ps" $corner $worst_enable]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
