# Clock-domain crossings and asynchronous inputs for the mode in ssf_mode

# Shift runs every register on scan_clk, and the resets are held by the tester at half its period like any other input
if {$ssf_mode eq "shift"} {
  return
}

# Register port request, clk_cfg to clk_fab: the request is synchronized and the address and data stay stable until
# acknowledged, so the crossing is bounded to one clk_fab period instead of being timed between unrelated clocks
set_max_delay 938 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_fab]
# Hold is meaningless between unrelated clocks; the synchronizer takes care of it
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_fab]

# Register port acknowledge and read data, clk_fab to clk_cfg, synchronized and held in the same way
set_max_delay 938 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_cfg]
# Hold is cut on this crossing for the same reason
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_cfg]

# BIST start from MBIST_CTRL, tck to clk_fab, synchronized in clk_fab
set_max_delay 938 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_fab]
# Hold is cut on this crossing for the same reason
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_fab]

# BIST status into MBIST_STATUS, clk_fab to tck, synchronized in tck and stable while BIST is done
set_max_delay 938 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks tck]
# Hold is cut on this crossing for the same reason
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks tck]

# Resets assert asynchronously and are released through their domain's synchronizer, so the port is bounded, not clocked
set_max_delay 938 -ignore_clock_latency -from [get_ports {rst_fab_n rst_cfg_n trst_n}]
# No hold check applies to an asynchronous assertion
set_false_path -hold -from [get_ports {rst_fab_n rst_cfg_n trst_n}]
