set input 6_final.odb
set clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/modes.tcl

set reports $pnr/reports
file mkdir $reports
set report_file $reports/6_final_classes.rpt
file delete $report_file

# parasitics as the final report extracted them
read_spef $pnr/6_final.spef
read_modes
set_mode func

# registers and checked pins by instance name, the enables of the clock gates among them
set register_names {}
foreach cell [all_registers -cells] {
  lappend register_names [get_full_name $cell] $cell
}
set clock_gates [get_cells -filter "is_clock_gate == 1" *]
set pin_names {}
foreach pin [concat [all_registers -data_pins] [get_pins -of_objects $clock_gates -filter "direction == input && is_clock == 0"]] {
  lappend pin_names [get_full_name [get_property $pin instance]] $pin
}

proc matching {what named patterns except} {
  set found {}
  foreach {name object} $named {
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
        break
      }
    }
    foreach pattern $except {
      if {[string match $pattern $name]} {
        set hit 0
        break
      }
    }
    if {$hit} {
      lappend found $object
    }
  }
  if {![llength $found]} {
    error "no $what matches [join $patterns {, }]"
  }
  return $found
}

proc registers {patterns {except {}}} {
  global register_names
  matching register $register_names $patterns $except
}

proc checked {patterns {except {}}} {
  global pin_names
  matching "checked pin" $pin_names $patterns $except
}

proc ports {direction patterns} {
  set found [get_ports -quiet -filter "direction == $direction" $patterns]
  if {![llength $found]} {
    error "no $direction port matches [join $patterns {, }]"
  }
  return $found
}

proc worst_path {delay scene args} {
  set worst {}
  foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 {*}$args] {
    if {$worst eq {} || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

proc pin_cell {pin} {
  if {[get_property $pin is_port]} {
    return {}
  }
  get_property $pin instance
}

# cells between the start and end registers, logic and buffers apart
proc depth {end} {
  set skip {}
  foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
    set cell [pin_cell $pin]
    if {$cell ne ""} {
      lappend skip [get_full_name $cell]
    }
  }
  set seen {}
  set logic 0
  set buffers 0
  foreach point [get_property $end points] {
    set cell [pin_cell [get_property $point pin]]
    if {$cell eq ""} {
      continue
    }
    set name [get_full_name $cell]
    if {$name in $skip || [dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    if {[get_property $cell is_buffer]} {
      incr buffers
    } else {
      incr logic
    }
  }
  list $logic $buffers
}

# worst setup path at ss and worst hold path at ff of one class
set classes {}

proc class {name title args} {
  global classes
  foreach {option objects} $args {
    if {![llength $objects]} {
      error "class $name ($title) has nothing to time $option"
    }
  }
  set setup [worst_path max ss {*}$args]
  if {$setup eq {}} {
    error "class $name ($title) has no timed setup path"
  }
  set hold [worst_path min ff {*}$args]
  # the constraints set hold false between ed_clk and clk, so only a class timed under a max delay may have no hold path
  if {$hold eq {} && ![$setup is_path_delay]} {
    error "class $name ($title) has no timed hold path"
  }
  dict set classes $name [list $title $setup $hold]
}

# classes
set bank_pattern u_edge_store.u_*_bank*.u_ram
set lane_pins [checked u_datapath.g_lane*]
set all_pins [checked *]

class lane_reg2reg "lane register to register" -from [registers u_datapath.g_lane*] -to $lane_pins
class bank2reg "bank to register (gather)" -from [registers $bank_pattern] -to [checked * $bank_pattern]
class reg2bank "register to bank" -from [registers * $bank_pattern] -to [checked $bank_pattern]
class coefficient "coefficient broadcast" -from [registers u_datapath.u_coefficients.*] -to $lane_pins
class fill_input "fill input to register" -from [ports input fill_*] -to $all_pins
class recon_input "recon input to register" -from [ports input recon_*] -to $all_pins
class pred_output "pred output" -to [ports output pred_*]
class classifier "classifier" -to [checked u_datapath.u_classifier.*]
class shifter "shifter window" -to [checked u_datapath.u_shifter.*]
class setup_unit "set-up unit" -to [checked u_edge_store.u_setup.*]
class dc_sum "DC sum" -to [checked u_datapath.u_dc_sum.*]
class front_end "front end" -to [checked u_front_end.*]
class crossing "crossing into clk" -from [all_registers -clock ed_clk -cells] -to [all_registers -clock clk -data_pins]
class mode_input "mode stream to register" -from [ports input mode_*] -to $all_pins
class enables "register gate enables" -to [checked {
  u_edge_store.u_arbiter.g_bank*.u_*_clock_gate.u_icg
  u_edge_store.u_setup.u_*_clock_gate.u_icg
  u_recon_buffer.g_entry*.u_clock_gate.u_icg
  u_front_end.u_command_queue.u_*_clock_gate.u_icg
  u_output_skid.u_*_clock_gate.u_icg
  u_datapath.g_lane*.u_lane.g_stage*.u_clock_gate.u_icg
}]

# the crossing is bounded by its max delay, not by the period of either clock
if {![[lindex [dict get $classes crossing] 1] is_path_delay]} {
  error "crossing into clk is not timed under a max delay"
}

# table and one line a class
set period [get_property [get_clocks clk] period]
set lines [list [format "clk at %.1f ps, func mode, setup at ss and hold at ff with the final parasitics" $period] \
  "depth counts the logic cells of the path, the launching and capturing cells left out and buffers apart" ""]
lappend lines [format "%-27s %10s %6s %8s %13s" class "setup (ps)" depth buffers "hold ff (ps)"]
set summary {}
set worst_setup {}
set worst_hold {}
dict for {name entry} $classes {
  lassign $entry title setup hold
  set setup_slack [get_property $setup slack]
  lassign [depth $setup] logic buffers
  set setup_start [get_full_name [get_property $setup startpoint]]
  set setup_end [get_full_name [get_property $setup endpoint]]
  set hold_text none
  set hold_start none
  set hold_end none
  if {$hold ne {}} {
    set hold_slack [get_property $hold slack]
    set hold_text [format %+.1f $hold_slack]
    set hold_start [get_full_name [get_property $hold startpoint]]
    set hold_end [get_full_name [get_property $hold endpoint]]
    if {$worst_hold eq {} || $hold_slack < [lindex $worst_hold 1]} {
      set worst_hold [list $name $hold_slack]
    }
  }
  if {$worst_setup eq {} || $setup_slack < [lindex $worst_setup 1]} {
    set worst_setup [list $name $setup_slack]
  }
  lappend lines [format "%-27s %10s %6d %8d %13s" $title [format %+.1f $setup_slack] $logic $buffers $hold_text] \
    "    setup $setup_start to $setup_end"
  if {$hold ne {}} {
    lappend lines "    hold  $hold_start to $hold_end"
  }
  lappend summary [format "class %s setup %+.1f depth %d buffers %d hold %s start %s end %s hold_start %s hold_end %s" \
    $name $setup_slack $logic $buffers $hold_text $setup_start $setup_end $hold_start $hold_end]
}
lappend summary [format "classes %d worst setup %+.1f %s worst hold %+.1f %s" [dict size $classes] \
  [lindex $worst_setup 1] [lindex $worst_setup 0] [lindex $worst_hold 1] [lindex $worst_hold 0]]

set handle [open $report_file w]
puts $handle [join [concat $lines [list ""] $summary] "\n"]
close $handle
puts [join $lines "\n"]
