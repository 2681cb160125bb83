module ipred_recon_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        recon_valid,
  input  logic [79:0] recon_data,
  output logic        recon_ready,

  output logic        beat_valid,
  output logic [79:0] beat_data,
  input  logic        beat_ready
);

  localparam int DEPTH = 2;

  // occupancy as a thermometer, entry 0 is the head
  logic [DEPTH-1:0] filled;
  logic [DEPTH-1:0] filled_next;
  logic [79:0]      entries [DEPTH];
  logic             push;
  logic             pop;

  assign push = recon_valid && recon_ready;
  assign pop = filled[0] && beat_ready;

  always_comb begin
    filled_next = filled;
    if (push && !pop) begin
      filled_next = {filled[DEPTH-2:0], 1'b1};
    end else if (pop && !push) begin
      filled_next = filled >> 1;
    end
  end

  // only one beat waits for a block that is not taking beats yet, so that a block's last beat transfers
  // one edge before its write, as it does when it answers a pred beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
      recon_ready <= 1'b0;
    end else begin
      filled <= filled_next;
      recon_ready <= !filled_next[DEPTH-1] && (!filled_next[0] || beat_ready);
    end
  end

  // recon_data goes straight into the entry that the push fills
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        tail;
    logic        shift;
    logic [79:0] following;
    logic        load;
    logic        entry_clk;
    logic [79:0] entry;

    if (index == DEPTH - 1) begin : g_last
      assign shift = 1'b0;
      assign following = '0;
    end else begin : g_inner
      assign shift = pop && filled[index + 1];
      assign following = entries[index + 1];
    end

    if (index == 0) begin : g_head
      assign tail = !filled[0];
    end else begin : g_body
      assign tail = filled[index - 1] && !filled[index];
    end

    assign load = shift || (push && (pop ? filled[index] && !shift : tail));

    ipred_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (load || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    // a register of its own in each entry, because an array written on two gated clocks is taken for a memory
    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        entry <= '0;
      end else if (shift) begin
        entry <= following;
      end else begin
        entry <= recon_data;
      end
    end

    assign entries[index] = entry;
  end

  assign beat_valid = filled[0];
  assign beat_data = entries[0];

endmodule
