# Timing of a stage database in one sign-off mode, before routing: TIMING_DB, TIMING_MODE and TIMING_OUT
# Run through the flow's environment: make -f flow/flow.mk timing TIMING_MODE=func

if {[info exists ::env(PLATFORM_TCL)]} {
  source $::env(PLATFORM_TCL)
}
read_db $::env(TIMING_DB)
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc constraints/ssf_$::env(TIMING_MODE).sdc
estimate_parasitics -placement

set out $::env(TIMING_OUT)
file mkdir [file dirname $out]
set handle [open $out w]
puts $handle "mode $::env(TIMING_MODE) on $::env(TIMING_DB)"

proc worst {scene delay} {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1]
  if {![llength $paths]} {
    return "none"
  }
  return [format %.1f [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]]
}
puts $handle "setup wns [worst slow max] ps (slow)"
puts $handle "hold wns [worst fast min] ps (fast), [worst slow min] ps (slow)"

# Failing setup endpoints by unit, named by the first level of the capturing register
set worst {}
set count {}
set total 0.0
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set pin [get_full_name [get_property $path endpoint]]
  set unit port
  regexp {^\\?(g_bank\\?\[\d\\?\]\.)?([^./\\]+)[./]} $pin -> bank first
  if {[info exists first]} {
    set unit $bank$first
    unset first
  }
  dict incr count $unit
  set slack [get_property $path slack]
  set total [expr {$total + $slack}]
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack [get_full_name [get_property $path startpoint]] $pin]
  }
}
puts $handle "setup tns [format %.1f $total] ps over [tcl::mathop::+ 0 {*}[dict values $count]] endpoints (slow)"
puts $handle "\nfailing setup endpoints by unit (slow)"
foreach {unit entry} [lsort -stride 2 -real -index {1 0} $worst] {
  lassign $entry slack start pin
  puts $handle [format "%-26s %5d endpoints, worst %7.1f ps from %s to %s" $unit [dict get $count $unit] $slack $start $pin]
}
close $handle

report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $out
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1 >> $out
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out
