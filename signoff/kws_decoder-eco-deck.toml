include = ["signoff/kws_decoder.limits.toml", "signoff/kws_decoder.modes.toml", "signoff/kws_decoder.common.toml", "signoff/kws_decoder.supply.toml"]
design = "build/kws_decoder-eco/src/design.json"

# WHOLE DRC DECK, ECO REVISION
# The ECO's layout with the kit's extra rules on, as signoff/kws_decoder-deck.toml
# does for the base. Each extra rule set runs on one core for over an hour,
# so every time-out is eight times the usual.
patience = 8

[vars]
build = "build/kws_decoder-eco"

[decks]
extra_rules = true
