module ipred_store_inverse #(
  parameter int INDEX_BITS = 7
) (
  input  logic                  clk,
  input  logic                  start,
  input  logic                  step,
  input  logic [13:0]           inverse,
  input  logic [1:0]            line,
  input  logic [INDEX_BITS-1:0] side_last,
  output logic [INDEX_BITS-1:0] index
);

  function automatic logic [INDEX_BITS-1:0] side_index(logic [7:0] position, logic [INDEX_BITS-1:0] last,
                                                        logic [1:0] offset);
    logic [INDEX_BITS-1:0] clamped;
    clamped = position > 8'(last) ? last : position[INDEX_BITS-1:0];
    return clamped + INDEX_BITS'(3) - INDEX_BITS'(offset);
  endfunction

  // k * inverse + 128, kept one k ahead of index. It stops once past 2^15, where every position is
  // beyond S[Jend] anyway, so 16 bits are enough.
  logic [15:0]           sum;
  logic [INDEX_BITS-1:0] first_index;
  logic [INDEX_BITS-1:0] next_index;

  // start comes late, so both candidates are ready before it selects
  assign first_index = side_index(8'(({1'b0, inverse[13:7]} + 8'd1) >> 1), side_last, line);
  assign next_index = side_index(sum[15] ? 8'd255 : {1'b0, sum[14:8]}, side_last, line);

  always_ff @(posedge clk) begin
    if (start) begin
      index <= first_index;
      sum <= {{1'b0, inverse[13:6]} + 9'd1, inverse[5:0], 1'b0};
    end else if (step) begin
      index <= next_index;
      if (!sum[15]) begin
        sum <= sum + {2'd0, inverse};
      end
    end
  end

endmodule
