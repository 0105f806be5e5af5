include = ["signoff/kws_decoder_compact.limits.toml", "signoff/kws_decoder.modes.toml", "signoff/kws_decoder.common.toml", "signoff/kws_decoder_compact.supply.toml"]
design = "build/kws_decoder_compact-eco/src/design.json"

# WHOLE DRC DECK, COMPACT DERIVATIVE, ECO REVISION
# The ECO's layout with the kit's extra rules on, as signoff/kws_decoder_compact-deck.toml
# does for the base. Each extra rule set runs on one core for over an hour,
# so every time-out is eight times the usual.
patience = 8

[vars]
build = "build/kws_decoder_compact-eco"

[decks]
extra_rules = true
