module ipred_output_skid (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [95:0] in_data,
  output logic        stall,

  output logic        pred_valid,
  output logic [95:0] pred_data,
  input  logic        pred_ready
);

  // stall is the second entry's valid flag
  logic [95:0] second;
  logic        take;
  logic        pop;

  assign take = in_valid && !stall;
  assign pop = pred_valid && pred_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_valid <= 1'b0;
      stall <= 1'b0;
      pred_data <= '0;
      second <= '0;
    end else begin
      pred_valid <= stall || take || (pred_valid && !pop);
      stall <= (stall && !pop) || (pred_valid && take && !pop);

      if (stall && pop) begin
        pred_data <= second;
      end else if (take && (pop || !pred_valid)) begin
        pred_data <= in_data;
      end

      if (take && pred_valid && !pop) begin
        second <= in_data;
      end
    end
  end

endmodule
