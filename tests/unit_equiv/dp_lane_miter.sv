module dp_lane_miter
  import ipred_pkg::*;
#(
  parameter int LANE = 7
) (
  input  logic                      clk,
  input  logic                      global_clock,
  input  logic                      stall,
  input  logic                      operand_valid,
  input  logic [6*SAMPLE_BITS-1:0]  window,
  input  logic [5:0][8:0]           row,
  input  logic [SAMPLE_BITS-1:0]    side,
  input  logic [SAMPLE_BITS-1:0]    bottom_left,
  input  logic [SAMPLE_BITS-1:0]    above_right,
  input  logic [1:0]                mode,
  input  logic                      narrow,
  input  logic [2:0]                log2_width,
  input  logic [2:0]                segment,
  input  logic                      ten_bit
);

  logic [5:3]              stage_valid;
  logic                    out_valid;
  logic                    back_enable;
  logic [2:0]              lane_enable;
  logic [SAMPLE_BITS-1:0]  reference_result;
  logic [SAMPLE_BITS-1:0]  revision_result;

  unit_clock u_clock (
    .global_clock (global_clock),
    .clk          (clk)
  );

  // stage flags as the datapath shifts them, from cleared, with the operand flag free
  initial begin
    stage_valid[5:4] = '0;
    out_valid = 1'b0;
  end

  always_ff @(posedge clk)
    if (!stall) begin
      stage_valid[5:4] <= stage_valid[4:3];
      out_valid <= stage_valid[5];
    end

  assign stage_valid[3] = operand_valid;

  // the lane's enables in 4.1 and 5.0
  assign back_enable = !stall && (stage_valid[3] || stage_valid[4] || stage_valid[5]);
  assign lane_enable = stall ? 3'd0 : stage_valid[5:3];

  r41_ipred_dp_lane #(
    .LANE (LANE)
  ) u_reference (
    .clk         (clk),
    .scan_en     (1'b0),
    .enable      (back_enable),
    .window      (window),
    .row         (row),
    .side        (side),
    .bottom_left (bottom_left),
    .above_right (above_right),
    .mode        (mode),
    .narrow      (narrow),
    .log2_width  (log2_width),
    .segment     (segment),
    .ten_bit     (ten_bit),
    .result      (reference_result)
  );

  ipred_dp_lane #(
    .LANE (LANE)
  ) u_revision (
    .clk         (clk),
    .scan_en     (1'b0),
    .enable      (lane_enable),
    .window      (window),
    .row         (row),
    .side        (side),
    .bottom_left (bottom_left),
    .above_right (above_right),
    .mode        (mode),
    .narrow      (narrow),
    .log2_width  (log2_width),
    .segment     (segment),
    .ten_bit     (ten_bit),
    .result      (revision_result)
  );

  // each stage is also compared under its own flag, so that every step of the proof starts from equal stages;
  // on the result alone the solver stalls at the first cycle in which the result counts
  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      sample_equal: assert (u_revision.sample == u_reference.sample);
      coefficient_equal: assert (u_revision.coefficient == u_reference.coefficient);
      operand_equal: assert ({u_revision.operand_smooth, u_revision.operand_ten_bit}
                             == {u_reference.operand_smooth, u_reference.operand_ten_bit});
    end
    if (stage_valid[5]) begin
      pair_equal: assert (u_revision.pair_sum == u_reference.pair_sum);
      sum_equal: assert ({u_revision.sum_smooth, u_revision.sum_ten_bit}
                         == {u_reference.sum_smooth, u_reference.sum_ten_bit});
    end
    if (out_valid)
      result_equal: assert (revision_result == reference_result);
  end

endmodule
