set input 0_base.odb
set clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/modes.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set reports $pnr/reports
file mkdir $reports

# names in the database escape their brackets
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "functional eco: no cell $name"
  }
  return $inst
}

proc find_iterm {reference} {
  set split [string last / $reference]
  set inst [find_inst [string range $reference 0 [expr {$split - 1}]]]
  set iterm [$inst findITerm [string range $reference [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} {
    error "functional eco: no pin $reference"
  }
  return $iterm
}

# master, location and orientation of each cell, and the pins of each signal net
proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set members {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend members [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation]]
    }
    foreach bterm [$net getBTerms] {
      lappend members [list [$bterm getName]]
    }
    dict set pins [$net getName] [lsort $members]
  }
  return $pins
}

# change list
set handle [open $::env(ECO_CHANGES)]
set changes {}
foreach line [split [read $handle] "\n"] {
  if {$line ne "" && ![string match "#*" $line] && ![string match "summary *" $line]} {
    lappend changes $line
  }
}
close $handle

# every existing net that the list names, taken before any edit
set held [dict create]
foreach line $changes {
  foreach word $line {
    set reference [lindex [split $word =] end]
    if {[dict exists $held $reference]} {
      continue
    }
    switch -glob -- $reference {
      pin:* -
      like:* {
        set net [[find_iterm [string range $reference [expr {[string first : $reference] + 1}] end]] getNet]
      }
      port:* {
        set net [[$block findBTerm [string range $reference 5 end]] getNet]
      }
      const:* {
        error "functional eco: constants are not handled: $line"
      }
      default {
        continue
      }
    }
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block eco_[string map {/ _ . _ \[ _ \] _ $ _} [lindex [split $reference :] 1]]]
      [find_iterm [lindex [split $reference :] 1]] connect $net
    }
    dict set held $reference $net
  }
}

set cells_before [cell_states $block]
set pins_before [net_pins $block]
global_route -start_incremental
remove_fillers

# the replaced drivers leave their nets
set released {}
foreach line $changes {
  if {[lindex $line 0] eq "release"} {
    set iterm [find_iterm [string range [lindex $line 1] 4 end]]
    lappend released [$iterm getInst]
    $iterm disconnect
  }
}

# added cells; a register becomes the scan flop of its neighbour, with its enable
set added {}
set registers {}
set new_nets [dict create]
foreach line $changes {
  if {[lindex $line 0] ne "add"} {
    continue
  }
  lassign $line - name master_name
  set connections [lrange $line 3 end]
  set sibling ""
  foreach connection $connections {
    if {[string match "*=like:*" $connection]} {
      set sibling [[find_iterm [string range [lindex [split $connection =] 1] 5 end]] getInst]
    }
  }
  if {[string match DFF* $master_name]} {
    if {$sibling eq ""} {
      error "functional eco: register $name has no neighbour to copy"
    }
    set master [$sibling getMaster]
  } else {
    set master [$db findMaster $master_name]
  }
  if {$master eq "NULL"} {
    error "functional eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master [db_name $name]]
  lappend added $inst
  foreach connection $connections {
    lassign [split $connection =] pin reference
    if {$reference eq "open"} {
      continue
    }
    if {[string match new:* $reference]} {
      if {![dict exists $new_nets $reference]} {
        dict set new_nets $reference [odb::dbNet_create $block [string range $reference 4 end]]
      }
      set net [dict get $new_nets $reference]
    } else {
      set net [dict get $held $reference]
    }
    [$inst findITerm $pin] connect $net
  }
  if {$sibling ne "" && [$inst findITerm SE] ne "NULL"} {
    lappend registers [list $inst $sibling]
    [$inst findITerm SE] connect [[$sibling findITerm SE] getNet]
  }
}

# register inputs that take a new net leave their old one, whose drivers may then drive nothing
set left {}
foreach line $changes {
  if {[lindex $line 0] eq "connect"} {
    set iterm [find_iterm [lindex $line 1]]
    lappend left [$iterm getNet]
    $iterm disconnect
    set reference [lindex $line 2]
    if {[string match new:* $reference]} {
      $iterm connect [dict get $new_nets $reference]
    } else {
      $iterm connect [dict get $held $reference]
    }
  }
}

# a new flop joins the chain right after its neighbour, ahead of what the neighbour fed
# repair may have put buffers or inverter pairs on a scan link, so the search passes through them
proc scan_successor {net} {
  set front [list $net]
  for {set depth 0} {$depth < 5} {incr depth} {
    set next_front {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
          return $iterm
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match scan_out_gate_* [[$iterm getInst] getName]]} {
          return $iterm
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next_front $output
          }
        }
      }
    }
    set front $next_front
  }
  return ""
}

foreach pair $registers {
  lassign $pair inst sibling
  set next [scan_successor [[$sibling findITerm QN] getNet]]
  if {$next eq ""} {
    error "functional eco: no scan successor of [$sibling getName]"
  }
  set scan_net [$next getNet]
  $next disconnect
  $next connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $scan_net
  puts "functional eco: [$inst getName] follows [$sibling getName] in its scan chain"
}

# cells that drive nothing now, back from the replaced drivers
set removed {}
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc sweep {inst} {
  global removed
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [regexp {^(ICG|TAP|SDF|DFF)} [$master getName]]} {
    return
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]] > 0} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs $net
    } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  lappend removed [list [$inst getName] [$master getName]]
  odb::dbInst_destroy $inst
  foreach net [lsort -unique $inputs] {
    if {[loads $net] == 0} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          sweep [$iterm getInst]
        }
      }
    }
  }
}

