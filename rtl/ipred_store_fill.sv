module ipred_store_fill (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              entropy_reset,

  input  logic              fill_valid,
  input  logic [159:0]      fill_data,
  output logic              fill_ready,

  input  logic              open,
  input  logic              open_row_start,
  input  logic              open_last_in_row,
  input  logic              half,
  input  logic              older_writing,
  input  logic              older_half,

  output logic [7:0]        write_enable,
  output logic [7:0][7:0]   write_address,
  output logic [7:0][39:0]  write_data,
  input  logic [7:0]        grant,

  output logic [8:0]        count,
  output logic              complete,
  output logic              closed
);

  // two-entry queue, so that a beat can arrive in every cycle
  logic [1:0][159:0] entries;
  logic [1:0]        held;
  logic              write_pointer;
  logic              read_pointer;
  logic              transfer;
  logic [159:0]      head;
  logic [7:0]        written;
  logic              written_all;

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
  logic       starved;
  logic       ready_after_transfer;
  logic       ready_after_idle;

  // during an entropy-decoder reset no first beat is taken, and a fill without one is closed once ready is
  // low, because the source drops every fill that has not begun
  assign starved = entropy_reset && accepted_base == 9'd0;
  assign closed = entropy_reset && !fill_ready && accepted == 9'd0 && total != 9'd0;

  assign open_total = 9'd3 + (open_row_start ? 9'd128 : 9'd0) + (open_last_in_row ? 9'd0 : 9'd128);
  assign accepted_base = open ? 9'd0 : accepted;
  assign total_next = open ? open_total : (closed ? 9'd0 : total);
  assign held_base = held - {1'b0, written_all};

  // fill_valid arrives late, so it only selects between the two precomputed outcomes
  assign ready_after_transfer = accepted_base + 9'd1 != total_next && held_base != 2'd1;
  assign ready_after_idle = accepted_base != total_next && held_base != 2'd2 && !starved;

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
      if (written_all) begin
        read_pointer <= !read_pointer;
      end
      accepted <= transfer ? accepted_base + 9'd1 : accepted_base;
      total <= total_next;
      if (open) begin
        count <= 9'd0;
      end else if (written_all) begin
        count <= count + 9'd1;
      end
      fill_ready <= transfer ? ready_after_transfer : ready_after_idle;
      // a cycle late, which is safe because a superblock start is examined no earlier than two edges after open
      complete <= count == total;
    end
  end

  // beat sequence, corners then columns
  logic       corner;
  logic       extension;
  logic [6:0] position;
  logic [1:0] component;
  logic       target_half;
  logic       corner_next;
  logic [6:0] position_next;

  function automatic logic [1:0] beat_component(logic corner_beat, logic [1:0] beat);
    if (corner_beat) begin
      return beat;
    end else if (beat[1]) begin
      return {beat[0], !beat[0]};
    end
    return 2'd0;
  endfunction

  assign corner_next = corner && !position[1];
  assign position_next = corner && position[1] ? 7'd0 : position + 7'd1;

  // the component is registered to keep its decode off the bank address path
  always_ff @(posedge clk) begin
    if (open) begin
      corner <= 1'b1;
      extension <= !open_row_start;
      position <= 7'd0;
      component <= 2'd0;
    end else if (written_all) begin
      corner <= corner_next;
      position <= position_next;
      component <= beat_component(corner_next, position_next[1:0]);
      if (!corner && position == 7'd127) begin
        extension <= 1'b1;
      end
    end
  end

  assign target_half = half ^ extension;

  // hold groups bound for the half that a block of an earlier superblock still reads or writes
  logic allowed;

  assign allowed = !older_writing || older_half != target_half;

  // above-group word of the group
  logic [6:0] word;
  logic [6:0] corner_entry;

  assign word = component == 2'd0 ? {target_half, position[6:2], position[0]} : {1'b0, target_half, position[6:2]};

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
    assign write_enable[bank] = held != 2'd0 && allowed && !corner && !written[bank];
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
    assign write_enable[4+bank] = held != 2'd0 && corner && !written[4+bank];
    assign write_address[4+bank] = {1'b1, corner_entry};
    assign write_data[4+bank] = head[40*bank +: 40];
  end

  // banks of the head beat written so far; the beat is done when its last banks are granted
  assign written_all = write_enable != 8'd0 && (write_enable & ~grant) == 8'd0;

  logic written_clk;

  ipred_clock_gate u_written_clock_gate (
    .clk       (clk),
    .enable    ((write_enable & grant) != 8'd0 || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (written_clk)
  );

  always_ff @(posedge written_clk) begin
    if (!rst_n || written_all) begin
      written <= 8'd0;
    end else begin
      written <= written | (write_enable & grant);
    end
  end

endmodule
