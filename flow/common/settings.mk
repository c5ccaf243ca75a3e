# Settings shared by mfib_shard and mfib

COMMON_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(COMMON_DIR)/../..)

export PLATFORM = asap7

# Synthesis
# LVT comes first, so flops, clock buffers, taps and ties are LVT. SLVT must
# stay under 28% of the cells, so synth.tcl keeps it out of synthesis.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export SYNTH_SCRIPT = $(COMMON_DIR)/synth.tcl

# SRAM views
# fakeram_256x128 has one typical Liberty view, used at both corners.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/global_place_post.tcl
export POST_RESIZE_TCL = $(COMMON_DIR)/repair_timing_place.tcl
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 5

# Clock tree
# The tree step's own repair is skipped, because each level's POST_CTS_TCL must first hang
# the macros on the tree and set the port budgets against it.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(COMMON_DIR)/cts_pre.tcl
