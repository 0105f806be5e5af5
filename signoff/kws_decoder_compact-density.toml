include = ["signoff/kws_decoder_compact.limits.toml", "signoff/kws_decoder.modes.toml", "signoff/kws_decoder.common.toml", "signoff/kws_decoder_compact.supply.toml"]
design = "design.json"

# DENSITY, COMPACT DERIVATIVE
# The kit's density rules on the filled GDS, apart from the routine runs.
# Run with --only drc; -D build=build/kws_decoder_compact-eco takes the ECO's GDS.
[vars]
build = "build/kws_decoder_compact"

[decks]
density = true
extra_rules = false
