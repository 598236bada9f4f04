include = "signoff/fbc_final.common.toml"

# DROP-IN
[frozen]
start = "build/final/fbc.def"
keep = ["pins", "pin_order", "outline"]
reason = "the final revision must drop into the base's place on the chip, in the outline frozen at RTL freeze"
