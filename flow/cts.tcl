set input 2_place.odb
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/modes.tcl

# the trunks are routed on m5, so the tree is sized for its resistance and not the platform's estimate
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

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

# Each bank's clock gate moves up its own branch of the tree, from its leaf net to the first net that arrives at
# least as early as the gate needs for the bank pin to be 90 ps ahead of the registers' mean at ss, and at most to
# the level below the root. The bank to
# register paths start behind the macro's 343 ps clock to output and gain that time, the register to bank paths,
# which keep over 300 ps, give it, and hold at the bank pins gains it.
set bank_advance 90.0
set register_arrivals {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "fakeram_256x64"} {
    lappend register_arrivals [get_property $pin arrival_max_rise]
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set bank_gates [get_cells u_edge_store.u_*_bank*.u_clock_gate.u_icg]
if {[llength $bank_gates] != 8} {
  error "expected 8 bank clock gates, found [llength $bank_gates]"
}
foreach gate $bank_gates {
  set name [get_full_name $gate]
  set bank [string map {u_clock_gate.u_icg u_ram} $name]
  set bank_arrival [get_property [get_pins $bank/clk] arrival_max_rise]
  set gate_arrival [get_property [get_pins $name/CLK] arrival_max_rise]
  set wanted [expr {$gate_arrival - ($bank_arrival - ($register_mean - $bank_advance))}]

  # up the branch through the tree's buffers, never past the root buffer's output
  set net [[[sta::sta_to_db_inst $gate] findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      error "$name: its branch leaves the tree at [$net getName] before [format %.1f $wanted] ps"
    }
    set arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
    if {$arrival <= $wanted + 5.0} {
      break
    }
    # the root buffer's net drives the whole tree, so a long wire to a bank gate there would delay every register
    set input [[[$driver getInst] findITerm A] getNet]
    set above [$input getFirstOutput]
    if {$above eq "NULL" || ![string match clkbuf_* [[$above getInst] getName]] || [[$above getInst] getName] eq "clkbuf_0_clk"} {
      break
    }
    set net $input
  }
  [[sta::sta_to_db_inst $gate] findITerm CLK] connect $net
  puts [format "bank clock %s: %.1f ps at ss, %+.1f ps from the registers' mean, gate moved to %s (%.1f ps, wanted %.1f ps)" \
    $bank $bank_arrival [expr {$bank_arrival - $register_mean}] [$net getName] $arrival $wanted]
}
estimate_parasitics -placement

source [file dirname [info script]]/clock_report.tcl
source [file dirname [info script]]/timing_summary.tcl

write_db $pnr/3_1_cts.odb
