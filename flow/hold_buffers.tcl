set input 6_final.odb
set clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/modes.tcl

set reports $pnr/reports
file mkdir $reports
set block [ord::get_db_block]

read_spef $pnr/6_final.spef
read_modes

# hold repair names its cells hold<n>
set buffers {}
foreach cell [get_cells -quiet hold*] {
  if {![regexp {^hold[0-9]+$} [get_full_name $cell]]} {
    continue
  }
  if {![get_property $cell is_buffer]} {
    error "[get_full_name $cell] ([get_property $cell ref_name]) is named as a hold cell but is no buffer"
  }
  lappend buffers $cell
}
if {![llength $buffers]} {
  error "no hold buffer in $input"
}

# registers and banks
set bank_master fakeram_256x64
set bank_names [lmap cell [get_cells -quiet -filter "ref_name == $bank_master" *] {get_full_name $cell}]
if {![llength $bank_names]} {
  error "no instance of $bank_master"
}
set flop_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_property $pin instance]
  if {[get_full_name $cell] ni $bank_names} {
    dict set flop_clock_pins [get_full_name $cell] $pin
  }
}

proc kind {pin} {
  global bank_names flop_clock_pins
  if {[get_property $pin is_port]} {
    return port
  }
  set name [get_full_name [get_property $pin instance]]
  if {$name in $bank_names} {
    return bank
  }
  if {[dict exists $flop_clock_pins $name]} {
    return register
  }
  return cell
}

set classes {port-register in2reg register-port reg2out register-register reg2reg register-bank reg2bank bank-register bank2reg}

# the worst hold path through a pin, fast corner first and the shift mode after the functional one
proc worst_hold {pin} {
  foreach scene {ff shift_ff ss shift_ss} {
    set worst {}
    foreach end [find_timing_paths -path_delay min -scenes $scene -through $pin -group_path_count 1] {
      if {$worst eq {} || [get_property $end slack] < [get_property $worst slack]} {
        set worst $end
      }
    }
    if {$worst ne {}} {
      return [list $scene $worst]
    }
  }
  return {}
}

# the clock gate or port that a clock pin hangs from, and its leaf driver
set branch_of_net {}
proc clock_branch {pin} {
  global branch_of_net
  set net [get_nets -of_objects $pin]
  set start [get_full_name $net]
  if {[dict exists $branch_of_net $start]} {
    return [dict get $branch_of_net $start]
  }
  set leaf {}
  while {1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      set branch "[get_full_name $net] (ungated)"
      break
    }
    set cell [get_property $driver instance]
    if {$leaf eq {}} {
      set leaf [get_full_name $cell]
    }
    if {[get_property $cell is_clock_gate]} {
      set branch [get_full_name $cell]
      break
    }
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
  }
  dict set branch_of_net $start [list $branch $leaf]
  list $branch $leaf
}

proc unit {name} {
  set parts [split $name .]
  join [lrange $parts 0 [expr {min(2, [llength $parts] - 1) - 1}]] .
}

set die [$block getDieArea]
set columns 4
set rows 3
proc region {cell} {
  global block die columns rows
  lassign [[$block findInst [get_full_name $cell]] getLocation] x y
  set column [expr {min($columns - 1, int(double($x - [$die xMin]) / [$die dx] * $columns))}]
  set row [expr {min($rows - 1, int(double($y - [$die yMin]) / [$die dy] * $rows))}]
  return "x[expr {$column + 1}]y[expr {$row + 1}]"
}

