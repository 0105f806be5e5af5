# ECO CROSSING, DELIVERED OUTLINE
# The ECO's registers are spare flops of the base: CTRL[2] is
# spare_ring_node_flop1 and the synchronizer's first stage
# spare_crossing_core_flop3, as the patch report maps them. The patch picks
# the spare nearest to each register's guide, so a new base layout can move
# the choice (CTRL[2] was spare_ring_node_flop0 in release 1.4, the first
# stage spare_crossing_core_flop2 in release 1.3).
[[crossing]]
scheme = "synchroniser"
from = ["spare_ring_node_flop1"]
to = ["spare_crossing_core_flop3"]
reason = "CTRL[2] is a level held in the ring node, taken into clk by a two-flop synchronizer and used only from pass start"
