# Setup repair on the placed netlist, before legalization; hold waits for the clock tree
repair_timing_helper -setup

# Repair buffers join the rails here; the stock flow connects them only later
global_connect
