include = ["signoff/ipred.limits.toml", "signoff/ipred_block.toml", "signoff/ipred_outline.toml"]

# design.json with the core clock at 909 ps, written by scripts/design_grade.py in make signoff
design = "build/design_1100mhz.json"

# the 1.1 GHz grade of the same layout
[[mode]]
name = "func"
sdc = ["constraints/ipred_func.sdc"]
vars = { CORE_PERIOD = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/ipred_shift.sdc"]
