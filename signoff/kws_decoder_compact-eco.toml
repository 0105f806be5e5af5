include = ["signoff/kws_decoder_compact.limits.toml", "signoff/kws_decoder.modes.toml", "signoff/kws_decoder.common.toml",
           "signoff/kws_decoder_compact.supply.toml", "signoff/kws_decoder-eco.common.toml",
           "signoff/kws_decoder_compact-eco.crossing.toml"]
design = "build/kws_decoder_compact-eco/src/design.json"

# COMPACT DERIVATIVE, ECO REVISION
# The metal-only ECO on the compact derivative's routed, filled base.

[vars]
build = "build/kws_decoder_compact-eco"
base = "build/kws_decoder_compact"

[decks]
extra_rules = false
