module ipred_edge_store (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                entropy_reset,
  input  logic                scan_en,

  input  logic                fill_valid,
  input  logic [159:0]        fill_data,
  output logic                fill_ready,

  input  logic                command_valid,
  input  ipred_pkg::command_t command,
  output logic                command_ready,
  input  logic                command_older,
  input  logic                next_superblock,
  input  logic                next_row_start,
  input  logic                next_last_in_row,
  output logic                next_take,
  output logic                idle,

  input  logic                recon_beat_valid,
  input  logic [79:0]         recon_beat_data,
  output logic                recon_beat_ready,

  output logic                block_start,
  output ipred_pkg::command_t block,
  output logic [ipred_pkg::MAIN_WORDS*40-1:0] main_buffer,
  output logic [ipred_pkg::SIDE_WORDS*40-1:0] side_buffer
);

  // banks 0 to 3 are the above group, 4 to 7 the left group
  logic [7:0]          bank_read;
  logic [7:0]          bank_write;
  logic [7:0][7:0]     bank_address;
  logic [7:0][39:0]    bank_data;
  logic [3:0][39:0]    above_data;
  logic [3:0][39:0]    left_data;

  logic                save_busy;
  logic                block_done;
  logic                gather_finish;
  logic                gather_reading;
  logic                fill_complete;
  logic [8:0]          fill_count;
  logic                fill_closed;

  logic                superblock_open;
  logic                superblock_row_start;
  logic                superblock_last_in_row;
  logic                half;
  logic                block_half;
  logic                older_writing;
  logic                older_half;

  logic                corner_request;
  logic [7:0]          corner_address;
  logic                corner_grant;

  logic                gather_start;
  logic                store_only;
  logic                store_start;
  ipred_pkg::command_t slot;
  logic                small_block;
  logic                corner_available;
  logic [6:0]          main_start;
  logic [6:0]          side_start;
  logic [1:0]          main_rotation;
  logic [1:0]          side_rotation;
  logic [3:0][7:0]     main_select;
  logic [3:0][7:0]     side_select;
  logic [4:0]          main_words;
  logic [4:0]          side_words;
  logic [2:0]          reads;
  logic [19:0]         main_mask;
  logic [15:0]         side_mask;
  logic [2:0]          main_repeat_read;
  logic [2:0]          side_repeat_read;
  logic [16:0]         main_repeat_select;
  logic [16:0]         side_repeat_select;
  logic [16:0]         substitute_select;
  logic [9:0]          base;
  logic [6:0]          side_last;
  logic [6:0]          extension_count;
  logic [3:0]          corner_positions;
  logic [3:0][9:0]     corner_main;
  logic [3:0][9:0]     corner_side;
  logic [11:0][3:0]    extension_select;

  logic [7:0]          recon_enable;
  logic [7:0][7:0]     recon_address;
  logic [7:0][39:0]    recon_data;
  logic [7:0]          gather_enable;
  logic [7:0][7:0]     gather_address;
  logic [7:0]          save_enable;
  logic                save_write;
  logic [7:0][7:0]     save_address;
  logic [3:0][39:0]    save_data;
  logic [7:0]          fill_enable;
  logic [7:0][7:0]     fill_address;
  logic [7:0][39:0]    fill_bank_data;
  logic [7:0]          fill_grant;

  // asserted asynchronously, so it is registered once for setup and fill to see it in the same cycle
  logic entropy_reset_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entropy_reset_held <= 1'b0;
    end else begin
      entropy_reset_held <= entropy_reset;
    end
  end

  ipred_store_setup u_setup (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .entropy_reset          (entropy_reset_held),
    .command_valid          (command_valid),
    .command                (command),
    .command_ready          (command_ready),
    .command_older          (command_older),
    .next_superblock        (next_superblock),
    .next_row_start         (next_row_start),
    .next_last_in_row       (next_last_in_row),
    .next_take              (next_take),
    .save_busy              (save_busy),
    .block_done             (block_done),
    .gather_finish          (gather_finish),
    .fill_complete          (fill_complete),
    .fill_count             (fill_count),
    .fill_closed            (fill_closed),
    .superblock_open        (superblock_open),
    .superblock_row_start   (superblock_row_start),
    .superblock_last_in_row (superblock_last_in_row),
    .half                   (half),
    .block_half             (block_half),
    .older_writing          (older_writing),
    .older_half             (older_half),
    .corner_request         (corner_request),
    .corner_address         (corner_address),
    .corner_grant           (corner_grant),
    .left_data              (left_data),
    .gather_start           (gather_start),
    .store_only             (store_only),
    .idle                   (idle),
    .slot                   (slot),
    .small_block            (small_block),
    .corner_available       (corner_available),
    .main_start             (main_start),
    .side_start             (side_start),
    .main_rotation          (main_rotation),
    .side_rotation          (side_rotation),
    .main_select            (main_select),
    .side_select            (side_select),
    .main_words             (main_words),
    .side_words             (side_words),
    .reads                  (reads),
    .main_mask              (main_mask),
    .side_mask              (side_mask),
    .main_repeat_read       (main_repeat_read),
    .side_repeat_read       (side_repeat_read),
    .main_repeat_select     (main_repeat_select),
    .side_repeat_select     (side_repeat_select),
    .substitute_select      (substitute_select),
    .base                   (base),
    .side_last              (side_last),
    .extension_count        (extension_count),
    .corner_positions       (corner_positions),
    .corner_main            (corner_main),
    .corner_side            (corner_side),
    .extension_select       (extension_select)
  );

  // a store-only block arms the recon writer without a gather
  assign store_start = gather_start && store_only;

  ipred_store_gather u_gather (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .start              (gather_start && !store_only),
    .command            (slot),
    .small_block        (small_block),
    .corner_available   (corner_available),
    .main_start         (main_start),
    .side_start         (side_start),
    .main_rotation      (main_rotation),
    .side_rotation      (side_rotation),
    .main_select        (main_select),
    .side_select        (side_select),
    .main_words         (main_words),
    .side_words         (side_words),
    .reads              (reads),
    .main_mask          (main_mask),
    .side_mask          (side_mask),
    .main_repeat_read   (main_repeat_read),
    .side_repeat_read   (side_repeat_read),
    .main_repeat_select (main_repeat_select),
    .side_repeat_select (side_repeat_select),
    .substitute_select  (substitute_select),
    .base               (base),
    .side_last          (side_last),
    .extension_count    (extension_count),
    .corner_positions   (corner_positions),
    .corner_main        (corner_main),
    .corner_side        (corner_side),
    .extension_select   (extension_select),
    .reading            (gather_reading),
    .read_enable        (gather_enable),
    .read_address       (gather_address),
    .above_data         (above_data),
    .left_data          (left_data),
    .finish             (gather_finish),
    .block_start        (block_start),
    .block              (block),
    .main_buffer        (main_buffer),
    .side_buffer        (side_buffer)
  );

  ipred_store_save u_save (
    .clk             (clk),
    .rst_n           (rst_n),
    .start           (gather_start),
    .command         (slot),
    .half            (block_half),
    .gather_reading  (gather_reading),
    .busy            (save_busy),
    .request_enable  (save_enable),
    .request_write   (save_write),
    .request_address (save_address),
    .request_data    (save_data),
    .above_data      (above_data),
    .left_data       (left_data)
  );

  ipred_store_recon_writer u_recon_writer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .entropy_reset (entropy_reset_held),
    .arm           (gather_finish || store_start),
    .command       (slot),
    .half          (block_half),
    .save_busy     (save_busy),
    .beat_valid    (recon_beat_valid),
    .beat_data     (recon_beat_data),
    .beat_ready    (recon_beat_ready),
    .write_enable  (recon_enable),
    .write_address (recon_address),
    .write_data    (recon_data),
    .block_done    (block_done)
  );

  ipred_store_fill u_fill (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .entropy_reset    (entropy_reset_held),
    .fill_valid       (fill_valid),
    .fill_data        (fill_data),
    .fill_ready       (fill_ready),
    .open             (superblock_open),
    .open_row_start   (superblock_row_start),
    .open_last_in_row (superblock_last_in_row),
    .half             (half),
    .older_writing    (older_writing),
    .older_half       (older_half),
    .write_enable     (fill_enable),
    .write_address    (fill_address),
    .write_data       (fill_bank_data),
    .grant            (fill_grant),
    .count            (fill_count),
    .complete         (fill_complete),
    .closed           (fill_closed)
  );

  ipred_store_arbiter u_arbiter (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .recon_enable   (recon_enable),
    .recon_address  (recon_address),
    .recon_data     (recon_data),
    .gather_enable  (gather_enable),
    .gather_address (gather_address),
    .save_enable    (save_enable),
    .save_write     (save_write),
    .save_address   (save_address),
    .save_data      (save_data),
    .corner_request (corner_request),
    .corner_address (corner_address),
    .corner_grant   (corner_grant),
    .fill_enable    (fill_enable),
    .fill_address   (fill_address),
    .fill_data      (fill_bank_data),
    .fill_grant     (fill_grant),
    .bank_read      (bank_read),
    .bank_write     (bank_write),
    .bank_address   (bank_address),
    .bank_data      (bank_data)
  );

  // banks, placed by instance name
  ipred_sram u_above_bank0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .read_en    (bank_read[0]),
    .write_en   (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_data[0]),
    .read_data  (above_data[0])
  );

  ipred_sram u_above_bank1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .read_en    (bank_read[1]),
    .write_en   (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_data[1]),
    .read_data  (above_data[1])
  );

  ipred_sram u_above_bank2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .read_en    (bank_read[2]),
    .write_en   (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_data[2]),
    .read_data  (above_data[2])
  );

  ipred_sram u_above_bank3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .read_en    (bank_read[3]),
    .write_en   (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_data[3]),
    .read_data  (above_data[3])
  );

  ipred_sram u_left_bank0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .read_en    (bank_read[4]),
    .write_en   (bank_write[4]),
    .address    (bank_address[4]),
    .write_data (bank_data[4]),
    .read_data  (left_data[0])
  );

  ipred_sram u_left_bank1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .read_en    (bank_read[5]),
    .write_en   (bank_write[5]),
    .address    (bank_address[5]),
    .write_data (bank_data[5]),
    .read_data  (left_data[1])
  );

  ipred_sram u_left_bank2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .read_en    (bank_read[6]),
    .write_en   (bank_write[6]),
    .address    (bank_address[6]),
    .write_data (bank_data[6]),
    .read_data  (left_data[2])
  );

  ipred_sram u_left_bank3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .read_en    (bank_read[7]),
    .write_en   (bank_write[7]),
    .address    (bank_address[7]),
    .write_data (bank_data[7]),
    .read_data  (left_data[3])
  );

endmodule
