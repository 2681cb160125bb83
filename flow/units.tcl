set platform $::env(PLATFORM_DIR)
set kit $::env(KIT_DIR)

read_lef $kit/asap7_tech_7m.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(UNITS_DEF)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# units by instance name, the first eight in the picture's highlight groups
# only registers and clock gates keep their hierarchical names, so a unit's logic gates are not counted
set units {
  front_end        {u_front_end.* u_mode_fifo.*}
  recon_input      {u_recon_buffer.*}
  store_write      {u_edge_store.u_recon_writer.* u_edge_store.u_fill.* u_edge_store.u_save.* u_edge_store.u_arbiter.*}
  gather           {u_edge_store.u_gather.*}
  shifter          {u_datapath.u_shifter.*}
  classifier       {u_datapath.u_classifier.*}
  lanes            {u_datapath.g_lane*}
  output_skid      {u_output_skid.*}
  store_setup      {u_edge_store.u_setup.*}
  datapath_control {u_datapath.u_sequencer.* u_datapath.u_dc_sum.* u_datapath.u_coefficients.*
                    u_datapath.stage* u_datapath.out_* u_datapath.u_*_clock_gate.*}
}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend units lane_$lane "u_datapath.g_lane?$lane?.*"
}

proc percentile {sorted fraction} {
  return [lindex $sorted [expr {int(round($fraction * ([llength $sorted] - 1)))}]]
}

set report [open $::env(UNITS_REPORT) w]
puts $report [format "die %.2f x %.2f um" [expr {double([$die dx]) / $micron}] [expr {double([$die dy]) / $micron}]]
puts $report [format "%-17s %6s %8s %8s   %-16s   %s" unit cells centre_x centre_y "middle 80% x" "middle 80% y"]

set failed {}
set members {}
foreach {unit patterns} $units {
  set insts {}
  foreach pattern $patterns {
    set cells [get_cells -quiet $pattern]
    if {![llength $cells]} {
      lappend failed "$unit ($pattern)"
    }
    foreach cell $cells {
      lappend insts [sta::sta_to_db_inst $cell]
    }
  }
  set insts [lsort -unique $insts]
  dict set members $unit $insts
  if {![llength $insts]} continue

  # median centre and the box of the middle 80 % in each direction
  set xs {}
  set ys {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  dict set centres $unit [list [percentile $xs 0.5] [percentile $ys 0.5]]
  puts $report [format "%-17s %6d %8.1f %8.1f   %6.1f to %6.1f   %6.1f to %6.1f" $unit [llength $insts] \
    [percentile $xs 0.5] [percentile $ys 0.5] \
    [percentile $xs 0.1] [percentile $xs 0.9] [percentile $ys 0.1] [percentile $ys 0.9]]
}

# bank rows
foreach group {above left} {
  set left_edge {}
  set right_edge {}
  set bottom_edge {}
  set top_edge {}
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match "u_edge_store.u_${group}_bank*" [$inst getName]]} continue
    set box [$inst getBBox]
    lappend left_edge [$box xMin]
    lappend right_edge [$box xMax]
    lappend bottom_edge [$box yMin]
    lappend top_edge [$box yMax]
    incr count
  }
  if {!$count} {
    lappend failed "$group banks"
    continue
  }
  puts $report [format "macros %-5s %d banks, x %.1f to %.1f, y %.1f to %.1f" $group $count \
    [expr {double([tcl::mathfunc::min {*}$left_edge]) / $micron}] [expr {double([tcl::mathfunc::max {*}$right_edge]) / $micron}] \
    [expr {double([tcl::mathfunc::min {*}$bottom_edge]) / $micron}] [expr {double([tcl::mathfunc::max {*}$top_edge]) / $micron}]]
}
close $report

if {[llength $failed]} {
  error "no cells for [join $failed {, }]"
}

# labels at the centres, moved down where they would overlap, and right-aligned near the east edge
set die_width [expr {double([$die xMax]) / $micron}]
set group 0
set taken {}
foreach unit [lrange [dict keys $units] 0 7] {
  foreach inst [dict get $members $unit] {
    gui::highlight_inst [$inst getName] $group
  }
  lassign [dict get $centres $unit] x y
  foreach position $taken {
    lassign $position other_x other_y
    if {abs($x - $other_x) < 25 && abs($y - $other_y) < 5} {
      set y [expr {$other_y - 5}]
    }
  }
  lappend taken [list $x $y]
  set anchor [expr {$x > 0.85 * $die_width ? "right center" : "center"}]
  add_label -position [list $x $y] -anchor $anchor -color white $unit
  incr group
}

save_image -area [list 0 0 $die_width [expr {double([$die yMax]) / $micron}]] -width 800 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(UNITS_PICTURE)
