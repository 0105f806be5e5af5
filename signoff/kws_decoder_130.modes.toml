# MODES, 130 MHz GRADE
# clk at 7.692 ns in functional mode; scan shift as at 115 MHz.
[[mode]]
name = "func"
sdc = ["constraints/func_130.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
