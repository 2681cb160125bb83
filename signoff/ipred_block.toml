[files]
synth = "$synth"
def = "$layout.def"
gds = "$layout.gds"

[[macro]]
name = "fakeram_256x64"

[platform]
lef = ["build/kit/asap7_tech_7m.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

# reserved record bits and the recon tag
[[allow]]
what = "unread_input"
names = ["mode_data[0]", "mode_data[1]", "mode_data[2]", "mode_data[3]", "mode_data[4]", "mode_data[5]", "mode_data[6]", "mode_data[7]", "mode_data[8]", "mode_data[9]", "mode_data[10]", "mode_data[11]", "mode_data[12]", "mode_data[13]", "mode_data[14]", "mode_data[15]", "mode_data[16]", "mode_data[17]", "recon_data[80]", "recon_data[81]", "recon_data[82]", "recon_data[83]", "recon_data[84]", "recon_data[85]", "recon_data[86]", "recon_data[87]", "recon_data[88]", "recon_data[89]", "recon_data[90]", "recon_data[91]", "recon_data[92]", "recon_data[93]", "recon_data[94]", "recon_data[95]"]
reason = "record bits 17:0 are reserved and ignored; a recon beat's position follows from its order, so its tag is not read"

# the mode fifo's pointers, one bit changing per step
[[crossing]]
scheme = "synchroniser"
from = ["u_mode_fifo.read_gray", "u_mode_fifo.write_gray"]
gated_by = ["fifo_read_open"]
reason = "Gray-coded FIFO pointers, each bit through a two-flop synchronizer into the other side; the read side's synchronizers are cleared by that side's reset register, fifo_read_open, which is clocked by clk like them"

# fifo words, read only under the synchronized write pointer
[[crossing]]
scheme = "qualified"
from = ["u_mode_fifo.g_entry[*].word"]
to = ["u_front_end.record"]
reason = "an entry is written before the write pointer moves past it and read only once the synchronized pointer shows it"

# asynchronous resets into their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "ed_rst_n"]
modes = ["func"]
reason = "asserted at once and released through a two-flop reset synchronizer in each domain"

# each fifo side's reset state into the other side
[[crossing]]
scheme = "reset"
from = ["fifo_read_open", "u_fifo_write_reset_sync.stage2"]
gated_by = ["fifo_read_open"]
modes = ["func"]
reason = "the reset state of each FIFO side reaches the other side through a two-flop synchronizer, which holds mode_ready low and counts no entry until both are out of reset; the read side's state is a register that also stays low after an entropy-decoder reset until the kept blocks are complete"

# scan muxes and chains are added in the layout; functional mode holds them off
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
