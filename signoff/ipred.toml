include = "signoff/ipred.limits.toml"
design = "design.json"

[files]
synth = "build/syn/ipred.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ipred_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ipred_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[platform]
lef = ["build/kit/asap7_tech_7m.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef"]

# scan muxes and chains are added in the layout; functional mode holds them off
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# feed points on the M7 straps, 40 um apart, as written by flow/grid.tcl
[power]
mode = "func"
sources.VDD = [["M7", 8.160, 12.160], ["M7", 8.160, 52.160], ["M7", 8.160, 92.160], ["M7", 48.160, 12.160], ["M7", 48.160, 52.160], ["M7", 48.160, 92.160], ["M7", 88.160, 12.160], ["M7", 88.160, 52.160], ["M7", 88.160, 92.160], ["M7", 128.160, 12.160], ["M7", 128.160, 52.160], ["M7", 128.160, 92.160], ["M7", 168.160, 12.160], ["M7", 168.160, 52.160], ["M7", 168.160, 92.160]]
sources.VSS = [["M7", 4.160, 12.160], ["M7", 4.160, 52.160], ["M7", 4.160, 92.160], ["M7", 44.160, 12.160], ["M7", 44.160, 52.160], ["M7", 44.160, 92.160], ["M7", 84.160, 12.160], ["M7", 84.160, 52.160], ["M7", 84.160, 92.160], ["M7", 124.160, 12.160], ["M7", 124.160, 52.160], ["M7", 124.160, 92.160], ["M7", 164.160, 12.160], ["M7", 164.160, 52.160], ["M7", 164.160, 92.160]]
