# MODES, 115 MHz GRADE
# clk at 8.695 ns in functional mode; scan shift at 20 MHz on every clock.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
