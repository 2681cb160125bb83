module ipred_store_save (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                start,
  // only the position, size and class fields are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  ipred_pkg::command_t command,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                half,
  input  logic                gather_reading,
  output logic                busy,

  output logic [7:0]          request_enable,
  output logic                request_write,
  output logic [7:0][7:0]     request_address,
  output logic [3:0][39:0]    request_data,
  input  logic [3:0][39:0]    above_data,
  input  logic [3:0][39:0]    left_data
);

  function automatic logic [6:0] corner_entry(logic [1:0] component, logic [5:0] group);
    case (component)
      2'd0:    return {1'b0, group};
      2'd1:    return {2'b10, group[4:0]};
      default: return {2'b11, group[4:0]};
    endcase
  endfunction

  logic [1:0] component;
  logic       right;
  logic       lower;
  logic [6:0] right_word;
  logic [6:0] right_entry;
  logic [5:0] lower_word;
  logic [6:0] lower_entry;
  logic [1:0] step;
  logic       active;

  // the block's rightmost four columns and bottom four rows
  logic [6:0] width_words;
  logic [5:0] height_words;
  logic [6:0] right_end;

  assign width_words = 7'(7'd1 << command.log2_width) >> 2;
  assign height_words = 6'(7'(7'd1 << command.log2_height) >> 2);
  assign right_end = {1'b0, command.x0[7:2]} + width_words;

  always_ff @(posedge clk) begin
    if (start) begin
      component <= command.component;
      right <= command.save_right;
      lower <= command.save_lower;
      right_word <= right_end - 7'd1 + (command.component == 2'd0 ? {half, 6'd0} : {1'b0, half, 5'd0});
      right_entry <= corner_entry(command.component, right_end[5:0]);
      lower_word <= command.y0[7:2] + height_words - 6'd1;
      lower_entry <= corner_entry(command.component, command.x0[7:2]);
    end
  end

  // read right, read lower, write right, write lower, once the gather has issued its reads
  assign active = busy && !gather_reading;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= command.save_right || command.save_lower;
    end else if (active && step == 2'd3) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      step <= 2'd0;
    end else if (active) begin
      step <= step + 2'd1;
    end
  end

  assign request_write = step[1];

  for (genvar bank = 0; bank < 4; bank++) begin : g_above
    logic [1:0] line;

    assign line = 2'(bank) - right_word[1:0];
    assign request_enable[bank] = active && step == 2'd0 && right;

    ipred_store_address u_address (
      .left      (1'b0),
      .component (component),
      .line      (line),
      .row       (right_word[6:2]),
      .address   (request_address[bank])
    );
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_left
    logic [1:0] line;
    logic [7:0] line_address;
    logic [1:0] right_bank;

    assign line = 2'(bank) - lower_word[1:0];
    assign right_bank = right_word[1:0] + 2'(bank);
    assign request_enable[4+bank] = active && (step == 2'd2 ? right : step != 2'd0 && lower);
    assign request_address[4+bank] = step[1] ? {1'b1, step[0] ? lower_entry : right_entry} : line_address;

    ipred_store_address u_address (
      .left      (1'b1),
      .component (component),
      .line      (line),
      .row       ({1'b0, lower_word[5:2]}),
      .address   (line_address)
    );

    // corner word j holds row Y-1-j, so save lower transposes the left lines
    for (genvar sample = 0; sample < 4; sample++) begin : g_sample
      logic [1:0] lower_bank;

      assign lower_bank = lower_word[1:0] + 2'(3 - sample);
      assign request_data[bank][10*sample +: 10] = step[0] ? left_data[lower_bank][10*(3-bank) +: 10]
                                                           : above_data[right_bank][10*sample +: 10];
    end
  end

endmodule
