# Flow of the top mfib, with the eight shards as hardened blocks

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_BUILD ?= $(abspath $(TOP_FLOW_DIR)/../build/flow_top)
TOP_NUM_CORES ?= 6
TOP_VIEWS = $(TOP_BUILD)/shard
TOP_FLOW_HOME ?= $(if $(FLOW_HOME),$(FLOW_HOME),/opt/orfs/flow)
TOP_LIB_DIR = $(TOP_FLOW_HOME)/platforms/asap7/lib/NLDM

# Shard database
# The views follow the shard's latest database: the frozen shard (the ECO on
# the routed shard) where there is one, else the routed or the placed shard.
# While the shard flow rewrites its database, the views already built stand.
SHARD_VARIANTS = $(abspath $(TOP_FLOW_DIR)/../build/flow/mfib_shard/results/asap7/mfib_shard)
SHARD_RESULTS ?= $(SHARD_VARIANTS)/$(if $(wildcard $(SHARD_VARIANTS)/$(SHARD_FROZEN)/6_final.odb),$(SHARD_FROZEN),base)
SHARD_STAGE ?= $(if $(wildcard $(SHARD_RESULTS)/6_final.odb),6_final,3_place)
SHARD_ODB = $(SHARD_RESULTS)/$(SHARD_STAGE).odb

