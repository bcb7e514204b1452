# Stream security filter, level ssf: macros, modes, inserted scan, allowed structures, crossings and power, for
# release 1.2's configuration and the lock ECO's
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

[[allow]]
what = "constant_output"
names = ["wlk_araddr[0]", "wlk_araddr[1]", "wlk_araddr[2]", "wlk_araddr[3]", "wlk_arlen", "wlk_arsize", "wlk_arburst"]
reason = "every walk read is one 16-byte INCR beat at a 16-byte aligned address: araddr bits 3:0 are 0, arlen 0, arsize 4 and arburst 1 (interface specification, walk read port)"

[[allow]]
what = "unread_input"
names = [
  "cmd_data[4]", "cmd_data[5]", "cmd_data[6]", "cmd_data[7]", "cmd_data[8]", "cmd_data[9]", "cmd_data[10]",
  "cmd_data[11]", "cmd_data[12]", "cmd_data[13]", "cmd_data[14]", "cmd_data[15]", "cmd_data[32]", "cmd_data[33]",
  "cmd_data[34]", "cmd_data[35]", "cmd_data[36]", "cmd_data[37]", "cmd_data[38]", "cmd_data[39]", "cmd_data[40]",
  "cmd_data[41]", "cmd_data[42]", "cmd_data[43]", "cmd_data[44]", "cmd_data[45]", "cmd_data[46]", "cmd_data[47]",
  "cmd_data[48]", "cmd_data[49]", "cmd_data[50]", "cmd_data[51]", "cmd_data[52]", "cmd_data[53]", "cmd_data[54]",
  "cmd_data[55]", "cmd_data[56]", "cmd_data[57]", "cmd_data[58]", "cmd_data[59]", "cmd_data[60]", "cmd_data[61]",
  "cmd_data[62]", "cmd_data[63]", "cmd_data[84]", "cmd_data[85]", "cmd_data[86]", "cmd_data[87]", "cmd_data[88]",
  "cmd_data[89]", "cmd_data[90]", "cmd_data[91]", "cmd_data[92]", "cmd_data[93]", "cmd_data[94]", "cmd_data[95]",
  "cmd_data[96]", "cmd_data[97]", "cmd_data[98]", "cmd_data[99]", "cmd_data[100]", "cmd_data[101]", "cmd_data[102]",
  "cmd_data[103]", "cmd_data[104]", "cmd_data[105]", "cmd_data[106]", "cmd_data[107]", "cmd_data[108]",
  "cmd_data[109]", "cmd_data[110]", "cmd_data[111]", "cmd_data[112]", "cmd_data[113]", "cmd_data[114]",
  "cmd_data[115]", "cmd_data[116]", "cmd_data[117]", "cmd_data[118]", "cmd_data[119]", "cmd_data[120]",
  "cmd_data[121]", "cmd_data[122]", "cmd_data[123]", "cmd_data[124]", "cmd_data[125]", "cmd_data[126]",
  "cmd_data[127]"
]
reason = "command bits that no command uses: the format has the opcode in 3:0, the sync tag in 31:16 and the StreamID in 83:64, and ignores the rest (interface specification, command format)"

[[allow]]
what = "unread_input"
names = [
  "wlk_rdata[3]", "wlk_rdata[52]", "wlk_rdata[53]", "wlk_rdata[54]", "wlk_rdata[55]", "wlk_rdata[56]",
  "wlk_rdata[57]", "wlk_rdata[58]", "wlk_rdata[59]", "wlk_rdata[60]", "wlk_rdata[61]", "wlk_rdata[62]",
  "wlk_rdata[63]", "wlk_rdata[116]", "wlk_rdata[117]", "wlk_rdata[118]", "wlk_rdata[119]", "wlk_rdata[120]",
  "wlk_rdata[121]", "wlk_rdata[122]", "wlk_rdata[123]", "wlk_rdata[124]", "wlk_rdata[125]", "wlk_rdata[126]",
  "wlk_rdata[127]"
]
reason = "read data bits that neither format uses: a level-1 descriptor, in either 64-bit half, has only V (bit 0) and L2PTR (51:12), and a stream table entry has no field in bit 3, 63:52 or 127:116 (interface specification, walk read port)"

[[allow]]
what = "unread_input"
names = ["wlk_rlast", "reg_addr[0]", "reg_addr[1]"]
reason = "every walk read is one beat, so wlk_rlast is ignored; register addresses are word aligned, so reg_addr bits 1:0 are ignored (interface specification, walk read port and register port)"

# Clock-domain crossings. The register port and the BIST status are two-flop synchronizers; the fields that travel
# with them are held stable and are taken by a flop enabled from the synchronized request or acknowledge
# (specification, register file and MBIST; design review, DR-7 and DR-11)
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_cfg", "u_reg_port.ack_fab", "u_fab_reset.second", "u_tap.mbist_start", "u_mbist.busy", "u_mbist.done", "u_mbist.fail"]
reason = "register port request (clk_cfg to clk_fab) and acknowledge (back), the fab reset status into clk_cfg, the BIST start from MBIST_CTRL (tck to clk_fab) and the BIST status into MBIST_STATUS (clk_fab to tck), each through two flops; BUSY, DONE and FAIL are read as one word only after DONE is seen, and FAIL does not change once DONE is set"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.field_we", "u_reg_port.field_addr", "u_reg_port.field_wdata", "u_reg_port.rdata_fab", "u_reg_port.err_fab"]
reason = "held fields: the access fields stay stable from the request until the acknowledge and are taken in clk_fab through the access clock gate, enabled from the synchronized request; read data and error are loaded only with the acknowledge's rise, never while the fab reset is asserted, and stay stable until the request has fallen (a fab reset of the specification's minimum length ends after the front end has dropped its request), and reg_rdata and reg_err take them in clk_cfg as flops enabled by the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_fab_n", "rst_cfg_n"]
modes = ["func", "mbist"]
reason = "each reset asserts asynchronously and is released through its domain's two-flop reset synchronizer (u_fab_reset, u_cfg_reset); capture holds both inactive"

[[crossing]]
scheme = "other"
from = ["trst_n"]
modes = ["func", "mbist"]
reason = "IEEE 1149.1 test reset: trst_n clears the TAP controller, the instruction register and MBIST_CTRL directly, with no synchronizer, so that the TAP is in Test-Logic-Reset with tck stopped; TMS is held at 1 while trst_n rises (integration rule of the specification), so the release meets no state change (design review, DR-7 and DR-20)"

[power]
mode = "func"
workload = "test=workload"
# Power over the measured window only, which the workload run marks with FIGURE lines; averaged over the whole run,
# reset and the idle tail would dilute it
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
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

