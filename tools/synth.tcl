set platform $::env(PLATFORM_DIR)
set out $::env(SYN_DIR)
set_thread_count $::env(SYN_THREADS)

# slow corner, rvt first for the time unit, sram last
set libs {}
foreach vt $::env(SYN_VT) {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2\[12\]*.lib*]
  }
}
lappend libs $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $libs

read_lef $::env(KIT_LEF)
foreach vt $::env(SYN_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {SLVT SL RVT R LVT L} $vt]_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
flow_source $::env(KIT_RC)

# plain flops with a scan twin only; scan flops come from the swap after the floorplan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL*}

set_reset_inputs {rst_n ed_rst_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top ipred {*}$::env(SYN_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYN_SDC)

synthesize -stages $out/stages

write_netlist $out/ipred.v
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -group_path_count 10 > $out/paths.rpt

# cell count, area and threshold mix from the written netlist
set counts [dict create R 0 L 0 SL 0]
set area [dict create R 0.0 L 0.0 SL 0.0]
set macros 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    dict incr counts $vt
    dict set area $vt [expr {[dict get $area $vt] + [get_property $cell area]}]
  } elseif {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    incr macros
  }
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set cell_area [expr {[dict get $area R] + [dict get $area L] + [dict get $area SL]}]
set summary [open $out/summary.txt w]
puts $summary [format "standard cells %d" $cells]
puts $summary [format "standard cell area %.1f um2" $cell_area]
puts $summary [format "macros %d" $macros]
foreach vt {R L SL} {
  puts $summary [format "vt %-2s %6d cells %5.1f %%  %8.1f um2" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / max(1, $cells)}] [dict get $area $vt]]
}
close $summary
puts [read [set handle [open $out/summary.txt]]][close $handle]
