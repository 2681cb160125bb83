set input 1_floorplan.odb
source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# the recon input and output registers are kept in a 5 um strip along the east edge, under the adder's pins;
# without it the recon input registers follow their only load, the recon writer, to the west band, and the
# recon data crosses the datapath before it is registered
set east_edge [odb::dbRegion_create $block east_edge]
$east_edge setRegionType INCLUSIVE
odb::dbBox_create $east_edge [expr {[$core xMax] - 5 * $micron}] [$core yMin] [$core xMax] [$core yMax]
set east_group [odb::dbGroup_create $east_edge east_edge]
set east_registers [get_cells {u_recon_buffer.* u_output_skid.*}]
foreach cell $east_registers {
  $east_group addInst [sta::sta_to_db_inst $cell]
}
puts "east edge region: [llength $east_registers] registers"

global_placement -timing_driven -routability_driven -density $place_density

write_db $pnr/2_1_gplace.odb
