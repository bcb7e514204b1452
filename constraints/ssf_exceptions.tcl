# Clock-domain crossings and asynchronous inputs for the mode in ssf_mode

# In shift every register runs on scan_clk, so there is no crossing to bound
if {$ssf_mode eq "shift"} {
  return
}

# Register port request, clk_cfg to clk_fab. The request is synchronized in clk_fab and the address and data stay
# stable until the acknowledge, so the crossing is bounded to one clk_fab period instead of being timed.
set_max_delay 938 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_fab]

# Register port acknowledge, read data and fab reset status, clk_fab to clk_cfg, synchronized and held the same way
set_max_delay 938 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_cfg]

# BIST start from MBIST_CTRL, tck to clk_fab, synchronized in clk_fab
set_max_delay 938 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_fab]

# BIST status into MBIST_STATUS, clk_fab to tck, synchronized in tck and read only after the synchronized done
set_max_delay 938 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks tck]

# Hold on the four crossings. In func, mbist and capture their clocks are unrelated, so no hold relation applies,
# and each synchronizer absorbs an early arrival. The flow's constraints keep these hold checks: in shift one scan
# clock drives all three clock pins, the same paths are then timed as one clock, and repair must see them.
if {$ssf_mode ne "flow"} {
  # clk_cfg to clk_fab: register port request, address and data
  set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_fab]
  # clk_fab to clk_cfg: acknowledge, read data and fab reset status
  set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_cfg]
  # tck to clk_fab: BIST start
  set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_fab]
  # clk_fab to tck: BIST status
  set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks tck]
}

# The resets assert asynchronously and are released through their domain's synchronizer, so each pin is bounded
# rather than clocked. Capture and the flow's constraints hold them inactive instead.
if {$ssf_mode in {func mbist}} {
  set_max_delay 938 -ignore_clock_latency -from [get_ports {rst_fab_n rst_cfg_n trst_n}]
  # No hold check applies to an asynchronous assertion
  set_false_path -hold -from [get_ports {rst_fab_n rst_cfg_n trst_n}]
}
