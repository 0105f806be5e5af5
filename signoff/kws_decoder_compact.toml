include = ["signoff/kws_decoder_compact.limits.toml", "signoff/kws_decoder.modes.toml", "signoff/kws_decoder.common.toml",
           "signoff/kws_decoder_compact.supply.toml"]
design = "design.json"

# COMPACT DERIVATIVE
# The same netlist, constraints and pins as signoff/kws_decoder.toml in the
# compact outline (65% starting utilization), built by make OUTLINE=compact.

# The build folder can be given as -D build=FOLDER, for a layout built apart.
[vars]
build = "build/kws_decoder_compact"

# DECKS
# The extra rules are left to the whole-deck run
# (signoff/kws_decoder_compact-deck.toml).
[decks]
extra_rules = false
