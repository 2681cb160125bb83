`timescale 1ns/1ps

// Unit check of one edge-store bank, ipred_sram (plan.rst, Power: each bank's clock is gated by its accesses).
// On every edge of clk the SRAM's clock pin must rise exactly when the bank is read or written, or while scan_en
// holds the gate open, and a read must return the word last written there. The block's bench cannot see the
// gating: an SRAM edge without an access changes no port, only the clock pin's energy. Inputs change on the
// falling edge, as the gate's latch wants them; the cycle mix is drawn from +seed.
module bank_clock_tb;

  localparam int CYCLES = 6000;

  logic        clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        read_en = 1'b0;
  logic        write_en = 1'b0;
  logic [7:0]  address = '0;
  logic [39:0] write_data = '0;
  logic [39:0] read_data;

  ipred_sram dut (
    .clk        (clk),
    .scan_en    (scan_en),
    .read_en    (read_en),
    .write_en   (write_en),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  always #0.5 clk = ~clk;

  // rising edges at the SRAM's own clock pin
  int macro_edges = 0;
  always @(posedge dut.u_ram.clk)
    macro_edges++;

  int errors = 0;

  task automatic error(string message);
    errors++;
    if (errors <= 10)
      $display("BANK CLOCK ERROR at %0t: %s", $time, message);
  endtask

  initial begin
    logic [39:0]  memory [256];
    bit           written [256];
    int           draw;
    int           edges_before;
    bit           expect_edge;
    automatic int seed = 1;
    automatic int idle = 0;
    automatic int reads = 0;
    automatic int writes = 0;
    automatic int shifts = 0;
    automatic int reads_checked = 0;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (written[i])
      written[i] = 1'b0;

    // two idle edges settle the gate's latch
    repeat (2) @(negedge clk);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      draw = $urandom_range(0, 99);
      scan_en = cycle >= CYCLES - 400 && cycle < CYCLES - 200;
      read_en = !scan_en && draw < 35;
      write_en = !scan_en && draw >= 35 && draw < 60;
      address = 8'($urandom_range(0, 31));
      write_data = {8'($urandom), 32'($urandom)};
      expect_edge = read_en || write_en || scan_en;
      edges_before = macro_edges;

      @(posedge clk);
      #0.1;
      if (macro_edges - edges_before != int'(expect_edge))
        error($sformatf("cycle %0d: read_en %0b write_en %0b scan_en %0b, SRAM clock rose %0d times", cycle, read_en,
                        write_en, scan_en, macro_edges - edges_before));
      if (scan_en)
        shifts++;
      else if (write_en) begin
        memory[address] = write_data;
        written[address] = 1'b1;
        writes++;
      end else if (read_en) begin
        reads++;
        if (written[address]) begin
          reads_checked++;
          if (read_data !== memory[address])
            error($sformatf("cycle %0d: read of word %0d gave %h, written %h", cycle, address, read_data,
                            memory[address]));
        end
      end else
        idle++;
    end

    $display("bank clock: %0d cycles, %0d idle, %0d reads (%0d checked), %0d writes, %0d with scan_en; SRAM clock rose %0d times",
             CYCLES, idle, reads, reads_checked, writes, shifts, macro_edges);
    if (idle == 0 || reads_checked == 0 || writes == 0 || shifts == 0)
      error("the drawn cycles missed a kind of cycle");
    if (errors == 0)
      $display("BANK CLOCK PASS");
    else
      $error("BANK CLOCK FAIL: %0d errors", errors);
    $finish;
  end

endmodule
