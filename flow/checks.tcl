set input 2_place.odb
source [file dirname [info script]]/setup.tcl

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# constraints that match nothing, read again to catch the messages
set sdc $::env(CHECK_SDC)
tee -variable sdc_messages -quiet "read_sdc $sdc"
foreach line [split $sdc_messages "\n"] {
  if {[regexp {not found|does nothing} $line]} {
    fail "constraint: $line"
  }
}

# unconstrained endpoints, unclocked registers, loops
tee -variable setup_messages -quiet {check_setup -verbose}
foreach line [split $setup_messages "\n"] {
  if {[regexp {^Warning} $line]} {
    fail "timing setup: $line"
  }
}

# macros inside the core, on the grid, apart from each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[$block getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "macro [$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro [$inst getName] off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$first getName] < [$second getName] && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
puts "macros [llength $macros]"

# every supply pin on its net
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
      }
    }
  }
}
puts "unconnected supply pins $unconnected"
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "grid $net: $message"
  }
}

# legal placement of every cell
if {[catch {check_placement} message]} {
  fail "placement: $message"
}

puts "checks failed $failures"
if {$failures} {
  exit 1
}
