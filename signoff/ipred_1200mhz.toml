include = ["signoff/ipred_1200mhz.limits.toml", "signoff/ipred_block.toml", "signoff/ipred_outline.toml"]
design = "design.json"

# the 1200 MHz grade
[[mode]]
name = "func"
sdc = ["constraints/ipred_func.sdc"]
vars = { CORE_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/ipred_shift.sdc"]
