module store_setup_miter
  import ipred_pkg::*;
(
  input  logic                        clk,
  input  logic                        global_clock,
  input  logic                        rst_n,
  input  logic                        entropy_reset,
  input  logic                        command_valid,
  input  logic [$bits(command_t)-1:0] command,
  input  logic                        save_busy,
  input  logic                        block_done,
  input  logic                        gather_finish,
  input  logic                        fill_complete,
  input  logic [8:0]                  fill_count,
  input  logic                        fill_closed,
  input  logic                        corner_grant,
  input  logic [3:0][39:0]            left_data
);

  logic                        started = 1'b0;
  logic                        unit_rst_n;
  logic                        reference_command_ready;
  logic                        reference_superblock_open;
  logic                        reference_superblock_row_start;
  logic                        reference_superblock_last_in_row;
  logic                        reference_half;
  logic                        reference_writing;
  logic                        reference_writing_half;
  logic                        reference_corner_request;
  logic [7:0]                  reference_corner_address;
  logic                        reference_gather_start;
  logic                        reference_store_only;
  logic                        reference_idle;
  logic [$bits(command_t)-1:0] reference_slot;
  logic                        reference_small_block;
  logic                        reference_corner_available;
  logic [6:0]                  reference_main_start;
  logic [6:0]                  reference_side_start;
  logic [1:0]                  reference_main_rotation;
  logic [1:0]                  reference_side_rotation;
  logic [3:0][7:0]             reference_main_select;
  logic [3:0][7:0]             reference_side_select;
  logic [4:0]                  reference_main_words;
  logic [4:0]                  reference_side_words;
  logic [2:0]                  reference_reads;
  logic [19:0]                 reference_main_mask;
  logic [15:0]                 reference_side_mask;
  logic [2:0]                  reference_main_repeat_read;
  logic [2:0]                  reference_side_repeat_read;
  logic [16:0]                 reference_main_repeat_select;
  logic [16:0]                 reference_side_repeat_select;
  logic [16:0]                 reference_substitute_select;
  logic [9:0]                  reference_base;
  logic [6:0]                  reference_side_last;
  logic [6:0]                  reference_extension_count;
  logic [3:0]                  reference_corner_positions;
  logic [3:0][9:0]             reference_corner_main;
  logic [3:0][9:0]             reference_corner_side;
  logic [11:0][3:0]            reference_extension_select;
  logic                        revision_command_ready;
  logic                        revision_superblock_open;
  logic                        revision_superblock_row_start;
  logic                        revision_superblock_last_in_row;
  logic                        revision_half;
  logic                        revision_writing;
  logic                        revision_writing_half;
  logic                        revision_corner_request;
  logic [7:0]                  revision_corner_address;
  logic                        revision_gather_start;
  logic                        revision_store_only;
  logic                        revision_idle;
  logic [$bits(command_t)-1:0] revision_slot;
  logic                        revision_small_block;
  logic                        revision_corner_available;
  logic [6:0]                  revision_main_start;
  logic [6:0]                  revision_side_start;
  logic [1:0]                  revision_main_rotation;
  logic [1:0]                  revision_side_rotation;
  logic [3:0][7:0]             revision_main_select;
  logic [3:0][7:0]             revision_side_select;
  logic [4:0]                  revision_main_words;
  logic [4:0]                  revision_side_words;
  logic [2:0]                  revision_reads;
  logic [19:0]                 revision_main_mask;
  logic [15:0]                 revision_side_mask;
  logic [2:0]                  revision_main_repeat_read;
  logic [2:0]                  revision_side_repeat_read;
  logic [16:0]                 revision_main_repeat_select;
  logic [16:0]                 revision_side_repeat_select;
  logic [16:0]                 revision_substitute_select;
  logic [9:0]                  revision_base;
  logic [6:0]                  revision_side_last;
  logic [6:0]                  revision_extension_count;
  logic [3:0]                  revision_corner_positions;
  logic [3:0][9:0]             revision_corner_main;
  logic [3:0][9:0]             revision_corner_side;
  logic [11:0][3:0]            revision_extension_select;

  unit_clock u_clock (
    .global_clock (global_clock),
    .clk          (clk)
  );

  // reset in the first cycle, free after
  always_ff @(posedge clk)
    started <= 1'b1;

  assign unit_rst_n = rst_n && started;

  r41_ipred_store_setup u_reference (
    .clk                    (clk),
    .rst_n                  (unit_rst_n),
    .entropy_reset          (entropy_reset),
    .command_valid          (command_valid),
    .command                (command),
    .command_ready          (reference_command_ready),
    .save_busy              (save_busy),
    .block_done             (block_done),
    .gather_finish          (gather_finish),
    .fill_complete          (fill_complete),
    .fill_count             (fill_count),
    .fill_closed            (fill_closed),
    .superblock_open        (reference_superblock_open),
    .superblock_row_start   (reference_superblock_row_start),
    .superblock_last_in_row (reference_superblock_last_in_row),
    .half                   (reference_half),
    .writing                (reference_writing),
    .writing_half           (reference_writing_half),
    .corner_request         (reference_corner_request),
    .corner_address         (reference_corner_address),
    .corner_grant           (corner_grant),
    .left_data              (left_data),
    .gather_start           (reference_gather_start),
    .store_only             (reference_store_only),
    .idle                   (reference_idle),
    .slot                   (reference_slot),
    .small_block            (reference_small_block),
    .corner_available       (reference_corner_available),
    .main_start             (reference_main_start),
    .side_start             (reference_side_start),
    .main_rotation          (reference_main_rotation),
    .side_rotation          (reference_side_rotation),
    .main_select            (reference_main_select),
    .side_select            (reference_side_select),
    .main_words             (reference_main_words),
    .side_words             (reference_side_words),
    .reads                  (reference_reads),
    .main_mask              (reference_main_mask),
    .side_mask              (reference_side_mask),
    .main_repeat_read       (reference_main_repeat_read),
    .side_repeat_read       (reference_side_repeat_read),
    .main_repeat_select     (reference_main_repeat_select),
    .side_repeat_select     (reference_side_repeat_select),
    .substitute_select      (reference_substitute_select),
    .base                   (reference_base),
    .side_last              (reference_side_last),
    .extension_count        (reference_extension_count),
    .corner_positions       (reference_corner_positions),
    .corner_main            (reference_corner_main),
    .corner_side            (reference_corner_side),
    .extension_select       (reference_extension_select)
  );

  ipred_store_setup u_revision (
    .clk                    (clk),
    .rst_n                  (unit_rst_n),
    .scan_en                (1'b0),
    .entropy_reset          (entropy_reset),
    .command_valid          (command_valid),
    .command                (command),
    .command_ready          (revision_command_ready),
    .save_busy              (save_busy),
    .block_done             (block_done),
    .gather_finish          (gather_finish),
    .fill_complete          (fill_complete),
    .fill_count             (fill_count),
    .fill_closed            (fill_closed),
    .superblock_open        (revision_superblock_open),
    .superblock_row_start   (revision_superblock_row_start),
    .superblock_last_in_row (revision_superblock_last_in_row),
    .half                   (revision_half),
    .writing                (revision_writing),
    .writing_half           (revision_writing_half),
    .corner_request         (revision_corner_request),
    .corner_address         (revision_corner_address),
    .corner_grant           (corner_grant),
    .left_data              (left_data),
    .gather_start           (revision_gather_start),
    .store_only             (revision_store_only),
    .idle                   (revision_idle),
    .slot                   (revision_slot),
    .small_block            (revision_small_block),
    .corner_available       (revision_corner_available),
    .main_start             (revision_main_start),
    .side_start             (revision_side_start),
    .main_rotation          (revision_main_rotation),
    .side_rotation          (revision_side_rotation),
    .main_select            (revision_main_select),
    .side_select            (revision_side_select),
    .main_words             (revision_main_words),
    .side_words             (revision_side_words),
    .reads                  (revision_reads),
    .main_mask              (revision_main_mask),
    .side_mask              (revision_side_mask),
    .main_repeat_read       (revision_main_repeat_read),
    .side_repeat_read       (revision_side_repeat_read),
    .main_repeat_select     (revision_main_repeat_select),
    .side_repeat_select     (revision_side_repeat_select),
    .substitute_select      (revision_substitute_select),
    .base                   (revision_base),
    .side_last              (revision_side_last),
    .extension_count        (revision_extension_count),
    .corner_positions       (revision_corner_positions),
    .corner_main            (revision_corner_main),
    .corner_side            (revision_corner_side),
    .extension_select       (revision_extension_select)
  );

  always_ff @(posedge clk)
    if (started) begin
      command_ready_equal: assert (revision_command_ready == reference_command_ready);
      superblock_open_equal: assert (revision_superblock_open == reference_superblock_open);
      superblock_row_start_equal: assert (revision_superblock_row_start == reference_superblock_row_start);
      superblock_last_in_row_equal: assert (revision_superblock_last_in_row == reference_superblock_last_in_row);
      half_equal: assert (revision_half == reference_half);
      writing_equal: assert (revision_writing == reference_writing);
      writing_half_equal: assert (revision_writing_half == reference_writing_half);
      corner_request_equal: assert (revision_corner_request == reference_corner_request);
      corner_address_equal: assert (revision_corner_address == reference_corner_address);
      gather_start_equal: assert (revision_gather_start == reference_gather_start);
      store_only_equal: assert (revision_store_only == reference_store_only);
      idle_equal: assert (revision_idle == reference_idle);
      slot_equal: assert (revision_slot == reference_slot);
      small_block_equal: assert (revision_small_block == reference_small_block);
      corner_available_equal: assert (revision_corner_available == reference_corner_available);
      main_start_equal: assert (revision_main_start == reference_main_start);
      side_start_equal: assert (revision_side_start == reference_side_start);
      main_rotation_equal: assert (revision_main_rotation == reference_main_rotation);
      side_rotation_equal: assert (revision_side_rotation == reference_side_rotation);
      main_select_equal: assert (revision_main_select == reference_main_select);
      side_select_equal: assert (revision_side_select == reference_side_select);
      main_words_equal: assert (revision_main_words == reference_main_words);
      side_words_equal: assert (revision_side_words == reference_side_words);
      reads_equal: assert (revision_reads == reference_reads);
      main_mask_equal: assert (revision_main_mask == reference_main_mask);
      side_mask_equal: assert (revision_side_mask == reference_side_mask);
      main_repeat_read_equal: assert (revision_main_repeat_read == reference_main_repeat_read);
      side_repeat_read_equal: assert (revision_side_repeat_read == reference_side_repeat_read);
      main_repeat_select_equal: assert (revision_main_repeat_select == reference_main_repeat_select);
      side_repeat_select_equal: assert (revision_side_repeat_select == reference_side_repeat_select);
      substitute_select_equal: assert (revision_substitute_select == reference_substitute_select);
      base_equal: assert (revision_base == reference_base);
      side_last_equal: assert (revision_side_last == reference_side_last);
      extension_count_equal: assert (revision_extension_count == reference_extension_count);
      corner_positions_equal: assert (revision_corner_positions == reference_corner_positions);
      corner_main_equal: assert (revision_corner_main == reference_corner_main);
      corner_side_equal: assert (revision_corner_side == reference_corner_side);
      extension_select_equal: assert (revision_extension_select == reference_extension_select);
    end

endmodule
