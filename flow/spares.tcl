set input 2_1_gplace.odb
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/modes.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reports $pnr/reports
file mkdir $reports

proc um {value} {
  global micron
  return [expr {double($value) / $micron}]
}

proc dbu {value} {
  global micron
  return [expr {round($value * $micron)}]
}

# contents of one group
set mix {}
set handle [open [file dirname [info script]]/spare_cells.txt]
gets $handle
while {[gets $handle line] >= 0} {
  lassign $line function cell count
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "spare cell $cell not found"
  }
  lappend mix [list $function $master $count]
}
close $handle

# timing of the legal placement without spares
detailed_placement
estimate_parasitics -placement
puts "spares before insertion"
source [file dirname [info script]]/timing_summary.tcl

# keep-outs: the banks with their 2 um halo
# the pin channels stay open, because the buffers on the banks' pins are logic that a fix can reach too
set halo [dbu 2.0]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

proc free {x y} {
  global keepouts rows
  return [expr {![inside $x $y $keepouts] && [inside $x $y $rows]}]
}

# A group every 17.5 um in each direction leaves no cell more than 17.5 um of Manhattan wire from one, which a fix's
# detour to the spare and back costs about 20 ps at SS with x2 drivers.
# Where fixes are likeliest a second grid at the corners of the first halves that distance.
set pitch 17.5
set columns [expr {int(ceil([um [$core dx]] / $pitch))}]
set lines [expr {int(ceil([um [$core dy]] / $pitch))}]
set step_x [expr {double([$core dx]) / $columns}]
set step_y [expr {double([$core dy]) / $lines}]

# boxes of the middle 80 % of each unit's registers
set dense_units {
  classifier    {u_datapath.u_classifier.*}
  front_end     {u_front_end.* u_mode_fifo.*}
  coefficients  {u_datapath.u_coefficients.*}
  lane_control  {u_datapath.u_sequencer.* u_datapath.stage*_tag*}
}

proc percentile {sorted fraction} {
  return [lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]]
}

