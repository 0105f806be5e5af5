include = ["signoff/kws_decoder_130.limits.toml", "signoff/kws_decoder_130.modes.toml", "signoff/kws_decoder.common.toml", "signoff/kws_decoder.supply.toml"]
design = "design.json"

# 130 MHz SPEED GRADE
# The same layout as signoff/kws_decoder.toml, judged with clk at 7.692 ns.

# The build folder can be given as -D build=FOLDER, for a layout built apart.
[vars]
build = "build/kws_decoder"

# DECKS
# The kit's extra DRC rules run on one core each and take over an hour on a
# die of this size, so routine runs leave them out, as the release bar does
# above 10,000 cells. signoff/kws_decoder-deck.toml runs the whole deck.
[decks]
extra_rules = false
