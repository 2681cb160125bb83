set input 2_2_spares.odb
source [file dirname [info script]]/setup.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set start [clock milliseconds]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock port behind a flop, through clock gates and buffers
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      break
    }
    set cell [$source getInst]
    switch -regexp -- [[$cell getMaster] getName] {
      {^ICG} { set net [[$cell findITerm CLK] getNet] }
      {^BUF} { set net [[$cell findITerm A] getNet] }
      default { break }
    }
  }
  error "no clock port found behind [$inst getName]"
}

# scan flops by clock domain
# spare flops stay out of the chains until a fix uses them
set domains {clk {} ed_clk {}}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]] || [string match *reset_sync* [$inst getName]]
      || [string match spare_* [$inst getName]]} continue
  if {![$inst isPlaced]} {
    error "scan flop [$inst getName] is not placed"
  }
  set port [clock_port $inst]
  if {![dict exists $domains $port]} {
    error "scan flop [$inst getName] is clocked from $port"
  }
  dict lappend domains $port $inst
}

# a synchronizer keeps its second stage right behind its first stage in the chain, which leaves the first stage no other load
set partner [dict create]
foreach {port flops} $domains {
  foreach inst $flops {
    if {![regexp {_sync\.stage1} [$inst getName]]} continue
    set next [$block findInst [string map {stage1 stage2} [$inst getName]]]
    if {$next eq "NULL" || $next ni $flops} {
      error "synchronizer [$inst getName] has no second stage in its domain"
    }
    dict set partner $inst $next
  }
}
set followers [dict values $partner]

# chain items, single flops or synchronizer pairs
proc items {flops} {
  global partner followers
  set items {}
  foreach inst $flops {
    if {$inst in $followers} continue
    set members [list $inst]
    if {[dict exists $partner $inst]} {
      lappend members [dict get $partner $inst]
    }
    lappend items [list {*}[center $inst] $members]
  }
  return $items
}

proc weight {items} {
  set total 0
  foreach item $items {
    incr total [llength [lindex $item 2]]
  }
  return $total
}

# columns of equal flop count
proc split_columns {items parts} {
  set total [weight $items]
  set columns {}
  set column {}
  set count 0
  foreach item [lsort -integer -index 0 $items] {
    lappend column $item
    incr count [llength [lindex $item 2]]
    if {$count >= round(double([llength $columns] + 1) * $total / $parts)} {
      lappend columns $column
      set column {}
    }
  }
  if {[llength $column]} {
    lappend columns $column
  }
  return $columns
}

# bands alternate in direction and are sqrt(3 area / flops) high, which balances the run along a band against the zigzag across it
proc snake {items upward} {
  if {![llength $items]} {
    return {}
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set bottom [tcl::mathfunc::min {*}$ys]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $bottom)}]
  set band [expr {max(1, int(sqrt(3.0 * $width * $height / [llength $items])))}]
  set last [expr {$height / $band}]
  set keyed {}
  foreach item $items {
    set row [expr {([lindex $item 1] - $bottom) / $band}]
    if {!$upward} {
      set row [expr {$last - $row}]
    }
    set x [lindex $item 0]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $item]
  }
  set keyed [lsort -integer -index 1 $keyed]
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 2}]
}

# clock gate or port that drives a flop before the tree is built
proc clock_source {item} {
  set source [driver [[[lindex $item 2 0] findITerm CLK] getNet]]
  if {$source eq "NULL"} {
    return port
  }
  return [[$source getInst] getName]
}

# within each short stretch of the chain, flops of one clock gate are taken together: a step between two gated
# branches loses the derate on their unshared clock paths and needs hold buffers, as the interleaved fill entries showed
proc group_by_clock {items span} {
  set grouped {}
  for {set first 0} {$first < [llength $items]} {incr first $span} {
    set sources [dict create]
    foreach item [lrange $items $first [expr {$first + $span - 1}]] {
      dict lappend sources [clock_source $item] $item
    }
    dict for {source members} $sources {
      lappend grouped {*}$members
    }
  }
  return $grouped
}

