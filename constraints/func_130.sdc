# FUNCTIONAL MODE, 130 MHz GRADE
# clk at 7.692 ns; the rest is constraints/func_common.sdc. The layout is
# closed against this file, and signed off against both.
set clk_period 7.692
set reset_bound 7.5
set crossing_bound 7.5
source [file join [file dirname [info script]] func_common.sdc]
