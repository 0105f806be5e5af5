# MODES, 130 MHz GRADE
# clk at 7.692 ns in functional mode; scan shift as at 115 MHz.
[[mode]]
name = "func"
sdc = ["constraints/func_130.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# WORKLOAD
# The power check's bench run takes clk at this grade's period; the bench
# reads it from +period_ns.
[power]
workload = "+test=workload +seed=1 +period_ns=7.692"
