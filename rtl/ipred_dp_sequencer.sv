module ipred_dp_sequencer
  import ipred_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        block_start,
  input  command_t    block,
  input  logic        stall,
  output logic        starting,
  output logic [1:0]  chunk,
  output logic        beat_valid,
  output logic [7:0]  window_start,
  output logic [4:0]  phase,
  output logic [5:0]  line,
  output logic [2:0]  segment,
  output logic [15:0] tag
);

  logic               pending;
  logic               running;
  logic [1:0]         chunk_index;
  logic [5:0]         line_index;
  logic [2:0]         segment_index;
  logic signed [13:0] displacement;
  logic [7:0]         next_window_start;
  logic signed [7:0]  held_step;
  logic [2:0]         held_last_segment;
  logic [5:0]         held_last_line;
  logic [7:0]         held_window_limit;

  logic [2:0]         frame_log2_width;
  logic [2:0]         frame_log2_height;
  logic [2:0]         last_segment;
  logic [5:0]         last_line;
  logic [7:0]         window_limit;
  logic [1:0]         last_chunk;
  logic               directional;
  logic signed [9:0]  first_displacement;
  logic [7:0]         first_window_start;
  logic               second_in_line;
  logic signed [13:0] second_displacement;
  logic [7:0]         second_window_start;
  logic               last_in_line;
  logic               last_beat;
  logic signed [13:0] following_displacement;
  logic [10:0]        following_position;
  logic [7:0]         line_base;
  logic [5:0]         start_base;
  logic [7:0]         tag_line;
  logic [5:0]         tag_start;

  // frame of the command
  assign frame_log2_width = block.horizontal ? block.log2_height : block.log2_width;
  assign frame_log2_height = block.horizontal ? block.log2_width : block.log2_height;
  assign last_line = 6'((7'd1 << frame_log2_height) - 7'd1);
  assign window_limit = 8'((9'd1 << frame_log2_width) + 9'(block.extension) + 9'd71);
  assign directional = block.mode == MODE_DIRECTIONAL;

  always_comb begin
    case (frame_log2_width)
      3'd4:    last_segment = 3'd1;
      3'd5:    last_segment = 3'd3;
      3'd6:    last_segment = 3'd7;
      default: last_segment = 3'd0;
    endcase
  end

  // dc sums take one cycle per sixteen samples of the longer edge; the chunk
  // count is cleared when the first beat issues, so the chunk select never
  // waits for block_start
  always_comb begin
    last_chunk = 2'd0;
    if (block.mode == MODE_DC) begin
      if (block.log2_width == 3'd6 || block.log2_height == 3'd6)
        last_chunk = 2'd3;
      else if (block.log2_width == 3'd5 || block.log2_height == 3'd5)
        last_chunk = 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (block_start) begin
      held_step <= directional ? block.step : 8'sd0;
      held_last_segment <= last_segment;
      held_last_line <= last_line;
      held_window_limit <= window_limit;
    end
  end

  // first two beats from the command, (1 + r) s and (2 + r) s
  always_comb begin
    case (block.line)
      2'd0:    first_displacement = 10'(block.step);
      2'd1:    first_displacement = 10'(block.step) <<< 1;
      2'd2:    first_displacement = (10'(block.step) <<< 1) + 10'(block.step);
      default: first_displacement = 10'(block.step) <<< 2;
    endcase
  end

  // the first two windows end by B[102], inside the repeated samples, so they
  // are not clamped and the clamp stays off the paths from the command
  assign second_in_line = last_segment != 3'd0;
  assign second_displacement = 14'(first_displacement) + 14'(block.step);

  always_comb begin
    if (directional) begin
      first_window_start = 8'(10'sd70 + (first_displacement >>> 5));
      second_window_start = second_in_line ? first_window_start + 8'd8 : 8'(14'sd70 + (second_displacement >>> 5));
    end else begin
      first_window_start = 8'd70;
      second_window_start = second_in_line ? 8'd78 : 8'd70;
    end
  end

  // current beat
  assign starting = block_start | pending;
  assign chunk = chunk_index;
  assign beat_valid = starting ? chunk == last_chunk : running;
  assign line = starting ? 6'd0 : line_index;
  assign segment = starting ? 3'd0 : segment_index;
  assign window_start = starting ? first_window_start : next_window_start;
  assign phase = starting ? first_displacement[4:0] : displacement[4:0];

  // following beat from the held state
  assign last_in_line = segment_index == held_last_segment;
  assign last_beat = !starting && last_in_line && line_index == held_last_line;
  assign following_displacement = last_in_line ? displacement + 14'(held_step) : displacement;

  // a negative position from an illegal command wraps to a large value and is clamped
  assign following_position = 11'd70 + {5'd0, last_in_line ? 3'd0 : segment_index + 3'd1, 3'd0}
                            + 11'(following_displacement >>> 5);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      running <= 1'b0;
      chunk_index <= 2'd0;
    end else if (stall) begin
      if (block_start) begin
        pending <= 1'b1;
        running <= 1'b0;
      end
    end else if (starting && !beat_valid) begin
      pending <= 1'b1;
      running <= 1'b0;
      chunk_index <= chunk_index + 2'd1;
    end else if (beat_valid) begin
      pending <= 1'b0;
      running <= !last_beat;
      chunk_index <= 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall && beat_valid) begin
      if (starting) begin
        line_index <= second_in_line ? 6'd0 : 6'd1;
        segment_index <= second_in_line ? 3'd1 : 3'd0;
        if (!directional)
          displacement <= '0;
        else if (second_in_line)
          displacement <= 14'(first_displacement);
        else
          displacement <= second_displacement;
        next_window_start <= second_window_start;
      end else begin
        line_index <= last_in_line ? line_index + 6'd1 : line_index;
        segment_index <= last_in_line ? 3'd0 : segment_index + 3'd1;
        displacement <= following_displacement;
        next_window_start <= following_position > {3'd0, held_window_limit} ? held_window_limit : following_position[7:0];
      end
    end
  end

  // position tag
  assign line_base = block.horizontal ? block.x0 : block.y0;
  assign start_base = block.horizontal ? block.y0[7:2] : block.x0[7:2];
  assign tag_line = line_base + {2'd0, line};
  assign tag_start = start_base + {2'd0, segment, 1'b0};

  always_comb begin
    if (block.component == 2'd0)
      tag = {block.horizontal, 1'b0, tag_line, tag_start};
    else
      tag = {block.horizontal, 1'b1, block.component == 2'd2, tag_line[6:0], 1'b0, tag_start[4:0]};
  end

endmodule
