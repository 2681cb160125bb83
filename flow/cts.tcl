set input 2_place.odb
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/modes.tcl

# the trunks are routed on m5, so the tree is sized for its resistance and not the platform's estimate
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

set bank_gates [get_cells u_edge_store.u_*_bank*.u_clock_gate.u_icg]
if {[llength $bank_gates] != 8} {
  error "expected 8 bank clock gates, found [llength $bank_gates]"
}

unset_dont_use $slvt_cells
if {[llength $cts_dont_use]} {
  set_dont_use $cts_dont_use
}
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew {*}$cts_options
set_dont_use $slvt_cells

# bank gates on branches of their own from the clock port, one buffer for each bank row, so that the banks are
# clocked well ahead of the registers and their inputs need no hold buffers; the tree has sized each gate for its
# bank, and the buffers that fed only a bank gate go
if {$bank_clock_source eq "port"} {
  set port_net [[$block findBTerm clk] getNet]
  set rows [dict create]
  foreach gate $bank_gates {
    regexp {u_(above|left)_bank} [get_full_name $gate] -> row
    dict lappend rows $row [sta::sta_to_db_inst $gate]
  }
  set removed 0
  dict for {row gates} $rows {
    set xs {}
    set ys {}
    foreach gate $gates {
      lappend xs [lindex [$gate getLocation] 0]
      lappend ys [lindex [$gate getLocation] 1]
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $bank_clock_buffer] clkbuf_bank_$row]
    set net [odb::dbNet_create $block clknet_bank_$row]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $buffer setPlacementStatus PLACED
    foreach gate $gates {
      set old [[$gate findITerm CLK] getNet]
      [$gate findITerm CLK] connect $net
      while {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        set driver [[lindex [$old getITerms] 0] getInst]
        if {![string match clkbuf_* [$driver getName]]} {
          break
        }
        set above [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
        incr removed
        set old $above
      }
    }
  }
  global_connect
  puts "bank clock branches from the port, $removed tree buffers left without loads removed"
}
detailed_placement
check_placement

# a routing rule of its own for every clock net, where the settings give one
if {[llength $clock_net_spacing]} {
  create_ndr -name clock_spacing -spacing $clock_net_spacing
  assign_ndr -ndr clock_spacing -all_clocks
}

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
foreach gate [expr {$bank_clock_source eq "tree" ? $bank_gates : {}}] {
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
