# Hand-off views of each level's final build

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_OUT ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_SHARD_BUILD ?= $(HANDOFF_ROOT)/build/flow/mfib_shard
HANDOFF_TOP_BUILD ?= $(HANDOFF_ROOT)/build/flow_top
HANDOFF_SIGNOFF ?= $(HANDOFF_ROOT)/build/signoff
HANDOFF_THREADS ?= 1

# Builds
# The frozen shard is the variant eco, which the shard's timing ECO writes
# from its routed base variant, and the frozen top the last of the top's
# rounds of timing ECO on its routed base variant (TOP_FROZEN in top.mk). The
# kit update's ECO build is the variant kit of the shard and the top's last
# kit round (TOP_KIT in top.mk).
HANDOFF_SHARD_FROZEN ?= $(SHARD_FROZEN)
HANDOFF_TOP_FROZEN ?= $(TOP_FROZEN)
HANDOFF_SHARD_KIT ?= kit
HANDOFF_TOP_KIT ?= $(TOP_KIT)

# One level and variant in a make of its own
handoff_make = $(MAKE) --no-print-directory HANDOFF_LEVEL=$(1) HANDOFF_BUILD=$(2) HANDOFF_VARIANT=$(3)

.PHONY: handoff handoff-shard handoff-top handoff-shard-kit handoff-top-kit handoff-pins doc-pins \
	handoff-pins-shard handoff-pins-top handoff-pins-shard-kit handoff-pins-top-kit

handoff: handoff-shard handoff-top handoff-shard-kit handoff-top-kit

handoff-shard:
	$(call handoff_make,mfib_shard,$(HANDOFF_SHARD_BUILD),$(HANDOFF_SHARD_FROZEN)) handoff-level

handoff-top:
	$(call handoff_make,mfib,$(HANDOFF_TOP_BUILD),$(HANDOFF_TOP_FROZEN)) handoff-level

handoff-shard-kit:
	$(call handoff_make,mfib_shard,$(HANDOFF_SHARD_BUILD),$(HANDOFF_SHARD_KIT)) handoff-level

handoff-top-kit:
	$(call handoff_make,mfib,$(HANDOFF_TOP_BUILD),$(HANDOFF_TOP_KIT)) handoff-level

# Pin order tables
# handoff-pins writes the tables of the four builds, which sign-off compares
# with the committed ones, and doc-pins commits those of the frozen builds.
# The kit builds keep the frozen pins, so both builds of a level share one
# committed table.
handoff-pins: handoff-pins-shard handoff-pins-top handoff-pins-shard-kit handoff-pins-top-kit

handoff-pins-shard:
	$(call handoff_make,mfib_shard,$(HANDOFF_SHARD_BUILD),$(HANDOFF_SHARD_FROZEN)) handoff-level-pins

handoff-pins-top:
	$(call handoff_make,mfib,$(HANDOFF_TOP_BUILD),$(HANDOFF_TOP_FROZEN)) handoff-level-pins

handoff-pins-shard-kit:
	$(call handoff_make,mfib_shard,$(HANDOFF_SHARD_BUILD),$(HANDOFF_SHARD_KIT)) handoff-level-pins

handoff-pins-top-kit:
	$(call handoff_make,mfib,$(HANDOFF_TOP_BUILD),$(HANDOFF_TOP_KIT)) handoff-level-pins

doc-pins: handoff-pins
	mkdir -p $(HANDOFF_ROOT)/doc/pins
	cp $(HANDOFF_OUT)/$(HANDOFF_SHARD_FROZEN)/mfib_shard/mfib_shard_pins.csv $(HANDOFF_ROOT)/doc/pins/mfib_shard.csv
	cp $(HANDOFF_OUT)/$(HANDOFF_TOP_FROZEN)/mfib/mfib_pins.csv $(HANDOFF_ROOT)/doc/pins/mfib.csv

ifdef HANDOFF_LEVEL
HANDOFF_RESULTS = $(HANDOFF_BUILD)/results/asap7/$(HANDOFF_LEVEL)/$(HANDOFF_VARIANT)
HANDOFF_DIR = $(HANDOFF_OUT)/$(HANDOFF_VARIANT)/$(HANDOFF_LEVEL)
HANDOFF_WORK = $(HANDOFF_OUT)/work/$(HANDOFF_VARIANT)/$(HANDOFF_LEVEL)
# The kit build is extracted and characterised on the updated platform.
HANDOFF_IS_KIT = $(filter $(HANDOFF_SHARD_KIT) $(HANDOFF_TOP_KIT),$(HANDOFF_VARIANT))
HANDOFF_PLATFORM = $(if $(HANDOFF_IS_KIT),$(KIT_UPDATE_OUT)/asap7,$(TOP_FLOW_HOME)/platforms/asap7)
HANDOFF_CORNERS = slow typical fast
HANDOFF_KIT_slow = SS
HANDOFF_KIT_typical = TT
HANDOFF_KIT_fast = FF
HANDOFF_NAME = $(HANDOFF_DIR)/$(HANDOFF_LEVEL)

