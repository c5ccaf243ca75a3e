# Physical-design rules, included from the project's Makefile

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_BUILD ?= $(abspath $(FLOW_DIR)/../build/flow)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 is barred because it has no scan twin, which leaves synthesis with
# DFFHQN flops that the scan swap turns into SDFH.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS_SHARD = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_DIR)/mfib_shard/config.mk \
	WORK_HOME=$(FLOW_BUILD)/mfib_shard \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: shard-synth shard-floorplan shard-place shard-cts shard-route shard-final shard-image shard-clean

shard-synth:
	$(ORFS_SHARD) synth

shard-floorplan:
	$(ORFS_SHARD) floorplan

shard-place:
	$(ORFS_SHARD) place

shard-cts:
	$(ORFS_SHARD) cts

shard-route:
	$(ORFS_SHARD) route

shard-final:
	$(ORFS_SHARD) finish

# Timing ECO on the routed shard
# eco.tcl repairs the base variant's final database and writes the fill
# stage of the variant eco, from which the flow's own final report and GDS
# steps write eco/6_final.*. The variant eco is the frozen shard: the routed
# shard of the release build missed setup at SS by 15 ps on lane inputs into
# queue entries (run release1), which the flow's own repair had left.
# The flow copies 6_final.sdc from the route stage, which an ECO variant
# lacks, so the recipe copies the ECO's own. A stamp beside the results
# marks a finished ECO.
SHARD_FROZEN = eco
ORFS_SHARD_ECO = $(ORFS_SHARD) FLOW_VARIANT=eco ECO_SOURCE_VARIANT=base
SHARD_VARIANT_RESULTS = $(FLOW_BUILD)/mfib_shard/results/asap7/mfib_shard
SHARD_ECO_DONE = $(SHARD_VARIANT_RESULTS)/eco/round.done

.PHONY: shard-eco
shard-eco: shard-final
	$(MAKE) --no-print-directory $(SHARD_ECO_DONE)

$(SHARD_ECO_DONE): $(SHARD_VARIANT_RESULTS)/base/6_final.odb
	$(ORFS_SHARD_ECO) RUN_SCRIPT=$(FLOW_DIR)/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	$(ORFS_SHARD_ECO) do-6_report do-gds
	cp $(SHARD_VARIANT_RESULTS)/eco/6_1_fill.sdc $(SHARD_VARIANT_RESULTS)/eco/6_final.sdc
	touch $@

# Kit update as an ECO on the frozen shard
# kit_eco.tcl replaces the banned cells of the frozen shard's final database
# and repairs it under the raised wire capacitance, into the variant kit. The
# flow's load step reads LAYER_PARASITICS_FILE, not the platform's
# SET_RC_TCL, so both name the raised layer RC. The banned list is read when
# the recipe runs, after kit-update has written it.
ORFS_SHARD_KIT = $(ORFS_SHARD) FLOW_VARIANT=kit ECO_SOURCE_VARIANT=$(SHARD_FROZEN) \
	KIT_BANNED_CELLS=$(KIT_UPDATE_OUT)/banned_cells.txt \
	SET_RC_TCL=$(KIT_UPDATE_OUT)/asap7/setRC.tcl \
	LAYER_PARASITICS_FILE=$(KIT_UPDATE_OUT)/asap7/setRC.tcl \
	RCX_RULES=$(KIT_UPDATE_OUT)/asap7/rcx_patterns.rules

# A stamp beside the results marks a finished ECO, so that make signoff
# takes one made before it.
SHARD_KIT_DONE = $(SHARD_VARIANT_RESULTS)/kit/round.done

.PHONY: shard-kit-eco
shard-kit-eco: kit-update
	$(MAKE) --no-print-directory $(SHARD_KIT_DONE)

$(SHARD_KIT_DONE): FLOW_DONT_USE += $(strip $(file < $(KIT_UPDATE_OUT)/banned_cells.txt))
$(SHARD_KIT_DONE): $(SHARD_ECO_DONE)
	$(ORFS_SHARD_KIT) RUN_SCRIPT=$(FLOW_DIR)/common/kit_eco.tcl RUN_LOG_NAME_STEM=5_4_kit_eco run
	$(ORFS_SHARD_KIT) do-6_report do-gds
	cp $(SHARD_VARIANT_RESULTS)/kit/6_1_fill.sdc $(SHARD_VARIANT_RESULTS)/kit/6_final.sdc
	{ echo "# Cells that the kit ECO replaced or resized and legalization then moved,"; \
	  echo "# by rule and old cell, as the ECO writes them to 5_4_kit_eco_except.toml"; \
	  cat $(FLOW_BUILD)/mfib_shard/reports/asap7/mfib_shard/kit/5_4_kit_eco_except.toml; } \
		> $(FLOW_DIR)/../signoff/mfib_shard_kit.except.toml
	touch $@

# A single stage can be rerun from its saved input, for example
# make shard-do-3_3_place_gp
shard-do-%:
	$(ORFS_SHARD) do-$*

# Picture of the placed shard
OPENROAD_EXE ?= $(abspath $(FLOW_HOME)/../tools/install/OpenROAD/bin/openroad)

shard-image:
	IMAGE_ODB=$(FLOW_BUILD)/mfib_shard/results/asap7/mfib_shard/$(or $(FLOW_VARIANT),base)/3_place.odb \
	IMAGE_FILE=$(FLOW_BUILD)/mfib_shard_placed.png \
	QT_QPA_PLATFORM=offscreen \
	$(OPENROAD_EXE) -no_init -no_splash -exit $(FLOW_DIR)/common/layout_image.tcl

shard-clean:
	rm -rf $(FLOW_BUILD)/mfib_shard

# Through global placement only, as CI runs it
SHARD_RESULTS_DIR = $(FLOW_BUILD)/mfib_shard/results/asap7/mfib_shard/base

.PHONY: shard-global-place shard-global-place-odb shard-place-odb
shard-global-place:
	$(ORFS_SHARD) $(SHARD_RESULTS_DIR)/3_3_place_gp.odb

shard-global-place-odb:
	@echo $(SHARD_RESULTS_DIR)/3_3_place_gp.odb

shard-place-odb:
	@echo $(SHARD_RESULTS_DIR)/3_place.odb
