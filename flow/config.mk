# Stream security filter, one flat level on ASAP7

# Design
export PLATFORM = asap7
export DESIGN_NAME = ssf
export DESIGN_NICKNAME = ssf
export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)

REGIONS ?= 20
export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/ssf_pkg.sv $(filter-out %/ssf_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export VERILOG_TOP_PARAMS = REGIONS $(REGIONS)
export SDC_FILE = $(PROJECT_ROOT)/constraints/ssf_flow.sdc

# Libraries: LVT first gives the flops and clock buffers, SLVT is held to 28% of cells
export ASAP7_USE_VT = LVT RVT SLVT
MACRO_NAMES = fakeram_256x128 fakeram7_256x34 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 938

# Floorplan: 312 rows of core in a 5:1 die, derived in flow/floorplan.py
export DIE_AREA = 0 0 432 86.4
export CORE_AREA = 1.08 1.08 430.92 85.32
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/tapcell.tcl

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/place_repair.tcl

# Clock tree: LVT buffers, the largest for the trunks along the 430 um die. The tree is built on the three clock
# pins' nets only: each clock gate is split to drive at most 20 registers directly (flow/icg_split.tcl) and is a
# sink of the tree, balanced with the gate's own delay (runs/r22_clock_tree.rst)
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -clk_nets {clk_fab clk_cfg tck} -buf_list {$(CTS_BUF_LIST)}
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SSF_FLOW_SDC = $(PROJECT_ROOT)/constraints/ssf_flow.sdc
# Gate parts of 16 registers: parts of 20 behind ICGx4 and ICGx5 read up to 63.2 ps of clock slew at TT once routed
# (r22e); at the tree stage, 187 clock pins read over 60 ps at SS against 1,646 with parts of 20 (t23c, t23b).
# Leaves early against the 98th percentile of the leaf means get delay buffers: the clk_fab spread at SS fell from
# 70.0 to 28.9 ps at the tree stage (r22's tree, t23c; 35.0 ps with the 90th, t23a)
export SSF_ICG_MAX_SINKS = 16
export SSF_BALANCE_PERCENTILE = 98
export SSF_BALANCE_ROUNDS = 6

# Routing: signals on M1 to M7, M8 and M9 for power only
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Final report: M8 and M9 need a resistance for the drop analysis, and each corner reads its own SPEF
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/final_post.tcl

# Repair guard bands by stage, in ps, from the drift between stages of r22 and r22e. Setup: the tree stage's
# repair left +2.0 ps and the routed layout read -67.9 ps at extracted parasitics (r22), most of it on paths into
# gated registers, which drifted up to 60 ps early once routed (flow/clock_balance.tcl now balances the leaves);
# the ECO left -4.4 ps and routing the whole block again read -28.6 ps (r22e). Hold: +14.8 ps at the tree stage,
# -3.8 ps routed (r22). The tree stage and global route repair setup to 20 ps and the ECO, which routes along the
# old guides, to 25; hold to 15 ps up to global route and 10 ps in the ECO. At 30 ps the tree stage's repair ran
# 2,800 rounds stuck 9.9 ps short of it on the walk unit's StreamID compares (first start of r23, stopped). The
# ECO's repair reached +10.1 ps setup and +10.0 ps hold on r22e's database and its routing read -6.9 and +3.4 ps
# (r22j): the nets that it adds are timed without wire, so setup takes 25 ps there.
export SETUP_SLACK_MARGIN = 20
export SSF_CTS_SETUP_MARGIN = 20
export SSF_ECO_SETUP_MARGIN = 25
export SSF_ECO_HOLD_MARGIN = 10
# Detailed routing lengthened nets past the slew limit at 55 pins (r21b), so slew and capacitance are repaired
# with 20% to spare
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export HOLD_SLACK_MARGIN = 15
export SKIP_REPORT_METRICS = 1
