set input 2_place.odb
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/modes.tcl

# the trunks are routed on m5, so the tree is sized for its resistance and not the platform's estimate
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# the banks' clock gates leave the tree while it is built, and are hung on it earlier afterwards
set bank_gates {}
foreach gate [get_cells u_edge_store.*.u_clock_gate.u_icg] {
  set inst [sta::sta_to_db_inst $gate]
  [$inst findITerm CLK] disconnect
  lappend bank_gates $inst
}
puts "bank clock gates off the tree: [llength $bank_gates]"

# slvt buffers keep the insertion delay short, and with it the share that the derates take
unset_dont_use $slvt_cells
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -max_skew 40
set_dont_use $slvt_cells
detailed_placement
check_placement

# port delays follow the mean arrival once the clocks are propagated
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
estimate_parasitics -placement

# Each bank's gate goes on the nearest tree net that arrives about 90 ps ahead of the registers at ss, less the
# gate's own delay. The bank to register paths start behind the macro's 343 ps clock to output and gain that time,
# and the register to bank paths, which keep over 300 ps, give it; hold at the bank pins gains it too.
set bank_advance 90.0
set bank_gate_delay 40.0
set register_arrivals {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "fakeram_256x64"} {
    lappend register_arrivals [get_property $pin arrival_max_rise]
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set wanted [expr {$register_mean - $bank_advance - $bank_gate_delay}]
set taps {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set output [$inst findITerm Y]
    set net [$output getNet]
    # only the free tree of clk: a gated branch's net carries its gate's name, and ed_clk's end in _ed_clk
    if {$net ne "NULL" && [string match *_clk [$net getName]] && ![string match *_ed_clk [$net getName]]} {
      set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
      if {abs($arrival - $wanted) <= 20.0} {
        lappend taps [list $net {*}[$inst getLocation]]
      }
    }
  }
}
if {[llength $taps] == 0} {
  error "no tree net within 20 ps of [format %.1f $wanted] ps for the bank clock gates"
}
foreach inst $bank_gates {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach tap $taps {
    lassign $tap net tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  [$inst findITerm CLK] connect $best
  puts [format "bank clock gate %s on %s, %.1f um away" [$inst getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
estimate_parasitics -placement

source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/timing_summary.tcl

write_db $pnr/3_1_cts.odb
