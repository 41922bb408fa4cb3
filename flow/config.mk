# DESIGN
export DESIGN_NAME = hqs
export DESIGN_NICKNAME = hqs
export PLATFORM = asap7
export HQS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export HQS_FLOW = $(HQS_ROOT)/flow
export HQS_FLOORPLAN ?= $(WORK_HOME)/floorplan

export VERILOG_FILES ?= $(shell cd $(HQS_ROOT) && $(PYTHON_EXE) $(HQS_FLOW)/design_files.py --root $(HQS_ROOT))
export VERILOG_TOP_PARAMS = NUM_QUEUES 48
export SDC_FILE = $(HQS_ROOT)/constraints/hqs_flow.sdc
# POST_CTS_TCL reads the SDC again, when the flow has already unset SDC_FILE.
export HQS_MODE_SDC = $(HQS_ROOT)/constraints/hqs_flow.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x34.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# CORNERS
# The macros have one typical Liberty view, which both corners read. OpenSTA drops a second library of the same
# name, so the fast corner reads renamed copies that mk/flow.mk writes under the work folder.
export CORNER = WC
export CORNERS = slow fast
export HQS_FAST_MACRO_LIBS = $(foreach lib,$(ADDITIONAL_LIBS),$(WORK_HOME)/lib/$(basename $(notdir $(lib)))_fast.lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(HQS_FAST_MACRO_LIBS)

# SYNTHESIS
# LVT comes first, so it gives the flops and the clock buffers. DONT_USE_CELLS is set on make's command line
# (mk/flow.mk), because the platform overwrites it here.
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(HQS_FLOW)/synth.tcl
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1176
export POST_SYNTH_TCL = $(HQS_FLOW)/synth_report.tcl
export SYNTH_MEMORY_MAX_BITS = 16384

# FLOORPLAN
# The outline, macro places, pins and channel blockages come from flow/floorplan.py after synthesis.
-include $(HQS_FLOORPLAN)/outline.mk
export MACRO_PLACEMENT_TCL = $(HQS_FLOORPLAN)/macros.tcl
export IO_CONSTRAINTS = $(HQS_FLOORPLAN)/pins.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(HQS_FLOW)/scan_swap.tcl
export PDN_TCL = $(HQS_FLOW)/pdn.tcl
export TIE_SEPARATION = 5

# PLACEMENT
# At 0.60, the control logic formed one region of 0.5 to 0.8 local density after the tree and repair, while the
# cells take 30% of the free core (route-1). At 0.45 (route-3) the 20 um squares of the control logic west of the
# store that held most first-pass router violations still had 0.40 to 0.52 cell density and 12 to 14 signal pins
# per um2, against a median of 0.18 and 5 over the whole free core. 0.38 spreads that region over about a fifth
# more area, still above the 0.29 that the cells take of the free core on average.
export PLACE_DENSITY = 0.38
# One empty site each side of every cell from detailed placement on: most of route-1's first-pass violations
# were M2 end-of-line and short errors between neighbouring cells' pin accesses.
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export POST_GLOBAL_PLACE_TCL = $(HQS_FLOW)/scan_stitch.tcl
# Most flops that one scan-enable leaf buffer drives (flow/scan_stitch.tcl, section SCAN ENABLE TREE). Repair
# kept rel-3's leaf of 86 SE pins whole, and it missed the slew limit once routed.
export HQS_SE_FANOUT = 24

# CLOCK TREE
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export PRE_CTS_TCL = $(HQS_FLOW)/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HQS_FLOW)/cts_post.tcl
# Registers on upper tree levels, or over this distance from their leaf buffer, move to the nearest leaf of their
# tree before timing repair (flow/cts_leaves.tcl).
export HQS_LEAF_DISTANCE = 40
# Guard band inside the port-register window (5% of the period about the mean arrival) for the delay buffers that
# the tree stage puts ahead of clock gates with early port registers (flow/cts_post.tcl). Placement parasitics read
# the gated branches' arrivals a few ps off the extracted ones, so the guard is wider than the post-route round's.
export HQS_TREE_SKEW_GUARD = 15
# Hold repair aims 20 ps above the limit, and 20 ps more on paths into a macro (constraints/hqs_flow.sdc, section
# MACRO HOLD MARGIN). A 30 ps aim everywhere (run rel-3) kept 8.6 ps at a store macro's write data at FF, but cost
# 5,813 hold buffers over rel-1's 20 ps, most on the chains' direct hops between registers.
export HOLD_SLACK_MARGIN = 20
# Setup read 16 ps worse on the extracted route than at global route (route-3), so repair at the tree and at
# global route aims 15 ps above the limit, and detailed routing starts with that margin.
export SETUP_SLACK_MARGIN = 15
# Slew and capacitance repair (floorplan, placement, global route) aim 10% under the limits. One inverter that
# drove 30 sinks over 60 um met the limit at global route and missed it by 15% once routed (route-3).
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(HQS_FLOW)/grt_layers.tcl
# The router's markers after every iteration, not every fifth, to see where violations gather.
# HQS_ROUTE_END_ITERATION is the router's last iteration, counted from 0 (0 is the first pass alone). A run that
# must end in a given time sets it on make's command line, and ends with a database whose violations sign-off
# lists.
export HQS_ROUTE_END_ITERATION ?= 64
export DETAILED_ROUTE_ARGS = -verbose 1 -drc_report_iter_step 1 -droute_end_iter $(HQS_ROUTE_END_ITERATION)
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# FINISH
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(HQS_FLOW)/grid_rc.tcl
