PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export PROJECT_DIR
export FLOW_DIR = $(PROJECT_DIR)/flow

# platform and run
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_DIR)/build/platform/asap7
export NUM_CORES = 4
export OR_SEED = 1
export SKIP_REPORT_METRICS ?= 1
export GDS_ALLOW_EMPTY = fake.*

# the platform config assigns DONT_USE_CELLS after this file is read, hence override.
# DFFHQx4 has no scan twin and is barred, which leaves every flop a DFFHQN that swaps
# one for one to SDFH.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_*

# Vt, LVT first for flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT

# synthesis
# mapping with every Vt gave 38% SLVT cells: Yosys maps to LVT alone and timing repair
# moves only critical cells to SLVT
do-yosys: override DONT_USE_CELLS += *_ASAP7_75t_R *_ASAP7_75t_SL
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# timing corners for every OpenROAD step
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_FAST_LIBS)
# typical views are written for the level above; the flow itself times slow and fast
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_TYP_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl
export HOLD_SLACK_MARGIN ?= 10

# Repair margins. The routed database is repaired at 20% of slew and capacitance (flow/eco.tcl),
# and in run P16 that repair still found 11 scan enable pins at up to 327 ps against 320, which
# the stages before had repaired without margin on estimated wires. Every cell that the routed
# repair changes costs rerouting, so the earlier stages keep a wider margin, and the routed
# repair takes hold only below a smaller one (the flow's hold margin is 10 ps above the 10 ps
# hold uncertainty; flat timing reads a block's hold a few ps worse than its own run).
export SLEW_MARGIN = 25
export CAP_MARGIN = 25
export ECO_HOLD_MARGIN = 6

# floorplan and place
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export SCAN_ENABLE_PORT = scan_en

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export MACRO_CLOCK_LEAD_PS = 55
export MACRO_CLOCK_BUFFER = BUFx8_ASAP7_75t_L
