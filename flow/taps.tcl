set input 1_3_pins.odb
source [file dirname [info script]]/setup.tcl

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2.0 -halo_width_y 2.0

set taps 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    incr taps
  }
}
puts "taps $taps, rows [llength [[ord::get_db_block] getRows]]"

write_db $pnr/1_4_taps.odb
