# Setup repair on the placed netlist, before legalization; hold waits for the clock tree
repair_timing_helper -setup
