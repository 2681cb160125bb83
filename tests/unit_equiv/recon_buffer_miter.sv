module recon_buffer_miter (
  input  logic        clk,
  input  logic        global_clock,
  input  logic        rst_n,
  input  logic        recon_valid,
  input  logic [79:0] recon_data,
  input  logic        beat_ready
);

  logic        started = 1'b0;
  logic        unit_rst_n;
  logic        reference_recon_ready;
  logic        reference_beat_valid;
  logic [79:0] reference_beat_data;
  logic        revision_recon_ready;
  logic        revision_beat_valid;
  logic [79:0] revision_beat_data;

  unit_clock u_clock (
    .global_clock (global_clock),
    .clk          (clk)
  );

  // reset in the first cycle, free after
  always_ff @(posedge clk)
    started <= 1'b1;

  assign unit_rst_n = rst_n && started;

  r41_ipred_recon_buffer u_reference (
    .clk         (clk),
    .rst_n       (unit_rst_n),
    .recon_valid (recon_valid),
    .recon_data  (recon_data),
    .recon_ready (reference_recon_ready),
    .beat_valid  (reference_beat_valid),
    .beat_data   (reference_beat_data),
    .beat_ready  (beat_ready)
  );

  ipred_recon_buffer u_revision (
    .clk         (clk),
    .rst_n       (unit_rst_n),
    .scan_en     (1'b0),
    .recon_valid (recon_valid),
    .recon_data  (recon_data),
    .recon_ready (revision_recon_ready),
    .beat_valid  (revision_beat_valid),
    .beat_data   (revision_beat_data),
    .beat_ready  (beat_ready)
  );

  always_ff @(posedge clk)
    if (started) begin
      recon_ready_equal: assert (revision_recon_ready == reference_recon_ready);
      beat_valid_equal: assert (revision_beat_valid == reference_beat_valid);
      beat_data_equal: assert (revision_beat_data == reference_beat_data);
    end

endmodule