# Liberty of one corner (SS or FF): every Vt of the kit, and the SRAM
top_corner_libs = $(foreach vt,LVT RVT SLVT, \
	$(TOP_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(TOP_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(TOP_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(TOP_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(TOP_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
	$(TOP_LIB_DIR)/fakeram_256x128.lib

# Shard views
# The shard's constraints are read without the ports' drivers, because
# write_timing_model would count the clock driver into every arc. Each corner
# is written in a session of its own, since with both loaded the fast view
# gets the slow clock-to-output.
# The clock pin is characterised at the slew the top's tree feeds it, rise
# and fall in ps: the mean over the eight shards' clock pins of the routed top
# (run top_route3) on sign-off's parasitics.
TOP_VIEW_CLOCK_SLEW_slow ?= 67 53
TOP_VIEW_CLOCK_SLEW_typical ?= 46 39
TOP_VIEW_CLOCK_SLEW_fast ?= 35 31

$(TOP_VIEWS)/mfib_shard.sdc: $(wildcard $(SHARD_ODB))
	mkdir -p $(TOP_VIEWS)
	grep -v '^set_driving_cell' $(SHARD_RESULTS)/$(SHARD_STAGE).sdc > $@.part
	mv $@.part $@

$(TOP_VIEWS)/mfib_shard_slow.lib $(TOP_VIEWS)/mfib_shard.lef &: $(TOP_VIEWS)/mfib_shard.sdc
	VIEW_CORNER=slow VIEW_LIBS="$(call top_corner_libs,SS)" VIEW_DIR=$(TOP_VIEWS) \
	VIEW_CLOCK_SLEW="$(TOP_VIEW_CLOCK_SLEW_slow)" \
	SHARD_ODB=$(SHARD_ODB) SHARD_SDC=$< PLATFORM_DIR=$(TOP_FLOW_HOME)/platforms/asap7 \
	openroad -no_init -exit -threads $(TOP_NUM_CORES) $(TOP_FLOW_DIR)/mfib/shard_views.tcl \
		> $(TOP_VIEWS)/slow.log 2>&1 || { tail -5 $(TOP_VIEWS)/slow.log; exit 1; }

$(TOP_VIEWS)/mfib_shard_fast.lib: $(TOP_VIEWS)/mfib_shard.sdc
	VIEW_CORNER=fast VIEW_LIBS="$(call top_corner_libs,FF)" VIEW_DIR=$(TOP_VIEWS) \
	VIEW_CLOCK_SLEW="$(TOP_VIEW_CLOCK_SLEW_fast)" \
	SHARD_ODB=$(SHARD_ODB) SHARD_SDC=$< PLATFORM_DIR=$(TOP_FLOW_HOME)/platforms/asap7 \
	openroad -no_init -exit -threads $(TOP_NUM_CORES) $(TOP_FLOW_DIR)/mfib/shard_views.tcl \
		> $(TOP_VIEWS)/fast.log 2>&1 || { tail -5 $(TOP_VIEWS)/fast.log; exit 1; }

$(TOP_VIEWS)/mfib_shard_typical.lib: $(TOP_VIEWS)/mfib_shard.sdc
	VIEW_CORNER=typical VIEW_LIBS="$(call top_corner_libs,TT)" VIEW_DIR=$(TOP_VIEWS) \
	VIEW_CLOCK_SLEW="$(TOP_VIEW_CLOCK_SLEW_typical)" \
	SHARD_ODB=$(SHARD_ODB) SHARD_SDC=$< PLATFORM_DIR=$(TOP_FLOW_HOME)/platforms/asap7 \
	openroad -no_init -exit -threads $(TOP_NUM_CORES) $(TOP_FLOW_DIR)/mfib/shard_views.tcl \
		> $(TOP_VIEWS)/typical.log 2>&1 || { tail -5 $(TOP_VIEWS)/typical.log; exit 1; }

TOP_SHARD_VIEWS = $(TOP_VIEWS)/mfib_shard.lef $(TOP_VIEWS)/mfib_shard_slow.lib \
	$(TOP_VIEWS)/mfib_shard_typical.lib $(TOP_VIEWS)/mfib_shard_fast.lib

# ORFS run of the top
# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS_TOP = $(MAKE) -C $(TOP_FLOW_HOME) \
	DESIGN_CONFIG=$(TOP_FLOW_DIR)/mfib/config.mk \
	WORK_HOME=$(TOP_BUILD) \
	TOP_VIEWS=$(TOP_VIEWS) \
	SHARD_GDS=$(SHARD_RESULTS)/6_final.gds \
	NUM_CORES=$(TOP_NUM_CORES) \
	DONT_USE_CELLS="$(TOP_DONT_USE)"

.PHONY: top-views top-synth top-floorplan top-place top-cts top-grt top-route top-final top-image top-route-image top-clean top-clean-views

top-views: $(TOP_SHARD_VIEWS)

top-synth: $(TOP_SHARD_VIEWS)
	$(ORFS_TOP) synth

top-floorplan: $(TOP_SHARD_VIEWS)
	$(ORFS_TOP) floorplan

top-place: $(TOP_SHARD_VIEWS)
	$(ORFS_TOP) place

top-cts: $(TOP_SHARD_VIEWS)
	$(ORFS_TOP) cts

top-grt: $(TOP_SHARD_VIEWS)
	$(ORFS_TOP) grt

top-route: $(TOP_SHARD_VIEWS)
	$(ORFS_TOP) route

top-final: top-routed
	$(ORFS_TOP) finish

# Detailed route in parts
# The route stage stops after pass DETAILED_ROUTE_END_ITERATION and saves
# its routing. Each part after it continues from the saved routing up to
# pass TOP_RESUME_ITERATIONS, until the router leaves no marker. Markers
# left after the last part stay in the layout, so that the finished top
# goes to sign-off, whose drc and routing checks then fail on them.
TOP_RESUME_ITERATIONS ?= 8
TOP_RESUME_PARTS ?= 4
TOP_RESULTS = $(TOP_BUILD)/results/asap7/mfib/base
TOP_DRC_REPORT = $(TOP_BUILD)/reports/asap7/mfib/base/5_route_drc.rpt

.PHONY: top-route-resume top-routed
top-route-resume: $(TOP_SHARD_VIEWS)
	$(ORFS_TOP) RESUME_ITERATIONS=$(TOP_RESUME_ITERATIONS) \
		RUN_SCRIPT=$(TOP_FLOW_DIR)/common/route_resume.tcl RUN_LOG_NAME_STEM=5_2_route_resume run

top-routed: top-route
	@part=0; \
	while [ ! $(TOP_RESULTS)/5_2_route.done -nt $(TOP_RESULTS)/5_1_grt.odb ]; do \
		if [ $$part -ge $(TOP_RESUME_PARTS) ]; then \
			echo "top-routed: markers left after $$part parts, see $(TOP_DRC_REPORT)"; break; \
		fi; \
		$(MAKE) top-route-resume || exit 1; \
		part=$$((part + 1)); \
	done

# Timing and slew ECO on the routed top
# eco.tcl repairs a variant's final database into the fill stage of the
# next, from which the flow writes its 6_final.*. Each round reads the one
# before against its extraction, and counts the port budgets from the
# register that the extraction puts nearest the mean clock arrival, as
# sign-off does (ECO_PORT_BUDGETS_EXTRACTED). Read before the extraction,
# the SDC picked that register on timing without wires, 6 ps off sign-off's
# at SS (runs top_eco4, top_kit2). Every round times the nets that it makes
# on their placement estimate (ECO_ESTIMATE_NEW_NETS). Timed without wire,
# the rounds of runs top_eco1 to top_eco3 closed on their own figures and
# missed in sign-off by 183, 80 and 18 ps. The first round resizes and
# buffers at a 10% slew margin and routes the whole top again from its
# guides, since routing only its changed nets stopped with DRT-1231 on pins
# of unchanged flops beside them (run top_eco1). The later
# rounds only resize for setup, at a 5% slew margin, resize a slow clock
# pin's SLVT driver (ECO_CLOCK_DRIVERS), buffer the data pins that the hold
# repair leaves (ECO_HOLD_PINS), and route only the nets that they change,
# keeping every other wire (ECO_ROUTE_ALL = 0): a route of the whole top from
# its guides moved the worst slack by 12 to 33 ps against the repair's own
# figure (runs top_eco4, top_kit2), the incremental route by under 2 ps
# (runs top_kit3, top_kit4). The fourth also splits the wires that the slew
# repair leaves (ECO_SLEW_PINS). eco_clock_vt.tcl gives the drivers of slow
# register clock pins the SLVT flavour, and on the last round eco_data_vt.tcl
# does the same for slow data pins and for the slowest cells of paths within
# the setup margin, which keeps the routing that sign-off reads. In run
# release1 the fourth round left one pin over the slew limit, at the end of a
# new net that the estimate put at 15.6 fF and the route at 55.7 fF, and 17
# port registers more than 45 ps after the mean clock arrival. The fifth
# round, eco5, repairs the slew on the fourth's extraction, and before its
# repair and again after its route gives the clock buffers of port registers
# later than the mean by over TOP_PORT_SKEW_PS the SLVT flavour
# (eco_port_skew.tcl). Its repair put a second small buffer beside the
# driver of the slow pin, whose 139 um crossing of a shard row then read
# 885 ps, and its last setup pass left u_port0/beat_shards[28] 8.6 ps short
# of hold. The sixth round, eco6, gives a buffer that drives a slow pin
# across a shard a strong drive before its repair (ECO_SLEW_DRIVERS), and
# keeps its last setup pass to real misses (ECO_LAST_SETUP_MARGIN = 0), so
# that the hold-aware Vt stage after the route takes the paths within the
# margin. It left that pin at 547 ps, at the end of a chain of single-load
# buffers that placement's repair laid on straight lines from the row
# channel at y = 313 um north over a shard row, east to the spine and back
# to the west edge strip. The seventh round, eco7, removes such a chain and
# builds it again along the channel and the edge strip
# (ECO_SLEW_REROOT). Its sign-off passed every check but drc's 'tool:' row,
# and flat timing of both levels then read -0.68 ps at SS on a lane path into
# u_shard7, which the top through the shard's views read at more than its
# 5 ps margin (design review D4 found the two up to 8.2 ps apart on such
# paths). eco8 is a Vt stage alone on eco7's routed database: the paths
# that end at a shard's input pin take SLVT swaps up to
# TOP_BLOCK_INPUT_MARGIN, with hold in view, which keeps every wire. eco8 is
# the frozen top. The flow copies 6_final.sdc from the route stage, which
# an ECO variant lacks, so the recipe copies the ECO's own.
TOP_FROZEN = eco8
TOP_BLOCK_INPUT_MARGIN = 14
TOP_PORT_SKEW_PS = 38
TOP_ECO_LAST = ECO_SLEW_PINS=1 ECO_PORT_SKEW_PS=$(TOP_PORT_SKEW_PS)
TOP_ECO_SLEW = ECO_SLEW_DRIVERS=1 ECO_SLEW_DRIVER_CELL=BUFx12f_ASAP7_75t_L ECO_LAST_SETUP_MARGIN=0
TOP_ECO_REROOT = ECO_SLEW_REROOT=1
top_variant_results = $(TOP_BUILD)/results/asap7/mfib/$(1)
top_eco_round = $(ORFS_TOP) FLOW_VARIANT=$(1) ECO_SOURCE_VARIANT=$(2) ECO_PORT_BUDGETS_EXTRACTED=1 \
	ECO_ESTIMATE_NEW_NETS=1 RUN_SCRIPT=$(TOP_FLOW_DIR)/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco $(3) run
TOP_ECO_LATER = ECO_CLOCK_DRIVERS=1 ECO_HOLD_PINS=1 ECO_ROUTE_ALL=0

# Each round leaves a stamp beside its results, so that a run stopped in a
# round starts again at that round and not at the first.
top_round_done = $(call top_variant_results,$(1))/round.done

define top_eco_finish
	$(ORFS_TOP) FLOW_VARIANT=$(1) RUN_SCRIPT=$(TOP_FLOW_DIR)/common/eco_clock_vt.tcl RUN_LOG_NAME_STEM=5_5_clock_vt run
	$(ORFS_TOP) FLOW_VARIANT=$(1) do-6_report do-gds
	cp $(call top_variant_results,$(1))/6_1_fill.sdc $(call top_variant_results,$(1))/6_final.sdc
endef

.PHONY: top-eco
top-eco: top-final
	$(MAKE) --no-print-directory $(call top_round_done,$(TOP_FROZEN))

$(call top_round_done,eco): $(TOP_RESULTS)/6_final.odb
	$(call top_eco_round,eco,base,ECO_SLEW_MARGIN=10 ECO_SETUP_MOVES=all)
	$(ORFS_TOP) FLOW_VARIANT=eco do-6_report
	cp $(call top_variant_results,eco)/6_1_fill.sdc $(call top_variant_results,eco)/6_final.sdc
	touch $@

$(call top_round_done,eco2): $(call top_round_done,eco)
	$(call top_eco_round,eco2,eco,$(TOP_ECO_LATER))
	$(call top_eco_finish,eco2)
	touch $@

$(call top_round_done,eco3): $(call top_round_done,eco2)
	$(call top_eco_round,eco3,eco2,$(TOP_ECO_LATER))
	$(call top_eco_finish,eco3)
	touch $@

$(call top_round_done,eco4): $(call top_round_done,eco3)
	$(call top_eco_round,eco4,eco3,$(TOP_ECO_LATER) ECO_SLEW_PINS=1)
	$(ORFS_TOP) FLOW_VARIANT=eco4 RUN_SCRIPT=$(TOP_FLOW_DIR)/common/eco_clock_vt.tcl RUN_LOG_NAME_STEM=5_5_clock_vt run
	$(ORFS_TOP) FLOW_VARIANT=eco4 RUN_SCRIPT=$(TOP_FLOW_DIR)/common/eco_data_vt.tcl RUN_LOG_NAME_STEM=5_6_data_vt run
	$(ORFS_TOP) FLOW_VARIANT=eco4 do-6_report do-gds
	cp $(call top_variant_results,eco4)/6_1_fill.sdc $(call top_variant_results,eco4)/6_final.sdc
	touch $@

define top_eco_vt_finish
	$(ORFS_TOP) FLOW_VARIANT=$(1) RUN_SCRIPT=$(TOP_FLOW_DIR)/common/eco_clock_vt.tcl RUN_LOG_NAME_STEM=5_5_clock_vt \
		ECO_PORT_SKEW_PS=$(TOP_PORT_SKEW_PS) run
	$(ORFS_TOP) FLOW_VARIANT=$(1) RUN_SCRIPT=$(TOP_FLOW_DIR)/common/eco_data_vt.tcl RUN_LOG_NAME_STEM=5_6_data_vt run
	$(ORFS_TOP) FLOW_VARIANT=$(1) do-6_report do-gds
	cp $(call top_variant_results,$(1))/6_1_fill.sdc $(call top_variant_results,$(1))/6_final.sdc
endef

$(call top_round_done,eco5): $(call top_round_done,eco4)
	$(call top_eco_round,eco5,eco4,$(TOP_ECO_LATER) $(TOP_ECO_LAST))
	$(call top_eco_vt_finish,eco5)
	touch $@

$(call top_round_done,eco6): $(call top_round_done,eco5)
	$(call top_eco_round,eco6,eco5,$(TOP_ECO_LATER) $(TOP_ECO_LAST) $(TOP_ECO_SLEW))
	$(call top_eco_vt_finish,eco6)
	touch $@

$(call top_round_done,eco7): $(call top_round_done,eco6)
	$(call top_eco_round,eco7,eco6,$(TOP_ECO_LATER) $(TOP_ECO_LAST) $(TOP_ECO_SLEW) $(TOP_ECO_REROOT))
	$(call top_eco_vt_finish,eco7)
	touch $@

# A Vt stage alone on a round's routed database, with the margin on the
# paths into the shards: flow command, source variant, new variant
define top_block_input_vt
	mkdir -p $(call top_variant_results,$(3))
	cp $(call top_variant_results,$(2))/6_1_fill.odb $(call top_variant_results,$(2))/6_1_fill.sdc \
		$(call top_variant_results,$(3))/
	$(1) FLOW_VARIANT=$(3) RUN_SCRIPT=$(TOP_FLOW_DIR)/common/eco_data_vt.tcl RUN_LOG_NAME_STEM=5_6_data_vt \
		ECO_BLOCK_INPUT_MARGIN=$(TOP_BLOCK_INPUT_MARGIN) run
	$(1) FLOW_VARIANT=$(3) do-6_report do-gds
	cp $(call top_variant_results,$(3))/6_1_fill.sdc $(call top_variant_results,$(3))/6_final.sdc
endef

$(call top_round_done,eco8): $(call top_round_done,eco7)
	$(call top_block_input_vt,$(ORFS_TOP),eco7,eco8)
	touch $@

# Kit update as an ECO on the frozen top
# kit_eco.tcl replaces the banned cells of the frozen top (the variant eco8,
# after its timing ECO) and repairs it under the raised wire capacitance, into
# the variant kit. It times the shards through views of the shard's kit
# build, written as the frozen views are, one corner a session, into a folder
# of their own. As for the shard, the flow's load step reads
# LAYER_PARASITICS_FILE, so both it and SET_RC_TCL name the raised layer RC,
# and the banned list is read when the recipe runs, after kit-update. Its
# repair times the nets that it makes on their estimate.
TOP_KIT_SOURCE ?= $(TOP_FROZEN)
TOP_KIT_VIEWS = $(TOP_BUILD)/shard_kit
SHARD_KIT_RESULTS ?= $(abspath $(TOP_FLOW_DIR)/../build/flow/mfib_shard/results/asap7/mfib_shard/kit)
TOP_KIT_BANNED = $(strip $(file < $(KIT_UPDATE_OUT)/banned_cells.txt))
ORFS_TOP_KIT = $(MAKE) -C $(TOP_FLOW_HOME) \
	DESIGN_CONFIG=$(TOP_FLOW_DIR)/mfib/config.mk \
	WORK_HOME=$(TOP_BUILD) \
	TOP_VIEWS=$(TOP_KIT_VIEWS) \
	SHARD_GDS=$(SHARD_KIT_RESULTS)/6_final.gds \
	NUM_CORES=$(TOP_NUM_CORES) \
	DONT_USE_CELLS="$(TOP_DONT_USE) $(TOP_KIT_BANNED)" \
	ECO_ESTIMATE_NEW_NETS=1 \
	ECO_PORT_SKEW_PS=$(TOP_PORT_SKEW_PS) \
	KIT_BANNED_CELLS=$(KIT_UPDATE_OUT)/banned_cells.txt \
	SET_RC_TCL=$(KIT_UPDATE_OUT)/asap7/setRC.tcl \
	LAYER_PARASITICS_FILE=$(KIT_UPDATE_OUT)/asap7/setRC.tcl \
	RCX_RULES=$(KIT_UPDATE_OUT)/asap7/rcx_patterns.rules

# The first round replaces the banned cells and routes every net again
# (ECO_GLOBAL_ROUTE_ALL); the second (kit2) repairs on the first's own
# extraction and routes only the nets that it changes, so the clock wires
# stay. The first round's global route gave the clock nets new Steiner trees:
# a leaf buffer of the register tree then sat 1,500 ohm from its driver
# against 457 in the frozen top, its registers were clocked 53 ps later, and
# hold missed by 41 ps at FF (run top_kit1). The second round also counts
# the port budgets from the register that the extraction puts nearest the
# mean clock arrival, as sign-off does (ECO_PORT_BUDGETS_EXTRACTED). Its
# route from the guides left 4 slew pins, 1 clock pin and 1 hold endpoint
# (run top_kit2). The third round (kit3) repairs those on kit2's extraction,
# resizes a slow clock pin's SLVT driver (ECO_CLOCK_DRIVERS), buffers the
# data pins that the hold repair leaves (ECO_HOLD_PINS), and routes only the
# nets that it changes, keeping every other wire (ECO_ROUTE_ALL = 0). It
# left one pin over the slew limit, at the end of a 118 um wire from an SLVT
# buffer, which the fourth round (kit4) splits with a buffer half-way
# (ECO_SLEW_PINS, run top_kit3). In run release1 the kit capacitance left a
# clock branch over the limit after the second round (wire23846/A, 352 ps at
# SS), which only ECO_SLEW_PINS mends on a clock net, so the third round
# splits slow pins too and the fourth repairs what the split moves. The
# fourth left two pins over the limit in sign-off (u_port0/_2021_/A, 390 ps
# at SS, at the end of a 158 um net round a shard whose buffer repair_design
# had put beside its driver, and place18509/A, 352 ps, on a 192 um net that
# a hold buffer had joined). The fifth round (kit5) splits each pin over
# ECO_VT_SLEW_PS on the extraction at the middle of its path round the
# shards, with no repair_design before it (ECO_REPAIR_DESIGN = 0). Flat
# timing of kit5 then read -0.05 ps at SS on a lane path into u_shard3's
# queue, which the views read above the 5 ps margin, as on the frozen
# top's seventh round, so kit6 is the same Vt stage as eco8 on kit5's
# routed database, with TOP_BLOCK_INPUT_MARGIN on the paths into the shards.
TOP_KIT = kit6
ORFS_TOP_KIT1 = $(ORFS_TOP_KIT) FLOW_VARIANT=kit ECO_SOURCE_VARIANT=$(TOP_KIT_SOURCE) ECO_GLOBAL_ROUTE_ALL=1
ORFS_TOP_KIT2 = $(ORFS_TOP_KIT) FLOW_VARIANT=kit2 ECO_SOURCE_VARIANT=kit ECO_PORT_BUDGETS_EXTRACTED=1
top_kit_round = $(ORFS_TOP_KIT) FLOW_VARIANT=$(1) ECO_SOURCE_VARIANT=$(2) ECO_PORT_BUDGETS_EXTRACTED=1 \
	ECO_CLOCK_DRIVERS=1 ECO_HOLD_PINS=1 ECO_ROUTE_ALL=0 $(TOP_ECO_SLEW) $(TOP_ECO_REROOT) $(3)
ORFS_TOP_KIT3 = $(call top_kit_round,kit3,kit2,ECO_SLEW_PINS=1)
ORFS_TOP_KIT4 = $(call top_kit_round,kit4,kit3,ECO_SLEW_PINS=1)
ORFS_TOP_KIT5 = $(call top_kit_round,kit5,kit4,ECO_SLEW_PINS=1 ECO_SLEW_PIN_ROUND=1 ECO_REPAIR_DESIGN=0)

.PHONY: top-kit-views top-kit-eco top-kit-reroute top-kit2 top-kit3 top-kit4 top-kit5 top-kit-except
top-kit-views:
	$(MAKE) --no-print-directory TOP_VIEWS=$(TOP_KIT_VIEWS) SHARD_RESULTS=$(SHARD_KIT_RESULTS) top-views

top-kit-eco: kit-update
	$(MAKE) --no-print-directory top-kit-views
	$(MAKE) --no-print-directory $(call top_round_done,$(TOP_KIT))

$(call top_round_done,kit): $(call top_round_done,$(TOP_KIT_SOURCE))
	$(ORFS_TOP_KIT1) RUN_SCRIPT=$(TOP_FLOW_DIR)/common/kit_eco.tcl RUN_LOG_NAME_STEM=5_4_kit_eco run
	$(ORFS_TOP_KIT1) RUN_SCRIPT=$(TOP_FLOW_DIR)/common/eco_clock_vt.tcl RUN_LOG_NAME_STEM=5_5_clock_vt run
	$(ORFS_TOP_KIT1) RUN_SCRIPT=$(TOP_FLOW_DIR)/common/eco_data_vt.tcl RUN_LOG_NAME_STEM=5_6_data_vt run
	$(ORFS_TOP_KIT1) do-6_report do-gds
	cp $(call top_variant_results,kit)/6_1_fill.sdc $(call top_variant_results,kit)/6_final.sdc
	touch $@

$(call top_round_done,kit2): $(call top_round_done,kit)
	$(MAKE) --no-print-directory top-kit2
	touch $@

$(call top_round_done,kit3): $(call top_round_done,kit2)
	$(MAKE) --no-print-directory top-kit3
	touch $@

$(call top_round_done,kit4): $(call top_round_done,kit3)
	$(MAKE) --no-print-directory top-kit4
	touch $@

$(call top_round_done,kit5): $(call top_round_done,kit4)
	$(MAKE) --no-print-directory top-kit5
	touch $@

$(call top_round_done,kit6): $(call top_round_done,kit5)
	$(call top_block_input_vt,$(ORFS_TOP_KIT),kit5,kit6)
	$(MAKE) --no-print-directory top-kit-except
	touch $@

# The kit ECO's route again, from its database saved before the route, and
# the stages after it (run top_kit1)
top-kit-reroute:
	$(ORFS_TOP_KIT1) RUN_SCRIPT=$(TOP_FLOW_DIR)/common/eco_reroute.tcl RUN_LOG_NAME_STEM=5_4_kit_reroute run
	$(ORFS_TOP_KIT1) RUN_SCRIPT=$(TOP_FLOW_DIR)/common/eco_clock_vt.tcl RUN_LOG_NAME_STEM=5_5_clock_vt run
	$(ORFS_TOP_KIT1) RUN_SCRIPT=$(TOP_FLOW_DIR)/common/eco_data_vt.tcl RUN_LOG_NAME_STEM=5_6_data_vt run
	$(ORFS_TOP_KIT1) do-6_report do-gds
	cp $(call top_variant_results,kit)/6_1_fill.sdc $(call top_variant_results,kit)/6_final.sdc

# Later rounds of the kit build, each from the one before: the ECO, the Vt
# stages, the final report and GDS
define top_kit_later
	$(1) RUN_SCRIPT=$(TOP_FLOW_DIR)/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	$(1) RUN_SCRIPT=$(TOP_FLOW_DIR)/common/eco_clock_vt.tcl RUN_LOG_NAME_STEM=5_5_clock_vt run
	$(1) RUN_SCRIPT=$(TOP_FLOW_DIR)/common/eco_data_vt.tcl RUN_LOG_NAME_STEM=5_6_data_vt run
	$(1) do-6_report do-gds
	cp $(call top_variant_results,$(2))/6_1_fill.sdc $(call top_variant_results,$(2))/6_final.sdc
endef

top-kit2:
	$(call top_kit_later,$(ORFS_TOP_KIT2),kit2)

top-kit3:
	$(call top_kit_later,$(ORFS_TOP_KIT3),kit3)

top-kit4:
	$(call top_kit_later,$(ORFS_TOP_KIT4),kit4)

top-kit5:
	$(call top_kit_later,$(ORFS_TOP_KIT5),kit5)

# Except list of the kit top's frozen placement: every cell of the frozen top
# that the rounds moved, under the first round's rule or as resized or
# moved beside its clock leaf by a later one
top-kit-except:
	$(PYTHON) $(TOP_FLOW_DIR)/../scripts/frozen_except.py \
		--frozen $(call top_variant_results,$(TOP_KIT_SOURCE))/6_final.def \
		--first $(call top_variant_results,kit)/6_final.def \
		--final $(call top_variant_results,$(TOP_KIT))/6_final.def \
		--first-except $(TOP_BUILD)/reports/asap7/mfib/kit/5_4_kit_eco_except.toml \
		--out $(TOP_BUILD)/reports/asap7/mfib/$(TOP_KIT)/except.toml
	{ echo "# Cells of the frozen top that the kit build's rounds moved, by reason, as"; \
	  echo "# scripts/frozen_except.py writes them from the rounds' layouts (make top-kit-eco)"; \
	  cat $(TOP_BUILD)/reports/asap7/mfib/$(TOP_KIT)/except.toml; } > $(TOP_FLOW_DIR)/../signoff/mfib_kit.except.toml

# A single stage from its saved input, for example make top-do-3_3_place_gp
top-do-%: $(TOP_SHARD_VIEWS)
	$(ORFS_TOP) do-$*

# Pictures of the placed and the routed top
top-image: $(TOP_BUILD)/results/asap7/mfib/base/3_place.odb
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$< IMAGE_FILE=$(TOP_BUILD)/mfib_placed.png IMAGE_RESOLUTION=0.25 \
	openroad -no_init -exit $(TOP_FLOW_DIR)/common/layout_image.tcl > $(TOP_BUILD)/image.log 2>&1

top-route-image: $(TOP_BUILD)/results/asap7/mfib/base/6_final.odb
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$< IMAGE_FILE=$(TOP_BUILD)/mfib_routed.png IMAGE_RESOLUTION=0.25 \
	openroad -no_init -exit $(TOP_FLOW_DIR)/common/layout_image.tcl > $(TOP_BUILD)/image.log 2>&1

top-clean:
	rm -rf $(TOP_BUILD)/results $(TOP_BUILD)/logs $(TOP_BUILD)/objects $(TOP_BUILD)/reports

top-clean-views:
	rm -rf $(TOP_VIEWS)

.PHONY: top-synth-netlist
top-synth-netlist:
	@echo $(TOP_BUILD)/results/asap7/mfib/base/1_2_yosys.v
