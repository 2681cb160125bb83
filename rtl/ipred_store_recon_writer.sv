module ipred_store_recon_writer (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                entropy_reset,

  input  logic                arm,
  // only the position, size, class and mode fields are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  ipred_pkg::command_t command,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                half,
  input  logic                save_busy,

  input  logic                beat_valid,
  input  logic [79:0]         beat_data,
  output logic                beat_ready,

  output logic [7:0]          write_enable,
  output logic [7:0][7:0]     write_address,
  output logic [7:0][39:0]    write_data,
  output logic                block_done
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ACTIVE
  } state_t;

  state_t state;

  // block context
  logic [6:0] block_width;
  logic [6:0] block_height;
  logic [6:0] frame_width;
  logic [6:0] frame_height;
  logic [6:0] above_start;
  logic [6:0] left_start;

  assign block_width = 7'd1 << command.log2_width;
  assign block_height = 7'd1 << command.log2_height;
  assign frame_width = command.horizontal ? block_height : block_width;
  assign frame_height = command.horizontal ? block_width : block_height;
  assign above_start = {1'b0, command.x0[7:2]} + (command.component == 2'd0 ? {half, 6'd0} : {1'b0, half, 5'd0});
  assign left_start = {1'b0, command.y0[7:2]};

  logic [1:0] component;
  logic       along_above;
  logic [6:0] along_start;
  logic [6:0] across_start;
  logic [2:0] last_segment;
  logic       narrow;
  logic       store_only;
  logic       discard;

  always_ff @(posedge clk) begin
    if (arm) begin
      store_only <= command.mode == ipred_pkg::MODE_STORE;
      discard <= command.discard;
      component <= command.component;
      along_above <= !command.horizontal;
      along_start <= command.horizontal ? left_start : above_start;
      across_start <= command.horizontal ? above_start : left_start;
      last_segment <= frame_width[6:3] == 4'd0 ? 3'd0 : 3'(frame_width[6:3] - 4'd1);
      narrow <= frame_width == 7'd4;
    end
  end

  // beat position, line by line and segments of eight within a line, with the flags of the next beat
  // kept in registers so that a beat's banks follow from flops
  logic [5:0] line;
  logic [5:0] remaining;
  logic [2:0] segment;
  logic       line_end;
  logic       accept;
  logic       last_beat;
  logic       dropping;
  logic       write;

  // beats wait for their block, except stray ones while the entropy decoder is in reset
  assign dropping = entropy_reset && store_only && state != IDLE;
  assign beat_ready = state == ACTIVE || (state == IDLE && entropy_reset) || dropping;
  assign accept = state == ACTIVE && beat_valid && !dropping;
  assign write = accept && !discard;
  assign last_beat = line_end && remaining == 6'd0;

  always_ff @(posedge clk) begin
    if (arm) begin
      line <= 6'd0;
      remaining <= 6'(frame_height - 7'd1);
      segment <= 3'd0;
      line_end <= frame_width[6:4] == 3'd0;
    end else if (accept) begin
      if (line_end) begin
        line <= line + 6'd1;
        remaining <= remaining - 6'd1;
        segment <= 3'd0;
        line_end <= last_segment == 3'd0;
      end else begin
        segment <= segment + 3'd1;
        line_end <= segment + 3'd1 == last_segment;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      block_done <= 1'b0;
    end else begin
      block_done <= (accept && last_beat) || dropping;
      if (arm) begin
        state <= WAIT;
      end else if (dropping) begin
        state <= IDLE;
      end else if (state == WAIT && !save_busy) begin
        state <= ACTIVE;
      end else if (accept && last_beat) begin
        state <= IDLE;
      end
    end
  end

  // the last four lines write two words along their own group
  logic       along;
  logic [1:0] along_line;
  logic [6:0] along_word;
  logic [6:0] along_next_word;

  assign along = remaining[5:2] == 4'd0;
  assign along_line = remaining[1:0];
  assign along_word = along_start + {3'd0, segment, 1'b0};
  assign along_next_word = along_word + 7'd1;

  // the last segment of each line gives one sample to each line of the other group
  logic             across_write;
  logic [6:0]       across_word;
  logic [3:0][9:0]  across_sample;

  assign across_write = line_end && line[1:0] == 2'd3;
  assign across_word = across_start + {3'd0, line[5:2]};

  for (genvar line_index = 0; line_index < 4; line_index++) begin : g_across_sample
    assign across_sample[line_index] = narrow ? beat_data[10*(3-line_index) +: 10] : beat_data[10*(7-line_index) +: 10];
  end

  // four beats across the stored direction make one word per line
  logic [3:0][2:0][9:0] assembly;
  logic                 assembly_load;
  logic                 assembly_clock;

  assign assembly_load = accept && line_end && !across_write;

  ipred_clock_gate u_assembly_gate (
    .clk       (clk),
    .enable    (assembly_load),
    .scan_en   (scan_en),
    .gated_clk (assembly_clock)
  );

  always_ff @(posedge assembly_clock) begin
    for (int line_index = 0; line_index < 4; line_index++) begin
      for (int position = 0; position < 3; position++) begin
        if (line[1:0] == 2'(position)) begin
          assembly[line_index][position] <= across_sample[line_index];
        end
      end
    end
  end

  // bank requests
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    localparam logic LEFT = bank >= 4;

    logic       along_group;
    logic       first;
    logic       second;
    logic [1:0] across_line;
    logic [1:0] line_select;
    logic [4:0] row;

    assign along_group = along_above != LEFT;
    assign first = along_word[1:0] + along_line == 2'(bank);
    assign second = !narrow && along_next_word[1:0] + along_line == 2'(bank);
    assign across_line = 2'(bank) - across_word[1:0];

    always_comb begin
      if (along_group) begin
        write_enable[bank] = write && along && (first || second);
        line_select = along_line;
        row = first ? along_word[6:2] : along_next_word[6:2];
        write_data[bank] = first ? beat_data[39:0] : beat_data[79:40];
      end else begin
        write_enable[bank] = write && across_write;
        line_select = across_line;
        row = across_word[6:2];
        write_data[bank] = {across_sample[across_line], assembly[across_line]};
      end
    end

    ipred_store_address u_address (
      .left      (LEFT),
      .component (component),
      .line      (line_select),
      .row       (row),
      .address   (write_address[bank])
    );
  end

endmodule
