set input 1_2_macros.odb
source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $micron}]
set die_height [expr {double([$die yMax]) / $micron}]

proc bus {name low high} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# evenly spaced pins along one edge, from start to end in microns
proc spread {pins edge start end} {
  global die_width die_height
  set layer [expr {$edge in {north south} ? "M5" : "M4"}]
  set step [expr {($end - $start) / [llength $pins]}]
  set position [expr {$start + $step / 2}]
  foreach pin $pins {
    switch $edge {
      north { set location [list $position $die_height] }
      south { set location [list $position 0] }
      east  { set location [list $die_width $position] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# channel edges and east end of the north macro row
set row_end 0
foreach inst [$block getInsts] {
  if {![regexp {above_bank([0-3])} [$inst getName] -> index]} continue
  set box [$inst getBBox]
  set edge($index,west) [expr {double([$box xMin]) / $micron}]
  set edge($index,east) [expr {double([$box xMax]) / $micron}]
  set row_end [expr {max($row_end, $edge($index,east))}]
}

# north edge: fill over the two channels, clocks and resets, the mode stream in the north-east
spread [concat fill_valid [bus fill_data 0 79]] north $edge(0,east) $edge(1,west)
spread [concat [bus fill_data 80 159] fill_ready] north $edge(2,east) $edge(3,west)
set mode_start [expr {0.7 * $die_width}]
spread {clk rst_n} north [expr {$row_end + 4}] [expr {$mode_start - 4}]
spread [concat ed_clk ed_rst_n mode_valid [bus mode_data 0 63] mode_ready] north $mode_start [expr {$die_width - 4}]

# east edge from the north: handshakes, each sample's recon and pred bits side by side, the tags
set east_pins {recon_valid recon_ready pred_valid pred_ready}
for {set sample 0} {$sample < 8} {incr sample} {
  set low [expr {10 * $sample}]
  lappend east_pins {*}[bus recon_data $low [expr {$low + 9}]] {*}[bus pred_data $low [expr {$low + 9}]]
}
lappend east_pins {*}[bus recon_data 80 95] {*}[bus pred_data 80 95]
spread [lreverse $east_pins] east 4 [expr {$die_height - 4}]

# south edge: scan, each chain's input beside its output
set south_pins {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend south_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
  if {$chain == 7} {
    lappend south_pins scan_en test_mode
  }
}
spread $south_pins south 4 [expr {$die_width - 4}]

# every signal pin placed
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    incr unplaced
    puts "unplaced pin [$bterm getName]"
  }
}
puts "pins [llength [$block getBTerms]], unplaced $unplaced"

write_db $pnr/1_3_pins.odb
