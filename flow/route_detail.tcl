set input 4_groute.odb
set clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/modes.tcl

set reports $pnr/reports
file mkdir $reports
set block [ord::get_db_block]

# the thread count is fixed, so that a rerun gives the same wires
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

set markers 0
if {[file exists $reports/5_route_drc.rpt]} {
  set handle [open $reports/5_route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
set length 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] ni {POWER GROUND} && $wire ne "NULL"} {
    incr length [$wire getLength]
  }
}
puts [format "detailed route: %d markers, signal wire %.0f um" $markers [expr {double($length) / [$block getDbUnitsPerMicron]}]]

write_db $pnr/5_route.odb
