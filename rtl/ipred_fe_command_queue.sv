module ipred_fe_command_queue (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                push_valid,
  input  ipred_pkg::command_t push_command,
  output logic                push_ready,

  output logic                command_valid,
  output ipred_pkg::command_t command,
  input  logic                command_ready
);

  logic                second_valid;
  ipred_pkg::command_t second;
  logic                push;
  logic                pop;

  assign push_ready = !second_valid;
  assign push = push_valid && !second_valid;
  assign pop = command_valid && command_ready;

  // head entry drives the edge store from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      second_valid <= 1'b0;
      command <= '0;
      second <= '0;
    end else begin
      command_valid <= second_valid || push || (command_valid && !pop);
      second_valid <= (second_valid && !pop) || (command_valid && push && !pop);

      if (second_valid && pop) begin
        command <= second;
      end else if (push && (pop || !command_valid)) begin
        command <= push_command;
      end

      if (push && command_valid && !pop) begin
        second <= push_command;
      end
    end
  end

endmodule
