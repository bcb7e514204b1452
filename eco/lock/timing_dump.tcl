# Setup and hold slack of every endpoint of one mode at one corner, for the ECO's before-and-after table
# Environment: DUMP_LIBS, DUMP_DB, DUMP_SPEF, DUMP_MODE, DUMP_OUT
foreach lib $::env(DUMP_LIBS) {
  read_liberty $lib
}
read_db $::env(DUMP_DB)
read_spef $::env(DUMP_SPEF)
set ::clock_tree_built 1
read_sdc constraints/ssf_$::env(DUMP_MODE).sdc

set out [open $::env(DUMP_OUT).tmp w]
set count 0
foreach pin [sta::endpoints] {
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts $out "[get_full_name $pin]\t$setup\t$hold"
  incr count
}
close $out
if {$count == 0} {
  puts "SSF TIMING DUMP FAIL: no endpoints"
  exit 1
}
file rename -force $::env(DUMP_OUT).tmp $::env(DUMP_OUT)
puts "SSF TIMING DUMP: $::env(DUMP_MODE) $count endpoints"
