include = ["signoff/kws_decoder_130.limits.toml", "signoff/kws_decoder_130.modes.toml", "signoff/kws_decoder.common.toml", "signoff/kws_decoder.supply.toml",
           "signoff/kws_decoder-eco.common.toml",
           "signoff/kws_decoder-eco.crossing.toml"]
design = "build/kws_decoder-eco/src/design.json"

# 130 MHz SPEED GRADE
# The same layout as signoff/kws_decoder-eco.toml, judged with clk at 7.692 ns.

[vars]
build = "build/kws_decoder-eco"
base = "build/kws_decoder"

# DECKS
# As in signoff/kws_decoder.toml, the extra rules are left to the whole-deck
# run.
[decks]
extra_rules = false
