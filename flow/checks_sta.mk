# Static checks of our own: flat timing, clocks and utilization, SLVT share
# and IR sum, included from the project's Makefile

CHECK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECK_BUILD ?= $(CHECK_DIR)/build/own_sta
CHECK_SCRIPTS ?= $(CHECK_DIR)/scripts
CHECK_PYTHON ?= python3
CHECK_THREADS ?= 4
CHECK_PLATFORM ?= $(if $(FLOW_HOME),$(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
CHECK_LIB_DIR ?= $(CHECK_PLATFORM)/lib/NLDM

# Liberty of one corner (SS, TT or FF): every Vt, and the SRAM's typical view
check_libs = $(foreach vt,LVT RVT SLVT, \
	$(CHECK_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(CHECK_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(CHECK_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(CHECK_BUILD)/liberty/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(CHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
	$(CHECK_LIB_DIR)/fakeram_256x128.lib
CHECK_KIT_slow = SS
CHECK_KIT_typical = TT
CHECK_KIT_fast = FF
CHECK_SEQ_COPIES = $(foreach vt,LVT RVT SLVT,$(foreach kit,SS TT FF, \
	$(CHECK_BUILD)/liberty/asap7sc7p5t_SEQ_$(vt)_$(kit)_nldm_220123.lib))

# Clock gates
# The ICG cells' CLK-to-GCLK arcs carry the condition (ENA) + (!ENA * SE).
# With scan_en held at 1 by case analysis, OpenSTA then passes no clock
# through the gates, and in shift mode the registers behind them go
# unclocked and untimed. The build's copies of the SEQ libraries leave that
# condition out of the arcs, as sign-off's copies do.
$(CHECK_BUILD)/liberty/%.lib: $(CHECK_LIB_DIR)/%.lib
	@mkdir -p $(dir $@)
	@awk '/^[ \t]*(timing|internal_power|leakage_power|pin) *\(/ {arc = 0} \
		/timing_type : combinational/ {arc = 1} \
		arc && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ {print "        "; next} {print}' $< > $@.part
	@mv $@.part $@

# Shard
# Sign-off's extraction is taken where it exists, else the flow's.
CHECK_SHARD_RESULTS ?= $(CHECK_DIR)/build/flow/mfib_shard/results/asap7/mfib_shard/$(CHECK_SHARD_VARIANT)
CHECK_SHARD_NETLIST ?= $(CHECK_SHARD_RESULTS)/6_final.v
CHECK_SHARD_ODB ?= $(CHECK_SHARD_RESULTS)/6_final.odb
CHECK_SHARD_SIGNOFF ?= $(CHECK_DIR)/build/signoff/mfib_shard_final
CHECK_SHARD_SDC ?= $(CHECK_DIR)/constraints/mfib_shard.sdc
check_shard_spef = $(firstword $(wildcard $(CHECK_SHARD_SIGNOFF)/parasitics/$(1).spef) $(CHECK_SHARD_RESULTS)/6_final.spef)
CHECK_SHARD_SPEF_SS ?= $(call check_shard_spef,SS)
CHECK_SHARD_SPEF_TT ?= $(call check_shard_spef,TT)
CHECK_SHARD_SPEF_FF ?= $(call check_shard_spef,FF)

# Top
# CHECK_TOP_STAGE=place times the placed top on its netlist and placement
# parasitics, written below, while there is no routed top.
CHECK_TOP_RESULTS ?= $(CHECK_DIR)/build/flow_top/results/asap7/mfib/$(if $(filter place,$(CHECK_TOP_STAGE)),base,$(CHECK_TOP_VARIANT))
CHECK_TOP_SIGNOFF ?= $(CHECK_DIR)/build/signoff/mfib
CHECK_TOP_VIEWS ?= $(CHECK_DIR)/build/flow_top/shard
CHECK_TOP_SDC_func ?= $(CHECK_DIR)/constraints/mfib.sdc
CHECK_TOP_SDC_shift ?= $(CHECK_DIR)/constraints/mfib_shift.sdc
CHECK_SHARDS ?= u_shard0 u_shard1 u_shard2 u_shard3 u_shard4 u_shard5 u_shard6 u_shard7
CHECK_TOP_STAGE ?= final
ifeq ($(CHECK_TOP_STAGE),place)
CHECK_TOP_ODB ?= $(CHECK_TOP_RESULTS)/3_place.odb
CHECK_TOP_NETLIST ?= $(CHECK_BUILD)/mfib_3_place.v
CHECK_TOP_PLACED_SPEF = $(CHECK_BUILD)/mfib_3_place.spef
CHECK_TOP_SPEF_SS ?= $(CHECK_TOP_PLACED_SPEF)
CHECK_TOP_SPEF_TT ?= $(CHECK_TOP_PLACED_SPEF)
CHECK_TOP_SPEF_FF ?= $(CHECK_TOP_PLACED_SPEF)
CHECK_TOP_VIEW_FILES = $(CHECK_TOP_NETLIST) $(CHECK_TOP_PLACED_SPEF)
else
CHECK_TOP_ODB ?= $(CHECK_TOP_RESULTS)/6_final.odb
CHECK_TOP_NETLIST ?= $(CHECK_TOP_RESULTS)/6_final.v
check_top_spef = $(firstword $(wildcard $(CHECK_TOP_SIGNOFF)/parasitics/$(1).spef) $(CHECK_TOP_RESULTS)/6_final.spef)
CHECK_TOP_SPEF_SS ?= $(call check_top_spef,SS)
CHECK_TOP_SPEF_TT ?= $(call check_top_spef,TT)
CHECK_TOP_SPEF_FF ?= $(call check_top_spef,FF)
CHECK_TOP_VIEW_FILES =
endif

# Limits
# The specification sets no skew limit, so register-SRAM skew is reported
# and judged only when CHECK_SKEW_LIMIT_PS is given.
CHECK_SLEW_LIMIT_PS ?= 60
CHECK_SKEW_LIMIT_PS ?=
CHECK_SLVT_LIMIT_PCT ?= 28
CHECK_IR_LIMIT_PCT ?= 2.5
CHECK_SRAM_CELL ?= fakeram_256x128

# Sessions
# A session is named LEVEL_MODE_CORNER, for example flat_func_slow. An extra
# SDC, read after the mode's, can tighten the constraints of every session.
CHECK_EXTRA_SDC ?=
CHECK_TIMING_LEVELS ?= shard flat
CHECK_TIMING_CORNERS ?= slow fast
CHECK_CLOCK_LEVELS ?= shard flat
CHECK_CLOCK_CORNERS ?= slow typical fast
check_field = $(word $(1),$(subst _, ,$(2)))
check_kit = $(CHECK_KIT_$(call check_field,3,$(1)))
check_sdc = $(if $(filter flat,$(call check_field,1,$(1))),$(CHECK_TOP_SDC_$(call check_field,2,$(1))),$(CHECK_SHARD_SDC)) \
	$(CHECK_EXTRA_SDC)
CHECK_TIMING_SESSIONS = $(foreach level,$(CHECK_TIMING_LEVELS),$(foreach mode,func shift, \
	$(foreach corner,$(CHECK_TIMING_CORNERS),$(CHECK_BUILD)/$(level)_$(mode)_$(corner).sum)))
CHECK_CLOCK_SESSIONS = $(foreach level,$(CHECK_CLOCK_LEVELS), \
	$(foreach corner,$(CHECK_CLOCK_CORNERS),$(CHECK_BUILD)/$(level)_func_$(corner).sum))

.PHONY: check-flat-timing check-clocks check-slvt check-ir-sum check-banned check-placed-views check-force
.NOTPARALLEL: check-flat-timing check-clocks

$(CHECK_BUILD)/%.sum: check-force $(CHECK_SEQ_COPIES) $(CHECK_TOP_VIEW_FILES)
	@mkdir -p $(CHECK_BUILD)
	@echo "== session $* ($(CHECK_THREADS) threads, log in $(CHECK_BUILD)/$*.log)"
	@start=$$(date +%s); \
	STA_LEVEL=$(call check_field,1,$*) STA_MODE=$(call check_field,2,$*) STA_CORNER=$(call check_field,3,$*) \
	STA_LIBS="$(call check_libs,$(call check_kit,$*))" \
	STA_SHARD_NETLIST=$(CHECK_SHARD_NETLIST) STA_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	STA_SHARD_SPEF=$(CHECK_SHARD_SPEF_$(call check_kit,$*)) STA_TOP_SPEF=$(CHECK_TOP_SPEF_$(call check_kit,$*)) \
	STA_SHARDS="$(CHECK_SHARDS)" STA_SDC="$(call check_sdc,$*)" STA_OUT=$(CHECK_BUILD)/$* \
	STA_SRAM_CELL=$(CHECK_SRAM_CELL) STA_SLEW_LIMIT=$(CHECK_SLEW_LIMIT_PS) STA_SKEW_LIMIT="$(CHECK_SKEW_LIMIT_PS)" \
	sta -threads $(CHECK_THREADS) -no_init -no_splash -exit $(CHECK_SCRIPTS)/flat_timing.tcl \
		> $(CHECK_BUILD)/$*.log 2>&1 || { tail -n 20 $(CHECK_BUILD)/$*.log; echo "session $* stopped"; exit 1; }; \
	echo "session $* took $$(( $$(date +%s) - start )) s"
	@test -s $@ || { echo "session $* wrote no summary"; exit 1; }
	@cat $@

check-force:

check_timing_header = printf '%-6s %-6s %-8s %10s %14s %7s %10s %14s %7s %7s  %s\n' \
	level mode corner "setup ps" "TNS ps" viol "hold ps" "TNS ps" viol "no RC" verdict

# Flat timing
# A session ends with a PASS or FAIL line whatever its slack; a session that
# stops, or writes no verdict, fails the check.
check-flat-timing: $(CHECK_TIMING_SESSIONS)
	@echo "== flat timing, $(words $^) sessions; extra SDC: $(or $(CHECK_EXTRA_SDC),none)"
	@$(check_timing_header)
	@cat $^
	@passed=$$(cat $^ | grep -c ' PASS$$'); \
	if [ "$$passed" -ne $(words $^) ]; then echo "CHECK FLAT TIMING FAIL: $$passed of $(words $^) sessions pass"; exit 1; fi; \
	echo "CHECK FLAT TIMING PASS"

# Utilization of each level
$(CHECK_BUILD)/shard.util: check-force
	@mkdir -p $(CHECK_BUILD)
	@UTIL_ODB=$(CHECK_SHARD_ODB) openroad -no_init -no_splash -exit -threads 1 $(CHECK_SCRIPTS)/utilization.tcl \
		> $(CHECK_BUILD)/shard_util.log 2>&1 || { tail -n 20 $(CHECK_BUILD)/shard_util.log; exit 1; }
	@grep '^utilization' $(CHECK_BUILD)/shard_util.log > $@

$(CHECK_BUILD)/flat.util: check-force
	@mkdir -p $(CHECK_BUILD)
	@UTIL_ODB=$(CHECK_TOP_ODB) UTIL_BLOCK_ODB=$(CHECK_SHARD_ODB) \
	openroad -no_init -no_splash -exit -threads 1 $(CHECK_SCRIPTS)/utilization.tcl \
		> $(CHECK_BUILD)/flat_util.log 2>&1 || { tail -n 20 $(CHECK_BUILD)/flat_util.log; exit 1; }
	@test $$(grep -c '^utilization' $(CHECK_BUILD)/flat_util.log) -eq 2
	@grep '^utilization' $(CHECK_BUILD)/flat_util.log > $@

# Clocks and utilization
check-clocks: $(CHECK_CLOCK_SESSIONS) $(foreach level,$(CHECK_CLOCK_LEVELS),$(CHECK_BUILD)/$(level).util)
	@echo "== utilization"
	@cat $(filter %.util,$^)
	@echo "== clock latency from clk (ps): register-SRAM skew limit $(or $(CHECK_SKEW_LIMIT_PS),none) at every corner," \
		"clock pin slew limit $(CHECK_SLEW_LIMIT_PS) ps at typical"
	@printf '%-6s %-8s %-10s %6s %8s %8s %8s %8s %8s\n' level corner group pins min mean max skew slew
	@for session in $(basename $(filter %.sum,$^)); do \
		test -s $$session.clk || { echo "no clock table from $$session"; exit 1; }; \
		grep -v 'register-SRAM skew' $$session.clk; done
	@cat $(addsuffix .clk,$(basename $(filter %.sum,$^))) | grep 'register-SRAM skew'
	@passed=$$(cat $(addsuffix .clk,$(basename $(filter %.sum,$^))) | grep 'register-SRAM skew' | grep -c ': PASS$$'); \
	if [ "$$passed" -ne $(words $(filter %.sum,$^)) ]; then \
		echo "CHECK CLOCKS FAIL: $$passed of $(words $(filter %.sum,$^)) level-corners pass"; exit 1; fi; \
	echo "CHECK CLOCKS PASS"

# SLVT share
CHECK_LEFS ?= $(foreach vt,L R SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(CHECK_PLATFORM)/lef/$(CHECK_SRAM_CELL).lef

check-slvt:
	@$(CHECK_PYTHON) $(CHECK_SCRIPTS)/slvt_share.py --top mfib --limit $(CHECK_SLVT_LIMIT_PCT) \
		$(addprefix --lef ,$(CHECK_LEFS)) $(CHECK_SHARD_NETLIST) $(CHECK_TOP_NETLIST)

# IR sum
check-ir-sum:
	@$(CHECK_PYTHON) $(CHECK_SCRIPTS)/ir_sum.py --limit $(CHECK_IR_LIMIT_PCT) \
		--level mfib_shard=$(CHECK_SHARD_SIGNOFF)/report.json --level mfib=$(CHECK_TOP_SIGNOFF)/report.json

# Banned cells of the kit update
# One level's netlist, for example
# make check-banned CHECK_BANNED_LEVEL=shard CHECK_SHARD_VARIANT=kit
CHECK_BANNED_LEVEL ?= shard
check_banned_netlist_shard = $(CHECK_SHARD_NETLIST)
check_banned_netlist_top = $(CHECK_TOP_NETLIST)

check-banned: kit-update
	@$(CHECK_PYTHON) $(CHECK_SCRIPTS)/banned_cells.py --banned $(KIT_UPDATE_OUT)/banned_cells.txt \
		$(check_banned_netlist_$(CHECK_BANNED_LEVEL))

# Placed top
check-placed-views: $(CHECK_BUILD)/mfib_3_place.v

$(CHECK_BUILD)/mfib_3_place.v $(CHECK_BUILD)/mfib_3_place.spef &: $(CHECK_TOP_RESULTS)/3_place.odb $(CHECK_SEQ_COPIES)
	@mkdir -p $(CHECK_BUILD)
	@echo "== netlist and placement parasitics of $<"
	@VIEW_ODB=$< VIEW_NETLIST=$(CHECK_BUILD)/mfib_3_place.v VIEW_SPEF=$(CHECK_BUILD)/mfib_3_place.spef \
	VIEW_LIBS="$(call check_libs,SS) $(CHECK_TOP_VIEWS)/mfib_shard_slow.lib" \
	VIEW_RC_TCL=$(CHECK_DIR)/flow/mfib/layer_rc.tcl PLATFORM_DIR=$(CHECK_PLATFORM) \
	openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) $(CHECK_SCRIPTS)/placed_views.tcl \
		> $(CHECK_BUILD)/placed_views.log 2>&1 || { tail -n 20 $(CHECK_BUILD)/placed_views.log; exit 1; }
