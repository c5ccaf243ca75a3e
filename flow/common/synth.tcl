# Synthesis without SLVT cells
# ABC maps every cell that it can to SLVT, which gave 35% SLVT on the shard
# against the limit of 28%. Synthesis therefore maps to LVT and RVT only, and
# timing repair in the placer takes SLVT where a path needs it.

set ::env(DONT_USE_CELLS) "$::env(DONT_USE_CELLS) *_ASAP7_75t_SL"
source $::env(SCRIPTS_DIR)/synth.tcl