HANDOFF_FILES = $(HANDOFF_NAME).gds $(HANDOFF_NAME).v $(HANDOFF_NAME).lef $(HANDOFF_NAME)_pins.csv \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_NAME)_$(corner).lib $(HANDOFF_NAME)_$(corner).spef)

.PHONY: handoff-level handoff-level-pins

$(HANDOFF_DIR) $(HANDOFF_WORK):
	mkdir -p $@

# Layout and netlist
$(HANDOFF_NAME).gds: $(HANDOFF_RESULTS)/6_final.gds | $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_NAME).v: $(HANDOFF_RESULTS)/6_final.v | $(HANDOFF_DIR)
	cp $< $@

# Pin order
handoff-level-pins: $(HANDOFF_NAME)_pins.csv

$(HANDOFF_NAME)_pins.csv: $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_ROOT)/scripts/pin_order.tcl | $(HANDOFF_DIR) $(HANDOFF_WORK)
	PIN_ODB=$< PIN_TABLE=$@ openroad -no_init -exit -threads $(HANDOFF_THREADS) \
		$(HANDOFF_ROOT)/scripts/pin_order.tcl > $(HANDOFF_WORK)/pins.log 2>&1 \
		|| { tail -5 $(HANDOFF_WORK)/pins.log; rm -f $@; exit 1; }

# Timing abstracts and LEF
# The views are written as the top's shard views are, by the same script and
# from the same constraints without the ports' drivers. The top's abstract
# also reads the shard's views that the top was built with.
$(HANDOFF_WORK)/view.sdc: $(HANDOFF_RESULTS)/6_final.sdc | $(HANDOFF_WORK)
	grep -v '^set_driving_cell' $< > $@

handoff_macro_libs = $(if $(filter mfib,$(HANDOFF_LEVEL)),$(HANDOFF_BUILD)/$(if $(HANDOFF_IS_KIT),shard_kit,shard)/mfib_shard_$(1).lib)

# The shard's clock pin is taken at the top's feed, as in the top's views.
# What feeds the top's own clock port is the integrator's, so that port is
# taken at an ideal edge.
handoff_clock_slew = $(if $(filter mfib,$(HANDOFF_LEVEL)),0 0,$(TOP_VIEW_CLOCK_SLEW_$(1)))

$(HANDOFF_WORK)/mfib_shard_%.lib: $(HANDOFF_WORK)/view.sdc $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_RESULTS)/6_final.spef
	VIEW_CORNER=$* VIEW_DIR=$(HANDOFF_WORK) VIEW_CLOCK_SLEW="$(call handoff_clock_slew,$*)" \
	VIEW_LIBS="$(call top_corner_libs,$(HANDOFF_KIT_$*)) $(call handoff_macro_libs,$*)" \
	SHARD_ODB=$(HANDOFF_RESULTS)/6_final.odb SHARD_SDC=$< PLATFORM_DIR=$(HANDOFF_PLATFORM) \
	openroad -no_init -exit -threads $(HANDOFF_THREADS) $(TOP_FLOW_DIR)/mfib/shard_views.tcl \
		> $(HANDOFF_WORK)/$*.log 2>&1 || { tail -5 $(HANDOFF_WORK)/$*.log; rm -f $@; exit 1; }

.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/mfib_shard_$(corner).lib)

# shard_views.tcl names the library after the shard, so the top's is renamed here.
$(HANDOFF_NAME)_%.lib: $(HANDOFF_WORK)/mfib_shard_%.lib | $(HANDOFF_DIR)
	sed '1s/^library (mfib_shard_$*)/library ($(HANDOFF_LEVEL)_$*)/' $< > $@
	grep -q '^library ($(HANDOFF_LEVEL)_$*)' $@ || { rm -f $@; exit 1; }

$(HANDOFF_NAME).lef: $(HANDOFF_WORK)/mfib_shard_slow.lib | $(HANDOFF_DIR)
	cp $(HANDOFF_WORK)/mfib_shard.lef $@

# Parasitics
# Sign-off's extraction is taken when its run read this very database, which
# its report names by hash. Otherwise the database is extracted here.
HANDOFF_SIGNOFF_RUN ?= $(HANDOFF_SIGNOFF)/$(HANDOFF_LEVEL)$(if $(HANDOFF_IS_KIT),_kit)
HANDOFF_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_NAME)_$(corner).spef)

$(HANDOFF_SPEF) &: $(HANDOFF_RESULTS)/6_final.odb | $(HANDOFF_DIR) $(HANDOFF_WORK)
	if [ -f $(HANDOFF_SIGNOFF_RUN)/report.json ] \
		&& grep -q "$$(sha256sum < $< | cut -c1-64)" $(HANDOFF_SIGNOFF_RUN)/report.json; then \
		$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_SIGNOFF_RUN)/parasitics/$(HANDOFF_KIT_$(corner)).spef \
			$(HANDOFF_NAME)_$(corner).spef &&) \
		echo "# parasitics from the sign-off run in $(HANDOFF_SIGNOFF_RUN)" > $(HANDOFF_WORK)/spef.source; \
	else \
		SPEF_ODB=$< SPEF_FILES="$(HANDOFF_SPEF)" PLATFORM_DIR=$(HANDOFF_PLATFORM) \
		openroad -no_init -exit -threads $(HANDOFF_THREADS) $(HANDOFF_ROOT)/flow/common/final_spef.tcl \
			> $(HANDOFF_WORK)/spef.log 2>&1 \
		&& echo "# parasitics extracted with the platform's rules" > $(HANDOFF_WORK)/spef.source \
		|| { tail -5 $(HANDOFF_WORK)/spef.log; false; }; \
	fi || { rm -f $(HANDOFF_SPEF); exit 1; }

