include = ["signoff/kws_decoder_130.limits.toml", "signoff/kws_decoder_130.modes.toml", "signoff/kws_decoder.common.toml",
           "signoff/kws_decoder_compact.supply.toml", "signoff/kws_decoder-eco.common.toml",
           "signoff/kws_decoder_compact-eco.crossing.toml"]
design = "build/kws_decoder_compact-eco/src/design.json"

# COMPACT DERIVATIVE, ECO REVISION, AT 130 MHz
# The same layout as signoff/kws_decoder_compact-eco.toml, judged with clk at
# 7.692 ns against the 130 MHz grade's limits.

[vars]
build = "build/kws_decoder_compact-eco"
base = "build/kws_decoder_compact"

[decks]
extra_rules = false
