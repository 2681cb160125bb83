kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram_256x64 = 2.0 }

# core clock and entropy-decoder clock, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.0273]

[[timing.clock]]
name = ["ed_clk"]
modes = ["func"]
period_ns = 1.667
uncertainty_ns = [0.008, 0.05]

# scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = ["clk", "ed_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# reconstructed samples in, east edge
[[timing.port]]
name = ["recon_*"]
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# predicted samples out, east edge
[[timing.port]]
name = ["pred_*"]
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# above-edge fill from the line buffer, north edge
[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# mode stream on the entropy-decoder clock, north edge
[[timing.port]]
name = ["mode_*"]
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# resets, scan and test ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# reconstruction loop and sustained 8x8 throughput, from the testbench
[[goal]]
figure = "bench_loop_cycles"
max = 13

[[goal]]
figure = "bench_cycles_8x8"
max = 21

# compact outline: at most 85% of the 1.1 GHz block's die, 1.4:1
[[goal]]
figure = "die_area_um2"
max = 19080

# power of the standard cells in the workload at TT, the SRAMs left out: 10% below release 4.0's
# 32.44 mW less about 20.2 mW in the SRAMs
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 11.0
