set input 2_place.odb
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/modes.tcl

# the trunks are routed on m5, so the tree is sized for its resistance and not the platform's estimate
set_wire_rc -clock -layer M5

# lvt buffers keep the insertion delay short, and with it the share that the derates take
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -max_skew 40
detailed_placement
check_placement

# port delays follow the mean arrival once the clocks are propagated
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
estimate_parasitics -placement

source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/timing_summary.tcl

write_db $pnr/3_1_cts.odb
