# Every instance of a database with its master, place and placement status, for eco/lock/frozen_except.py
# Environment: DUMP_DB, DUMP_OUT
read_db $::env(DUMP_DB)
set out [open $::env(DUMP_OUT).tmp w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $out "[$inst getName]\t[[$inst getMaster] getName]\t[join [$inst getLocation] \t]\t[$inst getPlacementStatus]"
}
close $out
file rename -force $::env(DUMP_OUT).tmp $::env(DUMP_OUT)
