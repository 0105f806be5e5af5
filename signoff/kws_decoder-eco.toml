include = "signoff/kws_decoder.common.toml"
design = "build/kws_decoder-eco/src/design.json"

[vars]
build = "build/kws_decoder-eco"

# DECKS
# As in signoff/kws_decoder.toml, the extra rules are left to the whole-deck
# run.
[decks]
extra_rules = false

# ECO CROSSING
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.control[2]"]
to = ["u_exempt_sync.first_stage"]
reason = "CTRL[2] is a level held in the ring node, taken into clk by a two-flop synchronizer and used only from pass start"

# FROZEN AGAINST THE ROUTED BASE
# The ECO keeps the base's ports, pin shapes and order, outline and clock
# tree. The new registers join existing leaves, so they are new sinks of the
# tree and are excepted by name.
[frozen]
start = "build/kws_decoder/final/kws_decoder.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_beam.exempt_pass$_DFFE_PP0P_", "u_exempt_sync.first_stage$_DFF_PP0_", "u_exempt_sync.second_stage$_DFF_PP0_", "u_ring_node.control[2]$_DFFE_PP0P_"]
reason = "the four registers of the exemption are new sinks on existing clock leaves, as the ECO plan places them"

# ECO TARGETS
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 250
