# Port drivers, loads and budgets for the mode in ssf_mode

set clock_ports [get_ports {clk_fab clk_cfg tck}]
set data_inputs [all_inputs -no_clocks]

# Drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs

# Loads
set_load 4 [get_ports {ar_* aw_* tu_*}]
set_load 10 [get_ports {wlk_* cmd_* reg_* tms tdi tdo* scan_in* scan_out*}]

source /opt/signoff/sdc.tcl

# Shift: every port against the test clock at half its period
if {$ssf_mode eq "shift"} {
  set outside [at_mean_arrival scan_clk]
  set_input_delay {*}$outside -max 5000 $data_inputs
  set_input_delay {*}$outside -min 0 $data_inputs
  set_output_delay {*}$outside -max 5000 [all_outputs]
  set_output_delay {*}$outside -min 0 [all_outputs]
  return
}

# North: AR and AW ingress from the I/O bridge
set outside [at_mean_arrival clk_fab]
set north_in [get_ports {ar_* aw_*} -filter "direction == input"]
set north_out [get_ports {ar_* aw_*} -filter "direction == output"]
set_input_delay {*}$outside -max 420 $north_in
set_input_delay {*}$outside -min 0 $north_in
set_output_delay {*}$outside -max 420 $north_out
set_output_delay {*}$outside -min 0 $north_out

# South: results to the translation unit
set south_in [get_ports tu_* -filter "direction == input"]
set south_out [get_ports tu_* -filter "direction == output"]
set_input_delay {*}$outside -max 375 $south_in
set_input_delay {*}$outside -min 0 $south_in
set_output_delay {*}$outside -max 375 $south_out
set_output_delay {*}$outside -min 0 $south_out

# West: walk read manager and command port toward the NoC router
set west_in [get_ports {wlk_* cmd_*} -filter "direction == input"]
set west_out [get_ports {wlk_* cmd_*} -filter "direction == output"]
set_input_delay {*}$outside -max 470 $west_in
set_input_delay {*}$outside -min 0 $west_in
set_output_delay {*}$outside -max 470 $west_out
set_output_delay {*}$outside -min 0 $west_out

# Scan ports at half the clk_fab period, since every chain starts and ends on clk_fab
set_input_delay {*}$outside -max 469 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 469 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Test control, free only in the flow's own constraints, where these static pins get a whole cycle to reach
# every scan flop and clock gate. test_mode is counted from clk_cfg: it also gates reg_ack through the cfg reset
# bypass, and from clk_fab that path would be a crossing bounded to less than the output's own budget.
# They count from the ideal clock edge, without a reference pin: once the tree is built, a reference pin would add
# the tree's latency to paths whose crossing bound ignores clock latency, and repair would chase that.
if {$ssf_mode eq "flow"} {
  set_input_delay -clock clk_fab -max 0 [get_ports scan_en]
  set_input_delay -clock clk_fab -min 0 [get_ports scan_en]
  set_input_delay -clock clk_cfg -max 0 [get_ports test_mode]
  set_input_delay -clock clk_cfg -min 0 [get_ports test_mode]
  # Both pins are static within a mode: sign-off holds them by case analysis, and the tester changes them only
  # with the clocks stopped, so no hold check applies and repair puts no delay on their nets (r22 tree stage)
  set_false_path -hold -from [get_ports {scan_en test_mode}]
}

# East: register port on clk_cfg
set outside [at_mean_arrival clk_cfg]
set east_in [get_ports reg_* -filter "direction == input"]
set east_out [get_ports reg_* -filter "direction == output"]
set_input_delay {*}$outside -max 2500 $east_in
set_input_delay {*}$outside -min 0 $east_in
set_output_delay {*}$outside -max 2500 $east_out
set_output_delay {*}$outside -min 0 $east_out

# East: TAP on tck, with tdo launched on the rising edge
set outside [at_mean_arrival tck]
set_input_delay {*}$outside -max 10000 [get_ports {tms tdi}]
set_input_delay {*}$outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$outside -max 10000 [get_ports tdo*]
set_output_delay {*}$outside -min 0 [get_ports tdo*]
