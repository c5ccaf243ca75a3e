# ORFS design configuration of mfib_shard

include $(dir $(lastword $(MAKEFILE_LIST)))../common/settings.mk
SHARD_DIR := $(abspath $(COMMON_DIR)/../mfib_shard)

export DESIGN_NAME = mfib_shard
export DESIGN_NICKNAME = mfib_shard

# Sources
SHARD_MODULES = mfib_shard mfib_shard_queue mfib_shard_access mfib_shard_hash mfib_way mfib_select \
	mfib_secded_encode mfib_secded_decode mfib_sram mfib_clock_gate
SHARD_VERILOG_FILES ?= $(wildcard $(addprefix $(PROJECT_DIR)/rtl/,$(addsuffix .sv,$(SHARD_MODULES))))
export VERILOG_FILES = $(SHARD_VERILOG_FILES)
export FLOW_SDC = $(PROJECT_DIR)/constraints/mfib_shard.sdc
export SDC_FILE = $(FLOW_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 900

# Floorplan
# The core (205.0 x 129.6 um) holds the SRAM row, 182 um long and 84 um high,
# with a 23 um strip east of it and a 45.6 um band north of it. It is sized
# for 52% utilization (cells, taps and SRAMs) after the scan swap. Core and
# die corners sit on multiples of 2.16 um, which fall on both the 0.27 um rows
# and the 0.048 um M4 tracks, so the SRAM pins line up with the tracks.
export DIE_AREA = 0 0 209.358 133.92
export CORE_AREA = 2.16 2.16 207.198 131.76
export FOOTPRINT_TCL = $(SHARD_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(SHARD_DIR)/floorplan.tcl
export PDN_TCL = $(SHARD_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
# Repair keeps 30 ps of setup slack, and hold buffers then stay off the lane
# input paths, whose shared enqueue gates leave them with no setup slack to
# spend. The hold margin covers the difference between routed and extracted
# parasitics, which left scan shift paths 0.6 ps short at 5 ps.
export SETUP_SLACK_MARGIN = 30
export HOLD_SLACK_MARGIN = 15
export SLEW_MARGIN = 15

# Clock tree
export POST_CTS_TCL = $(SHARD_DIR)/cts_post.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(SHARD_DIR)/global_route_pre.tcl

# ECO
# Repair on extracted parasitics needs less margin than the flow's. Hold
# buffers must still leave a few ps of setup slack.
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 5
export ECO_SLEW_MARGIN = 15
# The ECO's route starts from the guides, not from the routed wires. Routing
# only its 8 changed nets stopped with DRT-1231 on an unchanged pin, and the
# route after it left 179 spacing markers between clock nets and the rails
# through 64 passes (run release1).
export ECO_ROUTE_ALL = 1
