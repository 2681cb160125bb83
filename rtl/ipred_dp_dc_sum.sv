module ipred_dp_dc_sum
  import ipred_pkg::*;
(
  input  logic                        clk,
  input  logic [64*SAMPLE_BITS-1:0]   above,
  input  logic [64*SAMPLE_BITS-1:0]   left,
  input  logic [2:0]                  log2_width,
  input  logic [2:0]                  log2_height,
  input  logic                        load,
  input  logic [1:0]                  chunk,
  output logic [SAMPLE_BITS-1:0]      dc
);

  localparam int CHUNK_BITS = 16 * SAMPLE_BITS;

  logic [CHUNK_BITS-1:0] above_chunk;
  logic [CHUNK_BITS-1:0] left_chunk;
  logic [2:0][13:0]      above_part;
  logic [2:0][13:0]      left_part;
  logic [2:0][13:0]      above_sum;
  logic [2:0][13:0]      left_sum;
  logic                  loaded;
  logic                  first;
  logic                  use_above;
  logic                  use_left;
  logic [2:0]            above_enable;
  logic [2:0]            left_enable;
  logic [2:0][13:0]      above_used;
  logic [2:0][13:0]      left_used;
  logic [16:0]           total;
  logic [2:0]            shift;
  logic [16:0]           rounded;

  function automatic logic [13:0] add_samples(input logic [CHUNK_BITS-1:0] samples, input int first_sample, input int count);
    logic [13:0] sum;
    sum = '0;
    for (int i = first_sample; i < first_sample + count; i++)
      sum = sum + 14'(samples[i*SAMPLE_BITS +: SAMPLE_BITS]);
    return sum;
  endfunction

  // edge 5: sixteen samples of each edge, summed as 4 + 4 + 8 so that
  // blocks of 4 and 8 can drop the parts they do not cover
  assign above_chunk = above[chunk*CHUNK_BITS +: CHUNK_BITS];
  assign left_chunk = left[chunk*CHUNK_BITS +: CHUNK_BITS];

  always_comb begin
    above_part[0] = add_samples(above_chunk, 0, 4);
    above_part[1] = add_samples(above_chunk, 4, 4);
    above_part[2] = add_samples(above_chunk, 8, 8);
    left_part[0] = add_samples(left_chunk, 0, 4);
    left_part[1] = add_samples(left_chunk, 4, 4);
    left_part[2] = add_samples(left_chunk, 8, 8);
  end

  // a square block averages both edges, a wide one the above row, a tall one the left column
  assign use_above = log2_width >= log2_height;
  assign use_left = log2_height >= log2_width;

  always_ff @(posedge clk) begin
    above_sum <= above_part;
    left_sum <= left_part;
    above_enable <= {use_above && log2_width > 3'd3, use_above && log2_width > 3'd2, use_above};
    left_enable <= {use_left && log2_height > 3'd3, use_left && log2_height > 3'd2, use_left};
    shift <= use_above && use_left ? log2_width + 3'd1 : (use_above ? log2_width : log2_height);
    loaded <= load;
    first <= chunk == 2'd0;
  end

  // edge 6: block total
  always_comb begin
    for (int part = 0; part < 3; part++) begin
      above_used[part] = above_enable[part] ? above_sum[part] : 14'd0;
      left_used[part] = left_enable[part] ? left_sum[part] : 14'd0;
    end
  end

  always_ff @(posedge clk)
    if (loaded)
      total <= (first ? 17'd0 : total)
             + 17'(above_used[0]) + 17'(above_used[1]) + 17'(above_used[2])
             + 17'(left_used[0]) + 17'(left_used[1]) + 17'(left_used[2]);

  // rounded mean, registered with the broadcast at edge 7
  assign rounded = total + (17'd1 << (shift - 3'd1));
  assign dc = SAMPLE_BITS'(rounded >> shift);

endmodule
