package ipred_tb_pkg;

  import ipred_model_pkg::*;

  class random_t;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    function int range(int low, int high);
      longint unsigned span = longint'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  typedef struct {
    int x;
    int y;
    int width;
    int height;
  } leaf_t;

  typedef leaf_t leaf_queue_t[$];

  // split weights
  typedef struct {
    int leaf_percent[7];
    int quad_weight;
    int binary_weight;
    int four_way_weight;
  } policy_t;

  function automatic bit legal_size(int width, int height);
    if (width < 4 || height < 4 || width > 64 || height > 64)
      return 0;
    return width <= 4 * height && height <= 4 * width;
  endfunction

  // random partition trees, leaves in decoding order
  class partition_t;
    random_t random;
    policy_t policy;
    int limit_x;

    function new(random_t random, policy_t policy, int limit_x = 1 << 16);
      this.random = random;
      this.policy = policy;
      this.limit_x = limit_x;
    endfunction

    // depth first with an explicit stack, children pushed in reverse so they come out in decoding order
    function void tree(int root_x, int root_y, int root_width, int root_height, ref leaf_queue_t leaves);
      leaf_t stack[$];
      stack.push_back('{root_x, root_y, root_width, root_height});
      while (stack.size() > 0) begin
        leaf_t node = stack.pop_back();
        leaf_t children[$];
        split(node, children, leaves);
        while (children.size() > 0)
          stack.push_back(children.pop_back());
      end
    endfunction

    function void split(leaf_t node, ref leaf_t children[$], ref leaf_queue_t leaves);
      int x = node.x;
      int y = node.y;
      int width = node.width;
      int height = node.height;
      int side = (width > height) ? width : height;
      int choice;
      int total;
      int weights[5];

      // nodes past the picture's right edge are not coded, and nodes across it are split
      if (x >= limit_x)
        return;
      if (x + width > limit_x) begin
        if (height >= 8 && random.chance(50))
          choice = 0;
        else
          choice = 2;
      end else begin
        // quad, horizontal binary, vertical binary, horizontal four-way, vertical four-way
        weights[0] = (width >= 8 && height >= 8) ? policy.quad_weight : 0;
        weights[1] = (height >= 8) ? policy.binary_weight : 0;
        weights[2] = (width >= 8) ? policy.binary_weight : 0;
        weights[3] = (height >= 16) ? policy.four_way_weight : 0;
        weights[4] = (width >= 16) ? policy.four_way_weight : 0;
        if (width >= 4 * height) begin
          weights[1] = 0;
          weights[3] = 0;
        end
        if (height >= 4 * width) begin
          weights[2] = 0;
          weights[4] = 0;
        end
        total = 0;
        foreach (weights[i])
          total += weights[i];

        if (legal_size(width, height) && (total == 0 || random.chance(policy.leaf_percent[log2_of(side)]))) begin
          leaves.push_back(node);
          return;
        end
        if (total == 0) begin
          if (width >= height)
            weights[2] = 1;
          else
            weights[1] = 1;
          total = 1;
        end

        choice = random.range(0, total - 1);
        for (int i = 0; i < 5; i++) begin
          if (choice < weights[i]) begin
            choice = i;
            break;
          end
          choice -= weights[i];
        end
      end

      case (choice)
        0: begin
          children.push_back('{x, y, width / 2, height / 2});
          children.push_back('{x + width / 2, y, width / 2, height / 2});
          children.push_back('{x, y + height / 2, width / 2, height / 2});
          children.push_back('{x + width / 2, y + height / 2, width / 2, height / 2});
        end
        1: begin
          children.push_back('{x, y, width, height / 2});
          children.push_back('{x, y + height / 2, width, height / 2});
        end
        2: begin
          children.push_back('{x, y, width / 2, height});
          children.push_back('{x + width / 2, y, width / 2, height});
        end
        3:
          for (int i = 0; i < 4; i++)
            children.push_back('{x, y + i * height / 4, width, height / 4});
        default:
          for (int i = 0; i < 4; i++)
            children.push_back('{x + i * width / 4, y, width / 4, height});
      endcase
    endfunction
  endclass

  // decoded 4x4 units of each component, as the entropy decoder knows them
  class decode_map_t;
    int picture_width;
    int picture_height;
    int units_x[3];
    int units_y[3];
    int offset[3];
    bit decoded[];
    bit tile_left[int];

    function new(int picture_width, int picture_height);
      int total = 0;
      this.picture_width = picture_width;
      this.picture_height = picture_height;
      for (int c = 0; c < 3; c++) begin
        int width = (c == 0) ? picture_width : (picture_width + 1) / 2;
        int height = (c == 0) ? picture_height : (picture_height + 1) / 2;
        units_x[c] = (width + 3) / 4;
        units_y[c] = (height + 3) / 4;
        offset[c] = total;
        total += units_x[c] * units_y[c];
      end
      decoded = new[total];
      foreach (decoded[i])
        decoded[i] = 0;
    endfunction

    function bit is_decoded(int component, int x, int y);
      if (x < 0 || y < 0 || x / 4 >= units_x[component] || y / 4 >= units_y[component])
        return 0;
      return decoded[offset[component] + (y / 4) * units_x[component] + x / 4];
    endfunction

    function void mark(int component, int x, int y, int width, int height, bit value);
      for (int uy = y / 4; uy < (y + height) / 4; uy++)
        for (int ux = x / 4; ux < (x + width) / 4; ux++)
          if (ux < units_x[component] && uy < units_y[component])
            decoded[offset[component] + uy * units_x[component] + ux] = value;
    endfunction

    function void clear_superblock(int sb_x, int sb_y);
      for (int c = 0; c < 3; c++) begin
        int size = superblock_size(c);
        mark(c, sb_x * size, sb_y * size, size, size, 0);
      end
    endfunction

    function void mark_superblock(int sb_x, int sb_y);
      for (int c = 0; c < 3; c++) begin
        int size = superblock_size(c);
        mark(c, sb_x * size, sb_y * size, size, size, 1);
      end
    endfunction

    function void set_tile_left(int sb_x, int sb_y, bit value);
      tile_left[sb_y * 64 + sb_x] = value;
    endfunction

    function bit is_tile_left(int sb_x, int sb_y);
      if (!tile_left.exists(sb_y * 64 + sb_x))
        return 0;
      return tile_left[sb_y * 64 + sb_x];
    endfunction

    // flags from the decoded map
    function void place(ref block_t block, input bit randomize_outside_saves, random_t random);
      int size = superblock_size(block.component);
      int width = 1 << block.log2_width;
      int height = 1 << block.log2_height;
      int plane_width = component_width(block.component, picture_width);
      int plane_height = (block.component == 0) ? picture_height : (picture_height + 1) / 2;
      int x = block.sb_x * size + block.x0;
      int y = block.sb_y * size + block.y0;
      bit left_edge = x == 0 || (block.x0 == 0 && is_tile_left(block.sb_x, block.sb_y));
      bit extension_filled = block.sb_x + 1 < superblocks_in_row(picture_width);

      // a neighbour is available when every unit along the block's side has been decoded
      block.above_available = y > 0;
      for (int i = 0; i < width; i += 4)
        if (!is_decoded(block.component, x + i, y - 1))
          block.above_available = 0;
      block.left_available = !left_edge;
      for (int i = 0; i < height; i += 4)
        if (!is_decoded(block.component, x - 1, y + i))
          block.left_available = 0;

      block.above_right = 0;
      if (block.above_available) begin
        for (int i = 0; i < 4; i++) begin
          int column = x + width + 4 * i;
          int in_superblock = block.x0 + width + 4 * i;
          if (column >= plane_width)
            break;
          if (in_superblock >= size && (block.y0 > 0 || !extension_filled))
            break;
          if (!is_decoded(block.component, column, y - 1))
            break;
          block.above_right++;
        end
      end

      block.below_left = 0;
      if (block.left_available) begin
        for (int i = 0; i < 4; i++) begin
          int row = y + height + 4 * i;
          if (block.y0 + height + 4 * i >= size || row >= plane_height)
            break;
          if (!is_decoded(block.component, x - 1, row))
            break;
          block.below_left++;
        end
      end

      if (block.x0 + width < size)
        block.save_right = (block.y0 == 0 || is_decoded(block.component, x + width, y - 1))
                           && !is_decoded(block.component, x + width, y);
      else
        block.save_right = randomize_outside_saves ? random.chance(50) : 0;

      if (block.y0 + height < size)
        block.save_lower = (block.x0 == 0 || is_decoded(block.component, x - 1, y + height))
                           && !is_decoded(block.component, x, y + height);
      else
        block.save_lower = randomize_outside_saves ? random.chance(50) : 0;

      mark(block.component, x, y, width, height, 1);
    endfunction
  endclass

endpackage
