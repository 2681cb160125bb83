set input 1_4_taps.odb
source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strap sizes, with an m7 pitch that divides the 40 um feed grid
set m5 {width 0.12 spacing 0.072 pitch 5.4 offset 2.7}
set m6 {width 0.288 spacing 2.952 pitch 6.48 offset 1.62}
set m7 {width 0.544 spacing 3.456 pitch 8.0 offset 2.0}

# core grid of rails, m5 straps and an m6 and m7 mesh
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M5 M6 M7} {
  set strap [set [string tolower $layer]]
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# v6 cuts at the default 34 nm break the 45 nm rule of the deck, so the m6 to m7 arrays get a wider pitch
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# m5 straps across the m4 rails of each bank
# the bank halo stays inside the row keep-out, so the rails next to a bank still reach a core strap
define_pdn_grid -name banks -macro -cells {fakeram_256x64} -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid banks -layer M5 -width [dict get $m5 width] -spacing [dict get $m5 spacing] \
  -pitch [dict get $m5 pitch] -offset [dict get $m5 offset]
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

# share of routing tracks taken by a pair of straps, counting the wide-metal spacing on both sides
foreach layer {M5 M6 M7} {
  set strap [set [string tolower $layer]]
  set tech_layer [$tech findLayer $layer]
  set track [expr {double([$tech_layer getPitch]) / $micron}]
  set wire [expr {double([$tech_layer getWidth]) / $micron}]
  set spacing [expr {double([$tech_layer getSpacing [expr {round([dict get $strap width] * $micron)}]]) / $micron}]
  set blocked [expr {int(ceil(([dict get $strap width] + 2 * $spacing + $wire) / $track - 1e-9))}]
  set share [expr {100.0 * 2 * $blocked * $track / [dict get $strap pitch]}]
  puts [format "%s straps %.3f um every %.2f um: %d tracks each, %.1f %% of tracks" \
    $layer [dict get $strap width] [dict get $strap pitch] $blocked $share]
}

# feed points on the m7 straps, 40 um apart both ways, from the first strap and 10 um above the core's foot, or
# centred on the core so that no edge is more than about 20 um from a row or column of them
set core [$block getCoreArea]
set pitch [expr {40 * $micron}]
set feed [open $pnr/feed_points.toml w]
foreach net {VDD VSS} {
  set columns {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      lappend columns [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set columns [lsort -integer -unique $columns]
  set first [lindex $columns 0]
  set bottom [expr {[$core yMin] + 10 * $micron}]
  if {$feed_origin eq "centre"} {
    set span [expr {(([$core dx] - 1) / $pitch) * $pitch}]
    set target [expr {[$core xMin] + ([$core dx] - $span) / 2}]
    foreach x $columns {
      if {abs($x - $target) < abs($first - $target)} {
        set first $x
      }
    }
    set bottom [expr {[$core yMin] + ([$core dy] - (([$core dy] - 1) / $pitch) * $pitch) / 2}]
    set bottom [expr {$bottom - $bottom % ($micron / 100)}]
  } elseif {$feed_origin ne "first"} {
    error "unknown feed origin $feed_origin"
  }
  set points {}
  foreach x $columns {
    if {$x < $first || ($x - $first) % $pitch} continue
    for {set y $bottom} {$y < [$core yMax]} {incr y $pitch} {
      lappend points [format {["M7", %.3f, %.3f]} [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    }
  }
  puts $feed "sources.$net = \[[join $points {, }]\]"
  puts "$net feed points [llength $points]"
}
close $feed

write_db $pnr/1_5_grid.odb
