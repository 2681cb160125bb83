`timescale 1ps/100fs

module reset_xsim_tb;

  localparam real CLK_HALF = 454.5;
  localparam real ED_CLK_HALF = 833.5;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 6;
  localparam int RUN_CYCLES = 40;

  logic clk = 1'b0;
  logic ed_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ed_rst_n = 1'b0;

  logic mode_ready;
  logic fill_ready;
  logic recon_ready;
  logic pred_valid;
  logic [95:0] pred_data;
  logic [15:0] scan_out;

  string phase = "reset";
  string out_file;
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
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  always #(CLK_HALF) clk = ~clk;
  always #(ED_CLK_HALF) ed_clk = ~ed_clk;

  task automatic record(string clock);
    $fdisplay(out, "%0d %s %s pred_valid=%b mode_ready=%b fill_ready=%b recon_ready=%b scan_out=%b",
              $time, phase, clock, pred_valid, mode_ready, fill_ready, recon_ready, scan_out);
  endtask

  initial begin
    if (!$value$plusargs("out=%s", out_file)) begin
      $error("needs +out=FILE");
      $finish;
    end
    out = $fopen(out_file, "w");

    // both resets from time zero, released together between edges of the slow clock
    repeat (RESET_CYCLES) @(posedge ed_clk);
    #(ED_CLK_HALF / 2);
    rst_n = 1'b1;
    ed_rst_n = 1'b1;
    phase = "settle";

    repeat (SETTLE_CYCLES) @(posedge ed_clk);
    phase = "run";
    repeat (RUN_CYCLES) @(posedge ed_clk);

    $fflush(out);
    $finish;
  end

  // ready outputs must fall with the reset alone, before any clock edge
  initial #(CLK_HALF / 2) record("start");

  always @(negedge clk) record("clk");
  always @(negedge ed_clk) record("ed_clk");

endmodule
