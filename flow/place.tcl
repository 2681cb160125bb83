set input 1_floorplan.odb
source [file dirname [info script]]/setup.tcl

global_placement -timing_driven -routability_driven -density 0.6

write_db $pnr/2_1_gplace.odb
