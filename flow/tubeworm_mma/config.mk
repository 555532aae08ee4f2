include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = tubeworm_mma
export WORK_HOME ?= $(PROJECT_DIR)/build/top
export LEVEL_DIR = $(FLOW_DIR)/tubeworm_mma

# synthesis; the partition is a hardened block and comes in as its abstract
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv)) \
                        $(PROJECT_DIR)/rtl/common/tw_sync.sv \
                        $(PROJECT_DIR)/rtl/common/tw_clock_gate.sv \
                        $(PROJECT_DIR)/rtl/common/tw_sram_256x64.sv
export SDC_FILE = $(PROJECT_DIR)/constraints/tubeworm_mma.func.sdc
export TIMING_SDC = $(SDC_FILE)
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# with this the SDC leaves scan_en open, so that shift paths are timed in the flow too
export SCAN_EN_FREE = 1

# partition views, from the partition's own build
export PARTITION_VIEWS ?= $(PROJECT_DIR)/build/partition/results/asap7/mma_partition/base
export PARTITION_LEF ?= $(PARTITION_VIEWS)/mma_partition.lef
export PARTITION_SLOW_LIB ?= $(PARTITION_VIEWS)/mma_partition_slow.lib
export PARTITION_FAST_LIB ?= $(PARTITION_VIEWS)/mma_partition_fast.lib
export PARTITION_TYP_LIB ?= $(PARTITION_VIEWS)/mma_partition_typ.lib
export ADDITIONAL_GDS = $(PARTITION_VIEWS)/6_final.gds

# shared-memory macro, typical view only
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PARTITION_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB) $(PARTITION_SLOW_LIB)
export ADDITIONAL_SLOW_LIBS = $(SRAM_LIB) $(PARTITION_SLOW_LIB)
export ADDITIONAL_FAST_LIBS = $(SRAM_LIB) $(PARTITION_FAST_LIB)
export ADDITIONAL_TYP_LIBS = $(SRAM_LIB) $(PARTITION_TYP_LIB)

# floorplan: the outline follows the partition's size. It is two partitions, the 112 um
# middle column and two 3 um edges wide, and two partitions, the 12 um spine and two 3 um
# edges high, so 310 x 194 um with 96 x 88 um partitions.
PARTITION_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(PARTITION_LEF))
ifneq ($(words $(PARTITION_SIZE)),2)
  $(error no SIZE in the partition LEF $(PARTITION_LEF))
endif
DIE_WIDTH := $(shell awk 'BEGIN { print 2 * $(word 1,$(PARTITION_SIZE)) + 112 + 2 * 3 }')
DIE_HEIGHT := $(shell awk 'BEGIN { print 2 * $(word 2,$(PARTITION_SIZE)) + 12 + 2 * 3 }')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)

# The core keeps a strip of rows west and east of the partitions for the pass-through's port
# buffers, but ends at the stack's top and bottom (widened to whole rows): rows above the
# north partitions drew repeaters that crowded the pass-through over them.
export CORE_AREA = $(shell awk 'BEGIN { site = 0.054; row = 0.27; edge = 3; \
  y0 = int(edge / row) * row; y1 = y0 + int(($(DIE_HEIGHT) - edge - y0) / row + 0.999) * row; \
  x0 = 20 * site; x1 = x0 + int(($(DIE_WIDTH) - 2 * x0) / site) * site; \
  printf "%.3f %.3f %.3f %.3f", x0, y0, x1, y1 }')

# macros, fences, grid and pins; 1 um halos leave 6 um of rows in each 8 um bank channel
export MAX_ROUTING_LAYER = M7
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(LEVEL_DIR)/fences.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export FASTROUTE_TCL = $(LEVEL_DIR)/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/crossings.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/pins.tcl

# place; scan chains and the pass-through's port buffers are set once the cells have a place
export PLACE_DENSITY ?= 0.60
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/placed.tcl

# Repeaters on wires that cross a partition are first put over it, up to 50 um from the
# nearest row, so legalization may move a cell that far. The bound is in microns, across
# and up and down.
export DETAIL_PLACEMENT_ARGS = -max_displacement {50 50}

# clock tree: in run T13 one unbuffered net of the register tree spanned 100 um with 14 loads
# and read 134 ps at global route, against its placement estimate, which left 821 hold misses
export CTS_BUF_DISTANCE = 40

# In run T20 drain leaf nets reached sinks 55 um from their BUFx24, and six register clock pins
# read up to 80.8 ps of slew at TT against 60. Leaf clusters are kept to 20 um across, and the
# nets that the tree builder still leaves wide are split in the level's own post-tree step.
export CTS_CLUSTER_DIAMETER = 20
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl

# final report: M8 and M9 carry the grid but have no resistance in the platform
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/layer_rc.tcl
