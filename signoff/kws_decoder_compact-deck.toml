include = ["signoff/kws_decoder_compact.limits.toml", "signoff/kws_decoder.modes.toml", "signoff/kws_decoder.common.toml", "signoff/kws_decoder_compact.supply.toml"]
design = "design.json"

# WHOLE DRC DECK, COMPACT DERIVATIVE
# The same layout and limits as signoff/kws_decoder_compact.toml with the kit's extra
# rules on. Each extra rule set runs on one core, for over an hour, so every
# time-out is eight times the usual.
patience = 8

[vars]
build = "build/kws_decoder_compact"

[decks]
extra_rules = true
