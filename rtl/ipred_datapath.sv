module ipred_datapath
  import ipred_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 block_start,
  input  command_t                             block,
  input  logic [MAIN_WORDS*4*SAMPLE_BITS-1:0]  main_buffer,
  input  logic [SIDE_WORDS*4*SAMPLE_BITS-1:0]  side_buffer,
  input  logic                                 stall,
  output logic                                 out_valid,
  output logic [95:0]                          out_data
);

  localparam int EDGE_BITS = 64 * SAMPLE_BITS;

  logic                               starting;
  logic [1:0]                         chunk;
  logic                               beat_valid;
  logic [7:0]                         window_start;
  logic [4:0]                         phase;
  logic [5:0]                         line;
  logic [2:0]                         segment;
  logic [15:0]                        tag;
  logic [5:1]                         stage_valid;
  logic                               front_enable;
  logic                               back_enable;
  logic [2:0]                         lane_enable;
  logic                               front_clk;
  logic                               back_clk;
  logic [EDGE_BITS-1:0]               above;
  logic [EDGE_BITS-1:0]               left;
  logic [(LANES+5)*SAMPLE_BITS-1:0]   window;
  logic                               smoothing;
  logic [SAMPLE_BITS-1:0]             dc;
  logic [5:0][8:0]                    row;
  logic [SAMPLE_BITS-1:0]             side;
  logic [SAMPLE_BITS-1:0]             bottom_left;
  logic [SAMPLE_BITS-1:0]             above_right;
  logic                               narrow;
  logic [4:0]                         stage1_phase;
  logic [5:0]                         stage1_line;
  logic [2:0]                         stage1_segment;
  logic [15:0]                        stage1_tag;
  logic [4:0]                         stage2_phase;
  logic [5:0]                         stage2_line;
  logic [2:0]                         stage2_segment;
  logic [15:0]                        stage2_tag;
  logic [1:0]                         stage3_mode;
  logic                               stage3_narrow;
  logic [2:0]                         stage3_log2_width;
  logic [2:0]                         stage3_segment;
  logic                               stage3_ten_bit;
  logic [15:0]                        stage3_tag;
  logic [15:0]                        stage4_tag;
  logic [15:0]                        stage5_tag;
  logic [15:0]                        out_tag;
  logic [LANES-1:0][SAMPLE_BITS-1:0]  result;

  // A[x] = B[72 + x], L[y] = C[4 + y]
  assign above = main_buffer[72*SAMPLE_BITS +: EDGE_BITS];
  assign left = side_buffer[4*SAMPLE_BITS +: EDGE_BITS];

  ipred_dp_sequencer u_sequencer (
    .clk          (clk),
    .rst_n        (rst_n),
    .block_start  (block_start),
    .block        (block),
    .stall        (stall),
    .starting     (starting),
    .chunk        (chunk),
    .beat_valid   (beat_valid),
    .window_start (window_start),
    .phase        (phase),
    .line         (line),
    .segment      (segment),
    .tag          (tag)
  );

  // stage flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      out_valid <= 1'b0;
    end else if (!stall) begin
      stage_valid <= {stage_valid[4:1], beat_valid};
      out_valid <= stage_valid[5];
    end
  end

  // stage clocks, held while stalled
  assign front_enable = !stall && (starting || beat_valid || stage_valid[1] || stage_valid[2]);
  assign back_enable = !stall && (stage_valid[3] || stage_valid[4] || stage_valid[5]);
  assign lane_enable = stall ? 3'd0 : stage_valid[5:3];

  ipred_clock_gate u_front_clock_gate (
    .clk       (clk),
    .enable    (front_enable),
    .scan_en   (scan_en),
    .gated_clk (front_clk)
  );

  ipred_clock_gate u_back_clock_gate (
    .clk       (clk),
    .enable    (back_enable),
    .scan_en   (scan_en),
    .gated_clk (back_clk)
  );

  // edges 5 to 7
  ipred_dp_shifter u_shifter (
    .clk          (front_clk),
    .main_buffer  (main_buffer),
    .window_start (window_start),
    .window       (window)
  );

  ipred_dp_classifier u_classifier (
    .clk       (front_clk),
    .main_edge (above[0 +: 8*SAMPLE_BITS]),
    .side_edge (left[0 +: 8*SAMPLE_BITS]),
    .enable    (block.classifier_enable),
    .ten_bit   (block.ten_bit),
    .chroma    (block.component != 2'd0),
    .smoothing (smoothing)
  );

  ipred_dp_dc_sum u_dc_sum (
    .clk         (front_clk),
    .above       (above),
    .left        (left),
    .log2_width  (block.log2_width),
    .log2_height (block.log2_height),
    .load        (starting),
    .chunk       (chunk),
    .dc          (dc)
  );

  ipred_dp_coefficients u_coefficients (
    .clk         (front_clk),
    .mode        (block.mode),
    .log2_width  (block.log2_width),
    .log2_height (block.log2_height),
    .smoothing   (smoothing),
    .phase       (stage2_phase),
    .line        (stage2_line),
    .dc          (dc),
    .above       (above),
    .left        (left),
    .row         (row),
    .side        (side),
    .bottom_left (bottom_left),
    .above_right (above_right)
  );

  // beat fields along edges 5 to 7
  assign narrow = (block.horizontal ? block.log2_height : block.log2_width) == 3'd2;

  always_ff @(posedge front_clk) begin
    stage1_phase <= phase;
    stage1_line <= line;
    stage1_segment <= segment;
    stage1_tag <= tag;
    stage2_phase <= stage1_phase;
    stage2_line <= stage1_line;
    stage2_segment <= stage1_segment;
    stage2_tag <= stage1_tag;
    stage3_mode <= block.mode;
    stage3_narrow <= narrow;
    stage3_log2_width <= block.log2_width;
    stage3_segment <= stage2_segment;
    stage3_ten_bit <= block.ten_bit;
    stage3_tag <= stage2_tag;
  end

  // edges 8 to 10
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ipred_dp_lane #(
      .LANE (lane)
    ) u_lane (
      .clk         (clk),
      .scan_en     (scan_en),
      .enable      (lane_enable),
      .window      (window[lane*SAMPLE_BITS +: 6*SAMPLE_BITS]),
      .row         (row),
      .side        (side),
      .bottom_left (bottom_left),
      .above_right (above_right),
      .mode        (stage3_mode),
      .narrow      (stage3_narrow),
      .log2_width  (stage3_log2_width),
      .segment     (stage3_segment),
      .ten_bit     (stage3_ten_bit),
      .result      (result[lane])
    );
  end

  // tag along edges 8 to 10
  always_ff @(posedge back_clk) begin
    stage4_tag <= stage3_tag;
    stage5_tag <= stage4_tag;
    out_tag <= stage5_tag;
  end

  assign out_data = {out_tag, result};

endmodule
