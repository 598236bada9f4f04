include = "signoff/fbc_final.common.toml"

# METAL-ONLY ECO
# The final revision's layout of the ECO round is its base-layer layout of release 1.2; the metal-only ECO stage may
# change only wires and the connections of spare cells, so every cell, filler and tap keeps its place. This is the
# configuration of that change; signoff/fbc_final.toml holds the same layout to the base revision's pins and outline.
[frozen]
start = "build/flow-final/10_eco.def"
keep = ["placement", "base_layers"]
reason = "the metal-only ECO stage makes its change list from spare cells and wires alone, so that a later fix needs no new base layers"
