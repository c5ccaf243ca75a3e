# A small platform for the tests of the kit update: the settings it reads
export TECH_LEF                = $(PLATFORM_DIR)/lef/kit_tech.lef
export SET_RC_TCL              = $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES               = $(PLATFORM_DIR)/rcx_patterns.rules
export MIN_BUF_CELL_AND_PORTS ?= BUFx2_ASAP7_75t_$(PRIMARY_VT_TAG) A Y
export TIEHI_CELL_AND_PORT    ?= TIEHIx1_ASAP7_75t_$(PRIMARY_VT_TAG) H
