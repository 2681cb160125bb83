# core clock, 833 ps for the 1200 MHz grade; the 1.1 GHz grade is timed with CORE_PERIOD set to 909
set core_period 833
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
create_clock -name clk -period $core_period [get_ports clk]
# 3% of the period, rounded up to 0.1 ps
set_clock_uncertainty -setup [expr {ceil(0.3 * $core_period) / 10.0}] [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# entropy decoder clock, mode fifo write side
create_clock -name ed_clk -period 1667 [get_ports ed_clk]
set_clock_uncertainty -setup 50 [get_clocks ed_clk]
set_clock_uncertainty -hold 8 [get_clocks ed_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan is idle in functional mode, which also holds scan_out at zero
set_case_analysis 0 [get_ports scan_en]
# test_mode gates scan_out and only changes between test sessions
set_case_analysis 0 [get_ports test_mode]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the sram has a typical view only, so it takes the kit's own ss and ff scaling with the 5% variation stacked on it (scripts/sram_derates.py)
set_timing_derate -late 1.572 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.680 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.827 -cell_check [get_lib_cells */fakeram_256x64]
# a shorter hold requirement would be optimistic, so the hold check grows by the kit's largest hold scaling
set_timing_derate -early 1.567 -cell_check [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set entropy [at_mean_arrival ed_clk]

# reconstruction adder, east edge
set adder_inputs [get_ports {recon_valid recon_data[*] pred_ready}]
set adder_outputs [get_ports {recon_ready pred_valid pred_data[*]}]
set_input_delay {*}$core -max 320 $adder_inputs
set_input_delay {*}$core -min 0 $adder_inputs
set_output_delay {*}$core -max 320 $adder_outputs
set_output_delay {*}$core -min 0 $adder_outputs

# line buffer fill, north edge
set_input_delay {*}$core -max 450 [get_ports {fill_valid fill_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {fill_valid fill_data[*]}]
set_output_delay {*}$core -max 450 [get_ports fill_ready]
set_output_delay {*}$core -min 0 [get_ports fill_ready]

# mode stream, north edge
set_input_delay {*}$entropy -max 750 [get_ports {mode_valid mode_data[*]}]
set_input_delay {*}$entropy -min 0 [get_ports {mode_valid mode_data[*]}]
set_output_delay {*}$entropy -max 750 [get_ports mode_ready]
set_output_delay {*}$entropy -min 0 [get_ports mode_ready]

# scan ports, south edge; chains 0 to 14 run on clk and chain 15 on ed_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core 0 [get_ports $core_scan_in]
set_input_delay {*}$entropy 0 [get_ports {scan_in[15]}]
set_output_delay {*}$core -max [expr {ceil(3.0 * $core_period) / 10.0}] [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_output_delay {*}$entropy -max 500.1 [get_ports {scan_out[15]}]
set_output_delay {*}$entropy -min 0 [get_ports {scan_out[15]}]
# scan_in reaches only scan inputs, which scan_en deselects in this mode, so it has no budget here and a core period bounds it
set_max_delay $core_period -ignore_clock_latency -from [get_ports scan_in*]
# hold from scan_in is timed in the shift mode; here the equivalence proof with scan_en at 0 shows it reaches no register's function
set_false_path -hold -from [get_ports scan_in*]

# resets, north edge
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$entropy 0 [get_ports ed_rst_n]
# the resets are asynchronous and only reach the reset synchronizers, so a core period bounds their skew instead of a clock
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ed_rst_n}]
# hold at the synchronizers is not meaningful for an asynchronous source
set_false_path -hold -from [get_ports {rst_n ed_rst_n}]

# gray pointers, fifo words read under the synchronized pointer and the carried resets cross into clk through synchronizers, so one core period bounds them
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ed_clk] -to [get_clocks clk]
# the same crossing in the other direction, read pointer and core reset into ed_clk
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ed_clk]
# the clocks are asynchronous, so hold between them has no defined edge pair
set_false_path -hold -from [get_clocks ed_clk] -to [get_clocks clk]
# as above, for the crossing into ed_clk
set_false_path -hold -from [get_clocks clk] -to [get_clocks ed_clk]
