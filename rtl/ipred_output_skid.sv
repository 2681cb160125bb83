module ipred_output_skid (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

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
  logic        data_load;
  logic        second_load;
  logic        data_clk;
  logic        second_clk;

  assign take = in_valid && !stall;
  assign pop = pred_valid && pred_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_valid <= 1'b0;
      stall <= 1'b0;
    end else begin
      pred_valid <= stall || take || (pred_valid && !pop);
      stall <= (stall && !pop) || (pred_valid && take && !pop);
    end
  end

  // both entries load only on their transfers
  assign data_load = (stall && pop) || (take && (pop || !pred_valid));
  assign second_load = take && pred_valid && !pop;

  ipred_clock_gate u_data_clock_gate (
    .clk       (clk),
    .enable    (data_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  ipred_clock_gate u_second_clock_gate (
    .clk       (clk),
    .enable    (second_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      pred_data <= '0;
    end else if (stall) begin
      pred_data <= second;
    end else begin
      pred_data <= in_data;
    end
  end

  always_ff @(posedge second_clk) begin
    if (!rst_n) begin
      second <= '0;
    end else begin
      second <= in_data;
    end
  end

endmodule
