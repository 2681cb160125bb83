module ipred_store_inverse_pair (
  input  logic        clk,
  input  logic        start,
  input  logic        step,
  input  logic [13:0] inverse,
  input  logic [1:0]  line,
  input  logic [3:0]  side_last,
  output logic [3:0]  index,
  output logic [3:0]  index_next
);

  function automatic logic [3:0] side_index(logic [7:0] position, logic [3:0] last, logic [1:0] offset);
    logic [3:0] clamped;
    clamped = position > 8'(last) ? last : position[3:0];
    return clamped + 4'd3 - 4'(offset);
  endfunction

  // k * inverse + 128 for the next odd and even k, two ahead of the indices. Each stops once past 2^15,
  // where every position is beyond S[Jend] anyway.
  logic [15:0] sum_odd;
  logic [15:0] sum_even;
  logic [15:0] triple;
  logic [3:0]  first_odd;
  logic [3:0]  first_even;
  logic [3:0]  next_odd;
  logic [3:0]  next_even;

  assign triple = {2'd0, inverse} + {1'b0, inverse, 1'b0};

  // k = 1 and k = 2 straight from the inverse
  assign first_odd = side_index(8'(({1'b0, inverse[13:7]} + 8'd1) >> 1), side_last, line);
  assign first_even = side_index(8'(({1'b0, inverse[13:6]} + 9'd1) >> 1), side_last, line);
  assign next_odd = side_index(sum_odd[15] ? 8'd255 : {1'b0, sum_odd[14:8]}, side_last, line);
  assign next_even = side_index(sum_even[15] ? 8'd255 : {1'b0, sum_even[14:8]}, side_last, line);

  always_ff @(posedge clk) begin
    if (start) begin
      index <= first_odd;
      index_next <= first_even;
      sum_odd <= triple + 16'd128;
      sum_even <= {inverse, 2'b00} + 16'd128;
    end else if (step) begin
      index <= next_odd;
      index_next <= next_even;
      if (!sum_odd[15]) begin
        sum_odd <= sum_odd + {1'b0, inverse, 1'b0};
      end
      if (!sum_even[15]) begin
        sum_even <= sum_even + {1'b0, inverse, 1'b0};
      end
    end
  end

endmodule
