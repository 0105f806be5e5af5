# WHAT THE ECO REVISION ADDS, AT BOTH SPEED GRADES AND IN BOTH OUTLINES
# Included by every ECO configuration, with its outline's crossing entry
# (kws_decoder-eco.crossing.toml or kws_decoder_compact-eco.crossing.toml).

# FROZEN AGAINST THE ROUTED BASE
# The ECO is a metal-only change: the same cells in the same places, with
# the base's ports, pin shapes and order, outline and clock tree. Its new
# registers are spare flops that already sit on leaves of their clocks. The
# ECO reroutes and refills Metal2 to Metal5 only, so TopVia1 and TopMetal1
# keep the base's wires, vias and fill.
[frozen]
start = "$base/final/kws_decoder.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1"]

# ECO TARGETS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
