module ipred_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_en,
  input  logic        write_en,
  input  logic [7:0]  address,
  input  logic [39:0] write_data,
  output logic [39:0] read_data
);

  logic        bank_clk;
  logic [63:0] ram_read_data;

  // the macro's clock pin costs energy on every edge, so it runs only on accesses
  ipred_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (read_en | write_en),
    .scan_en   (scan_en),
    .gated_clk (bank_clk)
  );

  fakeram_256x64 u_ram (
    .clk     (bank_clk),
    .ce_in   (read_en | write_en),
    .we_in   (write_en),
    .addr_in (address),
    .wd_in   ({24'd0, write_data}),
    .rd_out  (ram_read_data)
  );

  assign read_data = ram_read_data[39:0];

endmodule
