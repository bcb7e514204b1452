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

# Combinational cell arcs in the clock network that a constant disables
proc stopped_clock_arcs {} {
  sta::worst_slack_cmd max
  set found {}
  foreach edge [sta::disabled_edges_sorted] {
    if {[$edge is_disabled_constant] && [$edge role] eq "combinational" && [sta::is_clock [$edge from_pin]]} {
      lappend found $edge
    }
  }
  return $found
}

# The delivered constraints are written as read, with nothing moved: a clock arc that a constant stops (an ICG whose
# test enable is held at 1 passes no rising edge in this OpenSTA) leaves registers untimed, so it stops the views
# here. constraints/ssf_shift.sdc puts scan_en's constant on the scan flops' SE pins for that reason.
set stopped [stopped_clock_arcs]
if {[llength $stopped]} {
  set edge [lindex $stopped 0]
  error "[llength $stopped] clock arcs stopped by a constant, first [get_full_name [$edge from_pin]] to\
    [get_full_name [$edge to_pin]] by [lmap pin [$edge disabled_constant_pins] {get_full_name $pin}]"
}

# Copy for the timing models without port drivers, port delays, loads and derates
# write_timing_model would count the clock port's driving cell into every arc. It sets the other three aside
# itself, and flow/views_model.tcl times the outputs again under the same conditions, where an input delay would
# add clocked paths from the inputs.
write_sdc -no_timestamp $::env(VIEWS_MODEL_SDC)
set handle [open $::env(VIEWS_MODEL_SDC)]
set lines [split [string map [list "\\\n" ""] [read $handle]] "\n"]
close $handle
set handle [open $::env(VIEWS_MODEL_SDC) w]
foreach line $lines {
  if {[lindex [split [string trim $line]] 0] ni {set_driving_cell set_input_delay set_output_delay set_load set_timing_derate}} {
    puts $handle $line
  }
}
close $handle
