`timescale 1ns/1ps

module scan_shift_tb;

  localparam real HALF_PERIOD = 5.0;
  localparam int RESET_CYCLES = 8;

  logic clk = 1'b0;
  logic ed_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ed_rst_n = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic mode_ready;
  logic fill_ready;
  logic recon_ready;
  logic pred_valid;
  logic [95:0] pred_data;

  logic [15:0] pattern [];
  string pattern_file;
  string out_file;
  int cycles;
  int out;

  ipred dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ed_clk      (ed_clk),
    .ed_rst_n    (ed_rst_n),
    .mode_valid  (1'b0),
    .mode_data   (64'd0),
    .mode_ready  (mode_ready),
    .fill_valid  (1'b0),
    .fill_data   (160'd0),
    .fill_ready  (fill_ready),
    .recon_valid (1'b0),
    .recon_data  (96'd0),
    .recon_ready (recon_ready),
    .pred_valid  (pred_valid),
    .pred_data   (pred_data),
    .pred_ready  (1'b1),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // both shift clocks in phase
  always #(HALF_PERIOD) clk = ~clk;
  always #(HALF_PERIOD) ed_clk = ~ed_clk;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("out=%s", out_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $error("needs +pattern=FILE +out=FILE +cycles=N");
      $finish;
    end
    pattern = new[cycles];
    $readmemh(pattern_file, pattern);
    out = $fopen(out_file, "w");

    // shifting does not depend on the resets, which reach only the unscanned synchronizers
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    ed_rst_n = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);

    // one scan_out word before each shift edge, then the next scan_in word
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $fdisplay(out, "%b", scan_out);
      scan_in = pattern[cycle];
    end
    @(negedge clk);
    $fdisplay(out, "%b", scan_out);

    $fclose(out);
    $finish;
  end

endmodule
