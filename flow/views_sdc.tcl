# One mode's constraints as the timer read them, in a file that stands alone
# Through the environment: VIEWS_LIBS, VIEWS_ODB, VIEWS_SPEF, VIEWS_MODE, VIEWS_SDC, VIEWS_MODEL_SDC

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# Port budgets count from the mean clock arrival of the built tree, so parasitics come first
set ::clock_tree_built 1
read_sdc constraints/ssf_$::env(VIEWS_MODE).sdc
write_sdc -no_timestamp $::env(VIEWS_SDC)

# Copy for the timing models without the port drivers
# write_timing_model would count the clock port's driving cell into every arc.
set handle [open $::env(VIEWS_SDC)]
set lines [split [read $handle] "\n"]
close $handle
set handle [open $::env(VIEWS_MODEL_SDC) w]
foreach line $lines {
  if {![string match "set_driving_cell *" $line]} {
    puts $handle $line
  }
}
close $handle
