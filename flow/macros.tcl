set input 1_1_floorplan.odb
source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $micron}]
set core_bottom [expr {double([$core yMin]) / $micron}]
set core_top [expr {double([$core yMax]) / $micron}]

# banks by group and index
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  if {![regexp {(above|left)_bank([0-3])} [$inst getName] -> group index]} {
    error "macro [$inst getName] is not a bank"
  }
  set bank($group,$index) $inst
}
if {[array size bank] != 8} {
  error "found [array size bank] of the 8 banks"
}
set master [$bank(above,0) getMaster]
set width [expr {double([$master getWidth]) / $micron}]
set height [expr {double([$master getHeight]) / $micron}]

# two pairs a row, each facing one pin channel
# a bank has all its pins on the west edge in R0, so the west bank of a pair is mirrored
set pitch 0.054
set channel [expr {round(12.0 / $pitch) * $pitch}]
set orientation {0 MY 1 R0 2 MY 3 R0}
# the two pairs stand apart by the wide-metal spacing of the banks' M4 obstructions
set pair_gap 0.072
set x $core_left
foreach index {0 1 2 3} {
  set bank_x($index) [expr {ceil($x / $pitch - 1e-6) * $pitch}]
  set x [expr {$bank_x($index) + $width + ($index % 2 ? $pair_gap : $channel)}]
}

# the north row sits on the M4 track grid, which the pins of R0 and MY share
set track [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $micron}]
set north_y [expr {floor(($core_top - $height) / $track) * $track}]
set south_y $core_bottom

foreach index {0 1 2 3} {
  foreach {group y} [list above $north_y left $south_y] {
    place_macro -macro_name [$bank($group,$index) getName] -location [list $bank_x($index) $y] \
      -orientation [dict get $orientation $index] -exact
    $bank($group,$index) setPlacementStatus FIRM
  }
}

# no rows within 2 um of a bank
set halo 2.0
cut_rows -halo_width_x $halo -halo_width_y $halo

# soft blockages keep logic out of the channels, which hold buffers may still use later
foreach index [expr {$channel_blockages ? {0 2} : {}}] {
  foreach group {above left} {
    set west [$bank($group,$index) getBBox]
    set east [$bank($group,[expr {$index + 1}]) getBBox]
    set blockage [odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
    $blockage setSoft
  }
}

foreach name [lsort [array names bank]] {
  set inst $bank($name)
  set box [$inst getBBox]
  puts [format "%-34s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}]]
}

write_db $pnr/1_2_macros.odb
