# Stream security filter, level ssf: how this implementation is checked
include = "signoff/ssf.limits.toml"
design = "design.json"
patience = 4

[vars]
variant = "r21"

[files]
synth = "build/flow/results/asap7/ssf/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/ssf/$variant/6_final.odb"
gds = "build/flow/results/asap7/ssf/$variant/6_final.gds"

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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches that the scan stitching puts where a chain changes clock domain; transparent while the launching clock is low"

[power]
mode = "func"
workload = "test=workload"
# Bumps on the chip's 50 um grid at x = 25 + 50i um, in two rows 25 um above and below the core's mid-height,
# VDD and VSS alternating along each row and between the rows. Each bump's 20 um pad is taken as an ideal
# conductor onto every M9 strap of its rail beneath it, fed at five points 4 um apart along each such strap.
# Written by flow/bump_sources.py from the routed database.
sources.VDD = [
  ["M9", 17.08, 10.2], ["M9", 17.08, 14.2], ["M9", 17.08, 18.2], ["M9", 17.08, 22.2], ["M9", 17.08, 26.2], ["M9", 27.08, 10.2], ["M9", 27.08, 14.2], ["M9", 27.08, 18.2], ["M9", 27.08, 22.2], ["M9", 27.08, 26.2],
  ["M9", 117.08, 10.2], ["M9", 117.08, 14.2], ["M9", 117.08, 18.2], ["M9", 117.08, 22.2], ["M9", 117.08, 26.2], ["M9", 127.08, 10.2], ["M9", 127.08, 14.2], ["M9", 127.08, 18.2], ["M9", 127.08, 22.2], ["M9", 127.08, 26.2],
  ["M9", 217.08, 10.2], ["M9", 217.08, 14.2], ["M9", 217.08, 18.2], ["M9", 217.08, 22.2], ["M9", 217.08, 26.2], ["M9", 227.08, 10.2], ["M9", 227.08, 14.2], ["M9", 227.08, 18.2], ["M9", 227.08, 22.2], ["M9", 227.08, 26.2],
  ["M9", 317.08, 10.2], ["M9", 317.08, 14.2], ["M9", 317.08, 18.2], ["M9", 317.08, 22.2], ["M9", 317.08, 26.2], ["M9", 327.08, 10.2], ["M9", 327.08, 14.2], ["M9", 327.08, 18.2], ["M9", 327.08, 22.2], ["M9", 327.08, 26.2],
  ["M9", 417.08, 10.2], ["M9", 417.08, 14.2], ["M9", 417.08, 18.2], ["M9", 417.08, 22.2], ["M9", 417.08, 26.2], ["M9", 427.08, 10.2], ["M9", 427.08, 14.2], ["M9", 427.08, 18.2], ["M9", 427.08, 22.2], ["M9", 427.08, 26.2],
  ["M9", 67.08, 60.2], ["M9", 67.08, 64.2], ["M9", 67.08, 68.2], ["M9", 67.08, 72.2], ["M9", 67.08, 76.2], ["M9", 77.08, 60.2], ["M9", 77.08, 64.2], ["M9", 77.08, 68.2], ["M9", 77.08, 72.2], ["M9", 77.08, 76.2],
  ["M9", 167.08, 60.2], ["M9", 167.08, 64.2], ["M9", 167.08, 68.2], ["M9", 167.08, 72.2], ["M9", 167.08, 76.2], ["M9", 177.08, 60.2], ["M9", 177.08, 64.2], ["M9", 177.08, 68.2], ["M9", 177.08, 72.2], ["M9", 177.08, 76.2],
  ["M9", 267.08, 60.2], ["M9", 267.08, 64.2], ["M9", 267.08, 68.2], ["M9", 267.08, 72.2], ["M9", 267.08, 76.2], ["M9", 277.08, 60.2], ["M9", 277.08, 64.2], ["M9", 277.08, 68.2], ["M9", 277.08, 72.2], ["M9", 277.08, 76.2],
  ["M9", 367.08, 60.2], ["M9", 367.08, 64.2], ["M9", 367.08, 68.2], ["M9", 367.08, 72.2], ["M9", 367.08, 76.2], ["M9", 377.08, 60.2], ["M9", 377.08, 64.2], ["M9", 377.08, 68.2], ["M9", 377.08, 72.2], ["M9", 377.08, 76.2],
]
sources.VSS = [
  ["M9", 72.08, 10.2], ["M9", 72.08, 14.2], ["M9", 72.08, 18.2], ["M9", 72.08, 22.2], ["M9", 72.08, 26.2], ["M9", 82.08, 10.2], ["M9", 82.08, 14.2], ["M9", 82.08, 18.2], ["M9", 82.08, 22.2], ["M9", 82.08, 26.2],
  ["M9", 172.08, 10.2], ["M9", 172.08, 14.2], ["M9", 172.08, 18.2], ["M9", 172.08, 22.2], ["M9", 172.08, 26.2], ["M9", 182.08, 10.2], ["M9", 182.08, 14.2], ["M9", 182.08, 18.2], ["M9", 182.08, 22.2], ["M9", 182.08, 26.2],
  ["M9", 272.08, 10.2], ["M9", 272.08, 14.2], ["M9", 272.08, 18.2], ["M9", 272.08, 22.2], ["M9", 272.08, 26.2], ["M9", 282.08, 10.2], ["M9", 282.08, 14.2], ["M9", 282.08, 18.2], ["M9", 282.08, 22.2], ["M9", 282.08, 26.2],
  ["M9", 372.08, 10.2], ["M9", 372.08, 14.2], ["M9", 372.08, 18.2], ["M9", 372.08, 22.2], ["M9", 372.08, 26.2], ["M9", 382.08, 10.2], ["M9", 382.08, 14.2], ["M9", 382.08, 18.2], ["M9", 382.08, 22.2], ["M9", 382.08, 26.2],
  ["M9", 22.08, 60.2], ["M9", 22.08, 64.2], ["M9", 22.08, 68.2], ["M9", 22.08, 72.2], ["M9", 22.08, 76.2], ["M9", 32.08, 60.2], ["M9", 32.08, 64.2], ["M9", 32.08, 68.2], ["M9", 32.08, 72.2], ["M9", 32.08, 76.2],
  ["M9", 122.08, 60.2], ["M9", 122.08, 64.2], ["M9", 122.08, 68.2], ["M9", 122.08, 72.2], ["M9", 122.08, 76.2], ["M9", 132.08, 60.2], ["M9", 132.08, 64.2], ["M9", 132.08, 68.2], ["M9", 132.08, 72.2], ["M9", 132.08, 76.2],
  ["M9", 222.08, 60.2], ["M9", 222.08, 64.2], ["M9", 222.08, 68.2], ["M9", 222.08, 72.2], ["M9", 222.08, 76.2], ["M9", 232.08, 60.2], ["M9", 232.08, 64.2], ["M9", 232.08, 68.2], ["M9", 232.08, 72.2], ["M9", 232.08, 76.2],
  ["M9", 322.08, 60.2], ["M9", 322.08, 64.2], ["M9", 322.08, 68.2], ["M9", 322.08, 72.2], ["M9", 322.08, 76.2], ["M9", 332.08, 60.2], ["M9", 332.08, 64.2], ["M9", 332.08, 68.2], ["M9", 332.08, 72.2], ["M9", 332.08, 76.2],
  ["M9", 422.08, 60.2], ["M9", 422.08, 64.2], ["M9", 422.08, 68.2], ["M9", 422.08, 72.2], ["M9", 422.08, 76.2],
]

