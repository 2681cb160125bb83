source [file dirname [info script]]/setup.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# area of the synthesized cells and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# core at 56 % of the cells and macros of the RTL frozen at 2f07da7, die 1.4 wide to 1 high. The
# outline stays fixed from the freeze on, so later RTL changes move the utilization instead.
set frozen_area 11845.4
set utilization 0.56
set aspect 1.4
set margin 2.16
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite asap7sc7p5t]
  if {$found ne "NULL"} {
    set site $found
  }
}
set row_height [expr {double([$site getHeight]) / $micron}]
set site_width [expr {double([$site getWidth]) / $micron}]

# the die height solves (aspect h - 2 margin) (h - 2 margin) = core area
set core_target [expr {$frozen_area / $utilization}]
set b [expr {-2.0 * $margin * ($aspect + 1)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4 * $aspect * $c)) / (2 * $aspect)}]
set core_height [expr {round(($die_height - 2 * $margin) / $row_height) * $row_height}]
set core_width [expr {round(($aspect * $die_height - 2 * $margin) / $site_width) * $site_width}]
set frozen_die [expr {($core_width + 2 * $margin) * ($core_height + 2 * $margin)}]

# a part with an area limit takes the largest die of the same aspect within it, rounded down to whole rows
# and sites
if {$outline_rule eq "area_limit"} {
  set handle [open $area_limit_file]
  set limits [read $handle]
  close $handle
  if {![regexp {figure\s*=\s*"die_area_um2"\s*\nmax\s*=\s*([0-9.]+)} $limits -> area_limit]} {
    error "no die_area_um2 goal in $area_limit_file"
  }
  set die_height [expr {sqrt($area_limit / $aspect)}]
  set core_height [expr {floor(($die_height - 2 * $margin) / $row_height + 1e-9) * $row_height}]
  set core_width [expr {floor(($aspect * $die_height - 2 * $margin) / $site_width + 1e-9) * $site_width}]
  puts [format "area limit %.1f um2, %.1f %% of the frozen die of %.1f um2" $area_limit \
    [expr {100.0 * $area_limit / $frozen_die}] $frozen_die]
} elseif {$outline_rule ne "utilization"} {
  error "unknown outline rule $outline_rule"
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $kit/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

puts [format "cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "die %.3f x %.3f um, aspect %.3f, area %.1f um2" $die_width $die_height [expr {$die_width / $die_height}] \
  [expr {$die_width * $die_height}]]
puts [format "core %.3f x %.3f um, utilization %.2f %%, frozen cells and macros %.2f %%" $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {100.0 * $frozen_area / ($core_width * $core_height)}]]

write_db $pnr/1_1_floorplan.odb
