module ipred_store_setup (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                entropy_reset,

  input  logic                command_valid,
  input  ipred_pkg::command_t command,
  output logic                command_ready,
  input  logic                command_older,
  input  logic                next_superblock,
  input  logic                next_row_start,
  input  logic                next_last_in_row,
  output logic                next_take,

  input  logic                save_busy,
  input  logic                block_done,
  input  logic                gather_finish,
  input  logic                fill_complete,
  input  logic [8:0]          fill_count,
  input  logic                fill_closed,

  output logic                superblock_open,
  output logic                superblock_row_start,
  output logic                superblock_last_in_row,
  output logic                half,
  output logic                block_half,
  output logic                older_writing,
  output logic                older_half,

  output logic                corner_request,
  output logic [7:0]          corner_address,
  input  logic                corner_grant,
  input  logic [3:0][39:0]    left_data,

  output logic                gather_start,
  output logic                store_only,
  output logic                idle,
  output ipred_pkg::command_t slot,
  output logic                small_block,
  output logic                corner_available,
  output logic [6:0]          main_start,
  output logic [6:0]          side_start,
  output logic [1:0]          main_rotation,
  output logic [1:0]          side_rotation,
  output logic [3:0][7:0]     main_select,
  output logic [3:0][7:0]     side_select,
  output logic [4:0]          main_words,
  output logic [4:0]          side_words,
  output logic [2:0]          reads,
  output logic [19:0]         main_mask,
  output logic [15:0]         side_mask,
  output logic [2:0]          main_repeat_read,
  output logic [2:0]          side_repeat_read,
  output logic [16:0]         main_repeat_select,
  output logic [16:0]         side_repeat_select,
  output logic [16:0]         substitute_select,
  output logic [9:0]          base,
  output logic [6:0]          side_last,
  output logic [6:0]          extension_count,
  output logic [3:0]          corner_positions,
  output logic [3:0][9:0]     corner_main,
  output logic [3:0][9:0]     corner_side,
  output logic [11:0][3:0]    extension_select
);

  typedef enum logic [2:0] {
    IDLE,
    SUPERBLOCK,
    PREPARE,
    WORK,
    GATHER
  } state_t;

  state_t state;
  logic   outstanding;
  logic   row_start;
  logic   last_in_row;

  // command slot, closed while the entropy decoder is in reset
  // a superblock start is also taken, and opened, on the edge on which a store-only block without saves
  // frees the slot, so that the set-up spends no cycle of the loop on it
  logic superblock_early;
  logic superblock_ahead;
  logic slot_older;
  logic slot_load;

  assign superblock_early = state == WORK && gather_start && store_only && !slot.save_right && !slot.save_lower
                            && !slot_older && command_valid && command.superblock && !save_busy && fill_complete;

  // A superblock start is taken past the waiting block in the slot, and past the block at the head of the
  // queue as well, when neither has still to read or save a corner entry that the fill writes (the entries
  // of column 0), so that a row start's fill is not held back by the last short blocks of the superblock
  // before it.
  function automatic logic corner_clear(ipred_pkg::command_t block);
    return block.mode == ipred_pkg::MODE_STORE || (block.component == 2'd0 ? block.x0[7:2] != 6'd0
                                                                            : block.x0[6:2] != 5'd0);
  endfunction

  function automatic logic save_clear(ipred_pkg::command_t block);
    logic [5:0] right_group;
    logic       lower_first;
    logic       right_first;
    right_group = block.x0[7:2] + 6'((7'd1 << block.log2_width) >> 2);
    lower_first = block.component == 2'd0 ? block.x0[7:2] == 6'd0 : block.x0[6:2] == 5'd0;
    right_first = block.component == 2'd0 ? right_group == 6'd0 : right_group[4:0] == 5'd0;
    return !(block.save_lower && lower_first) && !(block.save_right && right_first);
  endfunction

  logic slot_passable;
  logic head_passable;

  assign slot_passable = state == WORK && !gather_start && !slot_older && save_clear(slot)
                         && (corner_done || corner_arrived || corner_clear(slot)) && !save_busy && fill_complete
                         && !entropy_reset;
  assign head_passable = command_valid && !command.superblock && !command_older && save_clear(command)
                         && corner_clear(command);
  assign superblock_ahead = slot_passable && command_valid && command.superblock;
  assign next_take = slot_passable && head_passable && next_superblock;
  assign command_ready = (state == IDLE || superblock_early || superblock_ahead) && !entropy_reset;
  assign slot_load = command_valid && command_ready && !superblock_ahead;

  always_ff @(posedge clk) begin
    if (slot_load) begin
      slot <= command;
    end
  end

  // a store-only block has nothing to gather, so the slot is free as soon as it starts
  assign store_only = slot.mode == ipred_pkg::MODE_STORE;

  // superblock start, dropped when the entropy decoder resets before its fill opens
  // it opens in the cycle it is taken when nothing holds it, because the set-up cycles after a store-only
  // block at the end of a superblock took the next block's loop past 13 edges
  logic superblock_taken;

  assign superblock_taken = state == IDLE && command_valid && command.superblock;
  assign superblock_open = ((state == SUPERBLOCK || superblock_taken) && !save_busy && fill_complete && !entropy_reset)
                           || superblock_early || superblock_ahead || next_take;
  assign superblock_row_start = state == SUPERBLOCK ? slot.row_start : next_take ? next_row_start : command.row_start;
  assign superblock_last_in_row = state == SUPERBLOCK ? slot.last_in_row
                                : next_take ? next_last_in_row : command.last_in_row;

  // undo the toggle of a closed fill to keep the restart superblock's own columns off the half that a
  // finishing block still writes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half <= 1'b0;
      row_start <= 1'b0;
      last_in_row <= 1'b0;
    end else begin
      if (superblock_open || fill_closed) begin
        half <= !half;
      end
      if (superblock_open) begin
        row_start <= superblock_row_start;
        last_in_row <= superblock_last_in_row;
      end
    end
  end

  // a block that a superblock start was taken past keeps the half of its own superblock; a closed fill
  // toggles the half back, which ends that
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_older <= 1'b0;
    end else if (superblock_ahead || next_take) begin
      slot_older <= 1'b1;
    end else if (slot_load) begin
      slot_older <= command_older;
    end else if (fill_closed || (state == PREPARE && entropy_reset) || (state == WORK && gather_start && store_only)
                 || (state == WORK && entropy_reset) || (state == GATHER && gather_finish)) begin
      slot_older <= 1'b0;
    end
  end

  assign block_half = half ^ slot_older;

  // frame geometry
  logic [6:0] block_width;
  logic [6:0] block_height;
  logic [6:0] frame_width;
  logic [6:0] frame_height;
  logic       main_line_available;
  logic       side_line_available;
  logic       small_next;

  assign small_next = slot.log2_width <= 3'd3 && slot.log2_height <= 3'd3;
  assign block_width = 7'd1 << slot.log2_width;
  assign block_height = 7'd1 << slot.log2_height;
  assign frame_width = slot.horizontal ? block_height : block_width;
  assign frame_height = slot.horizontal ? block_width : block_height;
  assign main_line_available = slot.horizontal ? slot.left_available : slot.above_available;
  assign side_line_available = slot.horizontal ? slot.above_available : slot.left_available;

  // words to gather, the extension being a multiple of four samples
  logic [4:0] main_word_count;
  logic [4:0] side_word_count;
  logic [2:0] main_reads;
  logic [2:0] side_reads;
  logic [4:0] main_last_word;
  logic [4:0] side_last_word;

  assign main_word_count = main_line_available ? 5'(frame_width >> 2) + {2'd0, slot.extension[4:2]} : 5'd0;
  assign side_word_count = side_line_available ? frame_height[6:2] : 5'd0;
  assign main_reads = main_word_count[4:2] + {2'd0, main_word_count[1:0] != 2'd0};
  assign side_reads = side_word_count[4:2] + {2'd0, side_word_count[1:0] != 2'd0};
  assign main_last_word = main_word_count - 5'd1;
  assign side_last_word = side_word_count - 5'd1;

  // first word of each line in its group
  logic [6:0] above_start;
  logic [6:0] left_start;

  assign above_start = {1'b0, slot.x0[7:2]} + (slot.component == 2'd0 ? {block_half, 6'd0} : {1'b0, block_half, 5'd0});
  assign left_start = {1'b0, slot.y0[7:2]};

  // bank that holds the first word of each line
  logic [1:0] main_bank;
  logic [1:0] side_bank;

  assign main_bank = (slot.horizontal ? left_start[1:0] : above_start[1:0]) + slot.line;
  assign side_bank = (slot.horizontal ? above_start[1:0] : left_start[1:0]) + slot.line;

  // one-hot source of a single sample, with sample 3 of bank b at bit b, sample 0 of bank b at bit 8 + b
  // and base at bit 16
  function automatic logic [16:0] last_sample_select(logic above, logic [1:0] bank);
    return 17'd1 << {!above, bank};
  endfunction

  function automatic logic [16:0] first_sample_select(logic above, logic [1:0] bank);
    return 17'd1 << {2'b01, !above, bank};
  endfunction

  // a missing line is replaced by the first sample of the other line, or base when both are missing
  logic [16:0] substitute_next;

  always_comb begin
    if (main_line_available && !side_line_available) begin
      substitute_next = first_sample_select(!slot.horizontal, main_bank);
    end else if (side_line_available && !main_line_available) begin
      substitute_next = first_sample_select(slot.horizontal, side_bank);
    end else begin
      substitute_next = 17'h10000;
    end
  end

  // lowest main index that a window reaches is 1 + r - ceil((Hm + r) |s| / 32) for s < 0, and at least 1 + r
  // otherwise, so the extension needs 1 - r + ceil((Hm + r) |s| / 32) samples, never more than Hm + 1
  logic [5:0]  slope;
  logic [2:0]  depth_log2;
  logic [11:0] depth_slope;
  logic [7:0]  line_slope;
  logic [6:0]  reach;
  logic [7:0]  needed;

  assign depth_slope = {6'd0, slope} << depth_log2;
  assign line_slope = (slot.line[0] ? {2'd0, slope} : 8'd0) + (slot.line[1] ? {1'b0, slope, 1'b0} : 8'd0);
  assign needed = {1'b0, reach} + 8'd1 - {6'd0, slot.line};

  // fill watermark over the block's own columns, and on the top row the extension that it reads
  logic [6:0] span_end_next;
  logic [6:0] first_group_next;

  assign span_end_next = {1'b0, slot.x0[7:2]} + 7'(block_width >> 2)
                       + (slot.y0 == 8'd0 && !slot.horizontal ? {4'd0, slot.extension[4:2]} : 7'd0);
  assign first_group_next = row_start ? 7'd0 : (slot.component == 2'd0 ? 7'd64 : 7'd32);

  // per-block settings
  logic [8:0] required;
  logic       corner_at_origin;
  logic       slope_negative;
  logic       near_vertical;
  logic [6:0] span_end;
  logic [6:0] first_group;
  logic [1:0] settle;
  logic       prepare_clk;

  // the block's set-up registers load once a block
  ipred_clock_gate u_prepare_clock_gate (
    .clk       (clk),
    .enable    (state == PREPARE),
    .scan_en   (scan_en),
    .gated_clk (prepare_clk)
  );

  always_ff @(posedge prepare_clk) begin
    small_block <= small_next;
    corner_available <= main_line_available && side_line_available;
    main_start <= slot.horizontal ? left_start : above_start;
    side_start <= slot.horizontal ? above_start : left_start;
    main_rotation <= main_bank;
    side_rotation <= side_bank;
    for (int index = 0; index < 4; index++) begin
      for (int bank = 0; bank < 4; bank++) begin
        main_select[index][bank] <= !slot.horizontal && main_bank + 2'(index) == 2'(bank);
        main_select[index][4+bank] <= slot.horizontal && main_bank + 2'(index) == 2'(bank);
        side_select[index][bank] <= slot.horizontal && side_bank + 2'(index) == 2'(bank);
        side_select[index][4+bank] <= !slot.horizontal && side_bank + 2'(index) == 2'(bank);
      end
    end
    main_words <= main_word_count;
    side_words <= side_word_count;
    reads <= main_reads > side_reads ? main_reads : (side_reads != 3'd0 ? side_reads : 3'd1);
    for (int index = 0; index < 20; index++) begin
      main_mask[index] <= 5'(index) < main_word_count;
    end
    for (int index = 0; index < 16; index++) begin
      side_mask[index] <= 5'(index) < side_word_count;
    end
    main_repeat_read <= main_line_available ? main_last_word[4:2] : 3'd0;
    side_repeat_read <= side_line_available ? side_last_word[4:2] : 3'd0;
    if (main_line_available) begin
      main_repeat_select <= last_sample_select(!slot.horizontal, main_bank + main_last_word[1:0]);
    end else begin
      main_repeat_select <= substitute_next;
    end
    if (side_line_available) begin
      side_repeat_select <= last_sample_select(slot.horizontal, side_bank + side_last_word[1:0]);
    end else begin
      side_repeat_select <= substitute_next;
    end
    substitute_select <= substitute_next;
    base <= slot.ten_bit ? 10'd512 : 10'd128;
    side_last <= 7'(slot.line) + frame_height;
    slope_negative <= slot.step[7];
    near_vertical <= slot.line == 2'd0 && slot.step < 8'sd32;
    slope <= 6'(-slot.step);
    depth_log2 <= slot.horizontal ? slot.log2_width : slot.log2_height;
    span_end <= span_end_next;
    first_group <= first_group_next;
    corner_at_origin <= slot.x0 == 8'd0 && slot.y0 == 8'd0;
    for (int sample = 0; sample < 4; sample++) begin
      corner_positions[sample] <= 2'(sample) >= 2'd3 - slot.line;
    end
  end

  // beats up to the span's last group
  logic [6:0] last_group;
  logic       beyond;
  logic [6:0] interleaved;
  logic [8:0] required_next;

  assign last_group = span_end - 7'd1;
  assign beyond = slot.component == 2'd0 ? last_group[6] : last_group[5];
  assign interleaved = slot.component == 2'd0 ? {last_group[5:1], 1'b0, last_group[0]}
                                               : {last_group[4:0], 1'b1, slot.component[1]};

  // the last superblock of a row has no extension in its fill
  always_comb begin
    if (beyond && last_in_row) begin
      required_next = row_start ? 9'd131 : 9'd3;
    end else begin
      required_next = {2'd0, interleaved} + (beyond && row_start ? 9'd132 : 9'd4);
    end
  end

  // the rest of the arithmetic in the first two cycles of WORK
  always_ff @(posedge clk) begin
    if (state == WORK && settle == 2'd0) begin
      reach <= 7'((depth_slope + {4'd0, line_slope} + 12'd31) >> 5);
    end
    if (state == WORK && settle == 2'd1) begin
      if (slope_negative) begin
        extension_count <= needed[7] ? 7'd0 : needed[6:0];
      end else begin
        extension_count <= {6'd0, near_vertical};
      end
      required <= span_end <= first_group ? 9'd0 : required_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || state != WORK) begin
      settle <= 2'd0;
    end else if (settle != 2'd2) begin
      settle <= settle + 2'd1;
    end
  end

  // extension sources of blocks up to 8 x 8, B[59] to B[70], with 12 standing for the substitute. Two a
  // cycle from the edge that loads the slot, so that a block after a short store-only block is ready
  // within the loop.
  logic        engine_start;
  logic [13:0] engine_inverse;
  logic [1:0]  engine_line;
  logic [3:0]  engine_side_last;
  logic        engine_running;
  logic [3:0]  engine_step;
  logic [3:0]  engine_index;
  logic [3:0]  engine_index_next;
  logic [3:0]  engine_position;
  logic        engine_pair;

  // the slot's own fields once it is loaded
  assign engine_start = slot_load;
  assign engine_inverse = engine_start ? command.inverse : slot.inverse;
  assign engine_line = engine_start ? command.line : slot.line;
  assign engine_side_last = engine_start ? 4'(command.line) + (command.horizontal ? 4'(5'd1 << command.log2_width)
                                                                                  : 4'(5'd1 << command.log2_height))
                                         : 4'(slot.line) + frame_height[3:0];

  ipred_store_inverse_pair u_inverse (
    .clk        (clk),
    .start      (engine_start),
    .step       (engine_running),
    .inverse    (engine_inverse),
    .line       (engine_line),
    .side_last  (engine_side_last),
    .index      (engine_index),
    .index_next (engine_index_next)
  );

  assign engine_position = 4'd12 - 4'(slot.line) - engine_step;
  assign engine_pair = engine_step != frame_height[3:0] + 4'd1;

  function automatic logic [3:0] extension_source(logic [3:0] index);
    return !side_line_available || (!(main_line_available && side_line_available) && index < 4'd4) ? 4'd12 : index;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_running <= 1'b0;
    end else if (engine_start) begin
      engine_running <= !command.superblock && command.log2_width <= 3'd3 && command.log2_height <= 3'd3
                        && command.mode != ipred_pkg::MODE_STORE;
    end else if (engine_running && engine_step == frame_height[3:0] + 4'd1) begin
      engine_running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (engine_start) begin
      engine_step <= 4'd1;
      extension_select <= '0;
    end else if (engine_running) begin
      engine_step <= engine_step + 4'd2;
      extension_select[engine_position] <= extension_source(engine_index);
      if (engine_pair) begin
        extension_select[engine_position - 4'd1] <= extension_source(engine_index_next);
      end
    end
  end

  // corner entry read
  logic       corner_done;
  logic       corner_issued;
  logic       corner_arrived;
  logic [6:0] corner_entry;

  always_comb begin
    case (slot.component)
      2'd0:    corner_entry = {1'b0, slot.x0[7:2]};
      2'd1:    corner_entry = {2'b10, slot.x0[6:2]};
      default: corner_entry = {2'b11, slot.x0[6:2]};
    endcase
  end

  // the first block of a component also waits for its corner beat when it does not read the corner,
  // because its own save lower goes to the same entry
  logic corner_filled;

  assign corner_filled = !corner_at_origin || slot_older || fill_count > {7'd0, slot.component};
  assign corner_address = {1'b1, corner_entry};
  assign corner_request = state == WORK && !corner_done && !corner_issued && !corner_arrived && !save_busy
                       && corner_filled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corner_done <= 1'b0;
      corner_issued <= 1'b0;
      corner_arrived <= 1'b0;
    end else begin
      corner_issued <= corner_request && corner_grant;
      corner_arrived <= corner_issued;
      if (state == PREPARE) begin
        corner_done <= !(main_line_available && side_line_available);
      end else if (corner_arrived) begin
        corner_done <= 1'b1;
      end
    end
  end

  // word j of an entry is row Y-1-j, sample i is column X-4+i
  logic [3:0][9:0] corner_row;
  logic [3:0][9:0] corner_column;
  logic [1:0]      corner_sample;

  assign corner_sample = 2'd3 - slot.line;

  for (genvar sample = 0; sample < 4; sample++) begin : g_corner
    assign corner_row[sample] = left_data[slot.line][10*sample +: 10];
    assign corner_column[sample] = left_data[3-sample][10*corner_sample +: 10];
  end

  logic corner_clk;

  ipred_clock_gate u_corner_clock_gate (
    .clk       (clk),
    .enable    (corner_arrived),
    .scan_en   (scan_en),
    .gated_clk (corner_clk)
  );

  always_ff @(posedge corner_clk) begin
    corner_main <= slot.horizontal ? corner_column : corner_row;
    corner_side <= slot.horizontal ? corner_row : corner_column;
  end

  // hand-over to the gather
  logic watermark_ok;

  // a discarded block writes nothing, so it waits for no fill
  assign watermark_ok = fill_count >= required;
  assign gather_start = state == WORK && settle == 2'd2 && !engine_running && (corner_done || corner_arrived)
                     && (slot.discard || slot_older || (corner_filled && watermark_ok)) && (!outstanding || block_done)
                     && !entropy_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 1'b0;
    end else if (gather_start) begin
      outstanding <= 1'b1;
    end else if (block_done) begin
      outstanding <= 1'b0;
    end
  end

  // blocks of the superblock before the open one, which the fill's extension groups wait for: the one that
  // begins its gather on the opening edge or still writes, and those that the start was taken past
  logic older_outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_outstanding <= 1'b0;
    end else if (superblock_open) begin
      older_outstanding <= gather_start || (outstanding && !block_done);
    end else if (gather_start && slot_older) begin
      older_outstanding <= 1'b1;
    end else if (block_done) begin
      older_outstanding <= 1'b0;
    end
  end

  assign older_writing = older_outstanding || slot_older || command_older;

  always_ff @(posedge clk) begin
    if (superblock_open) begin
      older_half <= half;
    end
  end
  assign idle = state == IDLE && !outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (command_valid && command_ready && !superblock_open) begin
            state <= command.superblock ? SUPERBLOCK : PREPARE;
          end
        end
        SUPERBLOCK: begin
          if (superblock_open || entropy_reset) begin
            state <= IDLE;
          end
        end
        // a block that has not begun its gather is dropped by an entropy-decoder reset
        PREPARE: begin
          state <= entropy_reset ? IDLE : WORK;
        end
        WORK: begin
          if (gather_start) begin
            state <= store_only ? IDLE : GATHER;
          end else if (entropy_reset) begin
            state <= IDLE;
          end
        end
        default: begin
          if (gather_finish) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
