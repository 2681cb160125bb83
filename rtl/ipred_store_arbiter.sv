module ipred_store_arbiter (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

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
  output logic              corner_grant,

  input  logic [7:0]        fill_enable,
  input  logic [7:0][7:0]   fill_address,
  input  logic [7:0][39:0]  fill_data,
  output logic [7:0]        fill_grant,

  output logic [7:0]        bank_read,
  output logic [7:0]        bank_write,
  output logic [7:0][7:0]   bank_address,
  output logic [7:0][39:0]  bank_data
);

  // recon write, gather read, save or corner access, fill write
  logic [7:0] taken;
  logic [7:0] corner_enable;

  assign taken = recon_enable | gather_enable | save_enable;
  assign corner_grant = corner_request && taken[7:4] == 4'd0;
  assign corner_enable = {{4{corner_grant}}, 4'd0};

  // a fill beat is written bank by bank into the banks that no other request takes
  assign fill_grant = fill_enable & ~(taken | corner_enable);

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic        enable;
    logic        write;
    logic [7:0]  address;
    logic [39:0] data;
    logic        address_enable;
    logic        data_enable;
    logic        address_clk;
    logic        data_clk;

    always_comb begin
      enable = 1'b1;
      write = 1'b0;
      address = fill_address[bank];
      data = fill_data[bank];
      if (recon_enable[bank]) begin
        write = 1'b1;
        address = recon_address[bank];
        data = recon_data[bank];
      end else if (gather_enable[bank]) begin
        address = gather_address[bank];
      end else if (save_enable[bank]) begin
        write = save_write;
        address = save_address[bank];
        data = save_data[bank%4];
      end else if (corner_enable[bank]) begin
        address = corner_address;
      end else if (fill_grant[bank]) begin
        write = 1'b1;
      end else begin
        enable = 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_read[bank] <= 1'b0;
        bank_write[bank] <= 1'b0;
      end else begin
        bank_read[bank] <= enable && !write;
        bank_write[bank] <= enable && write;
      end
    end

    // the bank reads address and data only on an access, so they load on any request that can become one;
    // the requests stand in for the grants to keep the fill grant off the recon write path
    assign address_enable = recon_enable[bank] || gather_enable[bank] || save_enable[bank] || fill_enable[bank]
                            || (bank >= 4 && corner_request);
    assign data_enable = recon_enable[bank] || (save_enable[bank] && save_write) || fill_enable[bank];

    ipred_clock_gate u_address_clock_gate (
      .clk       (clk),
      .enable    (address_enable),
      .scan_en   (scan_en),
      .gated_clk (address_clk)
    );

    ipred_clock_gate u_data_clock_gate (
      .clk       (clk),
      .enable    (data_enable),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge address_clk) begin
      bank_address[bank] <= address;
    end

    always_ff @(posedge data_clk) begin
      bank_data[bank] <= data;
    end
  end

endmodule