# up the west half and down the east half, to start and end near the south pins
proc order {items} {
  lassign [split_columns $items 2] west east
  set ordered [group_by_clock [concat [snake $west 1] [snake $east 0]] 16]

  # the crossing check fails a chain that ends on a synchronizer first stage, and any stage1 flop is kept off the end
  set keep [expr {[llength $ordered] - 1}]
  while {$keep >= 0 && [string match *stage1* [[lindex $ordered $keep 2 end] getName]]} {
    incr keep -1
  }
  if {$keep < 0} {
    error "every item of a chain ends on a first stage"
  }
  set ordered [concat [lreplace $ordered $keep $keep] [list [lindex $ordered $keep]]]

  set flops {}
  foreach item $ordered {
    lappend flops {*}[lindex $item 2]
  }
  return $flops
}

set chains {}
foreach column [split_columns [items [dict get $domains clk]] 15] {
  lappend chains [list clk [order $column]]
}
lappend chains [list ed_clk [order [items [dict get $domains ed_clk]]]]
if {[llength $chains] != 16} {
  error "[llength $chains] chains instead of 16"
}

# old port drivers and dead ties
proc sweep {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {![regexp {^(TIE|BUF|INV)} [[$cell getMaster] getName]]} {
      error "[$cell getName] drives a scan output"
    }
    foreach pin [$cell getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $cell
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    sweep $input
  }
}

set test_mode [[$block findBTerm test_mode] getNet]
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set links 0
set wire 0
set report [open $pnr/scan_chains.txt w]
puts $report "chain clock length first last"

for {set chain 0} {$chain < 16} {incr chain} {
  lassign [lindex $chains $chain] clock flops
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # scan input, then flop to flop
  # every link inverts because SDFH has only QN, and a chain returns its data inverted once per flop
  set net [$scan_in getNet]
  lassign [pin_center $scan_in] x y
  foreach inst $flops {
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $net
    lassign [center $inst] next_x next_y
    set wire [expr {$wire + abs($next_x - $x) + abs($next_y - $y)}]
    lassign [list $next_x $next_y] x y
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_link_${chain}_[incr links]]
      $output connect $net
    }
  }

  lassign [pin_center $scan_out] next_x next_y
  set wire [expr {$wire + abs($next_x - $x) + abs($next_y - $y)}]

  # output gate on test_mode
  set port_net [$scan_out getNet]
  $scan_out disconnect
  sweep $port_net
  set port_net [odb::dbNet_create $block [$scan_out getName]]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block scan_out_net_$chain]
  }
  $scan_out connect $port_net
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  [$gate findITerm A] connect $test_mode
  [$gate findITerm B] connect $net
  [$gate findITerm Y] connect $port_net
  $gate setLocation {*}[[lindex $flops end] getLocation]
  $gate setPlacementStatus PLACED

  set first [string map {\\ {}} [[lindex $flops 0] getName]]
  set last [string map {\\ {}} [[lindex $flops end] getName]]
  puts $report "$chain $clock [llength $flops] $first $last"
  puts "chain $chain $clock [llength $flops] flops"
}
close $report
global_connect

# nothing left on the ground net
set tied 0
foreach iterm [[$block findNet VSS] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    incr tied
  }
}
if {$tied} {
  error "$tied scan inputs still on VSS"
}
puts [format "scan wire %.0f um before legalization, stitched in %.1f s" \
  [expr {double($wire) / $micron}] [expr {([clock milliseconds] - $start) / 1000.0}]]

# repair, held scan ports included
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement

# scan_en tree
proc fanout {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}
set nets [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set widest 0
set depth 0
while {[llength $nets]} {
  incr depth
  set next {}
  foreach net $nets {
    set widest [expr {max($widest, [fanout $net])}]
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
        incr buffers
        lappend next [[$cell findITerm Y] getNet]
      }
    }
  }
  set nets $next
}
puts "scan_en port fanout [fanout [[$block findBTerm scan_en] getNet]], $buffers buffers [expr {$depth - 1}] deep, largest fanout $widest"

write_db $pnr/2_place.odb
write_def $pnr/2_place.def
