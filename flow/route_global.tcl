set input 3_cts.odb
set clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/modes.tcl
source [file dirname [info script]]/slvt.tcl

set reports $pnr/reports
file mkdir $reports

# global route with its congestion table and map, which stops the stage on overflow before detailed routing
proc route {name} {
  global reports
  set failed [catch {tee -variable routing -quiet {global_route -congestion_report_file $reports/$name.drc -verbose}} message]
  set handle [open $reports/$name.rpt w]
  puts $handle $routing
  close $handle
  foreach line [split $routing "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+([\d.]+%)\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> usage horizontal vertical total]} {
      puts "global route $name: usage $usage, overflow $total ($horizontal horizontal, $vertical vertical)"
    }
  }
  if {$failed} {
    error "global route $name: $message, see $reports/$name.rpt and $name.drc"
  }
}
route 4_groute_first

estimate_parasitics -global_routing
source [file dirname [info script]]/timing_summary.tcl
report_checks -path_delay min -group_path_count 10 -format end > $reports/4_groute_first_hold.rpt
report_checks -path_delay max -group_path_count 10 -format end > $reports/4_groute_first_setup.rpt

# repair on the routed wires, then route the changed nets again
# hold gets 15 ps of margin, because detailed routing and extraction took up to 8 ps back at the input ports
global_route -start_incremental
repair_design_with_held_nets
repair_timing -setup -setup_margin 5
slvt_by_slack route_global 5
repair_timing -hold -hold_margin 15
detailed_placement
check_placement
global_route -end_incremental

# the final route from scratch, so that its report stands for what detailed routing gets
route 4_groute
estimate_parasitics -global_routing
source [file dirname [info script]]/timing_summary.tcl

write_db $pnr/4_groute.odb
