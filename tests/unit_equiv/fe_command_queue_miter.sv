module fe_command_queue_miter
  import ipred_pkg::*;
(
  input  logic                         clk,
  input  logic                         global_clock,
  input  logic                         rst_n,
  input  logic                         push_valid,
  input  logic [$bits(command_t)-1:0]  push_command,
  input  logic                         command_ready
);

  logic                         started = 1'b0;
  logic                         unit_rst_n;
  logic                         reference_push_ready;
  logic                         reference_command_valid;
  logic [$bits(command_t)-1:0]  reference_command;
  logic                         revision_push_ready;
  logic                         revision_command_valid;
  logic [$bits(command_t)-1:0]  revision_command;

  unit_clock u_clock (
    .global_clock (global_clock),
    .clk          (clk)
  );

  // reset in the first cycle, free after
  always_ff @(posedge clk)
    started <= 1'b1;

  assign unit_rst_n = rst_n && started;

  r41_ipred_fe_command_queue u_reference (
    .clk           (clk),
    .rst_n         (unit_rst_n),
    .push_valid    (push_valid),
    .push_command  (push_command),
    .push_ready    (reference_push_ready),
    .command_valid (reference_command_valid),
    .command       (reference_command),
    .command_ready (command_ready)
  );

  ipred_fe_command_queue u_revision (
    .clk           (clk),
    .rst_n         (unit_rst_n),
    .scan_en       (1'b0),
    .push_valid    (push_valid),
    .push_command  (push_command),
    .push_ready    (revision_push_ready),
    .command_valid (revision_command_valid),
    .command       (revision_command),
    .command_ready (command_ready)
  );

  always_ff @(posedge clk)
    if (started) begin
      push_ready_equal: assert (revision_push_ready == reference_push_ready);
      command_valid_equal: assert (revision_command_valid == reference_command_valid);
      command_equal: assert (revision_command == reference_command);
    end

endmodule
