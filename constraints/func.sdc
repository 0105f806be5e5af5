# FUNCTIONAL MODE, 115 MHz GRADE
# clk at 8.695 ns; the rest is constraints/func_common.sdc.
set clk_period 8.695
set reset_bound 8.0
set crossing_bound 8.0
source [file join [file dirname [info script]] func_common.sdc]
