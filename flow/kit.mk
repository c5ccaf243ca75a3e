# Kit update: the banned cells and the raised wire capacitance, built from the
# installed platform, included from the project's Makefile

KIT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
KIT_UPDATE_OUT ?= $(KIT_ROOT)/build/kit_update
KIT_PLATFORM ?= $(if $(FLOW_HOME),$(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
KIT_LAYER_RC ?= $(KIT_ROOT)/flow/mfib/layer_rc.tcl
PYTHON ?= python3

.PHONY: kit-update

# The folder is written afresh on each run; the script prints what changed.
kit-update:
	$(PYTHON) $(KIT_ROOT)/scripts/kit_update.py --platform $(KIT_PLATFORM) \
		--out $(KIT_UPDATE_OUT) $(if $(KIT_LAYER_RC),--layer-rc $(KIT_LAYER_RC))
