# Tightened clock for the failing run of check-flat-timing
# A setup uncertainty of 300 ps takes 273 ps more off the 900 ps period than
# the mode's 27 ps, and a hold uncertainty of 60 ps asks 52 ps more hold.
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 60 [get_clocks clk]
