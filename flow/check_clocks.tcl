# Clock skew and insertion delay of each functional domain at one corner of the routed layout
# Through the flow's environment: CHECK_DB, CHECK_SPEF, CHECK_CORNER (slow or fast)

# Targets in ps: the skew allowance of the SRAM-plus-compare cycle, and an insertion delay whose 5% derate
# stays within 20 ps on each side
set skew_limit [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 30.0}]
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT_PS)] ? $::env(INSERTION_LIMIT_PS) : 400.0}]
set corner $::env(CHECK_CORNER)

read_db $::env(CHECK_DB)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc constraints/ssf_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# Rising-edge arrival at every register and macro clock pin of each clock
set missed 0
foreach clock {clk_fab clk_cfg tck} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
      puts "MISS  $clock: no arrival at [get_full_name $pin]"
      set missed 1
      continue
    }
    lappend arrivals $arrival
  }
  if {[llength $arrivals] == 0} {
    puts "MISS  $clock: no register clock pin found"
    set missed 1
    continue
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set skew [expr {$high - $low}]
  puts [format "FIGURE %s_%s_sinks %d" $clock $corner [llength $arrivals]]
  puts [format "FIGURE %s_%s_insertion_ps min %.1f mean %.1f max %.1f" $clock $corner $low $mean $high]
  puts [format "FIGURE %s_%s_skew_ps %.1f" $clock $corner $skew]
  if {$skew > $skew_limit} {
    puts [format "MISS  %s at %s: skew %.1f ps over %.1f ps" $clock $corner $skew $skew_limit]
    set missed 1
  }
  if {$corner eq "slow" && $mean > $insertion_limit} {
    puts [format "MISS  %s at %s: mean insertion %.1f ps over %.1f ps" $clock $corner $mean $insertion_limit]
    set missed 1
  }
}

if {$missed} {
  puts "RESULT MISS"
  exit 1
}
puts "RESULT PASS"
