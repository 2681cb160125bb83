set input 5_route.odb
set clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/modes.tcl
source [file dirname [info script]]/slvt.tcl

set reports $pnr/reports
file mkdir $reports
set block [ord::get_db_block]

# timing and limits
proc print_figures {name} {
  puts "eco $name"
  source [file dirname [info script]]/timing_summary.tcl
  puts [format "eco %s violators: slew %d, capacitance %d, fanout %d" $name \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

proc extracted_summary {name} {
  global platform pnr
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $pnr/5_eco_$name.spef
  read_spef $pnr/5_eco_$name.spef
  read_modes
  print_figures $name
}

proc worst_of_scenes {side} {
  set worst {}
  foreach scene {ss ff shift_ss shift_ff} {
    lappend worst [worst_slack $side -scene $scene]
  }
  return [tcl::mathfunc::min {*}$worst]
}

# master, location and orientation of each cell
proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# pins of each signal net, with the state of their cells
proc net_pins {block states} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set members {}
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      lappend members [list $name [[$iterm getMTerm] getName] [dict get $states $name]]
    }
    foreach bterm [$net getBTerms] {
      lappend members [list [$bterm getName]]
    }
    dict set pins [$net getName] [lsort $members]
  }
  return $pins
}

extracted_summary before
set cells_before [cell_states $block]
set pins_before [net_pins $block $cells_before]

# sizing and buffering only
# timing repair runs only where an end misses its margin, because hold repair also pads ends that meet it narrowly and would add buffers on every pass
# the wires are extracted here, so hold keeps 10 ps rather than the 15 ps of global route: sign-off read about 2 ps less
# than this extraction, and a parent's flat timing takes 4 to 6 ps more
global_route -start_incremental
repair_design_with_held_nets
if {[worst_of_scenes -max] < 5} {
  slvt_by_slack eco 5
}
if {[worst_of_scenes -max] < 5} {
  repair_timing -setup -setup_margin 5 -sequence "sizeup,buffer"
}
if {[worst_of_scenes -min] < 10} {
  repair_timing -hold -hold_margin 10
}

# changed cells
set cells_after [cell_states $block]
set changes {}
set counts [dict create added 0 resized 0 removed 0 moved 0]
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend changes "added $name [lindex $state 0]"
    dict incr counts added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
    lappend changes "resized $name [lindex [dict get $cells_before $name] 0] [lindex $state 0]"
    dict incr counts resized
  } elseif {[dict get $cells_before $name] ne $state} {
    lappend changes "moved $name [lindex $state 0]"
    dict incr counts moved
  }
}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} {
    lappend changes "removed $name [lindex $state 0]"
    dict incr counts removed
  }
}
set count_line [format "eco changes %d: %d added, %d resized, %d removed, %d moved" [llength $changes] \
  [dict get $counts added] [dict get $counts resized] [dict get $counts removed] [dict get $counts moved]]
set handle [open $reports/5_eco_changes.rpt w]
puts $handle [join [concat [lsort $changes] [list $count_line]] "\n"]
close $handle
puts $count_line

if {[llength $changes] == 0} {
  file copy -force $pnr/$input $pnr/5_eco.odb
  # the copy keeps the routed database's date, which would leave the stage older than its inputs
  file mtime $pnr/5_eco.odb [clock seconds]
  puts "eco unchanged: nothing to repair, $input copied to 5_eco.odb"
  print_figures after
  exit
}

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [dict get $cells_after $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# wires of every net whose pins changed or moved
set pins_after [net_pins $block [cell_states $block]]
set touched 0
dict for {name members} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $members} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
global_route -end_incremental

set_thread_count $::env(ROUTE_THREADS)
set drc $reports/5_eco_drc.rpt
file delete $drc
detailed_route -output_drc $drc -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

if {![file exists $drc]} {
  error "eco route: no report written to $drc"
}
set handle [open $drc]
set markers [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "eco route: $touched nets routed again, $markers markers"
if {$markers > 0} {
  error "eco route: $markers markers left, see $drc"
}

write_db $pnr/5_eco.odb
extracted_summary after
