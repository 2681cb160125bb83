set input 3_1_cts.odb
set clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/modes.tcl
source [file dirname [info script]]/slvt.tcl

estimate_parasitics -placement

# a buffer at every port that switches
buffer_ports
repair_design_with_held_nets

repair_timing -setup -setup_margin 10

# what sizing and buffering left late takes slvt, with room for the wires to come
slvt_by_slack repair 15

# hold at both corners in both modes, with room for what routing takes back
repair_timing -hold -hold_margin 15

detailed_placement
check_placement
estimate_parasitics -placement
source [file dirname [info script]]/timing_summary.tcl

write_db $pnr/3_cts.odb
