# Constraints that the flow reads: the functional mode with scan_en free
source $::env(TOP_CONSTRAINTS)/mfib.sdc

# scan_en is left free here rather than held low, so that repair builds its
# buffer tree and the shift paths get hold repair. It changes only in shift
# mode, whose constraints time its setup at 10 ns with 2 ns outside, so its
# setup paths are not held to 900 ps here. Sign-off holds it low in
# functional mode.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