# Constraints of each sign-off mode at each corner
# The mode's SDC is read as sign-off reads it, on the corner's extraction, and
# written back plain, so that every port budget names the register that it
# counts from. Each file is then read in a plain OpenSTA session with only the
# view's netlist, Liberty and SPEF: the read must print nothing, and every
# port must have the writer's slack.
HANDOFF_MODES = func shift
HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_NAME)_$(mode)_$(corner).sdc))
handoff_field = $(word $(1),$(subst _, ,$(2)))
handoff_sdc_libs = $(call top_corner_libs,$(HANDOFF_KIT_$(1))) $(call handoff_macro_libs,$(1))

$(HANDOFF_WORK)/modes/done: $(HANDOFF_ROOT)/signoff/$(HANDOFF_LEVEL).toml | $(HANDOFF_WORK)
	mkdir -p $(dir $@)
	cd $(HANDOFF_ROOT) && $(PYTHON) scripts/mode_sdc.py signoff/$(HANDOFF_LEVEL).toml $(HANDOFF_LEVEL) $(dir $@)
	touch $@

$(HANDOFF_SDC): $(HANDOFF_NAME)_%.sdc: $(HANDOFF_WORK)/modes/done $(HANDOFF_RESULTS)/6_final.odb $(HANDOFF_SPEF) \
		$(HANDOFF_NAME).v | $(HANDOFF_DIR)
	SDC_LEVEL=$(HANDOFF_LEVEL) SDC_MODE=$(call handoff_field,1,$*) SDC_CORNER=$(call handoff_field,2,$*) \
	SDC_LIBS="$(call handoff_sdc_libs,$(call handoff_field,2,$*))" SDC_ODB=$(HANDOFF_RESULTS)/6_final.odb \
	SDC_SPEF=$(HANDOFF_NAME)_$(call handoff_field,2,$*).spef \
	SDC_SOURCE=$(HANDOFF_WORK)/modes/$(HANDOFF_LEVEL)_$(call handoff_field,1,$*).sdc SDC_OUT=$(HANDOFF_WORK)/$*.sdc \
	openroad -no_init -exit -threads $(HANDOFF_THREADS) $(HANDOFF_ROOT)/scripts/sdc_write.tcl \
		> $(HANDOFF_WORK)/$*.write.log 2>&1 || { tail -5 $(HANDOFF_WORK)/$*.write.log; exit 1; }
	SDC_LEVEL=$(HANDOFF_LEVEL) SDC_LIBS="$(call handoff_sdc_libs,$(call handoff_field,2,$*))" \
	SDC_NETLIST=$(HANDOFF_NAME).v SDC_SPEF=$(HANDOFF_NAME)_$(call handoff_field,2,$*).spef \
	SDC_FILE=$(HANDOFF_WORK)/$*.sdc \
	sta -no_init -no_splash -exit $(HANDOFF_ROOT)/scripts/sdc_readback.tcl \
		> $(HANDOFF_WORK)/$*.readback.log 2>&1 || { tail -5 $(HANDOFF_WORK)/$*.readback.log; exit 1; }
	$(PYTHON) $(HANDOFF_ROOT)/scripts/sdc_compare.py $(HANDOFF_WORK)/$*.sdc.slacks \
		$(HANDOFF_WORK)/$*.sdc.readback $(HANDOFF_WORK)/$*.readback.log
	cp $(HANDOFF_WORK)/$*.sdc $@

# Manifest, written last
handoff-level: $(HANDOFF_FILES) $(HANDOFF_SDC)
	rm -f $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_NAME)_$(mode).sdc)
	commit=$$(git -C $(HANDOFF_ROOT) rev-parse HEAD) \
	&& changed=$$(git -C $(HANDOFF_ROOT) status --porcelain --untracked-files=no | wc -l) \
	&& { echo "# commit $$commit, $$changed files changed in the work tree" \
		&& cat $(HANDOFF_WORK)/spef.source \
		&& cd $(HANDOFF_DIR) && find . -maxdepth 1 -type f ! -name manifest.sha256 -printf '%P\n' \
			| LC_ALL=C sort | xargs sha256sum; } > $(HANDOFF_WORK)/manifest.sha256 \
	&& mv $(HANDOFF_WORK)/manifest.sha256 $(HANDOFF_DIR)/manifest.sha256
	@echo "handoff: $(HANDOFF_LEVEL) $(HANDOFF_VARIANT) in $(HANDOFF_DIR)"
endif
