set platform $::env(PLATFORM_DIR)
set kit $::env(KIT_DIR)

read_lef $kit/asap7_tech_7m.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(SPARE_DEF)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# flops are the spares with a clock pin and go in highlight group 2 (cyan), all others in group 3 (magenta)
set gates 0
set flops 0
set groups {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_g([0-9]+)_} $name -> group]} continue
  set clocked 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  if {$clocked} {
    gui::highlight_inst $name 2
    incr flops
  } else {
    gui::highlight_inst $name 3
    incr gates
  }
  set box [$inst getBBox]
  dict lappend groups $group [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}
if {!($gates + $flops)} {
  error "no spare cells in $::env(SPARE_DEF)"
}

# group numbers above each group's cells
dict for {group points} $groups {
  set xs {}
  set ys {}
  foreach {x y} $points {
    lappend xs $x
    lappend ys $y
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {[tcl::mathfunc::max {*}$ys] + 1.0}]
  add_label -position [list $x $y] -anchor "bottom center" -color white -size 8 "g$group"
}
set legend [format "%d spare groups: %d gates in magenta, %d flops in cyan" [dict size $groups] $gates $flops]
puts "spare picture $legend"

# legend in a strip below the die, with routing and fill hidden so the spares show on the routed layout too
add_label -position {1.0 -3.0} -anchor "left center" -color white -size 10 $legend
save_image -area [list 0 -6 [expr {double([$die xMax]) / $micron}] [expr {double([$die yMax]) / $micron}]] -width 1000 \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list {Instances/Physical/Fill cell} false] \
  $::env(SPARE_PICTURE)
