set input 6_final.odb
set clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/modes.tcl

set reports $pnr/reports
file mkdir $reports

# parasitics as the final report extracted them
read_spef $pnr/6_final.spef
read_modes

# registers, banks and ports
set bank_master fakeram_256x64
set banks [get_cells -quiet -filter "ref_name == $bank_master" *]
if {![llength $banks]} {
  error "no instance of $bank_master"
}
set bank_names [lmap cell $banks {get_full_name $cell}]

proc flops {clocks} {
  global bank_names
  set cells {}
  foreach cell [all_registers -clock $clocks -edge_triggered -cells] {
    if {[get_full_name $cell] ni $bank_names} {
      lappend cells $cell
    }
  }
  return $cells
}

proc checked_pins {clocks want_banks} {
  global bank_names
  set pins {}
  foreach pin [all_registers -clock $clocks -edge_triggered -data_pins] {
    set bank [expr {[get_full_name [get_property $pin instance]] in $bank_names}]
    if {$bank == $want_banks} {
      lappend pins $pin
    }
  }
  return $pins
}

set clocks [all_clocks]
set flops_all [flops $clocks]
set flop_pins_all [checked_pins $clocks 0]
set bank_pins [checked_pins $clocks 1]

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

proc launch_clock_arrival {end delay} {
  set start [get_property $end startpoint]
  if {[get_property $start is_port]} {
    return {}
  }
  set cell [get_property $start instance]
  set pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
  get_property $pin arrival_${delay}_rise
}

# data path stages, from the launch clock pin on
proc stages {end delay} {
  set result {}
  set previous {}
  set launch [launch_clock_arrival $end $delay]
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set cell [pin_cell $pin]
    if {$previous eq {}} {
      if {$launch ne {}} {
        lappend result [list cell [get_full_name $cell] [get_property $cell ref_name] [expr {$arrival - $launch}]]
      }
    } else {
      lassign $previous last_pin last_arrival last_cell
      set step [expr {$arrival - $last_arrival}]
      if {$cell ne "" && $last_cell ne "" && [get_full_name $cell] eq [get_full_name $last_cell]} {
        lappend result [list cell [get_full_name $cell] [get_property $cell ref_name] $step]
      } else {
        lappend result [list net "[get_full_name $last_pin] to [get_full_name $pin]" {} $step]
      }
    }
    set previous [list $pin $arrival $cell]
  }
  return $result
}

proc depth {end} {
  set first [pin_cell [get_property $end startpoint]]
  set last [pin_cell [get_property $end endpoint]]
  set skip {}
  foreach cell [list $first $last] {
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

set lines {}
set summary {}

proc describe {group end delay} {
  global lines summary
  set slack [get_property $end slack]
  lassign [depth $end] logic buffers
  set largest {}
  foreach stage [stages $end $delay] {
    if {$largest eq {} || [lindex $stage 3] > [lindex $largest 3]} {
      set largest $stage
    }
  }
  lassign $largest kind name ref cost
  set what [expr {$kind eq "cell" ? "$name ($ref)" : $name}]
  lappend lines "$group" \
    "  startpoint [get_full_name [get_property $end startpoint]]" \
    "  endpoint   [get_full_name [get_property $end endpoint]]" \
    [format "  slack %.1f ps, logic depth %d, buffers %d" $slack $logic $buffers] \
    [format "  largest stage: %s %s, %.1f ps" $kind $what $cost]
  set launch [launch_clock_arrival $end $delay]
  if {$launch ne {} && ![get_property [get_property $end endpoint] is_port] && ![$end is_path_delay]} {
    lappend lines [format "  clock at launch %.1f ps, at capture %.1f ps, common path pessimism %.1f ps" \
      $launch [expr {[$end target_clk_delay] * 1e12}] [expr {[$end check_crpr] * 1e12}]]
  }
  lappend lines ""
  lappend summary [format "path %s slack %.1f ps depth %d buffers %d largest %s %s %.1f ps" \
    $group $slack $logic $buffers $kind $name $cost]
}

# worst setup path of each group at ss
set_mode func
set groups {}
set reg2reg {}
foreach clock $clocks {
  set end [worst_path max ss -from [flops $clock] -to [checked_pins $clock 0]]
  if {$end ne {} && ($reg2reg eq {} || [get_property $end slack] < [get_property $reg2reg slack])} {
    set reg2reg $end
  }
}
dict set groups reg2reg $reg2reg
dict set groups bank2reg [worst_path max ss -from $banks -to $flop_pins_all]
dict set groups reg2bank [worst_path max ss -from $flops_all -to $bank_pins]
dict set groups in2reg [worst_path max ss -from [all_inputs -no_clocks] -to $flop_pins_all]
dict set groups reg2out [worst_path max ss -from $flops_all -to [all_outputs]]

# the fifo crossing, timed in both directions under its max delay
set crossing {}
foreach {from to} [list ed_clk clk clk ed_clk] {
  set end [worst_path max ss -from [flops [get_clocks $from]] -to [checked_pins [get_clocks $to] 0]]
  if {$end eq {}} {
    continue
  }
  if {![$end is_path_delay]} {
    error "crossing from $from to $to is not timed under a max delay"
  }
  if {$crossing eq {} || [get_property $end slack] < [get_property $crossing slack]} {
    set crossing $end
  }
}
dict set groups crossing $crossing

dict for {group end} $groups {
  if {$end eq {}} {
    error "no timed path in group $group"
  }
  describe $group $end max
}

# worst hold path at ff, and what sets it
set hold [worst_path min ff]
if {$hold eq {}} {
  error "no timed hold path at ff"
}
set start_pin [get_property $hold startpoint]
set end_pin [get_property $hold endpoint]
set end_cell [pin_cell $end_pin]
set launch [launch_clock_arrival $hold min]
if {$launch eq {}} {
  set launch [get_property [lindex [get_property $hold points] 0] arrival]
}
# capture clock late, less the pessimism of the common clock path
set capture [expr {([$hold target_clk_arrival] + [$hold check_crpr]) * 1e12}]
set requirement [expr {[$hold margin] * 1e12}]
if {[get_property $start_pin is_port]} {
  set cause port
  set reason "port [get_full_name $start_pin], zero minimum input delay"
} elseif {$end_cell ne "" && [get_full_name $end_cell] in $bank_names} {
  set cause sram
  set reason [format "sram hold check, %.1f ps required" $requirement]
} elseif {$capture > $launch} {
  set cause skew
  set reason [format "clock skew, capture %.1f ps after launch" [expr {$capture - $launch}]]
} else {
  set cause data
  set reason "short data path"
}
set hold_slack [get_property $hold slack]
lappend lines "hold at ff" \
  "  startpoint [get_full_name $start_pin]" \
  "  endpoint   [get_full_name $end_pin]" \
  [format "  slack %.1f ps, hold requirement %.1f ps" $hold_slack $requirement]
lappend lines [format "  launch %.1f ps, capture clock %.1f ps, capture minus launch %+.1f ps" $launch $capture [expr {$capture - $launch}]]
lappend lines "  set by $reason" ""
lappend summary [format "hold worst slack %.1f ps start %s end %s cause %s" $hold_slack \
  [get_full_name $start_pin] [get_full_name $end_pin] $cause]

set handle [open $reports/6_final_paths.rpt w]
puts $handle [join [concat $lines $summary] "\n"]
close $handle
puts [join $summary "\n"]
