# func and shift constraints side by side, each at both corners, so that every step sees the shift paths too
set corner_libraries {ss {} ff {}}
foreach library [get_libs *] {
  set name [get_name $library]
  foreach corner {ss ff} {
    if {[string match *_[string toupper $corner]_* $name]} {
      dict lappend corner_libraries $corner $name
    }
  }
}

# the port budgets count from the register nearest the mean clock arrival, which is chosen when the
# constraints are read, so every script reads them again after read_spef
proc read_modes {} {
  read_sdc -mode func $::env(FUNC_SDC)
  read_sdc -mode shift $::env(SHIFT_SDC)
}

set_mode func
read_modes
foreach corner {ss ff} {
  define_scene shift_$corner -mode shift -liberty [concat [dict get $corner_libraries $corner] fakeram_256x64]
}
set_mode func

# nets held by case analysis get no repair of their own, so scan_en and test_mode are released for it and the constraints read again
proc repair_design_with_held_nets {} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  set_mode func
  repair_design
  read_modes
}
