set input 5_eco.odb
set clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/modes.tcl

set reports $pnr/reports
file mkdir $reports
set block [ord::get_db_block]

# extracted wires, with the port delays read again on the extracted clock
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $pnr/5_recover_before.spef
read_spef $pnr/5_recover_before.spef
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
puts "recover before"
source [file dirname [info script]]/timing_summary.tcl

proc worst_of {side scenes} {
  set worst {}
  foreach scene $scenes {
    lappend worst [worst_slack $side -scene $scene]
  }
  return [tcl::mathfunc::min {*}$worst]
}

set setup_before [worst_of -max {ss shift_ss}]
set hold_before [worst_of -min {ff shift_ff ss shift_ss}]

proc pin_slack {inst side} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# candidates: lvt and slvt cells of the logic and the registers, with their setup slack; the clock tree, its
# gates, the spares and the ties keep their cells
set candidates {}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base vt]} {
    continue
  }
  if {[string match clkbuf_* $name] || [string match spare_* $name] || [regexp {^(ICG|TIE)} $master]} {
    continue
  }
  set slack [pin_slack $inst max]
  if {$slack > $recover_setup_margin} {
    lappend candidates [list $name $base $vt $slack]
  }
}
puts "recover candidates [llength $candidates] with setup slack over $recover_setup_margin ps"

# each cell takes the slowest twin that keeps the worst path through it at the setup margin at the slow corner
# and its hold slack at the hold margin at the fast one, widest slack first; the twins share footprint and pins,
# so no wire changes
set swapped [dict create]
foreach candidate [lsort -real -decreasing -index 3 $candidates] {
  lassign $candidate name base vt
  set inst [get_cells $name]
  set twins [expr {$vt eq "SL" ? {R L} : {R}}]
  foreach twin $twins {
    replace_cell $inst ${base}_ASAP7_75t_$twin
    if {[pin_slack $inst max] >= $recover_setup_margin && [pin_slack $inst min] >= $recover_hold_margin} {
      dict set swapped $name [list ${base}_ASAP7_75t_$vt ${base}_ASAP7_75t_$twin]
      break
    }
    replace_cell $inst ${base}_ASAP7_75t_$vt
  }
}

# a swap also loads its drivers a little more, so paths that end under the margin take their cells back
set reverted 0
for {set round 1} {$round <= 20} {incr round} {
  set undone 0
  foreach scene {ss shift_ss} {
    foreach path [find_timing_paths -path_delay max -scene $scene -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max [expr {$recover_setup_margin - 0.01}]] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
          continue
        }
        set name [get_full_name [get_property $pin instance]]
        if {[dict exists $swapped $name]} {
          replace_cell [get_cells $name] [lindex [dict get $swapped $name] 0]
          dict unset swapped $name
          incr undone
        }
      }
    }
  }
  incr reverted $undone
  if {$undone == 0} {
    break
  }
}

set swaps [dict create]
set handle [open $reports/5_recover_swaps.rpt w]
dict for {name masters} $swapped {
  puts $handle "$name [join $masters { }]"
  regexp {_(L|SL|R)$} [lindex $masters 0] -> from
  regexp {_(L|SL|R)$} [lindex $masters 1] -> to
  dict incr swaps $from>$to
}
close $handle
dict for {swap count} $swaps {
  puts "recover swapped $swap $count"
}
puts "recover took back $reverted swaps on paths under the margin"

# the whole design at the margins, or where it stood below them, as a cell's own paths do not show a
# neighbour's changed load
set setup [worst_of -max {ss shift_ss}]
set hold [worst_of -min {ff shift_ff ss shift_ss}]
puts [format "recover after: setup %.1f ps, hold %.1f ps" $setup $hold]
if {$setup < min($recover_setup_margin, $setup_before) - 0.5 || $hold < min($recover_hold_margin, $hold_before) - 0.5} {
  error [format "recovery left setup %.1f ps or hold %.1f ps under its margins of %.1f and %.1f ps" \
    $setup $hold $recover_setup_margin $recover_hold_margin]
}
source [file dirname [info script]]/timing_summary.tcl

write_db $pnr/5_recover.odb
