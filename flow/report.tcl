set input 2_place.odb
source [file dirname [info script]]/setup.tcl

set reports $pnr/reports
file mkdir $reports
estimate_parasitics -placement

# timing at the slow corner
report_checks -path_delay max -group_path_count 10 -corner ss -fields {slew capacitance fanout} > $reports/2_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/2_place_electrical.rpt
report_wns > $reports/2_place_summary.rpt
report_tns >> $reports/2_place_summary.rpt
report_worst_slack -max >> $reports/2_place_summary.rpt

# utilization
report_design_area >> $reports/2_place_summary.rpt

# congestion estimate from a global route that accepts overflow
tee -variable routing -quiet {global_route -allow_congestion -verbose}
set handle [open $reports/2_place_congestion.rpt w]
puts $handle $routing
close $handle
set summary [open $reports/2_place_summary.rpt a]
foreach line [split $routing "\n"] {
  if {[regexp {^Total\s|GRT-9038\]|GRT-9011\]} $line]} {
    puts $summary $line
  }
}
close $summary

puts [read [set handle [open $reports/2_place_summary.rpt]]][close $handle]
