module parent (
  input          clk,
  input          rst_n,
  input          ed_clk,
  input          ed_rst_n,
  input          test_mode,
  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out,
  input          fill_valid,
  input  [159:0] fill_data,
  output         fill_ready,
  input          mode_valid,
  input  [63:0]  mode_data,
  output         mode_ready,
  input          recon_valid,
  input  [95:0]  recon_data,
  output         recon_ready,
  output         pred_valid,
  output [95:0]  pred_data,
  input          pred_ready
);

  wire recon_valid_q;
  wire recon_data0_q;
  wire pred_valid_d;
  wire pred_data0_d;

  // registers on the recon interface, into the block
  DFFHQNx1_ASAP7_75t_R recon_valid_reg (.CLK(clk), .D(recon_valid), .QN(recon_valid_q));
  DFFHQNx1_ASAP7_75t_R recon_data0_reg (.CLK(clk), .D(recon_data[0]), .QN(recon_data0_q));

  // registers on the pred interface, out of the block
  DFFHQNx1_ASAP7_75t_R pred_valid_reg (.CLK(clk), .D(pred_valid_d), .QN(pred_valid));
  DFFHQNx1_ASAP7_75t_R pred_data0_reg (.CLK(clk), .D(pred_data0_d), .QN(pred_data[0]));

  ipred u_ipred (
    .clk(clk),
    .rst_n(rst_n),
    .ed_clk(ed_clk),
    .ed_rst_n(ed_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .fill_valid(fill_valid),
    .fill_data(fill_data),
    .fill_ready(fill_ready),
    .mode_valid(mode_valid),
    .mode_data(mode_data),
    .mode_ready(mode_ready),
    .recon_valid(recon_valid_q),
    .recon_data({recon_data[95:1], recon_data0_q}),
    .recon_ready(recon_ready),
    .pred_valid(pred_valid_d),
    .pred_data({pred_data[95:1], pred_data0_d}),
    .pred_ready(pred_ready)
  );

endmodule
