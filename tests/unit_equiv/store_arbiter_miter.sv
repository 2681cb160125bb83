module store_arbiter_miter (
  input  logic              clk,
  input  logic              global_clock,
  input  logic              rst_n,
  input  logic [7:0]        recon_enable,
  input  logic [7:0][7:0]   recon_address,
  input  logic [7:0][39:0]  recon_data,
  input  logic [7:0]        gather_enable,
  input  logic [7:0][7:0]   gather_address,
  input  logic [7:0]        save_enable,
  input  logic              save_write,
  input  logic [7:0][7:0]   save_address,
  input  logic [3:0][39:0]  save_data,
  input  logic              corner_request,
  input  logic [7:0]        corner_address,
  input  logic [7:0]        fill_enable,
  input  logic [7:0][7:0]   fill_address,
  input  logic [7:0][39:0]  fill_data
);

  logic              started = 1'b0;
  logic              unit_rst_n;
  logic              reference_corner_grant;
  logic              reference_fill_grant;
  logic [7:0]        reference_bank_read;
  logic [7:0]        reference_bank_write;
  logic [7:0][7:0]   reference_bank_address;
  logic [7:0][39:0]  reference_bank_data;
  logic              revision_corner_grant;
  logic              revision_fill_grant;
  logic [7:0]        revision_bank_read;
  logic [7:0]        revision_bank_write;
  logic [7:0][7:0]   revision_bank_address;
  logic [7:0][39:0]  revision_bank_data;

  unit_clock u_clock (
    .global_clock (global_clock),
    .clk          (clk)
  );

  // reset in the first cycle, free after
  always_ff @(posedge clk)
    started <= 1'b1;

  assign unit_rst_n = rst_n && started;

  r41_ipred_store_arbiter u_reference (
    .clk            (clk),
    .rst_n          (unit_rst_n),
    .recon_enable   (recon_enable),
    .recon_address  (recon_address),
    .recon_data     (recon_data),
    .gather_enable  (gather_enable),
    .gather_address (gather_address),
    .save_enable    (save_enable),
    .save_write     (save_write),
    .save_address   (save_address),
    .save_data      (save_data),
    .corner_request (corner_request),
    .corner_address (corner_address),
    .corner_grant   (reference_corner_grant),
    .fill_enable    (fill_enable),
    .fill_address   (fill_address),
    .fill_data      (fill_data),
    .fill_grant     (reference_fill_grant),
    .bank_read      (reference_bank_read),
    .bank_write     (reference_bank_write),
    .bank_address   (reference_bank_address),
    .bank_data      (reference_bank_data)
  );

  ipred_store_arbiter u_revision (
    .clk            (clk),
    .rst_n          (unit_rst_n),
    .scan_en        (1'b0),
    .recon_enable   (recon_enable),
    .recon_address  (recon_address),
    .recon_data     (recon_data),
    .gather_enable  (gather_enable),
    .gather_address (gather_address),
    .save_enable    (save_enable),
    .save_write     (save_write),
    .save_address   (save_address),
    .save_data      (save_data),
    .corner_request (corner_request),
    .corner_address (corner_address),
    .corner_grant   (revision_corner_grant),
    .fill_enable    (fill_enable),
    .fill_address   (fill_address),
    .fill_data      (fill_data),
    .fill_grant     (revision_fill_grant),
    .bank_read      (revision_bank_read),
    .bank_write     (revision_bank_write),
    .bank_address   (revision_bank_address),
    .bank_data      (revision_bank_data)
  );

  always_ff @(posedge clk)
    if (started) begin
      corner_grant_equal: assert (revision_corner_grant == reference_corner_grant);
      fill_grant_equal: assert (revision_fill_grant == reference_fill_grant);
      bank_read_equal: assert (revision_bank_read == reference_bank_read);
      bank_write_equal: assert (revision_bank_write == reference_bank_write);
    end

  // a bank's address and data count only on the cycles its SRAM samples them
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    always_ff @(posedge clk)
      if (started) begin
        if (reference_bank_read[bank] || reference_bank_write[bank])
          bank_address_equal: assert (revision_bank_address[bank] == reference_bank_address[bank]);
        if (reference_bank_write[bank])
          bank_data_equal: assert (revision_bank_data[bank] == reference_bank_data[bank]);
      end
  end

endmodule
