# Stream security filter, level ssf: how this implementation is checked
include = "signoff/ssf.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/ssf/base/1_2_yosys.v"
odb = "build/flow/results/asap7/ssf/base/6_final.odb"
gds = "build/flow/results/asap7/ssf/base/6_final.gds"

# Behavioural models with the macros' own pins
[[macro]]
name = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/macros/fakeram7_256x34.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ssf_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ssf_mbist.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ssf_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssf_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL has the ports with outputs at 0"

[power]
mode = "func"
workload = "test=workload"