foreach inst $released {
  sweep $inst
}
foreach net [lsort -unique $left] {
  if {[loads $net] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        sweep [$iterm getInst]
      }
    }
  }
}

# new cells go to the middle of what they connect to, and only they move
proc connected_center {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [dict exists $placed [$cell getName]]} {
        lappend xs [lindex [dict get $placed [$cell getName]] 0]
        lappend ys [lindex [dict get $placed [$cell getName]] 1]
      }
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {$inst ni $added} {
    dict set placed [$inst getName] [$inst getLocation]
  }
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    set center [connected_center $inst $placed]
    if {$center ne ""} {
      $inst setLocation {*}$center
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] $center
    }
  }
}
foreach inst $added {
  if {![dict exists $placed [$inst getName]]} {
    error "functional eco: [$inst getName] connects to no placed cell"
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# wires of every net whose pins changed or moved since the start
proc route_changed {pins_before} {
  set block [ord::get_db_block]
  set touched 0
  dict for {name members} [net_pins $block] {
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
  set drc $::pnr/reports/5_route_drc.rpt
  file delete $drc
  detailed_route -output_drc $drc -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  if {![file exists $drc]} {
    error "functional eco route: no report written to $drc"
  }
  set handle [open $drc]
  set markers [regexp -all -line {^violation type} [read $handle]]
  close $handle
  puts "functional eco route: $touched nets routed again, $markers markers"
  if {$markers > 0} {
    error "functional eco route: $markers markers left, see $drc"
  }
  return $touched
}

route_changed $pins_before

# the patch timed on extracted wires and repaired by the release's rules
# a start cell that repair resizes keeps its place where the larger cell fits there, and else moves to the nearest room
proc worst_of_scenes {side} {
  set worst {}
  foreach scene {ss ff shift_ss shift_ff} {
    lappend worst [worst_slack $side -scene $scene]
  }
  return [tcl::mathfunc::min {*}$worst]
}

proc extracted_summary {name} {
  global platform pnr
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $pnr/5_route_$name.spef
  read_spef $pnr/5_route_$name.spef
  read_sdc -mode func $::env(FUNC_SDC)
  read_sdc -mode shift $::env(SHIFT_SDC)
  puts "functional eco timing $name"
  source [file dirname [info script]]/timing_summary.tcl
}

extracted_summary patch
global_route -start_incremental

proc overlaps {block inst} {
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
        && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      return 1
    }
  }
  return 0
}

repair_design_with_held_nets
if {[worst_of_scenes -max] < 5} {
  repair_timing -setup -setup_margin 5 -sequence "sizeup,buffer"
}
if {[worst_of_scenes -min] < 10} {
  repair_timing -hold -hold_margin 10
}

set held {}
set resized_in_place 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$inst in $added || ![dict exists $cells_before $name]} {
    continue
  }
  set before [dict get $cells_before $name]
  if {[lindex $before 0] ne [[$inst getMaster] getName]} {
    $inst setOrient [lindex $before 3]
    $inst setLocation [lindex $before 1] [lindex $before 2]
    if {[overlaps $block $inst]} {
      puts "functional eco: [$inst getName] resized to [[$inst getMaster] getName] has no room in place"
      continue
    }
    incr resized_in_place
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
puts "functional eco: $resized_in_place start cells resized in place"
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
set touched [route_changed $pins_before]
extracted_summary repaired

# change report
set cells_after [cell_states $block]
set report {}
set counts [dict create added 0 removed 0 resized 0 moved 0]
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend report "added $name [lindex $state 0]"
    dict incr counts added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
    set moved [expr {[lrange [dict get $cells_before $name] 1 end] ne [lrange $state 1 end] ? " and moved" : ""}]
    lappend report "resized$moved $name [lindex [dict get $cells_before $name] 0] [lindex $state 0]"
    dict incr counts resized
  } elseif {[dict get $cells_before $name] ne $state} {
    lappend report "moved $name [lindex $state 0]"
    dict incr counts moved
  }
}
foreach cell $removed {
  lappend report "removed [lindex $cell 0] [lindex $cell 1]"
  dict incr counts removed
}
set count_line [format "functional eco: %d added, %d removed, %d resized, %d moved, %d nets routed again" \
  [dict get $counts added] [dict get $counts removed] [dict get $counts resized] [dict get $counts moved] $touched]
set handle [open $reports/5_route_changes.rpt w]
puts $handle [join [concat [lsort $report] [list $count_line]] "\n"]
close $handle
puts $count_line

# the chains as they now run, for the scan shift simulation
proc scan_chain {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while 1 {
    set next [scan_successor $net]
    if {$next eq ""} {
      error "functional eco: chain $chain ends after [llength $flops] flops"
    }
    set inst [$next getInst]
    if {[string match scan_out_gate_* [$inst getName]]} {
      return $flops
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
}

set handle [open $::env(SCAN_CHAINS_BASE)]
set base_chains [lrange [split [string trim [read $handle]] "\n"] 1 end]
close $handle
set handle [open $pnr/scan_chains.txt w]
puts $handle "chain clock length first last"
foreach line $base_chains {
  lassign $line chain clock
  set flops [scan_chain $block $chain]
  set first [string map {\\ {}} [[lindex $flops 0] getName]]
  set last [string map {\\ {}} [[lindex $flops end] getName]]
  puts $handle "$chain $clock [llength $flops] $first $last"
}
close $handle

write_db $pnr/5_route.odb
