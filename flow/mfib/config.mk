# ORFS design configuration of mfib

include $(dir $(lastword $(MAKEFILE_LIST)))../common/settings.mk
TOP_DIR := $(COMMON_DIR)/../mfib

export DESIGN_NAME = mfib
export DESIGN_NICKNAME = mfib

# Sources
# Every RTL file but the shard's, which comes from its Liberty view as a black
# box and whose SRAM wrapper names a macro that the top has no view of.
TOP_SHARD_FILES = mfib_shard mfib_shard_queue mfib_shard_access mfib_way mfib_select \
	mfib_secded_encode mfib_secded_decode mfib_sram
export VERILOG_FILES = $(filter-out $(addprefix $(PROJECT_DIR)/rtl/,$(addsuffix .sv,$(TOP_SHARD_FILES))), \
	$(wildcard $(PROJECT_DIR)/rtl/*.sv))
export TOP_CONSTRAINTS = $(PROJECT_DIR)/constraints
export FLOW_SDC = $(TOP_DIR)/flow.sdc
export SDC_FILE = $(FLOW_SDC)
export ABC_CLOCK_PERIOD_IN_PS = 900

# Every module keeps its name, small ones too, since the fences find their
# cells by module.
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Shard views
export ADDITIONAL_LEFS = $(TOP_VIEWS)/mfib_shard.lef
export ADDITIONAL_LIBS = $(TOP_VIEWS)/mfib_shard_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_VIEWS)/mfib_shard_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_VIEWS)/mfib_shard_fast.lib

# Outline
# The width is the west strip, two shard columns and the spine, and the
# height is 1.25 times the width. A spine of 30 um overflowed in global
# routing (161,940 on M2 to M7, nearly all of it in the spine, where the
# lanes, the pipes' buses and the results all run north and south), so it
# is 60 um. Four shard rows and three channels stand in
# the middle, and what is left of the height goes to equal bands at the north
# and south ends. Channels and bands are multiples of 2.16 um, which is on both
# the 0.27 um cell rows and the 0.048 um M4 tracks of the shard pins.
export TOP_STRIP = 19.98
export TOP_CHANNEL = 10.8
export TOP_SPINE = 60
TOP_SHARD_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(TOP_VIEWS)/mfib_shard.lef)
export DIE_AREA := $(shell echo $(TOP_SHARD_SIZE) | awk '{ \
	rows = 4 * $$2 + 3 * $(TOP_CHANNEL); \
	band = int((1.25 * ($(TOP_STRIP) + $(TOP_SPINE) + 2 * $$1) - rows) / 2 / 2.16) * 2.16; \
	height = rows + 2 * band; \
	printf "0 0 %.3f %.3f", int(height / 1.25 / 0.054 + 0.5) * 0.054, height}')
export CORE_AREA := $(DIE_AREA)

# Floorplan
export FOOTPRINT_TCL = $(TOP_DIR)/floorplan.tcl
export PDN_TCL = $(TOP_DIR)/pdn.tcl
# The rails of the bottom and top rows get their missing vias with the grid,
# so that the router sees them.
export POST_PDN_TCL = $(TOP_DIR)/edge_rail_vias.tcl
export LAYER_PARASITICS_FILE = $(TOP_DIR)/layer_rc.tcl
export POST_FLOORPLAN_TCL = $(TOP_DIR)/floorplan_post.tcl

# Placement
# The port registers are placed at their pins with no buffer between. Each
# port gets its buffer after the clock tree, where hold repair needs it.
export DONT_BUFFER_PORTS = 1
# The reorder buffers packed at 61% in the spine at a density of 0.70, where
# the global route overflowed; the strip's pockets and the middle fence stand
# at 32 to 45% before repair.
export PLACE_DENSITY = 0.50
# The routability mode inflates the cells of the fences and then diverged
# (GPL-0307), so congestion is judged at global route instead.
export GPL_ROUTABILITY_DRIVEN = 0
# The top stitches eight chains, one through each shard, in place of the
# shard's single chain and its checks of SRAM supply vias.
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_DIR)/join_regions.tcl
# Repair puts buffers on the straight line of a net, often over a shard, from
# where the nearest row can be 67 um away (limits in um).
export DETAIL_PLACEMENT_ARGS = -max_displacement {120 70}
# The placement improver swaps cells across fence borders (DPL-0008).
export ENABLE_DPO = 0
export POST_DETAIL_PLACE_TCL = $(TOP_DIR)/repair_legal.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_DIR)/global_route_post.tcl
# The detailed route takes longer than one working session (top_route2 was
# at 444 markers after eleven passes and 3 h 50 min on 12 threads). The stage
# stops after pass 6 (passes count from 0) and saves its routing, and make
# top-routed continues it in parts (route_resume.tcl). Antennas are repaired
# once no marker is left.
export DETAILED_ROUTE_END_ITERATION = 6
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Clock tree
# Hold repair keeps 10 ps, for the difference between the flow's parasitics
# and sign-off's extraction.
export HOLD_SLACK_MARGIN = 10
export PRE_CTS_TCL = $(TOP_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_DIR)/cts_post.tcl

# ECO
# Repair on the extracted parasitics of the routed top. The slew margin
# clears the long lane and scan nets that the global route left over the
# limit.
export ECO_SLEW_MARGIN = 5
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN = 5
# With ECO_HOLD_PINS = 1, an endpoint that the hold repair leaves gets
# buffers of this cell at its data pin, up to this many passes, while its
# setup slack keeps the setup margin plus this cost in ps, about one such
# buffer at SS (eco_hold_pins.tcl).
export ECO_HOLD_PIN_CELL = BUFx3_ASAP7_75t_R
export ECO_HOLD_PIN_PASSES = 4
export ECO_HOLD_PIN_SETUP_COST = 30
# A register farther than this from its clock leaf's driver goes back beside
# it (eco_clock_leaves.tcl).
export ECO_CLOCK_LEAF_UM = 80
# Register clock pins slower than this at SS get an SLVT driver after the
# ECO's route (eco_clock_vt.tcl). 80 ps at SS read 56 ps at TT on top_eco1,
# against the 60 ps limit there.
export ECO_CLOCK_SLEW_PS = 80
# Pins slower than this at SS get an SLVT driver after the route, against
# the Liberty's 320 ps (eco_data_vt.tcl).
export ECO_VT_SLEW_PS = 305
# With ECO_SLEW_PINS = 1, an input pin over that slew after the slew repair
# gets a buffer of this cell half-way along its wire (eco_slew_pins.tcl).
export ECO_SLEW_PIN_CELL = BUFx4_ASAP7_75t_L
# With ECO_SLEW_REROOT = 1, a chain of single-load buffers that crosses a
# shard to a slow pin is built again round the shards with this cell, one
# each this many um, this many um off each shard (eco_slew_pins.tcl).
export ECO_SLEW_REROOT_CELL = BUFx6f_ASAP7_75t_L
export ECO_SLEW_REROOT_STEP = 60
export ECO_SLEW_REROOT_MARGIN = 1.5
# The ECO's detailed route starts from the guides, not from the routed
# wires (eco_finish.tcl).
export ECO_ROUTE_ALL = 1
# Without ECO_ESTIMATE_NEW_NETS the repair times new nets without wire, so
# its setup repair keeps to moves that make no new net, and the slew repair,
# which must buffer, keeps a small margin: at 30% it buffered 726 nets of
# the second round, against 43 pins over the limit (eco_repair.tcl).
export ECO_SETUP_MOVES = size

# Finishing
# The shards' layout is merged into the top's GDS.
export ADDITIONAL_GDS = $(SHARD_GDS)
