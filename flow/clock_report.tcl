# insertion delay and spread of each clock at the registers, and the banks apart, late at ss and early at ff, derates included
foreach clock {clk ed_clk} {
  foreach {corner property} {ss arrival_max_rise ff arrival_min_rise} {
    set arrivals {}
    set banks {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set arrival [get_property $pin $property]
      if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x64"} {
        lappend banks $arrival
      } else {
        lappend arrivals $arrival
      }
    }
    set first [tcl::mathfunc::min {*}$arrivals]
    set last [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "clock %s %s: %d registers, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps, largest distance from the mean %.1f ps" \
      $clock $corner [llength $arrivals] $first $last $mean [expr {$last - $first}] [expr {max($last - $mean, $mean - $first)}]]
    if {[llength $banks]} {
      puts [format "clock %s %s: banks %.1f to %.1f ps, %+.1f ps from the mean of the registers" $clock $corner \
        [tcl::mathfunc::min {*}$banks] [tcl::mathfunc::max {*}$banks] [expr {[tcl::mathop::+ {*}$banks] / [llength $banks] - $mean}]]
    }
  }
}
