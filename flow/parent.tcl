set platform $::env(PLATFORM_DIR)
set kit $::env(KIT_DIR)
set handoff $::env(HANDOFF_DIR)
set corner $::env(PARENT_CORNER)
if {$corner ni {ss tt ff}} {
  error "unknown corner $corner"
}

set report [open $::env(PARENT_REPORT) w]
set failures 0

proc record {args} {
  global report corner
  set line "parent $corner [join $args]"
  puts $report $line
  puts $line
}

proc fail {message} {
  global failures
  record FAIL $message
  incr failures
}

proc stop_on_failures {} {
  global failures report
  if {$failures} {
    close $report
    exit 1
  }
}

# technology and cells
read_lef $kit/asap7_tech_7m.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# a shape on a layer that the kit lacks, such as M8, is dropped with a warning, so any warning fails the read
tee -variable lef_messages "read_lef $handoff/ipred.lef"
foreach line [split $lef_messages "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    fail "abstract: $line"
  }
}
stop_on_failures

# this corner's cells and the block's model only
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_[string toupper $corner]_nldm_2\[12\]*.lib*]
  }
}
read_liberty $handoff/ipred_$corner.lib

set tech [ord::get_db_tech]
set micron [$tech getDbUnitsPerMicron]
set master [[ord::get_db] findMaster ipred]
if {$master eq "NULL"} {
  fail "no macro ipred in $handoff/ipred.lef"
}
if {[get_lib_cells -quiet ipred_$corner/ipred] eq ""} {
  fail "no cell ipred in library ipred_$corner of $handoff/ipred_$corner.lib"
}
stop_on_failures

# size and class
set width [$master getWidth]
set height [$master getHeight]
record size [format "%.3f x %.3f" [expr {double($width) / $micron}] [expr {double($height) / $micron}]] um
record class [$master getType]
if {[$master getType] ne "BLOCK"} {
  fail "class [$master getType], not BLOCK"
}

# no shape of the abstract above M7, the top layer of the kit
set top_layer [$tech findLayer M7]
proc check_layer {layer what} {
  global top_layer
  if {[$layer getNumber] > [$top_layer getNumber]} {
    fail "$what on [$layer getName], above M7"
  }
}

# signal pins by edge and layer, supply shapes by layer
set lef_pins {}
array set supply_shapes {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {![llength $boxes]} {
    fail "pin $name has no shape"
    continue
  }
  foreach box $boxes {
    check_layer [$box getTechLayer] "pin $name"
  }
  if {$type in {POWER GROUND}} {
    foreach box $boxes {
      set layer [[$box getTechLayer] getName]
      if {![info exists supply_shapes($name,$layer)]} {
        set supply_shapes($name,$layer) 0
      }
      incr supply_shapes($name,$layer)
    }
    set supply_type($name) $type
    continue
  }
  lappend lef_pins $name
  set bounds [$mterm getBBox]
  if {[$bounds yMax] == $height} {
    set edge north
  } elseif {[$bounds yMin] == 0} {
    set edge south
  } elseif {[$bounds xMax] == $width} {
    set edge east
  } elseif {[$bounds xMin] == 0} {
    set edge west
  } else {
    set edge inside
  }
  set key "$edge [[[lindex $boxes 0] getTechLayer] getName]"
  if {![info exists edge_pins($key)]} {
    set edge_pins($key) 0
  }
  incr edge_pins($key)
}
record pins lef [llength $lef_pins]
foreach edge {north south east west inside} {
  foreach key [lsort [array names edge_pins "$edge *"]] {
    record pins $key $edge_pins($key)
  }
}
if {[llength [array names edge_pins "inside *"]]} {
  fail "signal pins off the outline"
}

