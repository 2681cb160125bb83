module ipred_dp_classifier
  import ipred_pkg::*;
(
  input  logic                       clk,
  input  logic [8*SAMPLE_BITS-1:0]   main_edge,
  input  logic [8*SAMPLE_BITS-1:0]   side_edge,
  input  logic                       enable,
  input  logic                       ten_bit,
  input  logic                       chroma,
  output logic                       smoothing
);

  logic [11:0][11:0] difference;
  logic [14:0]       sum;
  logic [14:0]       total;

  function automatic logic [11:0] second_difference(input logic [8*SAMPLE_BITS-1:0] samples, input int first);
    return 12'(samples[first*SAMPLE_BITS +: SAMPLE_BITS])
         - 12'({samples[(first+1)*SAMPLE_BITS +: SAMPLE_BITS], 1'b0})
         + 12'(samples[(first+2)*SAMPLE_BITS +: SAMPLE_BITS]);
  endfunction

  // edge 5: second differences
  always_ff @(posedge clk) begin
    for (int i = 0; i < 6; i++) begin
      difference[i] <= second_difference(main_edge, i);
      difference[i+6] <= second_difference(side_edge, i);
    end
  end

  // edge 6: sum of magnitudes over both edges; each magnitude is taken as the
  // inverted value plus its sign bit, so that the negations share one adder tree
  always_comb begin
    sum = '0;
    for (int i = 0; i < 12; i++)
      sum = sum + 15'(difference[i] ^ {12{difference[i][11]}}) + 15'(difference[i][11]);
  end

  always_ff @(posedge clk)
    total <= sum;

  // decision, taken with the coefficient row at edge 7; chroma takes half the luma threshold
  assign smoothing = enable && total < (chroma ? (ten_bit ? 15'd80 : 15'd20) : (ten_bit ? 15'd160 : 15'd40));

endmodule
