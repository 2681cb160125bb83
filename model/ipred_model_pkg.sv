package ipred_model_pkg;

  import ipred_tables_pkg::*;

  typedef logic [95:0] beat_t;
  typedef beat_t beat_queue_t[$];

  localparam int KIND_CONFIG = 0;
  localparam int KIND_SUPERBLOCK = 1;
  localparam int KIND_BLOCK = 2;

  localparam int MODE_DIRECTIONAL = 0;
  localparam int MODE_DC = 1;
  localparam int MODE_SMOOTH = 2;
  localparam int MODE_STORE_ONLY = 3;

  // prediction statistics
  int smoothing_blocks = 0;
  int sharp_blocks = 0;
  int clipped_samples = 0;

  typedef struct {
    int picture_width;
    bit ten_bit;
    bit multiple_lines;
    bit classifier;
    bit wide_angles;
  } config_t;

  // x0 and y0 are in the superblock, in samples of the component
  typedef struct {
    int component;
    int sb_x;
    int sb_y;
    int x0;
    int y0;
    int log2_width;
    int log2_height;
    int mode;
    int angle;
    int line;
    bit above_available;
    bit left_available;
    int above_right;
    int below_left;
    bit save_right;
    bit save_lower;
    config_t settings;
  } block_t;

  // frame of a block after the class decision and the wide-angle remap
  typedef struct {
    bit horizontal;
    int step;
    int line;
    int main_size;
    int line_count;
    int segments;
  } frame_t;

  function automatic int superblock_size(int component);
    return (component == 0) ? 256 : 128;
  endfunction

  function automatic int superblocks_in_row(int picture_width);
    return (picture_width + 255) / 256;
  endfunction

  function automatic int component_width(int component, int picture_width);
    return (component == 0) ? picture_width : (picture_width + 1) / 2;
  endfunction

  function automatic int clip(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int log2_of(int value);
    int result = 0;
    while ((1 << result) < value)
      result++;
    return result;
  endfunction

  // record fields

  function automatic logic [63:0] config_record(config_t settings, logic [40:0] reserved = '0);
    logic [63:0] record = '0;
    record[63:62] = 2'd0;
    record[61:48] = 14'(settings.picture_width - 1);
    record[47:46] = settings.ten_bit ? 2'd1 : 2'd0;
    record[45:44] = 2'd1;
    record[43] = settings.multiple_lines;
    record[42] = settings.classifier;
    record[41] = settings.wide_angles;
    record[40:0] = reserved;
    return record;
  endfunction

  function automatic logic [63:0] superblock_record(int sb_x, bit left_available, logic [54:0] reserved = '0);
    logic [63:0] record = '0;
    record[63:62] = 2'd1;
    record[61:56] = 6'(sb_x);
    record[55] = left_available;
    record[54:0] = reserved;
    return record;
  endfunction

  function automatic logic [63:0] block_record(block_t block, logic [17:0] reserved = '0);
    logic [63:0] record = '0;
    record[63:62] = 2'd2;
    record[61:60] = 2'(block.component);
    record[59:52] = 8'(block.y0);
    record[51:46] = 6'(block.x0 / 4);
    record[45:43] = 3'(block.log2_width - 2);
    record[42:40] = 3'(block.log2_height - 2);
    record[39:38] = 2'(block.mode);
    record[37:30] = 8'(block.angle);
    record[29:28] = 2'(block.line);
    record[27] = block.above_available;
    record[26] = block.left_available;
    record[25:23] = 3'(block.above_right);
    record[22:20] = 3'(block.below_left);
    record[19] = block.save_right;
    record[18] = block.save_lower;
    record[17:0] = reserved;
    return record;
  endfunction

  function automatic config_t decode_config(logic [63:0] record);
    config_t settings;
    settings.picture_width = int'(record[61:48]) + 1;
    settings.ten_bit = record[47:46] == 2'd1;
    settings.multiple_lines = record[43];
    settings.classifier = record[42];
    settings.wide_angles = record[41];
    return settings;
  endfunction

  // fields of a block record only; the superblock and the settings come from the stream
  function automatic block_t decode_block(logic [63:0] record);
    block_t block;
    block.component = int'(record[61:60]);
    block.y0 = int'(record[59:52]);
    block.x0 = 4 * int'(record[51:46]);
    block.log2_width = int'(record[45:43]) + 2;
    block.log2_height = int'(record[42:40]) + 2;
    block.mode = int'(record[39:38]);
    block.angle = int'(record[37:30]);
    block.line = int'(record[29:28]);
    block.above_available = record[27];
    block.left_available = record[26];
    block.above_right = int'(record[25:23]);
    block.below_left = int'(record[22:20]);
    block.save_right = record[19];
    block.save_lower = record[18];
    block.sb_x = 0;
    block.sb_y = 0;
    return block;
  endfunction

  // picture_width is the width in force, used for superblock starts only
  function automatic bit record_legal(logic [63:0] record, int picture_width);
    case (record[63:62])
      2'd0:
        return record[47:46] <= 2'd1 && record[45:44] == 2'd1;
      2'd1:
        return int'(record[61:56]) < superblocks_in_row(picture_width) && !(record[55] && record[61:56] == 0);
      2'd2: begin
        int size;
        int width_code;
        int height_code;
        if (record[61:60] == 2'd3)
          return 0;
        size = superblock_size(int'(record[61:60]));
        width_code = int'(record[45:43]);
        height_code = int'(record[42:40]);
        if (width_code > 4 || height_code > 4)
          return 0;
        if (width_code - height_code > 2 || height_code - width_code > 2)
          return 0;
        if (record[53:52] != 2'd0)
          return 0;
        if (int'(record[59:52]) + (4 << height_code) > size)
          return 0;
        if (4 * int'(record[51:46]) + (4 << width_code) > size)
          return 0;
        if (record[39:38] == 2'd0 && record[37:30] > 8'd128)
          return 0;
        if (record[39:38] != 2'd3 && (record[25:23] > 3'd4 || record[22:20] > 3'd4))
          return 0;
        return 1;
      end
      default:
        return 0;
    endcase
  endfunction

  // a store-only record of legal size keeps its recon beats even when it is discarded
  function automatic bit store_size_legal(logic [63:0] record);
    int width_code = int'(record[45:43]);
    int height_code = int'(record[42:40]);
    if (record[63:62] != 2'd2 || record[39:38] != 2'd3)
      return 0;
    if (width_code > 4 || height_code > 4)
      return 0;
    return width_code - height_code <= 2 && height_code - width_code <= 2;
  endfunction

  // picture planes in absolute coordinates of each component
  class picture_t;
    int width[3];
    int height[3];
    int offset[3];
    int sample_max;
    bit wrap_rows;
    bit [9:0] samples[];

    function new(int luma_width, int luma_height, int sample_max, int seed, bit wrap_rows = 0);
      int unsigned state = seed * 2654435761 + 12345;
      int total = 0;
      this.sample_max = sample_max;
      this.wrap_rows = wrap_rows;
      for (int c = 0; c < 3; c++) begin
        width[c] = (c == 0) ? luma_width : (luma_width + 1) / 2;
        height[c] = (c == 0) ? luma_height : (luma_height + 1) / 2;
        offset[c] = total;
        total += width[c] * height[c];
      end
      samples = new[total];
      for (int i = 0; i < total; i++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        samples[i] = 10'(state % (sample_max + 1));
      end
    endfunction

    function int row_of(int component, int y);
      if (wrap_rows)
        return ((y % height[component]) + height[component]) % height[component];
      return y;
    endfunction

    // outside the picture the line buffer holds content of its own, stood for by a hash
    function int read(int component, int x, int y);
      int row = row_of(component, y);
      int unsigned hash;
      if (x >= 0 && x < width[component] && row >= 0 && row < height[component])
        return int'(samples[offset[component] + row * width[component] + x]);
      hash = (x * 73856093) ^ (y * 19349663) ^ (component * 83492791);
      hash = hash ^ (hash >> 15);
      hash = hash * 2246822519;
      hash = hash ^ (hash >> 13);
      return int'(hash % (sample_max + 1));
    endfunction

    function void write(int component, int x, int y, int value);
      int row = row_of(component, y);
      if (x >= 0 && x < width[component] && row >= 0 && row < height[component])
        samples[offset[component] + row * width[component] + x] = 10'(value);
    endfunction
  endclass

  // class, step and frame size of a block
  function automatic frame_t frame_of(block_t block);
    frame_t frame;
    int width = 1 << block.log2_width;
    int height = 1 << block.log2_height;
    frame.horizontal = 0;
    frame.step = 0;
    if (block.mode == MODE_DIRECTIONAL) begin
      if (block.angle < 64) begin
        frame.horizontal = 1;
        frame.step = 32 - block.angle;
      end else begin
        frame.step = block.angle - 96;
      end
      if (block.settings.wide_angles && width != height) begin
        int count = (width > height ? width / height : height / width) == 2 ? 8 : 16;
        if (width > height && block.angle < count) begin
          frame.horizontal = 0;
          frame.step = 32 + 4 * (block.angle + 1);
        end
        if (height > width && block.angle > 128 - count) begin
          frame.horizontal = 1;
          frame.step = 32 + 4 * (129 - block.angle);
        end
      end
    end
    frame.line = (block.settings.multiple_lines && block.mode != MODE_STORE_ONLY) ? block.line : 0;
    frame.main_size = frame.horizontal ? height : width;
    frame.line_count = frame.horizontal ? width : height;
    frame.segments = (frame.main_size + 7) / 8;
    return frame;
  endfunction

  // a store-only block has the beats of a vertical-class block
  function automatic int beat_count(block_t block);
    frame_t frame = frame_of(block);
    return frame.line_count * frame.segments;
  endfunction

  function automatic logic [15:0] beat_tag(block_t block, frame_t frame, int line, int segment);
    logic [15:0] tag;
    int position;
    int start;
    position = frame.horizontal ? block.x0 + line : block.y0 + line;
    start = frame.horizontal ? block.y0 + 8 * segment : block.x0 + 8 * segment;
    tag[15] = frame.horizontal;
    if (block.component == 0) begin
      tag[14] = 1'b0;
      tag[13:6] = 8'(position);
      tag[5:0] = 6'(start / 4);
    end else begin
      tag[14] = 1'b1;
      tag[13] = block.component == 2;
      tag[12:6] = 7'(position);
      tag[5] = 1'b0;
      tag[4:0] = 5'(start / 4);
    end
    return tag;
  endfunction

  // picture position of a beat's sample
  function automatic bit beat_position(block_t block, int beat, int lane, output int x, output int y);
    frame_t frame = frame_of(block);
    int line = beat / frame.segments;
    int along = 8 * (beat % frame.segments) + lane;
    int origin_x = block.sb_x * superblock_size(block.component);
    int origin_y = block.sb_y * superblock_size(block.component);
    if (along >= frame.main_size)
      return 0;
    if (frame.horizontal) begin
      x = origin_x + block.x0 + line;
      y = origin_y + block.y0 + along;
    end else begin
      x = origin_x + block.x0 + along;
      y = origin_y + block.y0 + line;
    end
    return 1;
  endfunction

  // main and side arrays of a block as predict uses them, for mismatch reports
  function automatic string describe_references(picture_t picture, block_t block);
    string text;
    int main_line[0:127];
    int side_line[0:127];
    int main_end;
    int side_end;
    int inverse;
    frame_t frame = frame_of(block);
    references(picture, block, main_line, side_line, main_end, side_end, inverse);
    text = $sformatf("  main M[-8..%0d]:", main_end);
    for (int k = -8; k <= main_end; k++)
      text = {text, $sformatf(" %0d", main_sample(main_line, side_line, main_end, side_end, inverse, k))};
    text = {text, $sformatf("\n  side S[0..%0d]:", side_end)};
    for (int j = 0; j <= side_end; j++)
      text = {text, $sformatf(" %0d", side_line[j])};
    return text;
  endfunction

  // reference arrays after the availability substitutes, and the inverse angle
  function automatic void references(picture_t picture, block_t block, ref int main_line[0:127], ref int side_line[0:127],
                                     output int main_end, output int side_end, output int inverse);
    frame_t frame = frame_of(block);
    int r = frame.line;
    int depth = block.settings.ten_bit ? 10 : 8;
    int base = 1 << (depth - 1);
    int origin_x = block.sb_x * superblock_size(block.component) + block.x0;
    int origin_y = block.sb_y * superblock_size(block.component) + block.y0;
    bit main_available = frame.horizontal ? block.left_available : block.above_available;
    bit side_available = frame.horizontal ? block.above_available : block.left_available;
    int count = frame.horizontal ? block.below_left : block.above_right;
    int cap = (frame.main_size == 4) ? 8 : (frame.main_size == 8) ? 4 : 16;
    int extension = main_available ? ((4 * count < cap) ? 4 * count : cap) : 0;
    main_end = r + frame.main_size + extension;
    side_end = r + frame.line_count;

    // reference lines as read from the picture
    for (int k = 0; k <= main_end; k++) begin
      if (frame.horizontal)
        main_line[k] = picture.read(block.component, origin_x - 1 - r, origin_y - 1 - r + k);
      else
        main_line[k] = picture.read(block.component, origin_x - 1 - r + k, origin_y - 1 - r);
    end
    for (int j = 0; j <= side_end; j++) begin
      if (frame.horizontal)
        side_line[j] = picture.read(block.component, origin_x - 1 - r + j, origin_y - 1 - r);
      else
        side_line[j] = picture.read(block.component, origin_x - 1 - r, origin_y - 1 - r + j);
    end

    // availability substitutes
    if (!main_available && !side_available) begin
      for (int k = 0; k <= main_end; k++)
        main_line[k] = base;
      for (int j = 0; j <= side_end; j++)
        side_line[j] = base;
    end else if (!main_available) begin
      for (int k = 0; k <= main_end; k++)
        main_line[k] = side_line[r + 1];
      for (int j = 0; j <= r; j++)
        side_line[j] = side_line[r + 1];
    end else if (!side_available) begin
      for (int j = 0; j <= side_end; j++)
        side_line[j] = main_line[r + 1];
      for (int k = 0; k <= r; k++)
        main_line[k] = main_line[r + 1];
    end

    inverse = (frame.step < 0) ? int'(INVERSE_ANGLE[-frame.step - 1]) : 256;
  endfunction

  // expected beats of one block, predicted from the reconstructed picture
  function automatic beat_queue_t predict(picture_t picture, block_t block);
    beat_queue_t beats;
    frame_t frame = frame_of(block);
    int width = 1 << block.log2_width;
    int height = 1 << block.log2_height;
    int r = frame.line;
    int depth = block.settings.ten_bit ? 10 : 8;
    int sample_max = (1 << depth) - 1;
    int main_end;
    int side_end;
    int inverse;
    bit smoothing;
    int main_line[0:127];
    int side_line[0:127];
    int frame_value[0:63][0:63];

    if (block.mode == MODE_STORE_ONLY)
      return beats;

    references(picture, block, main_line, side_line, main_end, side_end, inverse);

    case (block.mode)
      MODE_DC: begin
        int total = 0;
        int value;
        for (int x = 0; x < width; x++)
          total += main_line[r + 1 + x];
        for (int y = 0; y < height; y++)
          total += side_line[r + 1 + y];
        if (width == height) begin
          value = (total + width) >> (block.log2_width + 1);
        end else if (width > height) begin
          total = 0;
          for (int x = 0; x < width; x++)
            total += main_line[r + 1 + x];
          value = (total + width / 2) >> block.log2_width;
        end else begin
          total = 0;
          for (int y = 0; y < height; y++)
            total += side_line[r + 1 + y];
          value = (total + height / 2) >> block.log2_height;
        end
        for (int y = 0; y < height; y++)
          for (int x = 0; x < width; x++)
            frame_value[y][x] = value;
      end

      MODE_SMOOTH: begin
        int bottom_left = side_line[r + height];
        int above_right = main_line[r + width];
        for (int y = 0; y < height; y++) begin
          for (int x = 0; x < width; x++) begin
            int weight_row = int'(SMOOTH_WEIGHTS[height - 4 + y]);
            int weight_column = int'(SMOOTH_WEIGHTS[width - 4 + x]);
            frame_value[y][x] = (weight_row * main_line[r + 1 + x] + (256 - weight_row) * bottom_left
                                 + weight_column * side_line[r + 1 + y] + (256 - weight_column) * above_right
                                 + 256) >> 9;
          end
        end
      end

      default: begin
        smoothing = 0;
        if (block.settings.classifier) begin
          int difference = 0;
          for (int i = 1; i <= 6; i++) begin
            int main_term = main_sample(main_line, side_line, main_end, side_end, inverse, r + i)
                            - 2 * main_sample(main_line, side_line, main_end, side_end, inverse, r + i + 1)
                            + main_sample(main_line, side_line, main_end, side_end, inverse, r + i + 2);
            int side_term = side_sample(side_line, side_end, r + i) - 2 * side_sample(side_line, side_end, r + i + 1)
                            + side_sample(side_line, side_end, r + i + 2);
            difference += (main_term < 0 ? -main_term : main_term) + (side_term < 0 ? -side_term : side_term);
          end
          smoothing = difference < ((block.component == 0 ? 40 : 20) << (depth - 8));
        end
        if (smoothing)
          smoothing_blocks++;
        else
          sharp_blocks++;
        for (int y = 0; y < frame.line_count; y++) begin
          int position0 = 32 * (1 + r) + (y + 1 + r) * frame.step;
          int phase = position0 & 31;
          for (int x = 0; x < frame.main_size; x++) begin
            int position = 32 * (x + 1 + r) + (y + 1 + r) * frame.step;
            int index = position >>> 5;
            int total = 0;
            for (int tap = 0; tap < 6; tap++) begin
              int coefficient = smoothing ? int'(SMOOTH_TAPS[phase * 6 + tap]) : int'(SHARP_TAPS[phase * 6 + tap]);
              total += coefficient * main_sample(main_line, side_line, main_end, side_end, inverse, index - 2 + tap);
            end
            frame_value[y][x] = clip((total + 64) >>> 7, 0, sample_max);
            if (frame_value[y][x] != (total + 64) >>> 7)
              clipped_samples++;
          end
        end
      end
    endcase

    // beats in frame order
    for (int y = 0; y < frame.line_count; y++) begin
      for (int segment = 0; segment < frame.segments; segment++) begin
        beat_t beat = '0;
        for (int lane = 0; lane < 8; lane++) begin
          int x = 8 * segment + lane;
          if (x < frame.main_size)
            beat[10 * lane +: 10] = 10'(frame_value[y][x]);
        end
        beat[95:80] = beat_tag(block, frame, y, segment);
        beats.push_back(beat);
      end
    end
    return beats;
  endfunction

  // recon beats of a store-only block, read back from the picture
  function automatic beat_queue_t store_beats(picture_t picture, block_t block);
    beat_queue_t beats;
    frame_t frame = frame_of(block);
    for (int beat = 0; beat < beat_count(block); beat++) begin
      beat_t data = '0;
      for (int lane = 0; lane < 8; lane++) begin
        int x;
        int y;
        if (beat_position(block, beat, lane, x, y))
          data[10 * lane +: 10] = 10'(picture.read(block.component, x, y));
      end
      data[95:80] = beat_tag(block, frame, beat / frame.segments, beat % frame.segments);
      beats.push_back(data);
    end
    return beats;
  endfunction

  function automatic int side_sample(const ref int side_line[0:127], input int side_end, input int j);
    return side_line[(j > side_end) ? side_end : j];
  endfunction

  // main array with its repeats and the inverse-angle extension
  function automatic int main_sample(const ref int main_line[0:127], const ref int side_line[0:127],
                                     input int main_end, input int side_end, input int inverse, input int k);
    int j;
    if (k > main_end)
      return main_line[main_end];
    if (k >= 0)
      return main_line[k];
    j = (-k * inverse + 128) >> 8;
    return side_line[(j > side_end) ? side_end : j];
  endfunction

endpackage
