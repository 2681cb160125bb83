module ipred_store_gather (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                start,
  input  ipred_pkg::command_t command,
  input  logic                small_block,
  input  logic                corner_available,
  input  logic [6:0]          main_start,
  input  logic [6:0]          side_start,
  input  logic [1:0]          main_rotation,
  input  logic [1:0]          side_rotation,
  input  logic [3:0][7:0]     main_select,
  input  logic [3:0][7:0]     side_select,
  input  logic [4:0]          main_words,
  input  logic [4:0]          side_words,
  input  logic [2:0]          reads,
  input  logic [19:0]         main_mask,
  input  logic [15:0]         side_mask,
  input  logic [2:0]          main_repeat_read,
  input  logic [2:0]          side_repeat_read,
  input  logic [16:0]         main_repeat_select,
  input  logic [16:0]         side_repeat_select,
  input  logic [16:0]         substitute_select,
  input  logic [9:0]          base,
  input  logic [6:0]          side_last,
  input  logic [6:0]          extension_count,
  input  logic [3:0]          corner_positions,
  input  logic [3:0][9:0]     corner_main,
  input  logic [3:0][9:0]     corner_side,
  input  logic [11:0][3:0]    extension_select,

  output logic                reading,
  output logic [7:0]          read_enable,
  output logic [7:0][7:0]     read_address,
  input  logic [3:0][39:0]    above_data,
  input  logic [3:0][39:0]    left_data,

  output logic                finish,
  output logic                block_start,
  output ipred_pkg::command_t block,
  output logic [ipred_pkg::MAIN_WORDS*40-1:0] main_buffer,
  output logic [ipred_pkg::SIDE_WORDS*40-1:0] side_buffer
);

  logic       busy;
  logic [2:0] read_index;
  logic [2:0] read_step;

  // read requests, up to four words of each line a cycle
  assign reading = start || (busy && read_index != reads);
  assign read_step = start ? 3'd0 : read_index;

  always_ff @(posedge clk) begin
    if (start) begin
      read_index <= 3'd1;
    end else if (reading) begin
      read_index <= read_index + 3'd1;
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    localparam logic LEFT = bank >= 4;

    logic       main_group;
    logic [1:0] word_slot;
    logic [4:0] offset;
    logic [4:0] row;

    assign main_group = command.horizontal == LEFT;
    assign word_slot = 2'(bank) - (main_group ? main_rotation : side_rotation);
    assign offset = {read_step, word_slot};
    assign row = 5'(((main_group ? main_start : side_start) + {2'd0, offset}) >> 2);
    assign read_enable[bank] = reading && offset < (main_group ? main_words : side_words);

    ipred_store_address u_address (
      .left      (LEFT),
      .component (command.component),
      .line      (command.line),
      .row       (row),
      .address   (read_address[bank])
    );
  end

  // read data arrive two edges after the request
  logic       issued;
  logic [2:0] issued_step;
  logic       arrived;
  logic [2:0] arrived_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= 1'b0;
      arrived <= 1'b0;
    end else begin
      issued <= reading;
      arrived <= issued;
    end
  end

  always_ff @(posedge clk) begin
    issued_step <= read_step;
    arrived_step <= issued_step;
  end

  logic [4:0] arrive_hit;
  logic       main_repeat_hit;
  logic       side_repeat_hit;
  logic       first_arrival;
  logic       last_arrival;

  for (genvar step = 0; step < 5; step++) begin : g_hit
    assign arrive_hit[step] = arrived && arrived_step == 3'(step);
  end

  assign main_repeat_hit = arrived && arrived_step == main_repeat_read;
  assign side_repeat_hit = arrived && arrived_step == side_repeat_read;
  assign first_arrival = arrive_hit[0];
  assign last_arrival = arrived && arrived_step == reads - 3'd1;

  // bank order to word order, by one-hot selects so that the read data pass one and-or level
  logic [7:0][39:0] bank_data;
  logic [3:0][39:0] main_word;
  logic [3:0][39:0] side_word;

  assign bank_data = {left_data, above_data};

  always_comb begin
    main_word = '0;
    side_word = '0;
    for (int index = 0; index < 4; index++) begin
      for (int bank = 0; bank < 8; bank++) begin
        main_word[index] = main_word[index] | (bank_data[bank] & {40{main_select[index][bank]}});
        side_word[index] = side_word[index] | (bank_data[bank] & {40{side_select[index][bank]}});
      end
    end
  end

  // substitutes for a missing line, repeats and corner samples
  logic [16:0][9:0] single_source;
  logic [9:0]       substitute_value;
  logic [9:0]       main_repeat_value;
  logic [9:0]       side_repeat_value;
  logic [3:0][9:0]  corner_main_value;
  logic [3:0][9:0]  corner_side_value;

  for (genvar bank = 0; bank < 8; bank++) begin : g_single
    assign single_source[bank] = bank_data[bank][39:30];
    assign single_source[8+bank] = bank_data[bank][9:0];
  end

  assign single_source[16] = base;

  always_comb begin
    substitute_value = '0;
    main_repeat_value = '0;
    side_repeat_value = '0;
    for (int source = 0; source < 17; source++) begin
      substitute_value = substitute_value | (single_source[source] & {10{substitute_select[source]}});
      main_repeat_value = main_repeat_value | (single_source[source] & {10{main_repeat_select[source]}});
      side_repeat_value = side_repeat_value | (single_source[source] & {10{side_repeat_select[source]}});
    end
  end

  for (genvar sample = 0; sample < 4; sample++) begin : g_corner
    assign corner_main_value[sample] = corner_available ? corner_main[sample] : substitute_value;
    assign corner_side_value[sample] = corner_available ? corner_side[sample] : substitute_value;
  end

  // inverse-angle extension of blocks up to 8 x 8, B[59] to B[70] taken from C[0] to C[11] as they load
  logic [15:0][9:0] side_source;
  logic [11:0][9:0] near_extension;

  // missing samples select source 12 and up, the substitute
  for (genvar index = 0; index < 16; index++) begin : g_source
    if (index < 4) begin : g_corner
      assign side_source[index] = corner_side[index];
    end else if (index < 12) begin : g_word
      assign side_source[index] = side_word[(index-4)/4][10*((index-4)%4) +: 10];
    end else begin : g_substitute
      assign side_source[index] = substitute_value;
    end
  end

  for (genvar index = 0; index < 12; index++) begin : g_near
    assign near_extension[index] = side_source[extension_select[index]];
  end

  // inverse-angle extension of larger blocks, one sample a cycle from the side buffer, written a cycle later
  logic        engine_active;
  logic        engine_read;
  logic        engine_last;
  logic [6:0]  engine_k;
  logic [6:0]  engine_position;
  logic [6:0]  engine_index;
  logic        engine_write;
  logic        engine_done;
  logic [70:0] write_select;
  logic [9:0]  engine_value;
  logic [4:0]  side_loaded;

  // the index never passes C[67], the padding only keeps the read defined
  logic [127:0][9:0] side_samples;

  ipred_store_inverse u_inverse (
    .clk       (clk),
    .start     (start),
    .step      (engine_read),
    .inverse   (command.inverse),
    .line      (command.line),
    .side_last (side_last),
    .index     (engine_index)
  );

  // a sample waits until its side word has been loaded
  assign engine_read = engine_active && engine_index[6:2] < side_loaded;
  assign engine_last = engine_read && engine_k == extension_count;
  assign side_samples = 1280'(side_buffer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_active <= 1'b0;
      engine_write <= 1'b0;
      engine_done <= 1'b0;
    end else begin
      if (start) begin
        engine_active <= !small_block && extension_count != 7'd0;
      end else if (engine_last) begin
        engine_active <= 1'b0;
      end
      engine_write <= engine_read;
      engine_done <= engine_last;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      engine_k <= 7'd1;
      engine_position <= 7'd70 - 7'(command.line);
    end else if (engine_read) begin
      engine_k <= engine_k + 7'd1;
      engine_position <= engine_position - 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (engine_read) begin
      engine_value <= side_samples[engine_index];
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < 71; position++) begin
      write_select[position] <= engine_read && engine_position == 7'(position);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      side_loaded <= 5'd0;
    end else if (arrived && side_loaded != 5'd17) begin
      side_loaded <= side_repeat_hit ? 5'd17 : 5'd5 + {arrived_step, 2'd0};
    end
  end

  // completion
  logic arrivals_done;

  assign finish = busy && (arrivals_done || last_arrival) && !engine_active && (!engine_write || engine_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      arrivals_done <= 1'b0;
      block_start <= 1'b0;
      block <= '0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
      if (start) begin
        arrivals_done <= 1'b0;
      end else if (last_arrival) begin
        arrivals_done <= 1'b1;
      end
      block_start <= finish;
      if (finish) begin
        block <= command;
      end
    end
  end

  // main buffer, B[t] = M[t - 71 + r]
  for (genvar word = 0; word < 44; word++) begin : g_main
    logic [3:0]       load;
    logic [3:0][9:0]  value;
    logic [3:0][9:0]  stored;
    logic             word_clock;

    if (word < 18) begin : g_extension
      for (genvar sample = 0; sample < 4; sample++) begin : g_sample
        localparam int POSITION = 4 * word + sample;

        if (POSITION == 71) begin : g_corner_only
          assign load[sample] = first_arrival;
          assign value[sample] = corner_main_value[3];
        end else if (POSITION >= 68) begin : g_corner
          logic corner_position;

          assign corner_position = corner_positions[POSITION-68];
          assign load[sample] = write_select[POSITION] || (first_arrival && (small_block || corner_position));
          always_comb begin
            if (write_select[POSITION]) begin
              value[sample] = engine_value;
            end else if (corner_position) begin
              value[sample] = corner_main_value[POSITION-68];
            end else begin
              value[sample] = near_extension[POSITION-59];
            end
          end
        end else if (POSITION >= 59) begin : g_near
          assign load[sample] = write_select[POSITION] || (first_arrival && small_block);
          assign value[sample] = write_select[POSITION] ? engine_value : near_extension[POSITION-59];
        end else begin : g_far
          assign load[sample] = write_select[POSITION];
          assign value[sample] = engine_value;
        end

        always_ff @(posedge word_clock) begin
          if (load[sample]) begin
            stored[sample] <= value[sample];
          end
        end
      end
    end else begin : g_line
      logic data_hit;
      logic repeat_hit;

      if (word < 38) begin : g_data
        assign data_hit = arrive_hit[(word-18)/4] && main_mask[word-18];
        assign repeat_hit = main_repeat_hit && !main_mask[word-18];
      end else begin : g_repeat
        assign data_hit = 1'b0;
        assign repeat_hit = main_repeat_hit;
      end

      assign load = {4{data_hit || repeat_hit}};
      assign value = data_hit ? main_word[(word-18)%4] : {4{main_repeat_value}};

      always_ff @(posedge word_clock) begin
        stored <= value;
      end
    end

    ipred_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (|load),
      .scan_en   (scan_en),
      .gated_clk (word_clock)
    );

    assign main_buffer[40*word +: 40] = stored;
  end

  // side buffer, C[u] = S[u - 3 + r]
  for (genvar word = 0; word < 17; word++) begin : g_side
    logic             load;
    logic [3:0][9:0]  value;
    logic [3:0][9:0]  stored;
    logic             word_clock;

    if (word == 0) begin : g_corner
      assign load = first_arrival;
      assign value = corner_side_value;
    end else begin : g_line
      logic data_hit;
      logic repeat_hit;

      assign data_hit = arrive_hit[(word-1)/4] && side_mask[word-1];
      assign repeat_hit = side_repeat_hit && !side_mask[word-1];
      assign load = data_hit || repeat_hit;
      assign value = data_hit ? side_word[(word-1)%4] : {4{side_repeat_value}};
    end

    ipred_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (word_clock)
    );

    always_ff @(posedge word_clock) begin
      stored <= value;
    end

    assign side_buffer[40*word +: 40] = stored;
  end

endmodule
