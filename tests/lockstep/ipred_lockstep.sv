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
  input  logic [95:0]  recon_data,
  output logic         recon_ready,
  output logic         pred_valid,
  output logic [95:0]  pred_data,
  input  logic         pred_ready,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic         reference_mode_ready;
  logic         reference_fill_ready;
  logic         reference_recon_ready;
  logic         reference_pred_valid;
  logic [95:0]  reference_pred_data;
  logic [15:0]  reference_scan_out;

  r50_ipred u_revision (
    .clk         (clk),
    .rst_n       (rst_n),
    .ed_clk      (ed_clk),
    .ed_rst_n    (ed_rst_n),
    .mode_valid  (mode_valid),
    .mode_data   (mode_data),
    .mode_ready  (mode_ready),
    .fill_valid  (fill_valid),
    .fill_data   (fill_data),
    .fill_ready  (fill_ready),
    .recon_valid (recon_valid),
    .recon_data  (recon_data),
    .recon_ready (recon_ready),
    .pred_valid  (pred_valid),
    .pred_data   (pred_data),
    .pred_ready  (pred_ready),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  r41_ipred u_reference (
    .clk         (clk),
    .rst_n       (rst_n),
    .ed_clk      (ed_clk),
    .ed_rst_n    (ed_rst_n),
    .mode_valid  (mode_valid),
    .mode_data   (mode_data),
    .mode_ready  (reference_mode_ready),
    .fill_valid  (fill_valid),
    .fill_data   (fill_data),
    .fill_ready  (reference_fill_ready),
    .recon_valid (recon_valid),
    .recon_data  (recon_data),
    .recon_ready (reference_recon_ready),
    .pred_valid  (reference_pred_valid),
    .pred_data   (reference_pred_data),
    .pred_ready  (pred_ready),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (reference_scan_out)
  );

  // armed once both resets are released
  bit     released = 1'b0;
  bit     mismatched = 1'b0;
  longint clk_edges = 0;
  longint ed_clk_edges = 0;

  always @(rst_n or ed_rst_n)
    if (rst_n && ed_rst_n)
      released = 1'b1;

  function automatic void compare(string port, logic [159:0] revision, logic [159:0] reference);
    if (revision !== reference && !mismatched) begin
      mismatched = 1'b1;
      $error("BENCH FAIL lockstep: %s differs at %0.3f ns: 5.0 %0h, 4.1 %0h", port, $realtime, revision, reference);
    end
  endfunction

  // every output is a register, so it is compared on the falling edge, before the bench can stop on the
  // same difference at the next rising edge
  always @(negedge clk)
    if (released) begin
      clk_edges++;
      compare("fill_ready", 160'(fill_ready), 160'(reference_fill_ready));
      compare("recon_ready", 160'(recon_ready), 160'(reference_recon_ready));
      compare("pred_valid", 160'(pred_valid), 160'(reference_pred_valid));
      compare("pred_data", 160'(pred_data), 160'(reference_pred_data));
      compare("scan_out", 160'(scan_out), 160'(reference_scan_out));
    end

  always @(negedge ed_clk)
    if (released) begin
      ed_clk_edges++;
      compare("mode_ready", 160'(mode_ready), 160'(reference_mode_ready));
    end

  // the count goes to standard error so that the bench's own verdict stays its last line
  final
    $fdisplay(32'h8000_0002, "lockstep: %0d clk edges and %0d ed_clk edges compared, %0s", clk_edges, ed_clk_edges,
              mismatched ? "mismatch" : "no mismatch");

endmodule
