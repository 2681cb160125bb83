module ipred_store_fill (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              fill_valid,
  input  logic [159:0]      fill_data,
  output logic              fill_ready,

  input  logic              open,
  input  logic              open_row_start,
  input  logic              open_last_in_row,
  input  logic              open_released,
  input  logic              half,
  input  logic              block_done,

  output logic [7:0]        write_enable,
  output logic [7:0][7:0]   write_address,
  output logic [7:0][39:0]  write_data,
  input  logic              grant,

  output logic [8:0]        count,
  output logic              complete
);

  // two-entry queue, so that a beat can arrive in every cycle
  logic [1:0][159:0] entries;
  logic [1:0]        held;
  logic              write_pointer;
  logic              read_pointer;
  logic              transfer;
  logic [159:0]      head;

  assign transfer = fill_valid && fill_ready;
  assign head = entries[read_pointer];

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic entry_clock;

    ipred_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (transfer && write_pointer == entry[0]),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    logic [159:0] stored;

    always_ff @(posedge entry_clock) begin
      stored <= fill_data;
    end

    assign entries[entry] = stored;
  end

  // beat counts of the open superblock
  logic [8:0] accepted;
  logic [8:0] total;
  logic [8:0] open_total;
  logic [8:0] accepted_base;
  logic [8:0] total_next;
  logic [1:0] held_base;
  logic       ready_after_transfer;
  logic       ready_after_idle;

  assign open_total = 9'd3 + (open_row_start ? 9'd128 : 9'd0) + (open_last_in_row ? 9'd0 : 9'd128);
  assign accepted_base = open ? 9'd0 : accepted;
  assign total_next = open ? open_total : total;
  assign held_base = held - {1'b0, grant};

  // fill_valid arrives late, so it only selects between the two precomputed outcomes
  assign ready_after_transfer = accepted_base + 9'd1 != total_next && held_base != 2'd1;
  assign ready_after_idle = accepted_base != total_next && held_base != 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      accepted <= 9'd0;
      total <= 9'd0;
      count <= 9'd0;
      complete <= 1'b1;
      fill_ready <= 1'b0;
    end else begin
      held <= transfer ? held_base + 2'd1 : held_base;
      if (transfer) begin
        write_pointer <= !write_pointer;
      end
      if (grant) begin
        read_pointer <= !read_pointer;
      end
      accepted <= transfer ? accepted_base + 9'd1 : accepted_base;
      total <= total_next;
      if (open) begin
        count <= 9'd0;
      end else if (grant) begin
        count <= count + 9'd1;
      end
      fill_ready <= transfer ? ready_after_transfer : ready_after_idle;
      // a cycle late, which is safe because a superblock start is examined no earlier than two edges after open
      complete <= count == total;
    end
  end

  // beat sequence: three corners, then luma, Cb and Cr groups in column order
  logic       row_start;
  logic       last_in_row;
  logic       corner;
  logic [1:0] component;
  logic [6:0] group;
  logic       released;
  logic [6:0] group_count;
  logic [6:0] last_group;

  assign group_count = component == 2'd0 ? 7'd64 : 7'd32;
  assign last_group = (last_in_row ? group_count : {group_count[5:0], 1'b0}) - 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= 1'b1;
    end else if (open) begin
      released <= open_released;
    end else if (block_done) begin
      released <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (open) begin
      row_start <= open_row_start;
      last_in_row <= open_last_in_row;
      corner <= 1'b1;
      component <= 2'd0;
    end else if (grant) begin
      if (corner) begin
        component <= component == 2'd2 ? 2'd0 : component + 2'd1;
        corner <= component != 2'd2;
        group <= row_start ? 7'd0 : 7'd64;
      end else if (group == last_group) begin
        component <= component + 2'd1;
        group <= row_start ? 7'd0 : 7'd32;
      end else begin
        group <= group + 7'd1;
      end
    end
  end

  // own groups of a row start are free, extension groups wait for the previous superblock
  logic       allowed;
  logic [6:0] word;
  logic [6:0] corner_entry;

  assign allowed = corner || group < group_count || released;
  assign word = group + (component == 2'd0 ? {half, 6'd0} : {1'b0, half, 5'd0});

  always_comb begin
    case (component)
      2'd0:    corner_entry = 7'd0;
      2'd1:    corner_entry = 7'd64;
      default: corner_entry = 7'd96;
    endcase
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_above
    logic [1:0] line;

    assign line = 2'(bank) - word[1:0];
    assign write_enable[bank] = held != 2'd0 && allowed && !corner;
    assign write_data[bank] = head[40*line +: 40];

    ipred_store_address u_address (
      .left      (1'b0),
      .component (component),
      .line      (line),
      .row       (word[6:2]),
      .address   (write_address[bank])
    );
  end

  // corner word j is the row j+1 above the superblock
  for (genvar bank = 0; bank < 4; bank++) begin : g_left
    assign write_enable[4+bank] = held != 2'd0 && corner;
    assign write_address[4+bank] = {1'b1, corner_entry};
    assign write_data[4+bank] = head[40*bank +: 40];
  end

endmodule