set dense_boxes {}
foreach {unit patterns} $dense_units {
  set xs {}
  set ys {}
  foreach pattern $patterns {
    set cells [get_cells -quiet $pattern]
    if {![llength $cells]} {
      error "no registers of $unit match $pattern"
    }
    foreach cell $cells {
      set box [[sta::sta_to_db_inst $cell] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set box [list [percentile $xs 0.1] [percentile $ys 0.1] [percentile $xs 0.9] [percentile $ys 0.9]]
  lappend dense_boxes $box
  puts [format "spares dense %-13s %7.2f %7.2f %7.2f %7.2f" $unit {*}[lmap value $box {um $value}]]
}

# A site that falls on a keep-out moves to the nearest free point of its own square, or is dropped when the
# whole square is taken.
proc snap {x y span} {
  if {[free $x $y]} {
    return [list $x $y]
  }
  set step [dbu 0.54]
  set best {}
  set best_distance {}
  for {set dx [expr {-$span}]} {$dx <= $span} {incr dx $step} {
    for {set dy [expr {-$span}]} {$dy <= $span} {incr dy $step} {
      set distance [expr {abs($dx) + abs($dy)}]
      if {($best_distance eq "" || $distance < $best_distance) && [free [expr {$x + $dx}] [expr {$y + $dy}]]} {
        set best [list [expr {$x + $dx}] [expr {$y + $dy}]]
        set best_distance $distance
      }
    }
  }
  return $best
}

# sites of two squares beside a bank can snap to the same point of its halo or channel, so a site within half a
# square of one already taken is dropped
set half [expr {round(min($step_x, $step_y) / 2)}]
set sites {}
proc take {kind x y} {
  global sites half
  set site [snap $x $y $half]
  if {![llength $site]} return
  lassign $site x y
  foreach taken $sites {
    if {abs([lindex $taken 1] - $x) + abs([lindex $taken 2] - $y) < $half} return
  }
  lappend sites [list $kind $x $y]
}

for {set j 0} {$j < $lines} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    take base [expr {round([$core xMin] + ($i + 0.5) * $step_x)}] [expr {round([$core yMin] + ($j + 0.5) * $step_y)}]
  }
}
for {set j 1} {$j < $lines} {incr j} {
  for {set i 1} {$i < $columns} {incr i} {
    set x [expr {round([$core xMin] + $i * $step_x)}]
    set y [expr {round([$core yMin] + $j * $step_y)}]
    if {[inside $x $y $dense_boxes]} {
      take dense $x $y
    }
  }
}

# a box narrower than a square can miss every corner, so each box's centre is a site as well
foreach box $dense_boxes {
  lassign $box x0 y0 x1 y1
  take dense [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

# cell area in bins of ten rows square, from the legal placement
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bin [expr {10 * $row_height}]
array set used {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set key [expr {([$box xMin] - [$core xMin]) / $bin}],[expr {([$box yMin] - [$core yMin]) / $bin}]
  set used($key) [expr {[info exists used($key)] ? $used($key) + [$box getDX] * [$box getDY] : [$box getDX] * [$box getDY]}]
}

# the emptiest free bin of the 3 x 3 around a site; a bin that takes a group counts as full from then on
proc room {x y} {
  global core bin used
  set column [expr {($x - [$core xMin]) / $bin}]
  set line [expr {($y - [$core yMin]) / $bin}]
  set best {}
  set least {}
  for {set i [expr {$column - 1}]} {$i <= $column + 1} {incr i} {
    for {set j [expr {$line - 1}]} {$j <= $line + 1} {incr j} {
      set x0 [expr {[$core xMin] + $i * $bin}]
      set y0 [expr {[$core yMin] + $j * $bin}]
      if {![free $x0 $y0] || ![free [expr {$x0 + $bin - 1}] [expr {$y0 + $bin - 1}]]} continue
      set area [expr {[info exists used($i,$j)] ? $used($i,$j) : 0}]
      if {$least eq "" || $area < $least} {
        set least $area
        set best [list $i $j $x0 $y0]
      }
    }
  }
  if {[llength $best]} {
    set used([lindex $best 0],[lindex $best 1]) [expr {$bin * $bin}]
  }
  return [lrange $best 2 3]
}

# cells, tie and clock of each group; gates and ties are dont_touch, flops stay free for the tree builder
set clock_net [[$block findBTerm clk] getNet]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set report [open $reports/2_2_spares.rpt w]
puts $report "group kind x y cells area"
set group 0
set total_cells 0
set total_area 0
foreach site $sites {
  lassign $site kind x y
  set corner [room $x $y]
  if {![llength $corner]} {
    lassign [list $x $y] x0 y0
  } else {
    lassign $corner x0 y0
  }
  set prefix [format spare_g%02d $group]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
  set cells {}
  foreach entry $mix {
    lassign $entry function master count
    for {set k 0} {$k < $count} {incr k} {
      set name ${prefix}_${function}_[llength [lsearch -all -glob $cells ${prefix}_${function}_*]]
      set inst [odb::dbInst_create $block $master $name]
      lappend cells $name
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "OUTPUT"} {
          if {$function eq "tie_low"} {
            $iterm connect $tie_net
          }
        } elseif {[$mterm getSigType] eq "CLOCK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $tie_net
        }
      }
      if {$function ne "flop"} {
        $inst setDoNotTouch 1
      }
    }
  }
  $tie_net setDoNotTouch 1

  # packed in rows from the bin's corner, then legalized with the rest
  set x1 [expr {$x0 + $bin}]
  set cx $x0
  set cy $y0
  set area 0
  foreach name $cells {
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    if {$cx + $width > $x1 && $cx > $x0} {
      set cx $x0
      incr cy $row_height
    }
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    incr cx [expr {int(ceil(double($width) / $site_width)) * $site_width}]
    set area [expr {$area + [um $width] * [um [[$inst getMaster] getHeight]]}]
  }
  puts $report [format "%s %s %.2f %.2f %d %.3f" $prefix $kind [um $x] [um $y] [llength $cells] $area]
  incr total_cells [llength $cells]
  set total_area [expr {$total_area + $area}]
  incr group
}
close $report
global_connect

set base [llength [lsearch -all -index 0 $sites base]]
puts [format "spares %d groups (%d base, %d dense), %d cells, %.1f um2, grid %d x %d at %.2f x %.2f um" \
  $group $base [expr {$group - $base}] $total_cells $total_area $columns $lines [um $step_x] [um $step_y]]

# timing of the legal placement with the spares
detailed_placement
check_placement
estimate_parasitics -placement
puts "spares after insertion"
source [file dirname [info script]]/timing_summary.tcl

write_db $pnr/2_2_spares.odb
