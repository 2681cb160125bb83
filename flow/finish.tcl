set input 5_eco.odb
source [file dirname [info script]]/setup.tcl

# every row filled, as the rule deck wants, with fillers of each threshold so that the implant layers stay whole
set fillers {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
global_connect
check_placement

# the database and the DEF come before any extraction, which drops the router's patches
write_db $pnr/6_final.odb
write_def $pnr/6_final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $pnr/6_final.v
