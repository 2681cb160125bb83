module ipred_fe_command_queue (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                push_valid,
  input  ipred_pkg::command_t push_command,
  output logic                push_ready,

  output logic                command_valid,
  output ipred_pkg::command_t command,
  input  logic                command_ready,
  output logic                command_older,

  output logic                next_superblock,
  output logic                next_row_start,
  output logic                next_last_in_row,
  input  logic                next_take
);

  logic                second_valid;
  ipred_pkg::command_t second;
  logic                push;
  logic                pop;
  logic                command_load;
  logic                second_load;
  logic                command_clk;
  logic                second_clk;

  assign push_ready = !second_valid;
  assign push = push_valid && !second_valid;
  assign pop = command_valid && command_ready;

  // a superblock start in the second entry can be taken past the head, which then belongs to the superblock
  // before it
  assign next_superblock = second_valid && second.superblock;
  assign next_row_start = second.row_start;
  assign next_last_in_row = second.last_in_row;

  // head entry drives the edge store from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      second_valid <= 1'b0;
      command_older <= 1'b0;
    end else begin
      command_valid <= second_valid || push || (command_valid && !pop);
      second_valid <= (second_valid && !pop && !next_take) || (command_valid && push && !pop);
      if (pop) begin
        command_older <= 1'b0;
      end else if (next_take) begin
        command_older <= 1'b1;
      end
    end
  end

  // entries load only on their transfers
  assign command_load = (second_valid && pop) || (push && (pop || !command_valid));
  assign second_load = push && command_valid && !pop;

  ipred_clock_gate u_command_clock_gate (
    .clk       (clk),
    .enable    (command_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  ipred_clock_gate u_second_clock_gate (
    .clk       (clk),
    .enable    (second_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge command_clk) begin
    if (!rst_n) begin
      command <= '0;
    end else if (second_valid) begin
      command <= second;
    end else begin
      command <= push_command;
    end
  end

  always_ff @(posedge second_clk) begin
    if (!rst_n) begin
      second <= '0;
    end else begin
      second <= push_command;
    end
  end

endmodule