# registers per branch, unit and region, and the mean clock arrival at ff, for comparison
set flops_per {}
set arrivals {}
dict for {name pin} $flop_clock_pins {
  lassign [clock_branch $pin] branch leaf
  set cell [get_property $pin instance]
  dict incr flops_per "branch $branch"
  dict incr flops_per "unit [unit $name]"
  dict incr flops_per "region [region $cell]"
  foreach clock [get_property $pin clocks] {
    dict lappend arrivals [get_name $clock] [get_property $pin arrival_min_rise]
  }
}
set mean {}
dict for {clock values} $arrivals {
  dict set mean $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set flop_count [dict size $flop_clock_pins]

# each buffer by the worst hold path that it sits on
set counts {}
foreach class [concat [dict values $classes] other] {
  dict set counts $class 0
}
set listing {}
set skews {}
set per {}
foreach cell $buffers {
  set name [get_full_name $cell]
  set found [worst_hold [get_pins -of_objects $cell -filter "direction == input"]]
  if {$found eq {}} {
    dict incr counts other
    lappend listing "$name other none"
    continue
  }
  lassign $found scene end
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  set pair "[kind $start_pin]-[kind $end_pin]"
  set class [expr {[dict exists $classes $pair] ? [dict get $classes $pair] : "other"}]
  dict incr counts $class
  set line [format "%s %s %s slack %.1f %s %s" $name $class $scene [get_property $end slack] \
    [get_full_name $start_pin] [get_full_name $end_pin]]
  if {$class eq "reg2reg" && $scene in {ff shift_ff}} {
    set launch_pin [dict get $flop_clock_pins [get_full_name [get_property $start_pin instance]]]
    set capture_pin [get_property $end endpoint_clock_pin]
    set clock [get_name [get_property $end endpoint_clock]]
    set launch [get_property $launch_pin arrival_min_rise]
    set capture [get_property $capture_pin arrival_min_rise]
    set checked [expr {([$end target_clk_arrival] + [$end check_crpr]) * 1e12 - $launch}]
    set tree [expr {$capture - $launch}]
    lassign [clock_branch $launch_pin] launch_branch
    lassign [clock_branch $capture_pin] capture_branch capture_leaf
    set end_name [get_full_name [get_property $end_pin instance]]
    set entry [list $checked $tree [expr {$capture - [dict get $mean $clock]}] [expr {$launch - [dict get $mean $clock]}]]
    lappend skews $entry
    set keys [list "branch $capture_branch" "unit [unit $end_name]" "region [region $cell]" \
      "pin [get_property $end_pin name]" "pair [expr {$launch_branch eq $capture_branch ? {same branch} : {other branch}}]"]
    foreach key $keys {
      dict lappend per $key $entry
    }
    append line [format " skew %+.1f tree %+.1f capture %s leaf %s" $checked $tree $capture_branch $capture_leaf]
  }
  lappend listing $line
}

# report
set reg2reg [dict get $counts reg2reg]
set lines {}
lappend lines [format "hold buffers in %s: %d" $input [llength $buffers]] \
  "Each is classed by the worst hold path through it, at ff in the func mode, else in the shift mode, else at ss." ""
lappend lines "Path                     Buffers"
foreach class [concat [dict values $classes] other] {
  lappend lines [format "%-24s %7d" $class [dict get $counts $class]]
}
lappend lines ""

proc mean_of {values} {
  if {![llength $values]} {
    return 0.0
  }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc column {entries index} {
  mean_of [lmap entry $entries {lindex $entry $index}]
}

set timed [llength $skews]
set late 0
set far 0
foreach entry $skews {
  if {[lindex $entry 1] > 0} {
    incr late
  }
  if {[lindex $entry 1] > 5} {
    incr far
  }
}
lappend lines [format "reg2reg at ff: %d of %d timed" $timed $reg2reg] \
  [format "  skew as the hold check sees it (late capture, early launch, common path pessimism removed) %+.1f ps on average" [column $skews 0]] \
  [format "  skew of the tree alone (early arrivals) %+.1f ps, capture clock later than launch for %d, by over 5 ps for %d" [column $skews 1] $late $far] \
  [format "  capture clock %+.1f ps and launch clock %+.1f ps from the mean of their clock" [column $skews 2] [column $skews 3]] ""

set micron [$block getDbUnitsPerMicron]
lappend lines [format "Regions are a %d x %d grid of the die from x1y1 in the south-west, each %.1f x %.1f um." \
  $columns $rows [expr {[$die dx] / double($micron) / $columns}] [expr {[$die dy] / double($micron) / $rows}]] \
  "In the tables below, registers is the share of all registers in the group, check and tree are the two skews above," \
  "and capture is the capture clock from the mean, all in ps and averaged over the group's buffers." ""

# a group stands out when its share of the buffers is well above its share of the registers
set top {}
foreach prefix {branch unit region pin pair} {
  set table {}
  dict for {key values} $per {
    if {[lindex $key 0] ne $prefix} {
      continue
    }
    set label [lrange $key 1 end]
    set share [expr {100.0 * [llength $values] / max(1, $timed)}]
    if {[dict exists $flops_per $key]} {
      set flop_share [expr {100.0 * [dict get $flops_per $key] / $flop_count}]
    } else {
      set flop_share -1
    }
    lappend table [list $label [llength $values] $share $flop_share [column $values 0] [column $values 1] [column $values 2]]
  }
  set table [lsort -integer -decreasing -index 1 $table]
  lappend lines "reg2reg by $prefix" [format "%-52s %7s %7s %9s %7s %7s %7s" $prefix buffers share registers check tree capture]
  foreach row [lrange $table 0 7] {
    lassign $row label count share flop_share checked tree capture
    set flop_text [expr {$flop_share < 0 ? "-" : [format "%.1f%%" $flop_share]}]
    lappend lines [format "%-52s %7d %6.1f%% %9s %+7.1f %+7.1f %+7.1f" [join $label] $count $share $flop_text $checked $tree $capture]
  }
  if {$prefix eq "branch" && [llength $table]} {
    set three [lrange $table 0 2]
    set top [list [tcl::mathop::+ {*}[lmap row $three {lindex $row 2}]] [tcl::mathop::+ {*}[lmap row $three {lindex $row 3}]]]
  }
  lappend lines ""
}

set summary [format "hold buffers %d in2reg %d reg2out %d reg2reg %d reg2bank %d bank2reg %d other %d" \
  [llength $buffers] [dict get $counts in2reg] [dict get $counts reg2out] $reg2reg \
  [dict get $counts reg2bank] [dict get $counts bank2reg] [dict get $counts other]]
if {[llength $top]} {
  append summary [format " reg2reg skew %+.1f ps tree %+.1f ps top3 branches %.1f%% of buffers %.1f%% of registers" \
    [column $skews 0] [column $skews 1] {*}$top]
}
lappend lines $summary

set handle [open $reports/6_final_hold_buffers.rpt w]
puts $handle [join $lines "\n"]
close $handle
set handle [open $reports/6_final_hold_buffers_list.rpt w]
puts $handle [join $listing "\n"]
close $handle
puts $summary
