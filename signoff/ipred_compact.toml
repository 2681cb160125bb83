include = ["signoff/ipred_compact.limits.toml", "signoff/ipred_block.toml"]

# design.json with the core clock at 909 ps, written by scripts/design_grade.py in make signoff
design = "build/design_1100mhz.json"

# the compact part's netlist, synthesized at 909 ps, and its layout
[vars]
synth = "build/compact/syn/ipred.v"
layout = "build/compact/pnr/6_final"

[[mode]]
name = "func"
sdc = ["constraints/ipred_func.sdc"]
vars = { CORE_PERIOD = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/ipred_shift.sdc"]

# feed points on the M7 straps, 40 um apart and centred on the core, as written by flow/grid.tcl
[power]
mode = "func"
sources.VDD = [["M7", 24.160, 18.320], ["M7", 24.160, 58.320], ["M7", 24.160, 98.320], ["M7", 64.160, 18.320], ["M7", 64.160, 58.320], ["M7", 64.160, 98.320], ["M7", 104.160, 18.320], ["M7", 104.160, 58.320], ["M7", 104.160, 98.320], ["M7", 144.160, 18.320], ["M7", 144.160, 58.320], ["M7", 144.160, 98.320]]
sources.VSS = [["M7", 20.160, 18.320], ["M7", 20.160, 58.320], ["M7", 20.160, 98.320], ["M7", 60.160, 18.320], ["M7", 60.160, 58.320], ["M7", 60.160, 98.320], ["M7", 100.160, 18.320], ["M7", 100.160, 58.320], ["M7", 100.160, 98.320], ["M7", 140.160, 18.320], ["M7", 140.160, 58.320], ["M7", 140.160, 98.320]]