# pins of the abstract against the model
set liberty_pins {}
foreach pin [get_lib_pins ipred_$corner/ipred/*] {
  lappend liberty_pins [get_name $pin]
}
set lef_only {}
foreach pin $lef_pins {
  if {$pin ni $liberty_pins} {
    lappend lef_only $pin
  }
}
set liberty_only {}
foreach pin $liberty_pins {
  if {$pin ni $lef_pins} {
    lappend liberty_only $pin
  }
}
record pins liberty [llength $liberty_pins]
record pins lef only [llength $lef_only]
record pins liberty only [llength $liberty_only]
if {[llength $lef_only]} {
  fail "pins in the LEF only: [join [lrange $lef_only 0 9]]"
}
if {[llength $liberty_only]} {
  fail "pins in the Liberty only: [join [lrange $liberty_only 0 9]]"
}
foreach pin {clk recon_data[0] recon_valid pred_data[0] pred_valid} {
  if {$pin ni $lef_pins || $pin ni $liberty_pins} {
    fail "pin $pin missing"
  }
}

# obstructions, each routing layer up to M7 covered whole
array set covered {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  check_layer $layer obstruction
  set name [$layer getName]
  set whole [expr {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height}]
  if {![info exists covered($name)]} {
    set covered($name) 0
  }
  set covered($name) [expr {$covered($name) || $whole}]
}
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {[info exists covered($name)]} {
    record obstruction $name [expr {$covered($name) ? "whole" : "part"}]
  }
}
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  if {![info exists covered($name)] || !$covered($name)} {
    fail "obstruction on $name does not cover the outline"
  }
}

# supply pins and their straps
foreach {name type} {VDD POWER VSS GROUND} {
  if {![info exists supply_type($name)]} {
    fail "supply pin $name missing"
    continue
  }
  if {$supply_type($name) ne $type} {
    fail "supply pin $name is $supply_type($name), not $type"
  }
  foreach key [lsort [array names supply_shapes "$name,*"]] {
    record supply $name [lindex [split $key ,] 1] $supply_shapes($key)
  }
  if {![info exists supply_shapes($name,M7)]} {
    fail "supply pin $name has no M7 shape"
  }
}
stop_on_failures

# parent with the block and four registers
read_verilog $::env(PARENT_NETLIST)
link_design parent

initialize_floorplan -die_area {0 0 400 300} -core_area {10 10 390 290} -site asap7sc7p5t
source $kit/make_tracks.tcl

set block [ord::get_db_block]
set block_x 40
set block_y 40
place_macro -macro_name u_ipred -location [list $block_x $block_y] -orientation R0 -exact
[$block findInst u_ipred] setPlacementStatus FIRM

# registers 5 um east of the block, level with their pins, then legalized
set east [expr {$block_x + double($width) / $micron + 5}]
foreach {register pin} {recon_data0_reg recon_data[0] recon_valid_reg recon_valid pred_data0_reg pred_data[0] pred_valid_reg pred_valid} {
  set bounds [[$master findMTerm $pin] getBBox]
  set y [expr {$block_y + double([$bounds yMin]) / $micron}]
  place_inst -name $register -location [list $east $y]
}
detailed_placement
place_pins -hor_layers M4 -ver_layers M5

source $kit/setRC.tcl
estimate_parasitics -placement

# the part's core clock with 3 % of it for setup, rounded up to 0.1 ps as in the block's constraints
set period $::env(CORE_PERIOD)
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup [expr {ceil(0.3 * $period) / 10.0}] [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# worst slack to a block input or through a block output
proc record_slack {check direction pin} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set where [expr {$direction eq "in" ? "-to" : "-through"}]
  set paths [find_timing_paths -path_delay $delay $where [get_pins u_ipred/$pin]]
  if {![llength $paths]} {
    fail "no $check path $direction $pin"
    return
  }
  set slack [get_property [lindex $paths 0] slack]
  if {![string is double -strict $slack]} {
    fail "$check slack $direction $pin is $slack"
    return
  }
  record $check $direction $pin [format "%+.1f" $slack] ps
  if {$slack < 0} {
    fail "$check slack $direction $pin is negative"
  }
}

foreach check {setup hold} {
  foreach pin {recon_data[0] recon_valid} {
    record_slack $check in $pin
  }
  foreach pin {pred_data[0] pred_valid} {
    record_slack $check out $pin
  }
}
stop_on_failures

record pass
close $report
