# ECO CROSSING, COMPACT DERIVATIVE
# As in the delivered outline, but in this layout the patch puts CTRL[2] on
# spare_ring_node_flop0 and the synchronizer's first stage on
# spare_crossing_core_flop2 (its patch report).
[[crossing]]
scheme = "synchroniser"
from = ["spare_ring_node_flop0"]
to = ["spare_crossing_core_flop2"]
reason = "CTRL[2] is a level held in the ring node, taken into clk by a two-flop synchronizer and used only from pass start"
