module ipred_dp_shifter
  import ipred_pkg::*;
(
  input  logic                                   clk,
  input  logic [MAIN_WORDS*4*SAMPLE_BITS-1:0]    main_buffer,
  input  logic [7:0]                             window_start,
  output logic [(LANES+5)*SAMPLE_BITS-1:0]       window
);

  localparam int WORD_BITS = 4 * SAMPLE_BITS;
  localparam int WINDOW_BITS = (LANES + 5) * SAMPLE_BITS;

  logic [MAIN_WORDS*WORD_BITS-1:0] selected;
  logic [4*WORD_BITS-1:0]          words;
  logic [1:0]                      offset;
  logic [WINDOW_BITS-1:0]          aligned;

  // edge 5: the four words holding the window
  always_comb begin
    selected = main_buffer;
    for (int level = 5; level >= 0; level--)
      if (window_start[level+2])
        selected = selected >> (WORD_BITS << level);
  end

  always_ff @(posedge clk) begin
    words <= selected[4*WORD_BITS-1:0];
    offset <= window_start[1:0];
  end

  // edge 6: shift by t0 mod 4
  always_ff @(posedge clk) begin
    case (offset)
      2'd0:    aligned <= words[0*SAMPLE_BITS +: WINDOW_BITS];
      2'd1:    aligned <= words[1*SAMPLE_BITS +: WINDOW_BITS];
      2'd2:    aligned <= words[2*SAMPLE_BITS +: WINDOW_BITS];
      default: aligned <= words[3*SAMPLE_BITS +: WINDOW_BITS];
    endcase
  end

  // edge 7: broadcast to the lanes
  always_ff @(posedge clk)
    window <= aligned;

endmodule
