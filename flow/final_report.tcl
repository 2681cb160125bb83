set input 6_final.odb
set clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/modes.tcl

set reports $pnr/reports
file mkdir $reports
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# wires extracted with the kit's rules, one set for both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $pnr/6_final.spef
read_spef $pnr/6_final.spef
read_modes

# timing
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} > $reports/6_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} > $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
source [file dirname [info script]]/timing_summary.tcl
source [file dirname [info script]]/clock_report.tcl

# signal wire
set length 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] ni {POWER GROUND} && $wire ne "NULL"} {
    incr length [$wire getLength]
  }
}
puts [format "signal wire %.0f um" [expr {double($length) / $micron}]]

# coefficient broadcast, each row register's net and the buffers and inverters behind it
# rows that synthesis found constant are tie cells under the same names
set longest 0
set longest_name ""
set nets 0
foreach cell [get_cells {u_datapath.u_coefficients.row*}] {
  set output [[sta::sta_to_db_inst $cell] findITerm QN]
  if {$output eq "NULL"} continue
  set pending [list [$output getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    incr nets
    set wire [$net getWire]
    if {$wire ne "NULL" && [$wire getLength] > $longest} {
      set longest [$wire getLength]
      set longest_name [$net getName]
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
        lappend pending [[$load findITerm Y] getNet]
      }
    }
  }
}
puts [format "broadcast wire longest %.1f um on %s, %d nets" [expr {double($longest) / $micron}] $longest_name $nets]
