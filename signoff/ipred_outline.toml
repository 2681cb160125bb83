# the 1200 MHz part's layout, in the 2.0 outline
[vars]
synth = "build/syn/ipred.v"
layout = "build/pnr/6_final"

# feed points on the M7 straps, 40 um apart, as written by flow/grid.tcl
[power]
mode = "func"
sources.VDD = [["M7", 8.160, 12.160], ["M7", 8.160, 52.160], ["M7", 8.160, 92.160], ["M7", 48.160, 12.160], ["M7", 48.160, 52.160], ["M7", 48.160, 92.160], ["M7", 88.160, 12.160], ["M7", 88.160, 52.160], ["M7", 88.160, 92.160], ["M7", 128.160, 12.160], ["M7", 128.160, 52.160], ["M7", 128.160, 92.160], ["M7", 168.160, 12.160], ["M7", 168.160, 52.160], ["M7", 168.160, 92.160]]
sources.VSS = [["M7", 4.160, 12.160], ["M7", 4.160, 52.160], ["M7", 4.160, 92.160], ["M7", 44.160, 12.160], ["M7", 44.160, 52.160], ["M7", 44.160, 92.160], ["M7", 84.160, 12.160], ["M7", 84.160, 52.160], ["M7", 84.160, 92.160], ["M7", 124.160, 12.160], ["M7", 124.160, 52.160], ["M7", 124.160, 92.160], ["M7", 164.160, 12.160], ["M7", 164.160, 52.160], ["M7", 164.160, 92.160]]
