include = ["signoff/kws_decoder.limits.toml", "signoff/kws_decoder.modes.toml", "signoff/kws_decoder.common.toml", "signoff/kws_decoder.supply.toml"]
design = "design.json"

# DENSITY
# The kit's density rules on the filled GDS, apart from the routine runs.
# Run with --only drc; -D build=build/kws_decoder-eco takes the ECO's GDS.
[vars]
build = "build/kws_decoder"

[decks]
density = true
extra_rules = false
