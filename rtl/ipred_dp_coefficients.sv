module ipred_dp_coefficients
  import ipred_pkg::*;
  import ipred_tables_pkg::*;
(
  input  logic                        clk,
  input  logic [1:0]                  mode,
  input  logic [2:0]                  log2_width,
  input  logic [2:0]                  log2_height,
  input  logic                        smoothing,
  input  logic [4:0]                  phase,
  input  logic [5:0]                  line,
  input  logic [SAMPLE_BITS-1:0]      dc,
  input  logic [64*SAMPLE_BITS-1:0]   above,
  input  logic [64*SAMPLE_BITS-1:0]   left,
  output logic [5:0][8:0]             row,
  output logic [SAMPLE_BITS-1:0]      side,
  output logic [SAMPLE_BITS-1:0]      bottom_left,
  output logic [SAMPLE_BITS-1:0]      above_right
);

  logic [5:0][8:0] taps;
  logic [7:0]      row_weight;
  logic [5:0]      last_column;
  logic [5:0]      last_row;

  // directional row of the block's set
  always_comb begin
    taps = '0;
    for (int entry = 0; entry < 32; entry++)
      if (phase == 5'(entry))
        for (int tap = 0; tap < 6; tap++)
          taps[tap] = smoothing ? SMOOTH_TAPS[6*entry+tap] : SHARP_TAPS[6*entry+tap];
  end

  // smooth weight of the line
  always_comb begin
    case (log2_height)
      3'd2:    row_weight = SMOOTH_WEIGHTS[7'd0 + 7'(line[1:0])];
      3'd3:    row_weight = SMOOTH_WEIGHTS[7'd4 + 7'(line[2:0])];
      3'd4:    row_weight = SMOOTH_WEIGHTS[7'd12 + 7'(line[3:0])];
      3'd5:    row_weight = SMOOTH_WEIGHTS[7'd28 + 7'(line[4:0])];
      default: row_weight = SMOOTH_WEIGHTS[7'd60 + 7'(line)];
    endcase
  end

  assign last_column = 6'((7'd1 << log2_width) - 7'd1);
  assign last_row = 6'((7'd1 << log2_height) - 7'd1);

  // edge 7: broadcast row and edge samples
  always_ff @(posedge clk) begin
    case (mode)
      MODE_DC:     row <= {9'd0, 9'd0, 9'd0, 9'd0, 9'd128, 9'd0};
      MODE_SMOOTH: row <= {9'd0, 9'd0, 9'd0, {1'b0, row_weight}, 9'd0, 9'(9'd256 - {1'b0, row_weight})};
      default:     row <= taps;
    endcase
    side <= mode == MODE_DC ? dc : left[line*SAMPLE_BITS +: SAMPLE_BITS];
    bottom_left <= left[last_row*SAMPLE_BITS +: SAMPLE_BITS];
    above_right <= above[last_column*SAMPLE_BITS +: SAMPLE_BITS];
  end

endmodule
