module ipred_mode_fifo (
  input  logic        ed_clk,
  input  logic        write_rst_n,
  input  logic        mode_valid,
  input  logic [63:0] mode_data,
  output logic        mode_ready,

  input  logic        clk,
  input  logic        read_rst_n,
  output logic        read_valid,
  output logic [63:0] read_data,
  input  logic        read_ready,

  input  logic        scan_en
);

  localparam int DEPTH = 8;

  logic [3:0]  write_pointer;
  logic [3:0]  write_pointer_next;
  logic [3:0]  write_gray;
  logic [3:0]  write_gray_next;
  logic [3:0]  read_pointer;
  logic [3:0]  read_pointer_next;
  logic [3:0]  read_gray;
  logic [3:0]  read_gray_in_write;
  logic [3:0]  write_gray_in_read;
  logic [3:0]  full_gray;
  logic        read_active_in_write;
  logic        write_active_in_read;
  logic        push;
  logic        pop;
  logic [63:0] words [DEPTH];

  // write side, ed_clk

  ipred_sync #(.WIDTH(4)) u_read_pointer_sync (
    .clk      (ed_clk),
    .rst_n    (write_rst_n),
    .async_in (read_gray),
    .sync_out (read_gray_in_write)
  );

  ipred_sync #(.WIDTH(1)) u_read_active_sync (
    .clk      (ed_clk),
    .rst_n    (write_rst_n),
    .async_in (read_rst_n),
    .sync_out (read_active_in_write)
  );

  assign push = mode_valid & mode_ready;
  assign write_pointer_next = write_pointer + 4'd1;
  assign write_gray_next = write_pointer_next ^ (write_pointer_next >> 1);
  assign full_gray = {~read_gray_in_write[3:2], read_gray_in_write[1:0]};

  // mode_valid arrives late, so it only selects between the two prepared full tests
  always_ff @(posedge ed_clk) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      mode_ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer_next;
        write_gray <= write_gray_next;
        mode_ready <= read_active_in_write && write_gray_next != full_gray;
      end else begin
        mode_ready <= read_active_in_write && write_gray != full_gray;
      end
    end
  end

  // entries, each behind its own clock gate, which also opens during reset
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clk;
    logic [63:0] word;

    ipred_clock_gate u_clock_gate (
      .clk       (ed_clk),
      .enable    ((push && write_pointer[2:0] == 3'(index)) || !write_rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!write_rst_n) begin
        word <= '0;
      end else begin
        word <= mode_data;
      end
    end

    assign words[index] = word;
  end

  // read side, clk

  ipred_sync #(.WIDTH(4)) u_write_pointer_sync (
    .clk      (clk),
    .rst_n    (read_rst_n),
    .async_in (write_gray),
    .sync_out (write_gray_in_read)
  );

  // the read side counts no entry until it has seen the write side out of reset, so a pointer that
  // a short reset leaves stale in the synchronizer is never taken for data
  ipred_sync #(.WIDTH(1)) u_write_active_sync (
    .clk      (clk),
    .rst_n    (read_rst_n),
    .async_in (write_rst_n),
    .sync_out (write_active_in_read)
  );

  assign read_valid = write_active_in_read && read_gray != write_gray_in_read;
  assign read_data = words[read_pointer[2:0]];
  assign pop = read_valid & read_ready;
  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge clk) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

endmodule
