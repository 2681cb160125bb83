# both clocks at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ed_clk -period 10000 [get_ports ed_clk]
set_clock_uncertainty -setup 300 [get_clocks {clk ed_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ed_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# every scan flop takes its scan input while shifting
set_case_analysis 1 [get_ports scan_en]
# test_mode opens scan_out for the whole test session
set_case_analysis 1 [get_ports test_mode]
# the tester holds the core reset released while shifting, so it does not clear the reset synchronizers
set_case_analysis 1 [get_ports rst_n]
# likewise for the entropy decoder reset
set_case_analysis 1 [get_ports ed_rst_n]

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

# ports on ed_clk: the mode stream, its reset and chain 15
set entropy_inputs [get_ports {mode_valid mode_data[*] ed_rst_n scan_in[15]}]
set entropy_outputs [get_ports {mode_ready scan_out[15]}]
set_input_delay {*}$entropy -max 3000 $entropy_inputs
set_input_delay {*}$entropy -min 0 $entropy_inputs
set_output_delay {*}$entropy -max 3000 $entropy_outputs
set_output_delay {*}$entropy -min 0 $entropy_outputs

# every other port on clk, chains 0 to 14 included
set core_inputs {rst_n fill_valid fill_data[*] recon_valid recon_data[*] pred_ready scan_en test_mode}
set core_outputs {fill_ready recon_ready pred_valid pred_data[*]}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_inputs "scan_in\[$chain\]"
  lappend core_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 3000 [get_ports $core_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_inputs]
set_output_delay {*}$core -max 3000 [get_ports $core_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_outputs]

# gray pointers, fifo words read under the synchronized pointer and the carried resets cross into clk through synchronizers, and the bound stays at one core period because the wiring does not change with the mode
set_max_delay 909 -ignore_clock_latency -from [get_clocks ed_clk] -to [get_clocks clk]
# the same crossing in the other direction, read pointer and core reset into ed_clk
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ed_clk]
# the clocks come from separate tester channels, so hold between them has no defined edge pair
set_false_path -hold -from [get_clocks ed_clk] -to [get_clocks clk]
# as above, for the crossing into ed_clk
set_false_path -hold -from [get_clocks clk] -to [get_clocks ed_clk]
