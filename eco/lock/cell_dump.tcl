# Every instance of a database with its master, place, placement status and far corner, for
# eco/lock/frozen_except.py and eco/lock/touched_image.py
# Environment: DUMP_DB, DUMP_OUT
read_db $::env(DUMP_DB)
set out [open $::env(DUMP_OUT).tmp w]
foreach inst [[ord::get_db_block] getInsts] {
  set box [$inst getBBox]
  puts $out "[$inst getName]\t[[$inst getMaster] getName]\t[join [$inst getLocation] \t]\t[$inst getPlacementStatus]\t[$box xMax]\t[$box yMax]"
}
close $out
file rename -force $::env(DUMP_OUT).tmp $::env(DUMP_OUT)
