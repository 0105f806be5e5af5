include = ["signoff/kws_decoder.limits.toml", "signoff/kws_decoder.modes.toml", "signoff/kws_decoder.common.toml", "signoff/kws_decoder.supply.toml",
           "signoff/kws_decoder-eco.common.toml",
           "signoff/kws_decoder-eco.crossing.toml"]
design = "build/kws_decoder-eco/src/design.json"

[vars]
build = "build/kws_decoder-eco"
base = "build/kws_decoder"

# DECKS
# As in signoff/kws_decoder.toml, the extra rules are left to the whole-deck
# run.
[decks]
extra_rules = false
