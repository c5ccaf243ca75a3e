# Simulation checks of the netlists: scan shift through every chain, and no
# unknown control output after reset

SIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIM_BUILD ?= $(SIM_ROOT)/build/own_sim
SIM_JOBS ?= 4
PYTHON ?= python3

# Builds: the frozen shard is the variant eco and the frozen top the top's
# last timing ECO round (TOP_FROZEN); the kit update's builds are the variant
# kit of the shard and the top's last kit round (TOP_KIT).
CHECK_SHARD_VARIANT ?= $(SHARD_FROZEN)
CHECK_TOP_VARIANT ?= $(TOP_FROZEN)
SHARD_NETLIST ?= $(SIM_ROOT)/build/flow/mfib_shard/results/asap7/mfib_shard/$(CHECK_SHARD_VARIANT)/6_final.v
TOP_NETLIST ?= $(SIM_ROOT)/build/flow_top/results/asap7/mfib/$(CHECK_TOP_VARIANT)/6_final.v
TOP_PLACE_ODB ?= $(SIM_ROOT)/build/flow_top/results/asap7/mfib/base/3_place.odb
SRAM_MODEL ?= $(SIM_ROOT)/sim/fakeram_256x128.v
RTL_SOURCES ?= $(wildcard $(SIM_ROOT)/rtl/*.sv)

.PHONY: check-scan-shard check-scan-top check-xstate check-xstate-rtl check-xstate-gate

check-scan-shard:
	$(PYTHON) $(SIM_ROOT)/scripts/scan_flush.py --top mfib_shard \
		--netlist $(SHARD_NETLIST) --model $(SRAM_MODEL) \
		--jobs $(SIM_JOBS) --out $(SIM_BUILD)/scan_shard

check-scan-top: $(TOP_NETLIST)
	$(PYTHON) $(SIM_ROOT)/scripts/scan_flush.py --top mfib \
		--netlist $(TOP_NETLIST) --netlist $(SHARD_NETLIST) --model $(SRAM_MODEL) \
		--jobs $(SIM_JOBS) --out $(SIM_BUILD)/scan_top

check-xstate: check-xstate-rtl check-xstate-gate

check-xstate-rtl:
	$(PYTHON) $(SIM_ROOT)/scripts/xstate_sim.py $(addprefix --source ,$(RTL_SOURCES)) \
		--model $(SRAM_MODEL) --out $(SIM_BUILD)/xstate_rtl

check-xstate-gate: $(TOP_NETLIST)
	$(PYTHON) $(SIM_ROOT)/scripts/xstate_sim.py --source $(TOP_NETLIST) --source $(SHARD_NETLIST) \
		--model $(SRAM_MODEL) --out $(SIM_BUILD)/xstate_gate

# Netlist of the placed top
# Until the top is routed, both top checks run on it with
# TOP_NETLIST=build/own_sim/mfib_3_place.v, which this rule writes.
%/mfib_3_place.v: $(TOP_PLACE_ODB)
	mkdir -p $(dir $@)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@.partial > $@.tcl
	openroad -no_init -no_splash -exit $@.tcl > $@.log 2>&1
	mv $@.partial $@
