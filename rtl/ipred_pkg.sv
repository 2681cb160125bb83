package ipred_pkg;

  localparam int LANES = 8;
  localparam int SAMPLE_BITS = 10;

  // reference buffers, in 4-sample words
  localparam int MAIN_WORDS = 44;
  localparam int SIDE_WORDS = 17;

  localparam logic [1:0] MODE_DIRECTIONAL = 2'd0;
  localparam logic [1:0] MODE_DC = 2'd1;
  localparam logic [1:0] MODE_SMOOTH = 2'd2;
  localparam logic [1:0] MODE_STORE = 2'd3;

  // one entry of the front end's command queue
  typedef struct packed {
    logic              superblock;
    logic              row_start;
    logic              last_in_row;
    logic [1:0]        component;
    logic [7:0]        x0;
    logic [7:0]        y0;
    logic [2:0]        log2_width;
    logic [2:0]        log2_height;
    logic              horizontal;
    logic [1:0]        mode;
    logic [1:0]        line;
    logic signed [7:0] step;
    logic [13:0]       inverse;
    logic [4:0]        extension;
    logic              above_available;
    logic              left_available;
    logic              save_right;
    logic              save_lower;
    logic              ten_bit;
    logic              classifier_enable;
    logic              discard;
  } command_t;

endpackage
