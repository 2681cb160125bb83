module ipred (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ed_clk,
  input  logic         ed_rst_n,
  input  logic         mode_valid,
  input  logic [63:0]  mode_data,
  output logic         mode_ready,
  input  logic         fill_valid,
  input  logic [159:0] fill_data,
  output logic         fill_ready,
  input  logic         recon_valid,
  // the tag is not stored because a recon beat's position follows from its order
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]  recon_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         recon_ready,
  output logic         pred_valid,
  output logic [95:0]  pred_data,
  input  logic         pred_ready,
  input  logic         scan_en,
  // scan chains are stitched into the netlist, where scan_out is gated by test_mode
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  logic                core_rst_n;
  logic                fifo_async_rst_n;
  logic                fifo_read_rst_n;
  logic                fifo_write_rst_n;
  logic                fifo_read_open;
  logic                store_idle;

  logic                record_valid;
  logic [63:0]         record_data;
  logic                record_ready;

  logic                command_valid;
  ipred_pkg::command_t command;
  logic                command_ready;
  logic                command_older;
  logic                next_superblock;
  logic                next_row_start;
  logic                next_last_in_row;
  logic                next_take;

  logic                recon_beat_valid;
  logic [79:0]         recon_beat_data;
  logic                recon_beat_ready;

  logic                block_start;
  ipred_pkg::command_t block;
  logic [44*40-1:0]    main_buffer;
  logic [17*40-1:0]    side_buffer;

  logic                out_valid;
  logic [95:0]         out_data;
  logic                stall;

  logic                fifo_mode_ready;
  logic                buffer_recon_ready;
  logic                store_fill_ready;
  logic                skid_pred_valid;

  // resets
  assign fifo_async_rst_n = rst_n & ed_rst_n;

  ipred_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  ipred_reset_sync u_fifo_read_reset_sync (
    .clk         (clk),
    .async_rst_n (fifo_async_rst_n),
    .sync_rst_n  (fifo_read_rst_n)
  );

  ipred_reset_sync u_fifo_write_reset_sync (
    .clk         (ed_clk),
    .async_rst_n (fifo_async_rst_n),
    .sync_rst_n  (fifo_write_rst_n)
  );

  // after an entropy-decoder reset the read side stays in reset, and mode_ready low, until the blocks
  // that were kept have taken their last recon beat, because the adder restarted without them
  always_ff @(posedge clk) begin
    if (!fifo_read_rst_n) begin
      fifo_read_open <= 1'b0;
    end else if (store_idle) begin
      fifo_read_open <= 1'b1;
    end
  end

  // records
  ipred_mode_fifo u_mode_fifo (
    .ed_clk      (ed_clk),
    .write_rst_n (fifo_write_rst_n),
    .mode_valid  (mode_valid),
    .mode_data   (mode_data),
    .mode_ready  (fifo_mode_ready),
    .clk         (clk),
    .read_rst_n  (fifo_read_open),
    .read_valid  (record_valid),
    .read_data   (record_data),
    .read_ready  (record_ready),
    .scan_en     (scan_en)
  );

  ipred_front_end u_front_end (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .fifo_rst_n       (fifo_read_rst_n),
    .scan_en          (scan_en),
    .record_valid     (record_valid),
    .record_data      (record_data),
    .record_ready     (record_ready),
    .command_valid    (command_valid),
    .command          (command),
    .command_ready    (command_ready),
    .command_older    (command_older),
    .next_superblock  (next_superblock),
    .next_row_start   (next_row_start),
    .next_last_in_row (next_last_in_row),
    .next_take        (next_take)
  );

  // reference and prediction
  ipred_recon_buffer u_recon_buffer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .recon_valid (recon_valid),
    .recon_data  (recon_data[79:0]),
    .recon_ready (buffer_recon_ready),
    .beat_valid  (recon_beat_valid),
    .beat_data   (recon_beat_data),
    .beat_ready  (recon_beat_ready)
  );

  ipred_edge_store u_edge_store (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .fill_valid       (fill_valid),
    .fill_data        (fill_data),
    .fill_ready       (store_fill_ready),
    .entropy_reset    (!fifo_read_rst_n),
    .command_valid    (command_valid),
    .command          (command),
    .command_ready    (command_ready),
    .command_older    (command_older),
    .next_superblock  (next_superblock),
    .next_row_start   (next_row_start),
    .next_last_in_row (next_last_in_row),
    .next_take        (next_take),
    .idle             (store_idle),
    .recon_beat_valid (recon_beat_valid),
    .recon_beat_data  (recon_beat_data),
    .recon_beat_ready (recon_beat_ready),
    .block_start      (block_start),
    .block            (block),
    .main_buffer      (main_buffer),
    .side_buffer      (side_buffer)
  );

  ipred_datapath u_datapath (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .block_start (block_start),
    .block       (block),
    .main_buffer (main_buffer),
    .side_buffer (side_buffer),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .stall       (stall)
  );

  ipred_output_skid u_output_skid (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (out_valid),
    .in_data    (out_data),
    .stall      (stall),
    .pred_valid (skid_pred_valid),
    .pred_data  (pred_data),
    .pred_ready (pred_ready)
  );

  // a ready falls as soon as its side's reset is asserted, not at the next edge
  assign mode_ready = fifo_mode_ready & fifo_write_rst_n;
  assign recon_ready = buffer_recon_ready & core_rst_n;
  assign fill_ready = store_fill_ready & core_rst_n;
  assign pred_valid = skid_pred_valid & core_rst_n;

  assign scan_out = 16'b0;

endmodule
