module ipred_front_end (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                fifo_rst_n,
  input  logic                scan_en,

  input  logic                record_valid,
  // reserved bits 17:0 are never looked at
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]         record_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                record_ready,

  output logic                command_valid,
  output ipred_pkg::command_t command,
  input  logic                command_ready,
  output logic                command_older,
  output logic                next_superblock,
  output logic                next_row_start,
  output logic                next_last_in_row,
  input  logic                next_take
);

  import ipred_pkg::*;

  localparam logic [1:0] KIND_CONFIGURATION = 2'd0;
  localparam logic [1:0] KIND_SUPERBLOCK = 2'd1;
  localparam logic [1:0] KIND_BLOCK = 2'd2;

  typedef enum logic [1:0] {
    WAIT_CONFIGURATION,
    WAIT_SUPERBLOCK,
    RUNNING
  } restart_t;

  typedef struct packed {
    logic       superblock;
    logic       row_start;
    logic       last_in_row;
    logic [1:0] component;
    logic [5:0] x0_word;
    logic [5:0] y0_word;
    logic [2:0] width_code;
    logic [2:0] height_code;
    logic [1:0] mode;
    logic [7:0] angle;
    logic [1:0] line;
    logic       above_available;
    logic       left_available;
    logic [2:0] above_right_count;
    logic [2:0] below_left_count;
    logic       save_right;
    logic       save_lower;
    logic       ten_bit;
    logic       classifier_enable;
    logic       wide_enable;
    logic       discard;
  } checked_t;

  logic        active;
  logic        advance;
  logic        checked_ready;
  logic        queue_ready;

  // record register
  logic        record_held;
  logic [63:18] record;

  // configuration
  logic        configuration_clk;
  logic        configuration_load;
  logic [5:0]  last_column;
  logic        ten_bit;
  logic        multiple_lines_enable;
  logic        classifier_enable;
  logic        wide_angle_enable;

  // restart control
  restart_t    restart;
  restart_t    restart_next;
  logic        emit;

  // legality check
  logic        configuration_legal;
  logic        superblock_legal;
  logic        block_legal;
  logic        size_legal;
  logic        position_legal;
  logic        store_record;
  logic        discard;
  logic        luma;
  logic [8:0]  limit;
  logic [8:0]  block_width;
  logic [8:0]  block_height;
  logic [8:0]  right_edge;
  logic [8:0]  bottom_edge;
  checked_t    checked_next;
  checked_t    checked;
  logic        checked_valid;

  // remap and frame set-up
  command_t    decoded;
  logic        directional;
  logic        horizontal;
  logic [7:0]  step;
  logic        wide_block;
  logic        tall_block;
  logic        ratio_four;
  logic [7:0]  wide_count;
  logic [5:0]  reflected_angle;
  logic        main_available;
  logic [2:0]  main_count;
  logic [2:0]  main_size;
  logic [4:0]  reach;
  logic [4:0]  cap;

  // an entropy-decoder reset drops the records in flight and the queue but keeps the configuration
  assign active = rst_n && fifo_rst_n;
  assign checked_ready = !checked_valid || queue_ready;
  assign record_ready = active && (!record_held || checked_ready);
  assign advance = active && record_held && checked_ready;

  always_ff @(posedge clk) begin
    if (!active) begin
      record_held <= 1'b0;
      record <= '0;
    end else if (record_ready) begin
      record_held <= record_valid;
      if (record_valid) begin
        record <= record_data[63:18];
      end
    end
  end

  // record fields
  logic [1:0]  kind;
  logic [5:0]  record_last_column;
  logic [1:0]  record_bit_depth;
  logic [1:0]  record_chroma_format;
  logic        record_multiple_lines;
  logic        record_classifier;
  logic        record_wide_angle;
  logic [5:0]  superblock_column;
  logic        superblock_left_available;
  logic [1:0]  component;
  logic [7:0]  y0;
  logic [5:0]  x0_word;
  logic [2:0]  width_code;
  logic [2:0]  height_code;
  logic [1:0]  mode;
  logic [7:0]  angle;
  logic [1:0]  line;
  logic        above_available;
  logic        left_available;
  logic [2:0]  above_right_count;
  logic [2:0]  below_left_count;
  logic        save_right;
  logic        save_lower;

  assign kind = record[63:62];

  // only the superblock column of the last luma sample is kept from the picture width
  assign record_last_column = record[61:56];
  assign record_bit_depth = record[47:46];
  assign record_chroma_format = record[45:44];
  assign record_multiple_lines = record[43];
  assign record_classifier = record[42];
  assign record_wide_angle = record[41];

  assign superblock_column = record[61:56];
  assign superblock_left_available = record[55];

  assign component = record[61:60];
  assign y0 = record[59:52];
  assign x0_word = record[51:46];
  assign width_code = record[45:43];
  assign height_code = record[42:40];
  assign mode = record[39:38];
  assign angle = record[37:30];
  assign line = record[29:28];
  assign above_available = record[27];
  assign left_available = record[26];
  assign above_right_count = record[25:23];
  assign below_left_count = record[22:20];
  assign save_right = record[19];
  assign save_lower = record[18];

  // legality
  assign configuration_legal = !record_bit_depth[1] && record_chroma_format == 2'd1;

  assign superblock_legal = superblock_column <= last_column
                            && !(superblock_left_available && superblock_column == 6'd0);

  assign luma = component == 2'd0;
  assign limit = luma ? 9'd256 : 9'd128;
  assign block_width = 9'd4 << width_code;
  assign block_height = 9'd4 << height_code;
  assign right_edge = {1'b0, x0_word, 2'b00} + block_width;
  assign bottom_edge = {1'b0, y0} + block_height;

  assign size_legal = width_code <= 3'd4
                      && height_code <= 3'd4
                      && {1'b0, width_code} <= {1'b0, height_code} + 4'd2
                      && {1'b0, height_code} <= {1'b0, width_code} + 4'd2;

  assign position_legal = component != 2'd3
                          && y0[1:0] == 2'd0
                          && right_edge <= limit
                          && bottom_edge <= limit;

  // a store-only block is not checked on the fields it does not use
  assign store_record = mode == MODE_STORE;
  assign block_legal = size_legal
                       && position_legal
                       && (store_record || ((mode != MODE_DIRECTIONAL || angle <= 8'd128)
                                            && above_right_count <= 3'd4
                                            && below_left_count <= 3'd4));

  // restart control
  always_comb begin
    restart_next = restart;
    emit = 1'b0;
    discard = 1'b0;
    configuration_load = 1'b0;

    unique case (kind)
      KIND_CONFIGURATION: begin
        if (configuration_legal) begin
          configuration_load = advance;
          if (restart == WAIT_CONFIGURATION) begin
            restart_next = WAIT_SUPERBLOCK;
          end
        end
      end

      KIND_SUPERBLOCK: begin
        if (superblock_legal) begin
          if (restart == RUNNING) begin
            emit = 1'b1;
          end else if (restart == WAIT_SUPERBLOCK && !superblock_left_available) begin
            emit = 1'b1;
            restart_next = RUNNING;
          end
        end
      end

      // a discarded store-only block of legal size still goes on, to take and drop its recon beats
      KIND_BLOCK: begin
        emit = (block_legal && restart == RUNNING) || (store_record && size_legal);
        discard = !(block_legal && restart == RUNNING);
      end

      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!active) begin
      restart <= WAIT_CONFIGURATION;
    end else if (advance) begin
      restart <= restart_next;
    end
  end

  // configuration registers, clocked during reset so that they take their reset value
  ipred_clock_gate u_configuration_clock_gate (
    .clk       (clk),
    .enable    (configuration_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (configuration_clk)
  );

  always_ff @(posedge configuration_clk) begin
    if (!rst_n) begin
      last_column <= '0;
      ten_bit <= 1'b0;
      multiple_lines_enable <= 1'b0;
      classifier_enable <= 1'b0;
      wide_angle_enable <= 1'b0;
    end else begin
      last_column <= record_last_column;
      ten_bit <= record_bit_depth[0];
      multiple_lines_enable <= record_multiple_lines;
      classifier_enable <= record_classifier;
      wide_angle_enable <= record_wide_angle;
    end
  end

  // fields that need no remap
  always_comb begin
    checked_next = '0;

    if (kind == KIND_SUPERBLOCK) begin
      checked_next.superblock = 1'b1;
      checked_next.row_start = !superblock_left_available;
      checked_next.last_in_row = superblock_column == last_column;
    end else begin
      checked_next.component = component;
      checked_next.x0_word = x0_word;
      checked_next.y0_word = y0[7:2];
      checked_next.width_code = width_code;
      checked_next.height_code = height_code;
      checked_next.mode = mode;
      checked_next.angle = angle;
      checked_next.line = multiple_lines_enable ? line : 2'd0;
      // a store-only block reads no edges
      checked_next.above_available = above_available && mode != MODE_STORE;
      checked_next.left_available = left_available && mode != MODE_STORE;
      checked_next.above_right_count = above_right_count;
      checked_next.below_left_count = below_left_count;
      checked_next.save_right = save_right && right_edge < limit && !discard;
      checked_next.save_lower = save_lower && bottom_edge < limit && !discard;
      checked_next.ten_bit = ten_bit;
      checked_next.classifier_enable = classifier_enable;
      checked_next.wide_enable = wide_angle_enable;
      checked_next.discard = discard;
    end
  end

  always_ff @(posedge clk) begin
    if (!active) begin
      checked_valid <= 1'b0;
      checked <= '0;
    end else if (checked_ready) begin
      checked_valid <= advance && emit;
      if (advance && emit) begin
        checked <= checked_next;
      end
    end
  end

  // angle remap
  assign directional = !checked.superblock && checked.mode == MODE_DIRECTIONAL;
  assign wide_block = checked.width_code > checked.height_code;
  assign tall_block = checked.height_code > checked.width_code;
  assign ratio_four = checked.width_code == checked.height_code + 3'd2
                      || checked.height_code == checked.width_code + 3'd2;
  assign wide_count = ratio_four ? 8'd16 : 8'd8;
  assign reflected_angle = 6'(8'd129 - checked.angle);

  always_comb begin
    horizontal = 1'b0;
    step = 8'd0;

    if (directional) begin
      if (checked.wide_enable && wide_block && checked.angle < wide_count) begin
        step = 8'd36 + {checked.angle[5:0], 2'b00};
      end else if (checked.wide_enable && tall_block && checked.angle > 8'd128 - wide_count) begin
        horizontal = 1'b1;
        step = 8'd32 + {reflected_angle, 2'b00};
      end else if (checked.angle < 8'd64) begin
        horizontal = 1'b1;
        step = 8'd32 - checked.angle;
      end else begin
        step = checked.angle - 8'd96;
      end
    end
  end

  // extension along the main line
  assign main_available = horizontal ? checked.left_available : checked.above_available;
  assign main_count = horizontal ? checked.below_left_count : checked.above_right_count;
  assign main_size = horizontal ? checked.height_code : checked.width_code;
  assign reach = {main_count, 2'b00};

  always_comb begin
    unique case (main_size)
      3'd0: cap = 5'd8;
      3'd1: cap = 5'd4;
      default: cap = 5'd16;
    endcase
  end

  always_comb begin
    decoded = '0;
    decoded.superblock = checked.superblock;
    decoded.row_start = checked.row_start;
    decoded.last_in_row = checked.last_in_row;

    if (!checked.superblock) begin
      decoded.component = checked.component;
      decoded.x0 = {checked.x0_word, 2'b00};
      decoded.y0 = {checked.y0_word, 2'b00};
      decoded.log2_width = checked.width_code + 3'd2;
      decoded.log2_height = checked.height_code + 3'd2;
      decoded.horizontal = horizontal;
      decoded.mode = checked.mode;
      decoded.line = checked.line;
      decoded.step = step;
      decoded.inverse = step[7] ? ipred_tables_pkg::INVERSE_ANGLE[~step[4:0]] : 14'd256;
      decoded.extension = !main_available ? 5'd0 : reach < cap ? reach : cap;
      decoded.above_available = checked.above_available;
      decoded.left_available = checked.left_available;
      decoded.save_right = checked.save_right;
      decoded.save_lower = checked.save_lower;
      decoded.ten_bit = checked.ten_bit;
      decoded.classifier_enable = checked.classifier_enable;
      decoded.discard = checked.discard;
    end
  end

  ipred_fe_command_queue u_command_queue (
    .clk           (clk),
    .rst_n         (active),
    .scan_en       (scan_en),
    .push_valid    (checked_valid && fifo_rst_n),
    .push_command  (decoded),
    .push_ready    (queue_ready),
    .command_valid    (command_valid),
    .command          (command),
    .command_ready    (command_ready),
    .command_older    (command_older),
    .next_superblock  (next_superblock),
    .next_row_start   (next_row_start),
    .next_last_in_row (next_last_in_row),
    .next_take        (next_take)
  );

endmodule
