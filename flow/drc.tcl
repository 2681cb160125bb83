set input 6_final.odb
source [file dirname [info script]]/setup.tcl

set reports $pnr/reports
file mkdir $reports
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# whole die
set die [$block getDieArea]
puts [format "drc die %.3f %.3f to %.3f %.3f um, %.1f um2" \
  [expr {[$die xMin] / double($micron)}] [expr {[$die yMin] / double($micron)}] \
  [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / double($micron)}] \
  [expr {double([$die dx]) * [$die dy] / $micron / $micron}]]

set report $reports/6_final_drc.rpt
file delete $report
drt::check_drc -output_file $report

# the report and the database's markers must agree
if {![file exists $report]} {
  error "drc: no report written to $report"
}
set handle [open $report]
set markers [regexp -all -line {^violation type} [read $handle]]
close $handle
set category [$block findMarkerCategory DRC]
set stored [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
if {$stored != $markers} {
  error "drc: $report lists $markers markers and the database holds $stored"
}

puts "drc markers $markers, see $report"
if {$markers > 0} {
  error "drc: $markers markers on the die, see $report"
}
