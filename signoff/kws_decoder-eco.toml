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
