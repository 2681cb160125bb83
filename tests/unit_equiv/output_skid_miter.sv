module output_skid_miter (
  input  logic        clk,
  input  logic        global_clock,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [95:0] in_data,
  input  logic        pred_ready
);

  logic        started = 1'b0;
  logic        unit_rst_n;
  logic        reference_stall;
  logic        reference_pred_valid;
  logic [95:0] reference_pred_data;
  logic        revision_stall;
  logic        revision_pred_valid;
  logic [95:0] revision_pred_data;

  unit_clock u_clock (
    .global_clock (global_clock),
    .clk          (clk)
  );

  // reset in the first cycle, free after
  always_ff @(posedge clk)
    started <= 1'b1;

  assign unit_rst_n = rst_n && started;

  r41_ipred_output_skid u_reference (
    .clk        (clk),
    .rst_n      (unit_rst_n),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .stall      (reference_stall),
    .pred_valid (reference_pred_valid),
    .pred_data  (reference_pred_data),
    .pred_ready (pred_ready)
  );

  ipred_output_skid u_revision (
    .clk        (clk),
    .rst_n      (unit_rst_n),
    .scan_en    (1'b0),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .stall      (revision_stall),
    .pred_valid (revision_pred_valid),
    .pred_data  (revision_pred_data),
    .pred_ready (pred_ready)
  );

  always_ff @(posedge clk)
    if (started) begin
      stall_equal: assert (revision_stall == reference_stall);
      pred_valid_equal: assert (revision_pred_valid == reference_pred_valid);
      pred_data_equal: assert (revision_pred_data == reference_pred_data);
    end

endmodule
