set input 2_place.odb
source [file dirname [info script]]/setup.tcl

set out $::env(NETLIST_DIR)
file mkdir $out

# taps have no logic view
set physical {TAPCELL_ASAP7_75t_R}
write_verilog -remove_cells $physical $out/2_place.v

# the same design without scan_out, which the RTL ties low and the chains drive
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
write_verilog -remove_cells $physical $out/2_place_no_scan_out.v

puts "netlist ports removed $removed"
