# WHAT THE ECO REVISION ADDS, AT BOTH SPEED GRADES
# Included by signoff/kws_decoder-eco.toml (115 MHz) and
# signoff/kws_decoder_130-eco.toml (130 MHz), on the same ECO layout.

# ECO CROSSING
# The ECO's registers are spare flops of the base: CTRL[2] is
# spare_ring_node_flop0 and the synchronizer's first stage
# spare_crossing_core_flop3, as the patch report maps them. The patch picks
# the spare nearest to each register's guide, so a new base layout can move
# the choice (flop2 in release 1.3).
[[crossing]]
scheme = "synchroniser"
from = ["spare_ring_node_flop0"]
to = ["spare_crossing_core_flop3"]
reason = "CTRL[2] is a level held in the ring node, taken into clk by a two-flop synchronizer and used only from pass start"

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
