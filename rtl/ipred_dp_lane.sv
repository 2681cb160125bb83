module ipred_dp_lane
  import ipred_pkg::*;
  import ipred_tables_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic [2:0]                  enable,
  input  logic [6*SAMPLE_BITS-1:0]    window,
  input  logic [5:0][8:0]             row,
  input  logic [SAMPLE_BITS-1:0]      side,
  input  logic [SAMPLE_BITS-1:0]      bottom_left,
  input  logic [SAMPLE_BITS-1:0]      above_right,
  input  logic [1:0]                  mode,
  input  logic                        narrow,
  input  logic [2:0]                  log2_width,
  input  logic [2:0]                  segment,
  input  logic                        ten_bit,
  output logic [SAMPLE_BITS-1:0]      result
);

  logic [2:0]                   stage_clk;
  logic [7:0]                   column_weight;
  logic [5:0][SAMPLE_BITS-1:0]  next_sample;
  logic [5:0][8:0]              next_coefficient;
  logic [5:0][SAMPLE_BITS-1:0]  sample;
  logic [5:0][8:0]              coefficient;
  logic                         operand_smooth;
  logic                         operand_ten_bit;
  logic [2:0][20:0]             pair_sum;
  logic                         sum_smooth;
  logic                         sum_ten_bit;
  logic signed [21:0]           total;
  logic signed [21:0]           scaled;
  logic [SAMPLE_BITS-1:0]       maximum;

  // one gate a stage, each opened by its own operands' valid flag
  for (genvar stage = 0; stage < 3; stage++) begin : g_stage
    ipred_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (enable[stage]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[stage])
    );
  end

  // column weight w_W[8g + LANE]
  always_comb begin
    column_weight = '0;
    for (int size = 2; size <= 6; size++)
      for (int part = 0; part < 8; part++)
        if (8 * part + LANE < (1 << size) && log2_width == 3'(size) && segment == 3'(part))
          column_weight = SMOOTH_WEIGHTS[(1 << size) - 4 + 8 * part + LANE];
  end

  // operands: directional taps, dc in tap 1, or the four smooth terms
  always_comb begin
    for (int tap = 0; tap < 6; tap++) begin
      next_sample[tap] = window[tap*SAMPLE_BITS +: SAMPLE_BITS];
      next_coefficient[tap] = row[tap];
    end
    if (mode == MODE_SMOOTH) begin
      next_sample[0] = bottom_left;
      next_sample[1] = side;
      next_sample[3] = above_right;
      next_coefficient[1] = {1'b0, column_weight};
      next_coefficient[3] = 9'(9'd256 - {1'b0, column_weight});
    end else if (mode == MODE_DC) begin
      next_sample[1] = side;
    end
    if (narrow && LANE >= 4)
      next_coefficient = '0;
  end

  // edge 8: lane-local copies of the broadcast
  always_ff @(posedge stage_clk[0]) begin
    sample <= next_sample;
    coefficient <= next_coefficient;
    operand_smooth <= mode == MODE_SMOOTH;
    operand_ten_bit <= ten_bit;
  end

  // nine signed bits hold every coefficient: taps from -19 to 128, weights up
  // to 255 and their complements up to 224
  function automatic logic signed [19:0] product(input logic [SAMPLE_BITS-1:0] value, input logic [8:0] weight);
    return $signed({1'b0, value}) * $signed(weight);
  endfunction

  // edge 9: products, added in pairs to leave time for the rounding
  always_ff @(posedge stage_clk[1]) begin
    for (int pair = 0; pair < 3; pair++)
      pair_sum[pair] <= 21'(product(sample[2*pair], coefficient[2*pair]))
                      + 21'(product(sample[2*pair+1], coefficient[2*pair+1]));
    sum_smooth <= operand_smooth;
    sum_ten_bit <= operand_ten_bit;
  end

  // edge 10: round and clip
  assign total = 22'($signed(pair_sum[0])) + 22'($signed(pair_sum[1])) + 22'($signed(pair_sum[2]))
               + (sum_smooth ? 22'sd256 : 22'sd64);
  assign scaled = sum_smooth ? total >>> 9 : total >>> 7;
  assign maximum = sum_ten_bit ? SAMPLE_BITS'(1023) : SAMPLE_BITS'(255);

  always_ff @(posedge stage_clk[2]) begin
    if (scaled < 0)
      result <= '0;
    else if (scaled > 22'(maximum))
      result <= maximum;
    else
      result <= SAMPLE_BITS'(scaled);
  end

endmodule
