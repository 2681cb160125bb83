module ipred_tb;

  import ipred_tables_pkg::*;
  import ipred_model_pkg::*;
  import ipred_tb_pkg::*;

  localparam int WAIT_CONFIG = 0;
  localparam int WAIT_SUPERBLOCK = 1;
  localparam int RUNNING = 2;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STRETCHES = 2;
  localparam int READY_LOW = 3;
  localparam int READY_SCRIPT = 4;

  localparam int PORT_MODE = 0;
  localparam int PORT_FILL = 1;
  localparam int PORT_RECON = 2;
  localparam int PORT_PRED = 3;

  localparam longint CYCLE_LIMIT = 3000000;
  localparam longint PROGRESS_LIMIT = 20000;
  localparam longint HELD = 64'h7fff_ffff_ffff_ffff;

  // mode_ready rises within this many ed_clk edges once both resets are high and every block kept through an
  // entropy-decoder reset has taken its last recon beat
  localparam int REOPEN_LIMIT = 8;

  localparam int EARLY_OFF = 0;
  localparam int EARLY_ARMED = 1;
  localparam int EARLY_WAITING = 2;
  localparam int EARLY_FLOWING = 3;
  localparam int EARLY_DONE = 4;

  // a superblock start may hold its fill back for pause cycles before beat pause_at, and a store-only block its
  // recon beats in the same way. A prompt store-only block has its first beat offered right after the ed_clk edge
  // on which its record transfers, when no beat of an earlier block is still to be sent.
  typedef struct {
    logic [63:0] data;
    bit legal;
    block_t block;
    int sb_y;
    int residual;
    int pause_at;
    int pause;
    bit unclaimed;
    bit prompt;
    bit hold;
    bit watched;
  } item_t;

  typedef struct {
    block_t block;
    int serial;
    int residual;
    bit uncertain;
    longint accepted_cycle;
    int fill_id;
    bit row_start;
    bit prompt;
    bit dropped;
    bit hold;
    int pause_at;
    int pause;
  } expected_t;

  typedef struct {
    logic [95:0] data;
    longint release_cycle;
    longint pred_cycle;
    int serial;
    bit last;
    bit junk;
    bit store_only;
    bit dropped;
    bit late;
    bit watched;
    int gap;
  } recon_t;

  typedef struct {
    int id;
    int sb_x;
    int sb_y;
    bit row_start;
    bit last_in_row;
    int pause_at;
    int pause;
    bit unclaimed;
  } fill_job_t;

  // a component of -1 stands for a configuration packet that flips the bit depth, and a mode of -1 for a random mode
  typedef struct {
    int component;
    leaf_t leaf;
    int mode;
    int angle;
    int line;
    bit prompt;
    int pause_at;
    int pause;
    bit watched;
  } planned_t;

  logic         clk = 1'b0;
  logic         ed_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ed_rst_n = 1'b0;
  logic         mode_valid = 1'b0;
  logic [63:0]  mode_data = '0;
  logic         mode_ready;
  logic         fill_valid = 1'b0;
  logic [159:0] fill_data = '0;
  logic         fill_ready;
  logic         recon_valid = 1'b0;
  logic [95:0]  recon_data = '0;
  logic         recon_ready;
  logic         pred_valid;
  logic [95:0]  pred_data;
  logic         pred_ready = 1'b0;
  logic [15:0]  scan_out;

  ipred dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ed_clk     (ed_clk),
    .ed_rst_n   (ed_rst_n),
    .mode_valid (mode_valid),
    .mode_data  (mode_data),
    .mode_ready (mode_ready),
    .fill_valid (fill_valid),
    .fill_data  (fill_data),
    .fill_ready (fill_ready),
    .recon_valid(recon_valid),
    .recon_data (recon_data),
    .recon_ready(recon_ready),
    .pred_valid (pred_valid),
    .pred_data  (pred_data),
    .pred_ready (pred_ready),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (16'h0000),
    .scan_out   (scan_out)
  );

  // run settings
  string  test_name = "workload";
  int     seed = 1;
  random_t random;
  random_t residual_random;
  random_t port_random;
  int     pred_ready_mode = READY_HIGH;
  int     recon_delay_percent = 0;
  int     recon_delay_max = 0;
  int     fill_delay_percent = 0;
  int     fill_delay_max = 0;
  int     mode_gap_percent = 0;
  int     mode_gap_max = 0;
  int     residual_weight[4] = '{10, 40, 40, 10};
  bit     content_8bit = 0;
  bit     outside_saves = 0;
  bit     random_reserved = 0;
  bit     measure_loop = 0;
  int     store_late_percent = 0;
  int     store_late_max = 0;
  bit     store_prompt = 0;

  // picture and decoding state
  picture_t    picture;
  decode_map_t map;
  config_t     stream_config;
  leaf_queue_t plan_luma;
  leaf_queue_t plan_cb;
  leaf_queue_t plan_cr;
  planned_t    plan_head[$];
  int          next_pause_at = -1;
  int          next_pause = 0;
  int          forced[longint];
  random_t     content_random;

  // mode stream
  item_t  record_queue[$];
  item_t  mode_item;
  bit     mode_flush = 0;
  int     mode_gap = 0;
  int     records_sent = 0;
  int     records_discarded = 0;
  int     frontend_state = WAIT_CONFIG;
  config_t current_config;
  int     current_sb_x = -1;
  int     current_sb_y = -1;
  int     next_serial = 0;
  int     current_fill_id = -1;
  bit     current_row_start = 0;

  // prediction check and reconstruction
  expected_t   expected[$];
  expected_t   active;
  beat_queue_t active_beats;
  bit          block_active = 0;
  int          beat_index = 0;
  recon_t      recon_queue[$];
  recon_t      recon_current;
  int          blocks_done = 0;
  int          beats_done = 0;

  // store-only blocks, stray beats and tags
  bit          tag_seen[int];
  int          column_beats = 0;
  int          row_beats = 0;
  int          store_done = 0;
  int          store_beats_queued = 0;
  int          store_beats_taken = 0;
  int          store_late = 0;
  int          last_store_serial = -1;
  block_t      last_store;
  bit          adder_restarted = 0;
  int          store_withdrawn = 0;
  int          offered_withdrawn = 0;
  int          lost_at_reset = 0;
  int          dropped_blocks = 0;
  int          dropped_beats_queued = 0;
  int          dropped_beats_taken = 0;
  int          prompt_offers = 0;
  int          stray_pending = 0;
  int          stray_taken = 0;
  int          watch_serial = -1;
  longint      watch_cycle = -1;
  int          watch_taken = 0;
  int          held_beats = 0;
  int          stall_offset = -1;
  longint      stall_windows[$];
  int          far_reach_blocks = 0;
  int          deep_reach_blocks = 0;

  // blocks whose loop is judged whatever the fill has delivered, by origin, with the edges measured and the cycle of
  // the last recon beat before each
  int          loop_watch[longint];
  bit          bound_judged[longint];
  longint      watch_recon[longint];

  // watched blocks whose misses are listed at the end of the run instead of stopping it
  bit          loop_defer[longint];
  string       loop_misses[$];

  // blocks checked to their last beat before a mismatch stops the run, by origin, and the wrong beats of the active one
  bit          tally_watch[longint];
  int          wrong_beats[$];
  string       first_wrong;

  // classifier steps by block origin, each with the sum its edges were built for
  int          step_sums[longint];
  int          steps_checked = 0;
  int          steps_smoothing = 0;

  // serial of the first block after the latest superblock start taken
  int          start_serial = 0;

  // blocks kept through an entropy-decoder reset, which have serials below reset_serial
  int          reset_serial = -1;
  bit          reopen_pending = 0;
  longint      reopen_from = -1;
  longint      reopen_edge = -1;
  int          reopen_count = 0;
  int          reopen_worst = -1;
  int          reopen_last = -1;
  int          kept_blocks = 0;
  expected_t   lost_blocks[$];

  // one watched store-only block whose first beat comes before the block takes beats
  int          early_state = EARLY_OFF;
  int          early_serial = -1;
  int          early_beats = 0;
  int          early_taken = 0;
  longint      early_first_cycle = -1;
  longint      early_corner_cycle = -1;
  longint      early_rise_cycle = -1;

  // fill source
  fill_job_t fill_jobs[$];
  int        fill_ids = 0;
  int        fill_index = 0;
  int        fill_gap = 0;
  int        fill_beats_done = 0;
  bit        fill_restarted = 0;
  int        fills_dropped = 0;
  int        fills_finished = 0;
  int        finishing_fill_id = -1;
  longint    fill_taken[$];
  bit        fill_stalled[int];

  // cycle counts and figures
  longint cycle = 0;
  longint ed_cycle = 0;
  longint last_progress = 0;
  longint core_reset_edges = 0;
  longint ed_reset_clk_edges = 0;
  int     release_edges = 0;
  int     core_releases = 0;
  int     releases_checked = 0;
  bit     released_once = 0;
  int     late_resets = 0;
  longint last_recon_cycle = -1;
  int     last_recon_serial = -1;
  bit     recon_prompt = 1;
  bit     previous_prompt = 0;
  int     previous_serial = -1;
  block_t previous_block;
  longint previous_first_cycle = 0;
  int     loop_cycles = -1;
  int     loop_count = 0;
  int     boundary_loop = -1;
  int     chroma_start_loop = -1;
  int     chroma_start_count = 0;
  int     bounded_serial = -1;
  longint bounded_start = 0;
  bit     ready_dropped = 0;
  int     bounded_count = 0;
  int     bounded_worst = 0;
  bit     bounded_after_store = 0;
  bit     bounded_after_early = 0;
  bit     bounded_fill_waiting = 0;
  int     bounded_fill_id = -1;
  int     bounded_fill_needed = -1;
  int     fill_waiting_count = 0;
  int     fill_waiting_worst = 0;
  int     store_bounded_count = 0;
  int     store_bounded_early = 0;
  int     store_bounded_worst = 0;
  longint pair_cycles = 0;
  int     pair_count = 0;
  int     first_cycle_mode = 0;
  int     first_cycle_fill = 0;
  bit     mode_after_reset = 0;
  bit     fill_after_reset = 0;
  bit     stall_valid = 0;
  logic [95:0] stall_data;
  bit     angle_line_seen[129][4] = '{default: '{default: 1'b0}};
  bit     size_angle_seen[25][129] = '{default: '{default: 1'b0}};
  int     luma_angles[$];
  bit     failed = 0;

  function automatic void fail(string message);
    failed = 1;
    $display("%s", message);
    $display("time %0t, clk cycle %0d, blocks checked %0d", $time, cycle, blocks_done);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic string describe(block_t block);
    frame_t frame = frame_of(block);
    return $sformatf("component %0d superblock (%0d,%0d) at (%0d,%0d) %0dx%0d mode %0d angle %0d line %0d (r %0d, %s, step %0d) above %0d left %0d counts %0d/%0d saves %0d/%0d ten_bit %0d classifier %0d",
                     block.component, block.sb_x, block.sb_y, block.x0, block.y0, 1 << block.log2_width,
                     1 << block.log2_height, block.mode, block.angle, block.line, frame.line,
                     frame.horizontal ? "horizontal" : "vertical", frame.step, block.above_available,
                     block.left_available, block.above_right, block.below_left, block.save_right,
                     block.save_lower, block.settings.ten_bit, block.settings.classifier);
  endfunction

  // clocks
  real period_ns = 0.909;
  int  clk_ps = 909;

  localparam int ED_FIRST_PS = 1147;
  localparam int ED_PERIOD_PS = 1667;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #((clk_ps - clk_ps / 2) / 1000.0);
      clk = 1'b1;
      #((clk_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  // the entropy decoder clock starts at an odd offset to stay clear of clk edges
  initial begin
    #0.313;
    forever begin
      #0.834;
      ed_clk = 1'b1;
      #0.833;
      ed_clk = 1'b0;
    end
  end

  // mode-stream driver and front-end model

  function automatic void accept_record(item_t item);
    logic [63:0] record = item.data;
    bit legal = record_legal(record, current_config.picture_width > 0 ? current_config.picture_width : 16384);
    records_sent++;
    if (legal != item.legal)
      fail($sformatf("bench error: record %h legality %0d, generator said %0d", record, legal, item.legal));
    // a discarded superblock start leaves its fill unclaimed, which only a core reset clears
    if (record[63:62] == 2'd1 && (!legal || frontend_state == WAIT_CONFIG || (frontend_state == WAIT_SUPERBLOCK && record[55]))) begin
      fill_job_t job;
      if (!item.unclaimed)
        fail($sformatf("bench error: superblock start %h would be discarded and leave its fill unclaimed", record));
      job.id = fill_ids++;
      job.sb_x = int'(record[61:56]);
      job.sb_y = item.sb_y;
      job.row_start = !record[55];
      job.last_in_row = 0;
      job.pause_at = -1;
      job.unclaimed = 1;
      fill_jobs.push_back(job);
      records_discarded++;
      return;
    end
    if (item.unclaimed)
      fail($sformatf("bench error: superblock start %h was meant to be discarded", record));
    if (!legal) begin
      records_discarded++;
      drop_store(item);
      return;
    end

    case (record[63:62])
      2'd0: begin
        current_config = decode_config(record);
        if (frontend_state == WAIT_CONFIG)
          frontend_state = WAIT_SUPERBLOCK;
      end
      2'd1: begin
        fill_job_t job;
        frontend_state = RUNNING;
        current_sb_x = int'(record[61:56]);
        current_sb_y = item.sb_y;
        job.id = fill_ids++;
        job.sb_x = current_sb_x;
        job.sb_y = current_sb_y;
        job.row_start = !record[55];
        job.last_in_row = current_sb_x + 1 == superblocks_in_row(current_config.picture_width);
        job.pause_at = item.pause_at;
        job.pause = item.pause;
        job.unclaimed = 0;
        current_fill_id = job.id;
        current_row_start = job.row_start;
        start_serial = next_serial;
        fill_jobs.push_back(job);
      end
      default: begin
        expected_t entry;
        if (frontend_state != RUNNING) begin
          records_discarded++;
          drop_store(item);
          return;
        end
        if (item.block.sb_x != current_sb_x || item.block.sb_y != current_sb_y)
          fail($sformatf("bench error: block for superblock (%0d,%0d) sent in (%0d,%0d)", item.block.sb_x,
                         item.block.sb_y, current_sb_x, current_sb_y));
        entry.block = item.block;
        entry.block.settings = current_config;
        entry.serial = next_serial++;
        entry.residual = item.residual;
        entry.uncertain = 0;
        entry.accepted_cycle = cycle;
        entry.fill_id = current_fill_id;
        entry.row_start = current_row_start;
        entry.prompt = item.prompt;
        entry.dropped = 0;
        entry.hold = item.hold;
        entry.pause_at = item.pause_at;
        entry.pause = item.pause;
        if (item.watched) begin
          watch_serial = entry.serial;
          watch_cycle = cycle;
          watch_taken = 0;
          if (stall_offset >= 0) begin
            plan_stalls(cycle + 1 + stall_offset);
            pred_ready <= !stalled_at(cycle + 1);
            stall_offset = -1;
          end
        end
        expected.push_back(entry);
        if (entry.prompt)
          prompt_store();
      end
    endcase
  endfunction

  // a discarded store-only record of legal size keeps its place in the recon stream
  function automatic void drop_store(item_t item);
    expected_t entry;
    if (!store_size_legal(item.data))
      return;
    entry.block = decode_block(item.data);
    entry.block.settings = current_config;
    entry.serial = next_serial++;
    entry.residual = 0;
    entry.uncertain = 0;
    entry.accepted_cycle = cycle;
    entry.fill_id = -1;
    entry.row_start = 0;
    entry.prompt = item.prompt;
    entry.dropped = 1;
    entry.hold = 0;
    entry.pause_at = -1;
    entry.pause = 0;
    expected.push_back(entry);
    dropped_blocks++;
    if (entry.prompt)
      prompt_store();
  endfunction

  // the first beat goes out from this ed_clk edge when nothing is offered yet. A clk edge at the same time still
  // sees recon_valid low, so the beat transfers at the next clk edge at the earliest.
  function automatic void prompt_store();
    if (!rst_n || !ed_rst_n)
      return;
    feed_store();
    if (!recon_valid && recon_queue.size() > 0 && recon_queue[0].store_only && recon_queue[0].release_cycle <= cycle) begin
      recon_current = recon_queue[0];
      recon_data <= recon_current.data;
      recon_valid <= 1'b1;
      prompt_offers++;
    end
  endfunction

  // recon beats still owed by predicted blocks from before the last entropy-decoder reset
  function automatic int kept_owed();
    int owed = 0;
    if (block_active && active.serial < reset_serial)
      owed += active_beats.size() - beat_index;
    foreach (recon_queue[i])
      if (!recon_queue[i].store_only && !recon_queue[i].junk && recon_queue[i].serial < reset_serial)
        owed++;
    return owed;
  endfunction

  // mode_ready is high again, so every block still expected from before the reset was dropped by the unit
  function automatic void reopen();
    int edges = int'(ed_cycle - reopen_from);
    reopen_pending = 0;
    reopen_edge = ed_cycle;
    reopen_count++;
    reopen_last = edges;
    if (edges > reopen_worst)
      reopen_worst = edges;
    if (edges > REOPEN_LIMIT)
      fail($sformatf("mode_ready rose %0d ed_clk edges after both resets were high and no kept block owed a recon beat, expected at most %0d",
                     edges, REOPEN_LIMIT));
    lost_blocks.delete();
    for (int i = expected.size() - 1; i >= 0; i--)
      if (expected[i].serial < reset_serial) begin
        lost_blocks.push_front(expected[i]);
        expected.delete(i);
        lost_at_reset++;
      end
  endfunction

  // a pred beat that opens a block dropped at the reopen shows a kept block that mode_ready did not wait for
  function automatic void check_lost();
    logic [15:0] tag = pred_data[95:80];
    foreach (lost_blocks[i]) begin
      block_t block = lost_blocks[i].block;
      if (beat_tag(block, frame_of(block), 0, 0) == tag
          && (expected.size() == 0 || expected[0].block.mode == MODE_STORE_ONLY
              || beat_tag(expected[0].block, frame_of(expected[0].block), 0, 0) != tag))
        fail($sformatf("pred beat %h opens block %0d (%s), which was held through the entropy-decoder reset, after mode_ready rose at ed_clk edge %0d",
                       pred_data, lost_blocks[i].serial, describe(block), reopen_edge));
    end
  endfunction

  always @(posedge ed_clk) begin
    bit fire;
    fire = mode_valid && mode_ready;
    ed_cycle++;

    // mode_ready falls with either reset, before the next edge
    if (released_once && $isunknown(mode_ready))
      fail("mode_ready is unknown");
    if ((!rst_n || !ed_rst_n) && (fire || (mode_ready && ed_cycle > 2)))
      fail($sformatf("mode_ready high at an ed_clk edge in reset (ed_rst_n %0d, rst_n %0d, mode_valid %0d)", ed_rst_n,
                     rst_n, mode_valid));
    if (!rst_n || !ed_rst_n)
      mode_after_reset = 1;
    else if (mode_ready && mode_after_reset) begin
      mode_after_reset = 0;
      if (mode_valid && released_once)
        first_cycle_mode++;
    end

    // blocks kept through an entropy-decoder reset take their last recon beats before mode_ready rises again
    if (reopen_pending && rst_n && ed_rst_n) begin
      int owed;
      owed = kept_owed();
      if (mode_ready && owed > 0)
        fail($sformatf("mode_ready high at ed_clk edge %0d after the entropy-decoder reset while %0d recon beats of kept blocks are owed (block %0d active %0d, %0d of %0d pred beats taken)",
                       ed_cycle, owed, active.serial, block_active, beat_index, active_beats.size()));
      if (owed > 0)
        reopen_from = -1;
      else if (reopen_from < 0)
        reopen_from = ed_cycle;
      if (mode_ready)
        reopen();
    end else if (!rst_n || !ed_rst_n) begin
      reopen_from = -1;
    end

    if (fire) begin
      accept_record(mode_item);
      last_progress = cycle;
    end

    if (mode_flush) begin
      mode_flush = 0;
      mode_valid <= 1'b0;
      mode_gap = 0;
    end else if (fire || !mode_valid) begin
      if (fire && mode_gap_percent > 0 && port_random.chance(mode_gap_percent))
        mode_gap = port_random.range(1, mode_gap_max);
      if (mode_gap > 0) begin
        mode_gap--;
        mode_valid <= 1'b0;
      end else if (record_queue.size() > 0) begin
        mode_item = record_queue.pop_front();
        mode_data <= mode_item.data;
        mode_valid <= 1'b1;
      end else begin
        mode_valid <= 1'b0;
      end
    end
  end

  // fill source

  // three corner beats, then 128 beats for the own columns of a row start and 128 for the extension
  function automatic int fill_total(fill_job_t job);
    return 3 + 128 * ((job.row_start ? 1 : 0) + (job.last_in_row ? 0 : 1));
  endfunction

  // columns interleaved in fours: luma groups 2g and 2g+1, Cb group g, Cr group g
  function automatic void fill_place(fill_job_t job, int index, output int component, output int column);
    int slot;
    int group;
    bit extension;
    if (index < 3) begin
      component = index;
      column = job.sb_x * superblock_size(index) - 4;
      return;
    end
    index -= 3;
    extension = !job.row_start || index >= 128;
    index = index % 128;
    slot = index % 4;
    component = (slot < 2) ? 0 : slot - 1;
    group = (slot < 2) ? 2 * (index / 4) + slot : index / 4;
    column = (job.sb_x + (extension ? 1 : 0)) * superblock_size(component) + 4 * group;
  endfunction

  function automatic bit overlaps(block_t block, int component, int column, int row_top);
    int size = superblock_size(block.component);
    int x = block.sb_x * size + block.x0;
    int y = block.sb_y * size + block.y0;
    if (block.component != component)
      return 0;
    if (x >= column + 4 || x + (1 << block.log2_width) <= column)
      return 0;
    return y < row_top && y + (1 << block.log2_height) > row_top - 4;
  endfunction

  // a line-buffer word is sent only once every block that writes it has been reconstructed
  function automatic bit fill_final(int component, int column, int row_top);
    if (block_active && overlaps(active.block, component, column, row_top))
      return 0;
    foreach (expected[i])
      if (!expected[i].dropped && overlaps(expected[i].block, component, column, row_top))
        return 0;
    return 1;
  endfunction

  function automatic logic [159:0] fill_beat(fill_job_t job, int index, output bit ready);
    logic [159:0] beat = '0;
    int component;
    int column;
    int row_top;
    fill_place(job, index, component, column);
    row_top = job.sb_y * superblock_size(component);
    ready = fill_final(component, column, row_top);
    for (int r = 0; r < 4; r++)
      for (int i = 0; i < 4; i++)
        beat[10 * (4 * r + i) +: 10] = 10'(picture.read(component, column + i, row_top - 1 - r));
    return beat;
  endfunction

  // index of the fill beat that carries a group of the superblock's columns (past its size for the extension),
  // or -1 when this fill does not carry it
  function automatic int fill_index_of(fill_job_t job, int component, int group);
    int groups = superblock_size(component) / 4;
    bit extension = group >= groups;
    int own_group = extension ? group - groups : group;
    int index;
    if (extension ? job.last_in_row : !job.row_start)
      return -1;
    index = 3 + ((extension && job.row_start) ? 128 : 0);
    if (component == 0)
      return index + 4 * (own_group / 2) + own_group % 2;
    return index + 4 * own_group + component + 1;
  endfunction

  // whether every fill beat that the block waits for has been taken
  function automatic bit fill_present(block_t block, int fill_id);
    int position = -1;
    foreach (fill_jobs[i])
      if (fill_jobs[i].id == fill_id)
        position = i;
    if (position < 0)
      return 1;
    if (position > 0)
      return 0;
    return fill_index > fill_needed(block, fill_jobs[0]);
  endfunction

  // index of the last beat of a fill that the block waits for, or -1
  function automatic int fill_needed(block_t block, fill_job_t job);
    frame_t frame = frame_of(block);
    int needed = -1;

    // corner beat of the component
    if (block.x0 == 0)
      needed = block.component;

    // own groups of the block's columns at a row start
    for (int group = block.x0 / 4; group < (block.x0 + (1 << block.log2_width)) / 4; group++)
      needed = max_of(needed, fill_index_of(job, block.component, group));

    // above words of a top-row block, extension included
    if (block.y0 == 0 && block.above_available) begin
      int last_column;
      if (frame.horizontal)
        last_column = block.x0 + (1 << block.log2_width) - 1;
      else
        last_column = block.x0 + frame.main_size + extension_of(block) - 1;
      for (int group = block.x0 / 4; group <= last_column / 4; group++)
        needed = max_of(needed, fill_index_of(job, block.component, group));
    end
    return needed;
  endfunction

  function automatic int max_of(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int extension_of(block_t block);
    frame_t frame = frame_of(block);
    int cap = (frame.main_size == 4) ? 8 : (frame.main_size == 8) ? 4 : 16;
    return (4 * block.above_right < cap) ? 4 * block.above_right : cap;
  endfunction

  // prediction check and reconstruction adder

  function automatic int draw_residual(int profile, int sample_max);
    case (profile)
      0: return 0;
      1: return residual_random.range(-2, 2);
      2: return residual_random.range(-24, 24);
      default: return residual_random.range(-sample_max, sample_max);
    endcase
  endfunction

  function automatic int pick_residual();
    int total = 0;
    int choice;
    foreach (residual_weight[i])
      total += residual_weight[i];
    choice = random.range(0, total - 1);
    for (int i = 0; i < 4; i++) begin
      if (choice < residual_weight[i])
        return i;
      choice -= residual_weight[i];
    end
    return 0;
  endfunction

  function automatic void start_block();
    frame_t frame;
    int smoothing_before;
    bit measured = 0;
    if (expected[0].block.mode == MODE_STORE_ONLY)
      fail($sformatf("pred beat %h for store-only block %0d (%s)", pred_data, expected[0].serial,
                     describe(expected[0].block)));
    // the beats of a discarded store-only record may still be on their way
    foreach (recon_queue[i])
      if (!recon_queue[i].dropped) begin
        string kind = recon_queue[i].store_only ? "store-only block" : "block";
        fail($sformatf("block %0d started before the last recon beat of %s %0d was returned", expected[0].serial, kind,
                       recon_queue[i].serial));
        return;
      end
    active = expected.pop_front();
    if (active.uncertain)
      kept_blocks++;
    tag_seen.delete();
    smoothing_before = smoothing_blocks;
    active_beats = predict(picture, active.block);
    check_step(active.block, smoothing_blocks != smoothing_before);
    block_active = 1;
    beat_index = 0;
    frame = frame_of(active.block);
    if (active.block.mode == MODE_DIRECTIONAL && active.block.component == 0) begin
      angle_line_seen[active.block.angle][frame.line] = 1;
      size_angle_seen[5 * (active.block.log2_width - 2) + active.block.log2_height - 2][active.block.angle] = 1;
    end

    // loop latency and sustained rate
    if (measure_loop && previous_serial == active.serial - 1 && previous_prompt && last_recon_serial == previous_serial
        && active.block.log2_width <= 3 && active.block.log2_height <= 3) begin
      measure(int'(cycle - last_recon_cycle));
      measured = 1;
    end
    if (measure_loop && previous_serial == active.serial - 1 && active.block.component == 0
        && previous_block.component == 0 && active.block.log2_width == 3 && active.block.log2_height == 3
        && previous_block.log2_width == 3 && previous_block.log2_height == 3) begin
      pair_cycles += cycle - previous_first_cycle;
      pair_count++;
    end
    previous_first_cycle = cycle;
    recon_prompt = 1;
    if (test_name == "directed" && active.block.mode == MODE_DIRECTIONAL)
      count_reach(active.block);

    // the 13-edge bound holds with the record queued, the fill present and nothing held back, after predicted and
    // store-only blocks alike
    if (bounded_serial == active.serial && !ready_dropped) begin
      int loop = int'(cycle - bounded_start);
      bit deferred = loop_defer.exists(block_key(active.block));
      string fill_note = "";
      bounded_count++;
      if (loop > bounded_worst)
        bounded_worst = loop;
      if (measure_loop && !measured)
        measure(loop);
      if (loop_watch.exists(block_key(active.block)))
        bound_judged[block_key(active.block)] = 1;
      if (bounded_after_store) begin
        store_bounded_count++;
        store_bounded_early += bounded_after_early;
        if (loop > store_bounded_worst)
          store_bounded_worst = loop;
      end
      if (bounded_fill_waiting) begin
        fill_waiting_count++;
        if (loop > fill_waiting_worst)
          fill_waiting_worst = loop;
        fill_note = $sformatf(", with its fill offered from the superblock start (%s)",
                              fill_edges(active.block, active.fill_id, bounded_start));
      end
      // a deferred block's miss is listed by judge_watched
      if (loop > 13 && !deferred && bounded_after_store && last_store_serial == active.serial - 1)
        fail($sformatf("block %0d (%s) took %0d edges from the last recon beat of store-only block %0d (%s, beats sent %s) to its first pred beat%s",
                       active.serial, describe(active.block), loop, last_store_serial, describe(last_store),
                       bounded_after_early ? "early" : "late", fill_note));
      else if (loop > 13 && !deferred)
        fail($sformatf("block %0d (%s) took %0d edges from the last recon beat of %sblock %0d to its first pred beat%s",
                       active.serial, describe(active.block), loop, bounded_after_store ? "store-only " : "",
                       active.serial - 1, fill_note));
    end
    bounded_serial = -1;
    judge_watched();
  endfunction

  // loop figures of the workload
  function automatic void measure(int loop);
    loop_count++;
    if (loop > loop_cycles)
      loop_cycles = loop;
    if (active.block.x0 == 0 && active.block.y0 == 0 && loop > boundary_loop)
      boundary_loop = loop;
    if (active.row_start && active.block.component != 0) begin
      chroma_start_count++;
      if (loop > chroma_start_loop)
        chroma_start_loop = loop;
    end
  endfunction

  // A row start's blocks at the origin are held to the bound while their fill is still on its way, as long as the
  // source has offered every beat of it as soon as the unit could take it: the fill is first in line and no beat of
  // it has been held back. Blocks further in need more own groups than the fill can bring in 13 edges.
  function automatic bit fill_offered(expected_t entry);
    return entry.row_start && entry.block.x0 == 0 && entry.block.y0 == 0 && fill_jobs.size() > 0
           && fill_jobs[0].id == entry.fill_id && !fill_jobs[0].unclaimed && !fill_stalled.exists(entry.fill_id);
  endfunction

  function automatic longint block_key(block_t block);
    int size = superblock_size(block.component);
    return sample_key(block.component, block.sb_x * size + block.x0, block.sb_y * size + block.y0);
  endfunction

  // transfer edges of the open fill's beats up to the last that the block waits for, counted from an edge
  function automatic string fill_edges(block_t block, int fill_id, longint from);
    string text = "";
    int needed;
    foreach (fill_jobs[i])
      if (i > 0 && fill_jobs[i].id == fill_id)
        return $sformatf("the fill ahead of its own at beat %0d of %0d", fill_index, fill_total(fill_jobs[0]));
    if (fill_jobs.size() == 0 || fill_jobs[0].id != fill_id)
      return "its fill complete";
    needed = fill_needed(block, fill_jobs[0]);
    for (int i = 0; i <= needed && i < fill_taken.size(); i++)
      text = {text, $sformatf(" %0d", fill_taken[i] - from)};
    return $sformatf("fill beats 0 to %0d on edges%s", needed, text);
  endfunction

  // A watched block is judged on the 13-edge bound from the last recon beat before it, with its record queued and
  // its fill offered by the source without a stall, however many fill beats the unit had taken by then.
  function automatic void judge_watched();
    longint key = block_key(active.block);
    int loop = int'(cycle - last_recon_cycle);
    string preceding;
    if (!loop_watch.exists(key))
      return;
    if (last_recon_serial != active.serial - 1 || last_recon_cycle - active.accepted_cycle < 16
        || fill_stalled.exists(active.fill_id) || pred_ready_mode != READY_HIGH) begin
      fail($sformatf("bench error: block %0d (%s) is watched, but its record, the fill or pred_ready held it back",
                     active.serial, describe(active.block)));
      return;
    end
    loop_watch[key] = loop;
    watch_recon[key] = last_recon_cycle;
    preceding = (last_store_serial == active.serial - 1)
             ? $sformatf("store-only block %0d (%s)", last_store_serial, describe(last_store))
             : $sformatf("block %0d", active.serial - 1);
    if (loop > 13) begin
      string message = $sformatf("block %0d (%s) took %0d edges from the last recon beat of %s to its first pred beat, with its fill offered from the superblock start (%s)",
                                 active.serial, describe(active.block), loop, preceding,
                                 fill_edges(active.block, active.fill_id, last_recon_cycle));
      if (loop_defer.exists(key))
        loop_misses.push_back(message);
      else
        fail(message);
    end
  endfunction

  // blocks whose windows reach past M[Kend] onto samples that differ from it, or far into negative indices
  function automatic void count_reach(block_t block);
    frame_t frame = frame_of(block);
    int r = frame.line;
    int low = 1 << 20;
    int high = -(1 << 20);
    int main_end;
    int side_end;
    int inverse;
    int main_line[0:127];
    int side_line[0:127];
    int origin_x = block.sb_x * superblock_size(block.component) + block.x0;
    int origin_y = block.sb_y * superblock_size(block.component) + block.y0;
    bit differ = 1;
    references(picture, block, main_line, side_line, main_end, side_end, inverse);
    for (int y = 0; y < frame.line_count; y++)
      for (int x = 0; x < frame.main_size; x += frame.main_size - 1) begin
        int index = (32 * (x + 1 + r) + (y + 1 + r) * frame.step) >>> 5;
        low = (index - 2 < low) ? index - 2 : low;
        high = (index + 3 > high) ? index + 3 : high;
      end
    for (int k = main_end + 1; k <= high; k++) begin
      int value = frame.horizontal ? picture.read(block.component, origin_x - 1 - r, origin_y - 1 - r + k)
                                   : picture.read(block.component, origin_x - 1 - r + k, origin_y - 1 - r);
      if (value == main_line[main_end])
        differ = 0;
    end
    if (high > main_end && differ && block.above_available && block.left_available)
      far_reach_blocks++;
    if (low < -8 && block.above_available && block.left_available)
      deep_reach_blocks++;
  endfunction

  // classifier sum of a block's two edges, read as the model reads them
  function automatic int classifier_sum(block_t block);
    frame_t frame = frame_of(block);
    int r = frame.line;
    int main_line[0:127];
    int side_line[0:127];
    int main_end;
    int side_end;
    int inverse;
    int total = 0;
    references(picture, block, main_line, side_line, main_end, side_end, inverse);
    for (int i = 1; i <= 6; i++) begin
      int main_term = main_sample(main_line, side_line, main_end, side_end, inverse, r + i)
                      - 2 * main_sample(main_line, side_line, main_end, side_end, inverse, r + i + 1)
                      + main_sample(main_line, side_line, main_end, side_end, inverse, r + i + 2);
      int side_term = side_sample(side_line, side_end, r + i) - 2 * side_sample(side_line, side_end, r + i + 1)
                      + side_sample(side_line, side_end, r + i + 2);
      total += (main_term < 0 ? -main_term : main_term) + (side_term < 0 ? -side_term : side_term);
    end
    return total;
  endfunction

  // samples of a directional block that the smoothing and the sharp set predict differently
  function automatic int set_differences(block_t block);
    frame_t frame = frame_of(block);
    int r = frame.line;
    int sample_max = block.settings.ten_bit ? 1023 : 255;
    int main_line[0:127];
    int side_line[0:127];
    int main_end;
    int side_end;
    int inverse;
    int count = 0;
    references(picture, block, main_line, side_line, main_end, side_end, inverse);
    for (int y = 0; y < frame.line_count; y++)
      for (int x = 0; x < frame.main_size; x++) begin
        int position = 32 * (x + 1 + r) + (y + 1 + r) * frame.step;
        int phase = position & 31;
        int smoothing_total = 0;
        int sharp_total = 0;
        for (int tap = 0; tap < 6; tap++) begin
          int sample = main_sample(main_line, side_line, main_end, side_end, inverse, (position >>> 5) - 2 + tap);
          smoothing_total += int'(SMOOTH_TAPS[phase * 6 + tap]) * sample;
          sharp_total += int'(SHARP_TAPS[phase * 6 + tap]) * sample;
        end
        if (clip((smoothing_total + 64) >>> 7, 0, sample_max) != clip((sharp_total + 64) >>> 7, 0, sample_max))
          count++;
      end
    return count;
  endfunction

  // the sum built, the set the model chose and how many samples tell the sets apart
  function automatic void check_step(block_t block, bit smoothing);
    int size = superblock_size(block.component);
    longint key = sample_key(block.component, block.sb_x * size + block.x0, block.sb_y * size + block.y0);
    int depth = block.settings.ten_bit ? 10 : 8;
    int limit = (block.component == 0 ? 40 : 20) << (depth - 8);
    string set_name = smoothing ? "smoothing" : "sharp";
    string enabled = block.settings.classifier ? "on" : "off";
    int sum;
    int differences;
    if (!step_sums.exists(key))
      return;
    sum = classifier_sum(block);
    differences = set_differences(block);
    $display("classifier step at (%0d,%0d) of component %0d: D %0d at %0d bits, classifier %s, angle %0d, %s set, %0d of %0d samples differ between the sets",
             block.x0, block.y0, block.component, sum, depth, enabled, block.angle, set_name, differences,
             (1 << block.log2_width) * (1 << block.log2_height));
    if (sum != step_sums[key])
      fail($sformatf("bench error: classifier step (%s) has D %0d, built for %0d", describe(block), sum, step_sums[key]));
    else if (differences == 0)
      fail($sformatf("bench error: both sets predict the same samples for classifier step (%s)", describe(block)));
    else if (smoothing != (block.settings.classifier && sum < limit))
      fail($sformatf("model chose the %s set for D %0d at %0d bits in component %0d with the classifier %s, expected the smoothing set below %0d only",
                     set_name, sum, depth, block.component, enabled, limit));
    steps_checked++;
    steps_smoothing += smoothing;
    step_sums.delete(key);
  endfunction

  function automatic void take_pred();
    logic [95:0] expected_beat;
    logic [95:0] recon_beat;
    int sample_max;
    recon_t entry;

    if (!block_active) begin
      check_lost();
      if (expected.size() == 0) begin
        fail($sformatf("pred beat %h with no block expected", pred_data));
        return;
      end
      start_block();
    end

    expected_beat = active_beats[beat_index];
    check_tag(active.block, beat_index, pred_data[95:80]);
    if (pred_data !== expected_beat) begin
      string lanes = "";
      string message;
      for (int lane = 0; lane < 8; lane++)
        lanes = {lanes, $sformatf(" %0d/%0d", expected_beat[10 * lane +: 10], pred_data[10 * lane +: 10])};
      message = $sformatf("mismatch in block %0d (%s), beat %0d of %0d\n  expected %h\n  got      %h\n  tag expected %h got %h, samples expected/got:%s\n%s",
                          active.serial, describe(active.block), beat_index, active_beats.size(), expected_beat,
                          pred_data, expected_beat[95:80], pred_data[95:80], lanes,
                          describe_references(picture, active.block));
      if (!tally_watch.exists(block_key(active.block)))
        fail(message);
      if (wrong_beats.size() == 0)
        first_wrong = message;
      wrong_beats.push_back(beat_index);
    end

    // residual, clip and write-back where the tag points
    sample_max = active.block.settings.ten_bit ? 1023 : 255;
    recon_beat = expected_beat;
    for (int lane = 0; lane < 8; lane++) begin
      int x;
      int y;
      if (tag_position(active.block, pred_data[95:80], lane, x, y)) begin
        int value = int'(expected_beat[10 * lane +: 10]) + draw_residual(active.residual, sample_max);
        value = clip(value, 0, content_8bit ? 255 : sample_max);
        value = forced_value(active.block.component, x, y, value);
        recon_beat[10 * lane +: 10] = 10'(value);
        picture.write(active.block.component, x, y, value);
      end
    end

    entry.data = recon_beat;
    entry.pred_cycle = cycle;
    entry.release_cycle = cycle + 1;
    if (recon_delay_percent > 0 && port_random.chance(recon_delay_percent))
      entry.release_cycle += port_random.range(1, recon_delay_max);
    if (active.hold && beat_index >= active_beats.size() - held_beats)
      entry.release_cycle = HELD;
    if (recon_queue.size() > 0 && recon_queue[$].release_cycle > entry.release_cycle)
      entry.release_cycle = recon_queue[$].release_cycle;
    entry.serial = active.serial;
    entry.junk = 0;
    entry.store_only = 0;
    entry.dropped = 0;
    entry.late = 0;
    entry.watched = 0;
    beat_index++;
    beats_done++;
    entry.last = beat_index == active_beats.size();
    recon_queue.push_back(entry);

    if (entry.last) begin
      block_active = 0;
      blocks_done++;
      previous_serial = active.serial;
      previous_block = active.block;
      if (wrong_beats.size() > 0)
        fail($sformatf("block %0d (%s) has %0d of its %0d pred beats wrong: %s\nfirst %s", active.serial,
                       describe(active.block), wrong_beats.size(), active_beats.size(), beat_ranges(wrong_beats),
                       first_wrong));
    end
  endfunction

  // beat numbers as runs, "0 to 3, 8, 12 to 15"
  function automatic string beat_ranges(int beats[$]);
    string text = "";
    int first = 0;
    for (int i = 1; i <= beats.size(); i++)
      if (i == beats.size() || beats[i] != beats[i - 1] + 1) begin
        if (text != "")
          text = {text, ", "};
        if (i - 1 == first)
          text = {text, $sformatf("%0d", beats[first])};
        else
          text = {text, $sformatf("%0d to %0d", beats[first], beats[i - 1])};
        first = i;
      end
    return {"beats ", text};
  endfunction

  function automatic string store_tag_note(logic [15:0] tag);
    frame_t frame;
    if (last_store_serial < 0)
      return "";
    frame = frame_of(last_store);
    for (int beat = 0; beat < beat_count(last_store); beat++)
      if (beat_tag(last_store, frame, beat / frame.segments, beat % frame.segments) == tag)
        return $sformatf(", the tag of store-only block %0d (%s)", last_store_serial, describe(last_store));
    return "";
  endfunction

  // tag fields read against the interface table, and no tag twice in a block
  function automatic void check_tag(block_t block, int beat, logic [15:0] tag);
    frame_t frame = frame_of(block);
    bit chroma = block.component != 0;
    int line = chroma ? int'(tag[12:6]) : int'(tag[13:6]);
    int start = 4 * (chroma ? int'(tag[4:0]) : int'(tag[5:0]));
    int position = (frame.horizontal ? block.x0 : block.y0) + beat / frame.segments;
    int first = (frame.horizontal ? block.y0 : block.x0) + 8 * (beat % frame.segments);
    if (tag[15] != frame.horizontal || tag[14] != chroma || (chroma && (tag[13] != (block.component == 2) || tag[5]))
        || line != position || start != first)
      fail($sformatf("tag %h of beat %0d in block %0d (%s) reads %s %0d from %s %0d, expected %s %0d from %s %0d%s", tag,
                     beat, active.serial, describe(block), tag[15] ? "column" : "row", line, tag[15] ? "row" : "column",
                     start, frame.horizontal ? "column" : "row", position, frame.horizontal ? "row" : "column", first,
                     store_tag_note(tag)));
    if (tag_seen.exists(int'(tag)))
      fail($sformatf("tag %h repeated at beat %0d of block %0d (%s)", tag, beat, active.serial, describe(block)));
    tag_seen[int'(tag)] = 1;
    if (frame.horizontal)
      column_beats++;
    else
      row_beats++;
  endfunction

  // picture position of a lane, from the tag of the pred beat that the recon beat answers
  function automatic bit tag_position(block_t block, logic [15:0] tag, int lane, output int x, output int y);
    int size = superblock_size(block.component);
    bit chroma = tag[14];
    int line = chroma ? int'(tag[12:6]) : int'(tag[13:6]);
    int start = 4 * (chroma ? int'(tag[4:0]) : int'(tag[5:0]));
    if (tag[15]) begin
      x = line;
      y = start + lane;
      if (y >= block.y0 + (1 << block.log2_height))
        return 0;
    end else begin
      x = start + lane;
      y = line;
      if (x >= block.x0 + (1 << block.log2_width))
        return 0;
    end
    x += block.sb_x * size;
    y += block.sb_y * size;
    return 1;
  endfunction

  function automatic longint sample_key(int component, int x, int y);
    return (longint'(component) << 40) | (longint'(x) << 20) | longint'(y);
  endfunction

  function automatic int forced_value(int component, int x, int y, int value);
    longint key = sample_key(component, x, y);
    return forced.exists(key) ? forced[key] : value;
  endfunction

  // a sample that the line buffer and the adder carry whatever the residual
  function automatic void force_sample(int component, int x, int y, int value);
    forced[sample_key(component, x, y)] = value;
    picture.write(component, x, y, value);
  endfunction

  // inter content over the whole block, then its row beats in order
  function automatic void queue_store(block_t block, int serial, int pause_at, int pause, bit watched, bit prompt);
    beat_queue_t beats;
    int size = superblock_size(block.component);
    int origin_x = block.sb_x * size + block.x0;
    int origin_y = block.sb_y * size + block.y0;
    int sample_max = (block.settings.ten_bit && !content_8bit) ? 1023 : 255;
    int gap = 0;
    bit late = !prompt && store_late_percent > 0 && port_random.chance(store_late_percent);
    for (int y = 0; y < (1 << block.log2_height); y++)
      for (int x = 0; x < (1 << block.log2_width); x++)
        picture.write(block.component, origin_x + x, origin_y + y,
                      forced_value(block.component, origin_x + x, origin_y + y, content_random.range(0, sample_max)));
    beats = store_beats(picture, block);
    if (watched)
      early_beats = beats.size();
    if (late) begin
      gap = port_random.range(16, store_late_max);
      store_late++;
    end
    foreach (beats[i]) begin
      recon_t entry;
      if (i == pause_at)
        gap = pause;
      else if (i > 0)
        gap = (late && port_random.chance(10)) ? port_random.range(1, 4) : 0;
      entry.gap = gap;
      entry.release_cycle = (i == 0 && recon_queue.size() == 0) ? cycle + (prompt ? 0 : 1) + gap : cycle + 1;
      entry.data = beats[i];
      entry.pred_cycle = -1;
      entry.serial = serial;
      entry.last = i == beats.size() - 1;
      entry.junk = 0;
      entry.store_only = 1;
      entry.dropped = 0;
      entry.late = late && pause_at < 0;
      entry.watched = watched;
      recon_queue.push_back(entry);
    end
    store_beats_queued += beats.size();
  endfunction

  // random beats with row tags, which the unit drops
  function automatic void queue_dropped(expected_t entry);
    frame_t frame = frame_of(entry.block);
    int count = beat_count(entry.block);
    for (int beat = 0; beat < count; beat++) begin
      recon_t item;
      item.data = '0;
      for (int lane = 0; lane < 8 && lane < frame.main_size; lane++)
        item.data[10 * lane +: 10] = 10'(content_random.range(0, 1023));
      item.data[95:80] = beat_tag(entry.block, frame, beat / frame.segments, beat % frame.segments);
      item.release_cycle = (beat == 0 && entry.prompt && recon_queue.size() == 0) ? cycle : cycle + 1;
      item.pred_cycle = -1;
      item.serial = entry.serial;
      item.last = beat == count - 1;
      item.junk = 0;
      item.store_only = 1;
      item.dropped = 1;
      item.late = 0;
      item.watched = 0;
      item.gap = 0;
      recon_queue.push_back(item);
    end
    dropped_beats_queued += count;
  endfunction

  // A store-only block goes to the adder once every beat before it is queued. The adder restarts with the entropy
  // decoder and knows nothing of a block that the unit kept through the reset.
  function automatic void feed_store();
    while ((!block_active || active.serial < reset_serial) && expected.size() > 0
           && expected[0].block.mode == MODE_STORE_ONLY) begin
      expected_t entry = expected.pop_front();
      if (entry.dropped) begin
        queue_dropped(entry);
        continue;
      end
      queue_store(entry.block, entry.serial, entry.pause_at, entry.pause,
                  early_state == EARLY_ARMED && entry.serial == watch_serial, entry.prompt);
      store_done++;
      last_store_serial = entry.serial;
      last_store = entry.block;
    end
  endfunction

  always @(posedge clk) begin
    bit pred_fire;
    bit fill_fire;
    bit recon_fire;
    pred_fire = pred_valid && pred_ready;
    fill_fire = fill_valid && fill_ready;
    recon_fire = recon_valid && recon_ready;
    cycle++;
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
    ed_reset_clk_edges = ed_rst_n ? 0 : ed_reset_clk_edges + 1;
    if (!rst_n)
      release_edges = 0;
    else if (release_edges < 5)
      release_edges++;

    // port checks
    if (released_once && $isunknown({pred_valid, fill_ready, recon_ready}))
      fail($sformatf("control output unknown: pred_valid %b fill_ready %b recon_ready %b", pred_valid, fill_ready, recon_ready));
    // ready outputs and pred_valid fall as soon as rst_n does
    if (!rst_n && (pred_fire || fill_fire || recon_fire || (cycle > 2 && (pred_valid || fill_ready || recon_ready))))
      fail($sformatf("core side active at a clk edge in reset: pred_valid %b fill_ready %b recon_ready %b (valid in: fill %b recon %b, pred_ready %b)",
                     pred_valid, fill_ready, recon_ready, fill_valid, recon_valid, pred_ready));
    // recon_ready rises on the third clk edge after rst_n does. Each edge sees the value left by the one before, so the
    // rise shows at the fourth.
    if (release_edges == 1)
      core_releases++;
    if (release_edges >= 1 && release_edges <= 3 && recon_ready !== 1'b0)
      fail($sformatf("recon_ready %b before clk edge %0d after rst_n rose, expected low until the third edge",
                     recon_ready, release_edges));
    if (release_edges == 4) begin
      if (recon_ready !== 1'b1)
        fail($sformatf("recon_ready %b after the third clk edge since rst_n rose, expected high (recon_valid %b)",
                       recon_ready, recon_valid));
      releases_checked++;
    end
    // One early beat of the watched block waits, and recon_ready stays low at least until the corner beat that the
    // block waits for. Once it rises it stays high for the rest of the block's beats.
    if (!rst_n || !ed_rst_n) begin
      if (early_state != EARLY_DONE)
        early_state = EARLY_OFF;
    end else if (early_state == EARLY_WAITING && recon_ready) begin
      if (early_corner_cycle < 0)
        fail($sformatf("recon_ready high %0d edges after %s took its first beat, before its corner beat, with the beat still waiting (%0d of %0d taken, recon_valid %b)",
                       cycle - early_first_cycle, early_name(), early_taken, early_beats, recon_valid));
      early_state = EARLY_FLOWING;
      early_rise_cycle = cycle;
    end else if (early_state == EARLY_FLOWING && !recon_ready) begin
      fail($sformatf("recon_ready low %0d edges after it rose, with %0d of the %0d beats of %s taken (recon_valid %b)",
                     cycle - early_rise_cycle, early_taken, early_beats, early_name(), recon_valid));
    end

    // the edge store may see an entropy-decoder reset a few edges after the fill source has dropped a fill
    if (released_once && rst_n && (ed_reset_clk_edges == 0 || ed_reset_clk_edges > 4) && fill_ready
        && fill_jobs.size() == 0)
      fail("fill_ready high with no fill open");
    if (released_once && scan_out !== 16'h0000)
      fail($sformatf("scan_out %h in functional mode", scan_out));
    if (stall_valid && rst_n && core_reset_edges == 0 && (!pred_valid || pred_data !== stall_data))
      fail($sformatf("pred beat changed while stalled: held %h, now valid %b data %h", stall_data, pred_valid, pred_data));
    if (!rst_n) begin
      fill_after_reset = 1;
    end else if (fill_ready && fill_after_reset) begin
      fill_after_reset = 0;
      if (fill_valid && released_once)
        first_cycle_fill++;
    end
    stall_valid = pred_valid && !pred_ready && rst_n;
    if (!pred_ready)
      ready_dropped = 1;
    stall_data = pred_data;

    if (rst_n) begin
      if (pred_fire) begin
        take_pred();
        last_progress = cycle;
      end

      if (fill_fire && fill_index == 0 && early_corner_cycle < 0
          && (early_state == EARLY_ARMED || early_state == EARLY_WAITING))
        early_corner_cycle = cycle;
      if (fill_fire && fill_jobs[0].unclaimed)
        fail($sformatf("fill beat taken for superblock start (%0d,%0d), which was discarded", fill_jobs[0].sb_x,
                       fill_jobs[0].sb_y));
      if (fill_fire) begin
        fill_index++;
        fill_beats_done++;
        fill_taken.push_back(cycle);
        last_progress = cycle;
        if (fill_index == fill_total(fill_jobs[0])) begin
          if (fill_jobs[0].id == finishing_fill_id)
            fills_finished++;
          void'(fill_jobs.pop_front());
          fill_index = 0;
          fill_taken.delete();
        end
        if (fill_delay_percent > 0 && port_random.chance(fill_delay_percent))
          fill_gap = port_random.range(1, fill_delay_max);
      end

      if (recon_fire) begin
        if (recon_current.junk) begin
          stray_pending--;
          stray_taken++;
        end else begin
          bit eligible;
          void'(recon_queue.pop_front());
          // a store-only beat's gap counts from the transfer before it
          if (recon_queue.size() > 0 && recon_queue[0].store_only
              && recon_queue[0].release_cycle < cycle + 1 + recon_queue[0].gap)
            recon_queue[0].release_cycle = cycle + 1 + recon_queue[0].gap;
          if (recon_current.dropped) begin
            dropped_beats_taken++;
          end else if (recon_current.store_only) begin
            store_beats_taken++;
          end else if (recon_current.release_cycle != recon_current.pred_cycle + 1
                       || cycle != recon_current.pred_cycle + 1) begin
            recon_prompt = 0;
          end
          if (recon_current.serial == watch_serial)
            watch_taken++;
          if (recon_current.watched) begin
            early_taken++;
            early_serial = recon_current.serial;
            if (early_state == EARLY_ARMED) begin
              early_state = EARLY_WAITING;
              early_first_cycle = cycle;
            end
            if (recon_current.last && early_state == EARLY_FLOWING)
              early_state = EARLY_DONE;
          end
          if (recon_current.last && recon_current.dropped) begin
            bounded_serial = -1;
          end else if (recon_current.last) begin
            last_recon_cycle = cycle;
            last_recon_serial = recon_current.serial;
            if (recon_current.store_only) begin
              eligible = recon_current.serial >= 0 && pred_ready_mode == READY_HIGH;
            end else begin
              previous_prompt = recon_prompt && pred_ready_mode == READY_HIGH;
              eligible = previous_prompt;
            end
            bounded_serial = -1;
            if (eligible && !block_active && expected.size() > 0 && expected[0].serial == recon_current.serial + 1
                && expected[0].block.mode != MODE_STORE_ONLY
                && expected[0].block.log2_width <= 3 && expected[0].block.log2_height <= 3
                && cycle - expected[0].accepted_cycle >= 16
                && (fill_present(expected[0].block, expected[0].fill_id) || fill_offered(expected[0]))) begin
              bounded_serial = expected[0].serial;
              bounded_start = cycle;
              bounded_after_store = recon_current.store_only;
              bounded_after_early = recon_current.store_only && !recon_current.late;
              bounded_fill_waiting = !fill_present(expected[0].block, expected[0].fill_id);
              bounded_fill_id = expected[0].fill_id;
              bounded_fill_needed = bounded_fill_waiting ? fill_needed(expected[0].block, fill_jobs[0]) : -1;
              ready_dropped = 0;
            end
          end
        end
        last_progress = cycle;
      end

      if (ed_rst_n)
        feed_store();
    end

    // the fill source restarts with the entropy decoder and finishes only a fill that has begun
    if (ed_rst_n) begin
      fill_restarted = 0;
    end else if (!fill_restarted) begin
      fill_restarted = 1;
      while (fill_jobs.size() > (fill_index > 0 ? 1 : 0)) begin
        void'(fill_jobs.pop_back());
        fills_dropped++;
      end
      if (fill_jobs.size() > 0)
        finishing_fill_id = fill_jobs[0].id;
      else begin
        fill_index = 0;
        fill_taken.delete();
        fill_gap = 0;
        fill_valid <= 1'b0;
      end
    end

    // the adder drops the store-only beats it has not sent, and with them every block that waits for them
    if (ed_rst_n) begin
      adder_restarted = 0;
    end else if (!adder_restarted) begin
      int removed;
      removed = 0;
      adder_restarted = 1;
      for (int i = recon_queue.size() - 1; i >= 0; i--)
        if (recon_queue[i].store_only) begin
          recon_queue.delete(i);
          removed++;
        end
      if (recon_valid && !recon_fire && recon_current.store_only) begin
        recon_valid <= 1'b0;
        offered_withdrawn++;
      end
      store_withdrawn += removed;
      for (int i = expected.size() - 1; i >= 0; i--)
        if (expected[i].block.mode == MODE_STORE_ONLY || removed > 0 || i > 0) begin
          expected.delete(i);
          lost_at_reset++;
        end
    end

    // drivers
    if (!rst_n) begin
      fill_valid <= 1'b0;
      recon_valid <= 1'b0;
    end else begin
      if (!fill_valid || fill_fire) begin
        bit ready;
        logic [159:0] beat;
        ready = 0;
        if (fill_gap > 0) begin
          fill_gap--;
          fill_valid <= 1'b0;
        end else if (fill_jobs.size() > 0 && fill_index == fill_jobs[0].pause_at && fill_jobs[0].pause > 0) begin
          fill_jobs[0].pause--;
          fill_valid <= 1'b0;
        end else if (fill_jobs.size() > 0 && (ed_rst_n || fill_index > 0)) begin
          beat = fill_beat(fill_jobs[0], fill_index, ready);
          fill_data <= beat;
          fill_valid <= ready;
        end else begin
          fill_valid <= 1'b0;
        end
        // A beat held back by the source. A block waiting for it is no longer held to the bound.
        if (fill_jobs.size() > 0 && !ready) begin
          fill_stalled[fill_jobs[0].id] = 1;
          if (bounded_serial >= 0 && bounded_fill_waiting && bounded_fill_id == fill_jobs[0].id
              && fill_index <= bounded_fill_needed)
            bounded_serial = -1;
        end
      end

      if (!recon_valid || recon_fire) begin
        if (stray_pending > 0 && !ed_rst_n && ed_reset_clk_edges >= 3 && recon_queue.size() == 0 && !block_active) begin
          recon_current.junk = 1;
          recon_current.store_only = 0;
          recon_current.dropped = 0;
          recon_current.watched = 0;
          recon_current.data = {16'hffff, 80'(port_random.next())};
          recon_data <= recon_current.data;
          recon_valid <= 1'b1;
        end else if (recon_queue.size() > 0 && recon_queue[0].release_cycle <= cycle + 1
                     && (ed_rst_n || !recon_queue[0].store_only)) begin
          recon_current = recon_queue[0];
          recon_data <= recon_current.data;
          recon_valid <= 1'b1;
        end else begin
          recon_valid <= 1'b0;
        end
      end
    end

    case (pred_ready_mode)
      READY_RANDOM:
        pred_ready <= port_random.chance(60);
      READY_STRETCHES:
        if (port_random.chance(pred_ready ? 2 : 1))
          pred_ready <= !pred_ready;
      READY_LOW:
        pred_ready <= 1'b0;
      READY_SCRIPT:
        pred_ready <= !stalled_at(cycle + 1);
      default:
        pred_ready <= 1'b1;
    endcase

    // watchdog
    if (cycle > CYCLE_LIMIT)
      fail("watchdog: run too long");
    if (cycle - last_progress > PROGRESS_LIMIT)
      fail($sformatf("watchdog: no transfer for %0d cycles, %0d blocks expected, block active %0d, %0d records queued, %0d fill jobs, %0d recon beats queued",
                     PROGRESS_LIMIT, expected.size(), block_active, record_queue.size(), fill_jobs.size(), recon_queue.size()));
  end

  // stream generation

  // zone-2 angles of either class
  function automatic int zone2_angle(bit horizontal);
    return horizontal ? random.range(33, 63) : random.range(64, 95);
  endfunction

  int sweep = 0;

  function automatic void choose_mode(ref block_t block);
    int choice = random.range(0, 99);
    block.line = random.range(0, 3);
    block.mode = MODE_DIRECTIONAL;
    block.angle = random.range(0, 128);
    case (test_name)
      "angles": begin
        // planned sweep for luma
        if (block.component == 0 && luma_angles.size() > 0) begin
          int angle = luma_angles.pop_front();
          if (angle >= 0) begin
            block.angle = angle;
            block.line = (angle + 5 * block.log2_width + block.log2_height) % 4;
          end
        end
      end
      "partitions": begin
        if (choice < 75)
          block.angle = zone2_angle(random.chance(50));
        else if (choice < 85)
          block.mode = MODE_DC;
        else if (choice < 92)
          block.mode = MODE_SMOOTH;
      end
      "large": begin
        block.angle = zone2_angle(sweep % 2 == 1);
        block.line = random.chance(50) ? 3 : 0;
        sweep++;
      end
      "store_only": begin
        if (choice < 33)
          block.mode = MODE_STORE_ONLY;
        else if (choice < 80)
          block.angle = zone2_angle(random.chance(50));
        else if (choice < 87)
          block.mode = MODE_DC;
        else if (choice < 93)
          block.mode = MODE_SMOOTH;
      end
      "dc_smooth": begin
        // DC and smooth alternate
        block.mode = ((block.x0 >> block.log2_width) + (block.y0 >> block.log2_height)) % 2 == 0 ? MODE_DC : MODE_SMOOTH;
        block.angle = random.range(0, 255);
      end
      default: begin
        if (choice < 12)
          block.mode = MODE_DC;
        else if (choice < 22)
          block.mode = MODE_SMOOTH;
        else if (choice < 50)
          block.angle = zone2_angle(random.chance(50));
        if (block.mode != MODE_DIRECTIONAL && test_name == "config")
          block.angle = random.range(0, 255);
      end
    endcase
  endfunction

  function automatic void arm_early();
    early_state = EARLY_ARMED;
    early_serial = -1;
    early_beats = 0;
    early_taken = 0;
    early_first_cycle = -1;
    early_corner_cycle = -1;
    early_rise_cycle = -1;
  endfunction

  function automatic string early_name();
    return early_serial < 0 ? "the watched store-only block" : $sformatf("store-only block %0d", early_serial);
  endfunction

  // the watched block took one beat early, then the rest once recon_ready rose after the corner beat
  function automatic void check_early_done(string where);
    if (early_state != EARLY_DONE || early_taken != early_beats || early_first_cycle >= early_corner_cycle)
      fail($sformatf("%s: %s took %0d of %0d beats, first at cycle %0d, corner beat at %0d, recon_ready rose at %0d",
                     where, early_name(), early_taken, early_beats, early_first_cycle, early_corner_cycle,
                     early_rise_cycle));
    $display("%s: 1 of %0d beats taken early, recon_ready low for the next %0d edges and high again %0d edges after the corner beat, then all %0d taken",
             where, early_beats, early_rise_cycle - early_first_cycle - 1, early_rise_cycle - early_corner_cycle,
             early_beats);
    early_state = EARLY_OFF;
  endfunction

  function automatic policy_t make_policy(int leaf4, int leaf8, int leaf16, int leaf32, int leaf64, int quad,
                                          int binary, int four_way);
    policy_t policy;
    policy.leaf_percent = '{0, 0, leaf4, leaf8, leaf16, leaf32, leaf64};
    policy.quad_weight = quad;
    policy.binary_weight = binary;
    policy.four_way_weight = four_way;
    return policy;
  endfunction

  function automatic config_t base_config(int width, bit ten_bit);
    config_t settings;
    settings.picture_width = width;
    settings.ten_bit = ten_bit;
    settings.multiple_lines = 1;
    settings.classifier = 1;
    settings.wide_angles = 1;
    return settings;
  endfunction

  // Records, plans and restarts are handled by the methods of stream_t. The simulator used at sign-off copies a
  // module's function or task into each call and compiles the whole stimulus process as one function, so helpers that
  // the runs call hundreds of times are kept in classes, whose methods it compiles once.
  class stream_t;
    // queue and records

    task push_item(item_t item);
      while (record_queue.size() >= 16)
        @(posedge ed_clk);
      record_queue.push_back(item);
    endtask

    task send_config(config_t settings);
      item_t item;
      stream_config = settings;
      item.data = config_record(settings, random_reserved ? 41'(random.next()) : '0);
      item.legal = 1;
      item.pause_at = -1;
      item.unclaimed = 0;
      push_item(item);
    endtask

    task send_superblock(int sb_x, int sb_y, bit left_available);
      item_t item;
      map.set_tile_left(sb_x, sb_y, !left_available);
      item.data = superblock_record(sb_x, left_available, random_reserved ? 55'(random.next()) : '0);
      item.legal = 1;
      item.sb_y = sb_y;
      item.pause_at = next_pause_at;
      item.pause = next_pause;
      item.unclaimed = 0;
      next_pause_at = -1;
      next_pause = 0;
      push_item(item);
    endtask

    task send_block(block_t block, bit prompt = 0, int pause_at = -1, int pause = 0, bit hold = 0,
                    bit watched = 0, bit as_given = 0);
      item_t item;
      block_t placed = block;
      map.place(placed, outside_saves, random);
      if (!as_given)
        block = placed;
      // fields that a store-only block ignores
      if (block.mode == MODE_STORE_ONLY && !as_given) begin
        block.angle = random.range(0, 255);
        block.line = random.range(0, 3);
        block.above_available = random.chance(50);
        block.left_available = random.chance(50);
        block.above_right = random.range(0, 7);
        block.below_left = random.range(0, 7);
      end
      item.block = block;
      item.data = block_record(block, random_reserved ? 18'(random.next()) : '0);
      item.legal = 1;
      item.sb_y = block.sb_y;
      item.residual = pick_residual();
      item.pause_at = pause_at;
      item.pause = pause;
      item.unclaimed = 0;
      item.prompt = prompt || store_prompt;
      item.hold = hold;
      item.watched = watched;
      push_item(item);
    endtask

    task send_raw(logic [63:0] data, bit legal, bit prompt = 0);
      item_t item;
      item.data = data;
      item.legal = legal;
      item.pause_at = -1;
      item.unclaimed = 0;
      item.prompt = prompt || store_prompt;
      push_item(item);
    endtask

    task change_config();
      config_t settings = stream_config;
      case (random.range(0, 3))
        0: settings.multiple_lines = !settings.multiple_lines;
        1: settings.classifier = !settings.classifier;
        2: settings.wide_angles = !settings.wide_angles;
        default: settings.ten_bit = !settings.ten_bit;
      endcase
      send_config(settings);
    endtask

    // block or configuration record with one illegal field. No illegal superblock start is sent, because its fill
    // would be left unclaimed.
    task send_illegal(int kind, int sb_x);
      logic [63:0] record;
      block_t block;
      leaf_t leaf = '{8, 8, 8, 8};
      block = new_block(random.range(0, 2), sb_x, 0, leaf);
      block.angle = random.range(0, 128);
      record = block_record(block, 18'(random.next()));
      case (kind)
        0: record = {2'd3, 62'(random.next())};
        1: record = config_record(stream_config) | (64'd2 << 46);
        2: record = config_record(stream_config) | (64'd3 << 46);
        3: begin
          record = config_record(stream_config);
          record[45:44] = random.chance(50) ? 2'd0 : 2'(random.range(2, 3));
        end
        4: record[61:60] = 2'd3;
        5: record[53:52] = 2'(random.range(1, 3));
        6: begin
          record[42:40] = 3'd3;
          record[59:52] = 8'(superblock_size(int'(record[61:60])) - 16);
        end
        7: begin
          record[45:43] = 3'd2;
          record[51:46] = 6'(superblock_size(int'(record[61:60])) / 4 - 2);
        end
        8: record[45:43] = 3'(random.range(5, 7));
        9: record[42:40] = 3'(random.range(5, 7));
        10: begin
          record[45:43] = 3'd4;
          record[42:40] = 3'(random.range(0, 1));
          record[51:46] = 6'd0;
        end
        11: begin
          record[39:38] = 2'd3;
          record[42:40] = 3'd3;
          record[59:52] = 8'(superblock_size(int'(record[61:60])) - 16);
        end
        12: begin
          record[39:38] = 2'd0;
          record[37:30] = 8'(random.range(129, 255));
        end
        13: record[25:23] = 3'(random.range(5, 7));
        14: record[22:20] = 3'(random.range(5, 7));
        15: begin
          record[61:60] = 2'(random.range(1, 2));
          record[42:40] = 3'd2;
          record[59:52] = 8'(random.range(31, 60) * 4);
        end
        default: begin
          record[61:60] = 2'(random.range(1, 2));
          record[45:43] = 3'd2;
          record[51:46] = 6'(random.range(29, 63));
        end
      endcase
      send_raw(record, 0);
    endtask

    function block_t new_block(int component, int sb_x, int sb_y, leaf_t leaf);
      block_t block;
      block.component = component;
      block.sb_x = sb_x;
      block.sb_y = sb_y;
      block.x0 = leaf.x;
      block.y0 = leaf.y;
      block.log2_width = log2_of(leaf.width);
      block.log2_height = log2_of(leaf.height);
      block.mode = MODE_DIRECTIONAL;
      block.angle = 96;
      block.line = 0;
      block.above_available = 0;
      block.left_available = 0;
      block.above_right = 0;
      block.below_left = 0;
      block.save_right = 0;
      block.save_lower = 0;
      block.settings = stream_config;
      return block;
    endfunction

    // one superblock, components interleaved
    task decode_superblock(int sb_x, int sb_y, bit left_available, int config_percent = 0,
                           int illegal_percent = 0);
      send_superblock(sb_x, sb_y, left_available);
      while (plan_head.size() > 0) begin
        planned_t planned = plan_head.pop_front();
        if (planned.component < 0) begin
          config_t settings = stream_config;
          settings.ten_bit = !settings.ten_bit;
          send_config(settings);
        end else begin
          block_t block = new_block(planned.component, sb_x, sb_y, planned.leaf);
          choose_mode(block);
          if (planned.mode >= 0) begin
            block.mode = planned.mode;
            block.angle = planned.angle;
            block.line = planned.line;
          end
          send_block(block, planned.prompt, planned.pause_at, planned.pause, 0, planned.watched);
        end
      end
      while (plan_luma.size() + plan_cb.size() + plan_cr.size() > 0) begin
        int component;
        block_t block;
        int pick = random.range(0, 3 * plan_luma.size() + plan_cb.size() + plan_cr.size() - 1);
        if (pick < 3 * plan_luma.size())
          component = 0;
        else if (pick < 3 * plan_luma.size() + plan_cb.size())
          component = 1;
        else
          component = 2;
        if (config_percent > 0 && random.chance(config_percent))
          change_config();
        if (illegal_percent > 0 && random.chance(illegal_percent))
          send_illegal(random.range(0, 16), sb_x);
        block = new_block(component, sb_x, sb_y, plan_pop(component));
        choose_mode(block);
        send_block(block);
      end
    endtask

    // restarts

    task send_unclaimed(int sb_x, bit left_available);
      item_t item;
      item.data = superblock_record(sb_x, left_available);
      item.legal = record_legal(item.data, stream_config.picture_width);
      item.sb_y = 1;
      item.pause_at = -1;
      item.unclaimed = 1;
      push_item(item);
    endtask

    // a legal block record that the front end discards because it comes before the restart point
    task send_early_block(int sb_x, int sb_y);
      leaf_t leaf = '{0, 0, 8, 8};
      send_raw(block_record(new_block(0, sb_x, sb_y, leaf)), 1);
    endtask

    // a store-only record of legal size that is discarded, with the fields that it ignores out of range
    task send_early_store(int component, int x, int y, int width, int height, bit prompt);
      block_t block = new_block(component, 0, 1, '{x, y, width, height});
      logic [63:0] record;
      block.mode = MODE_STORE_ONLY;
      block.angle = random.range(129, 255);
      block.above_right = random.range(5, 7);
      block.below_left = random.range(5, 7);
      record = block_record(block, 18'(random.next()));
      send_raw(record, record_legal(record, stream_config.picture_width), prompt);
    endtask

    // fresh plan after a restart
    task restart_superblock(int sb_x, int sb_y, int percent);
      policy_t policy = make_policy(40, 40, 40, 40, 40, 5, 3, 2);
      map.clear_superblock(sb_x, sb_y);
      clear_plan();
      plan_tree(0, policy, percent);
      plan_tree(1, policy, percent);
      plan_tree(2, policy, percent);
    endtask

    // a planned restart keeps the plan made while the unit was in reset
    task restart(config_t settings, int sb_x, int percent, int sb_y = 1, bit planned = 0);
      send_config(settings);
      send_early_block(sb_x, sb_y);
      if (!planned)
        restart_superblock(sb_x, sb_y, percent);
      decode_superblock(sb_x, sb_y, 0);
      wait_idle();
    endtask

    // plan

    function void clear_plan();
      plan_luma.delete();
      plan_cb.delete();
      plan_cr.delete();
      plan_head.delete();
    endfunction

    // blocks sent first, in this order
    function void head_push(int component, int x, int y, int width, int height, int mode = -1, int angle = 0,
                            int line = 0, int pause_at = -1, int pause = 0, bit prompt = 0,
                            bit watched = 0);
      planned_t planned;
      planned.component = component;
      planned.leaf = '{x, y, width, height};
      planned.mode = mode;
      planned.angle = angle;
      planned.line = line;
      planned.prompt = prompt;
      planned.pause_at = pause_at;
      planned.pause = pause;
      planned.watched = watched;
      plan_head.push_back(planned);
    endfunction

    // the first luma leaf becomes a store-only block whose beats go out as soon as its record has transferred
    function void prompt_store_head();
      planned_t planned;
      planned.component = 0;
      planned.leaf = plan_luma.pop_front();
      planned.mode = MODE_STORE_ONLY;
      planned.angle = 0;
      planned.line = 0;
      planned.prompt = 1;
      planned.pause_at = -1;
      planned.pause = 0;
      planned.watched = 0;
      plan_head.push_front(planned);
    endfunction

    function void plan_push(int component, leaf_t leaf);
      case (component)
        0: plan_luma.push_back(leaf);
        1: plan_cb.push_back(leaf);
        default: plan_cr.push_back(leaf);
      endcase
    endfunction

    function leaf_t plan_pop(int component);
      case (component)
        0: return plan_luma.pop_front();
        1: return plan_cb.pop_front();
        default: return plan_cr.pop_front();
      endcase
    endfunction

    // z-order prefix of a random tree
    function void plan_tree(int component, policy_t policy, int percent, int limit_x = 1 << 16);
      partition_t partition = new(random, policy, limit_x);
      leaf_queue_t leaves;
      int size = superblock_size(component);
      int area = 0;
      int covered = 0;
      partition.tree(0, 0, size, size, leaves);
      foreach (leaves[i]) begin
        if (covered * 100 >= percent * size * size)
          break;
        covered += leaves[i].width * leaves[i].height;
        plan_push(component, leaves[i]);
      end
    endfunction

    // a row start's first luma blocks, then chroma blocks up to 8x8 at its corner
    function void plan_corner_chroma();
      leaf_t leaf;
      for (int i = 0; i < 8; i++) begin
        leaf = plan_luma.pop_front();
        head_push(0, leaf.x, leaf.y, leaf.width, leaf.height);
        if (i == 3) begin
          head_push(1, 0, 0, 8, 8);
          head_push(2, 0, 0, 8, 8);
        end
        if (i == 5)
          for (int c = 1; c < 3; c++) begin
            head_push(c, 8, 0, 4, 4);
            head_push(c, 12, 0, 4, 4);
            head_push(c, 8, 4, 8, 4);
          end
      end
      for (int c = 1; c < 3; c++) begin
        head_push(c, 0, 8, 8, 8);
        head_push(c, 8, 8, 4, 8);
        head_push(c, 12, 8, 4, 8);
      end
    endfunction

    // blocks of 16 to 64 samples a side
    function void plan_large(int component, int nodes, int limit_x = 256);
      int size = superblock_size(component);
      for (int node = 0; node < nodes; node++) begin
        int x = (size == 256) ? 64 * ((node % 2) + 2 * ((node / 4) % 2)) : 64 * (node % 2);
        int y = (size == 256) ? 64 * (((node / 2) % 2) + 2 * (node / 8)) : 64 * (node / 2);
        if (x >= limit_x)
          continue;
        case (random.range(0, 4))
          0: plan_push(component, '{x, y, 64, 64});
          1: begin
            plan_push(component, '{x, y, 64, 32});
            plan_push(component, '{x, y + 32, 64, 32});
          end
          2: begin
            plan_push(component, '{x, y, 32, 64});
            plan_push(component, '{x + 32, y, 32, 64});
          end
          3: quad_fill(component, x, y, 64, 16);
          default:
            for (int quarter = 0; quarter < 4; quarter++) begin
              int qx = x + 32 * (quarter % 2);
              int qy = y + 32 * (quarter / 2);
              case (random.range(0, 3))
                0: plan_push(component, '{qx, qy, 32, 32});
                1: begin
                  plan_push(component, '{qx, qy, 32, 16});
                  plan_push(component, '{qx, qy + 16, 32, 16});
                end
                2: begin
                  plan_push(component, '{qx, qy, 16, 32});
                  plan_push(component, '{qx + 16, qy, 16, 32});
                end
                default: quad_fill(component, qx, qy, 32, 16);
              endcase
            end
        endcase
      end
    endfunction

    function void quad_fill(int component, int x, int y, int size, int leaf_size);
      tile(component, x, y, size, size, leaf_size, leaf_size);
    endfunction

    // quads first, then halves
    function void tile(int component, int x, int y, int width, int height, int leaf_width, int leaf_height);
      leaf_t stack[$];
      stack.push_back('{x, y, width, height});
      while (stack.size() > 0) begin
        leaf_t node = stack.pop_back();
        int half_width = node.width / 2;
        int half_height = node.height / 2;
        if (node.width == leaf_width && node.height == leaf_height) begin
          plan_push(component, node);
        end else if (node.width > leaf_width && node.height > leaf_height) begin
          stack.push_back('{node.x + half_width, node.y + half_height, half_width, half_height});
          stack.push_back('{node.x, node.y + half_height, half_width, half_height});
          stack.push_back('{node.x + half_width, node.y, half_width, half_height});
          stack.push_back('{node.x, node.y, half_width, half_height});
        end else if (node.width > leaf_width) begin
          stack.push_back('{node.x + half_width, node.y, half_width, node.height});
          stack.push_back('{node.x, node.y, half_width, node.height});
        end else begin
          stack.push_back('{node.x, node.y + half_height, node.width, half_height});
          stack.push_back('{node.x, node.y, node.width, half_height});
        end
      end
    endfunction

    // z-order remainder of a superblock whose first square at (0,0) is planned already
    function void plan_remainder(int component, int size, policy_t policy);
      partition_t partition = new(random, policy);
      leaf_queue_t leaves;
      for (int side = size; side < superblock_size(component); side *= 2) begin
        partition.tree(side, 0, side, side, leaves);
        partition.tree(0, side, side, side, leaves);
        partition.tree(side, side, side, side, leaves);
      end
      foreach (leaves[i])
        plan_push(component, leaves[i]);
    endfunction

    // Store-only blocks over one component of a superblock in z-order, 64 x 64 where they fit. The square of side skip
    // at the origin is left out, and the far corner ends in a block of side last, predicted when asked.
    // The quadtree is walked with an explicit stack, because the simulator used at sign-off cannot compile a task with
    // timing that calls itself.
    function void list_cover(int component, int sb_x, int sb_y, int skip, int last, bit last_predicted,
                             ref block_t blocks[$]);
      leaf_t stack[$];
      int size = superblock_size(component);
      stack.push_back('{0, 0, size, size});
      while (stack.size() > 0) begin
        leaf_t node = stack.pop_back();
        bit origin = node.x == 0 && node.y == 0 && skip > 0;
        bit corner = node.x + node.width == size && node.y + node.height == size;
        int half = node.width / 2;
        block_t block;
        if (origin && node.width == skip)
          continue;
        if (origin || (corner && node.width > last) || node.width > 64) begin
          for (int i = 3; i >= 0; i--)
            stack.push_back('{node.x + half * (i % 2), node.y + half * (i / 2), half, half});
          continue;
        end
        block = new_block(component, sb_x, sb_y, node);
        if (corner && node.width == last && last_predicted)
          block.angle = 100;
        else
          block.mode = MODE_STORE_ONLY;
        blocks.push_back(block);
      end
    endfunction

    // Coding blocks of a superblock in z-order, 64 x 64 where they fit, split down to 8 x 8 towards the origin and
    // towards the far corner
    function void list_coding_blocks(ref leaf_t nodes[$]);
      leaf_t stack[$];
      stack.push_back('{0, 0, 256, 256});
      while (stack.size() > 0) begin
        leaf_t node = stack.pop_back();
        int half = node.width / 2;
        bit origin = node.x == 0 && node.y == 0;
        bit corner = node.x + node.width == 256 && node.y + node.height == 256;
        if (node.width > 64 || ((origin || corner) && node.width > 8)) begin
          for (int i = 3; i >= 0; i--)
            stack.push_back('{node.x + half * (i % 2), node.y + half * (i / 2), half, half});
          continue;
        end
        nodes.push_back(node);
      end
    endfunction

    // one coding block of luma leaves, then Cb and Cr of half its side, all store-only
    task send_store_coding_block(int sb_x, int sb_y, leaf_t node, leaf_t luma[$]);
      foreach (luma[i]) begin
        block_t block = new_block(0, sb_x, sb_y, luma[i]);
        block.mode = MODE_STORE_ONLY;
        send_block(block, 1);
      end
      for (int component = 1; component < 3; component++) begin
        block_t block = new_block(component, sb_x, sb_y, '{node.x / 2, node.y / 2, node.width / 2, node.height / 2});
        block.mode = MODE_STORE_ONLY;
        send_block(block, 1);
      end
    endtask

    // pictures

    // the row above the first decoded superblock row stands for content decoded before a restart
    task mark_row_decoded(int sb_y);
      for (int c = 0; c < 3; c++) begin
        int size = superblock_size(c);
        map.mark(c, 0, sb_y * size, component_width(c, map.picture_width), size, 1);
      end
    endtask

    task new_picture(int width, int height, int sample_max, int content = -1);
      picture = new(width, height, sample_max, content < 0 ? seed : content);
      map = new(width, height);
      forced.delete();
    endtask
  endclass

  stream_t stream = new;

  // waits

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit stream_idle();
    return record_queue.size() == 0 && !mode_valid && expected.size() == 0 && !block_active && recon_queue.size() == 0
           && !recon_valid && fill_jobs.size() == 0;
  endfunction

  task automatic wait_idle();
    while (!stream_idle())
      @(posedge clk);
  endtask

  task automatic wait_fill_done();
    while (fill_jobs.size() > 0 || record_queue.size() > 0)
      @(posedge clk);
  endtask

  // resets

  // the reset drivers are kept in a class for the same reason as stream_t
  class resets_t;
    function bit near_edge(longint now_ps, int first_ps, int period_ps);
      longint phase;
      if (now_ps + 10 < first_ps)
        return 0;
      phase = (now_ps - first_ps + period_ps) % period_ps;
      return phase <= 10 || phase >= period_ps - 10;
    endfunction

    // reset inputs stay 10 ps clear of both clocks' rising edges, where a port check would race them
    task clear_of_edges();
      forever begin
        longint now_ps = longint'($realtime * 1000.0 + 0.5);
        if (!near_edge(now_ps, clk_ps - clk_ps / 2, clk_ps) && !near_edge(now_ps, ED_FIRST_PS, ED_PERIOD_PS))
          return;
        #0.007;
      end
    endtask

    task core_reset_now();
      clear_of_edges();
      rst_n = 1'b0;
      expected.delete();
      block_active = 0;
      recon_queue.delete();
      fill_jobs.delete();
      fill_index = 0;
      fill_taken.delete();
      fill_gap = 0;
      record_queue.delete();
      mode_flush = 1;
      frontend_state = WAIT_CONFIG;
      previous_serial = -1;
      bounded_serial = -1;
      stray_pending = 0;
      reopen_pending = 0;
      lost_blocks.delete();
    endtask

    task core_reset_assert();
      @(posedge clk);
      #(port_random.range(50, 800) / 1000.0);
      core_reset_now();
      repeat (5) @(posedge ed_clk);
    endtask

    task core_reset_release(int length);
      wait_cycles(length);
      #(port_random.range(50, 800) / 1000.0);
      clear_of_edges();
      rst_n = 1'b1;
    endtask

    task ed_reset_now();
      clear_of_edges();
      ed_rst_n = 1'b0;
      record_queue.delete();
      mode_flush = 1;
      frontend_state = WAIT_CONFIG;
      foreach (expected[i])
        expected[i].uncertain = 1;
      if (block_active)
        active.uncertain = 1;
      reset_serial = next_serial;
      reopen_pending = rst_n;
      reopen_from = -1;
      lost_blocks.delete();
    endtask

    // held for five ed_clk edges, at least four cycles
    task ed_reset_assert();
      @(posedge ed_clk);
      #(port_random.range(50, 1500) / 1000.0);
      ed_reset_now();
      repeat (5) @(posedge ed_clk);
    endtask

    task ed_reset_release(int length);
      repeat (length) @(posedge ed_clk);
      #(port_random.range(50, 1500) / 1000.0);
      clear_of_edges();
      ed_rst_n = 1'b1;
    endtask

    // returns 40 ps before an edge of the port's clock at which its valid and ready are both high
    task wait_transfer_ahead(int port);
      forever begin
        if (port == PORT_MODE) begin
          @(posedge ed_clk);
          #((ED_PERIOD_PS - 40) / 1000.0);
        end else begin
          @(posedge clk);
          #((clk_ps - 40) / 1000.0);
        end
        case (port)
          PORT_MODE: if (mode_valid && mode_ready) return;
          PORT_FILL: if (fill_valid && fill_ready) return;
          PORT_RECON: if (recon_valid && recon_ready) return;
          PORT_PRED: if (pred_valid && pred_ready) return;
          default: fail($sformatf("bench error: no port %0d", port));
        endcase
      end
    endtask

    // returns 40 ps before a clk edge at which the first beat of a fill would transfer
    task wait_first_fill_ahead();
      forever begin
        @(posedge clk);
        #((clk_ps - 40) / 1000.0);
        if (fill_valid && fill_ready && fill_index == 0 && fill_jobs.size() > 0 && !fill_jobs[0].unclaimed)
          return;
      end
    endtask

    // the block held by the edge store may finish after an entropy-decoder reset, and so may the fill in progress
    task drain_after_ed_reset(int finished_before);
      longint quiet_since = cycle;
      while (cycle - quiet_since < 400) begin
        @(posedge clk);
        if (block_active || recon_queue.size() > 0 || pred_valid || fill_jobs.size() > 0)
          quiet_since = cycle;
      end
      foreach (expected[i])
        if (!expected[i].uncertain)
          fail("bench error: a block sent after the reset is still expected");
      $display("entropy-decoder reset: %0d blocks finished, %0d lost; %0d fills dropped and %0d finished so far",
               blocks_done - finished_before, lost_at_reset + expected.size(), fills_dropped, fills_finished);
      lost_at_reset = 0;
      expected.delete();
      previous_serial = -1;
    endtask
  endclass

  resets_t resets = new;

  // runs

  task automatic run_workload();
    measure_loop = 1;
    residual_weight = '{5, 45, 45, 5};
    stream.new_picture(768, 512, 1023);
    stream.send_config(base_config(768, 1));
    for (int sb_y = 0; sb_y < 2; sb_y++) begin
      // chroma above the second row stands for content decoded earlier, so its corner blocks read the fill
      if (sb_y > 0)
        for (int c = 1; c < 3; c++)
          map.mark(c, 0, 0, component_width(c, map.picture_width), 128, 1);
      for (int sb_x = 0; sb_x < 3; sb_x++) begin
        int nodes = (sb_x == 0 && sb_y == 0) ? 16 : 6;
        stream.clear_plan();
        // 8x8 blocks in the corner nodes
        for (int node = 0; node < nodes; node++) begin
          int x = 64 * ((node % 2) + 2 * ((node / 4) % 2));
          int y = 64 * (((node / 2) % 2) + 2 * (node / 8));
          if (node == 0 || node == 5 || node == 10 || node == 15)
            stream.quad_fill(0, x, y, 64, 8);
          else
            stream.plan_push(0, '{x, y, 64, 64});
        end
        if (sb_x == 0)
          stream.plan_corner_chroma();
        stream.decode_superblock(sb_x, sb_y, sb_x > 0);
      end
    end
  endtask

  // angles still to try per size
  int next_angle[25] = '{default: 0};

  function automatic bit angle_wanted(int size, int angle);
    int width_log = size / 5;
    int height_log = size % 5;
    int count = (width_log - height_log == 1 || height_log - width_log == 1) ? 8 : 16;
    if (width_log + height_log <= 6 || angle % 3 == size % 3)
      return 1;
    return (width_log > height_log && angle < count) || (height_log > width_log && angle > 128 - count);
  endfunction

  function automatic int take_angle(int size);
    while (next_angle[size] <= 128 && !angle_wanted(size, next_angle[size]))
      next_angle[size]++;
    if (next_angle[size] > 128)
      return -1;
    return next_angle[size]++;
  endfunction

  function automatic bit size_pending(int size);
    int width_log = size / 5;
    int height_log = size % 5;
    if (width_log - height_log > 2 || height_log - width_log > 2)
      return 0;
    for (int angle = next_angle[size]; angle <= 128; angle++)
      if (angle_wanted(size, angle))
        return 1;
    return 0;
  endfunction

  // one block size per 64x64 node
  task automatic run_angles();
    int cursor = 0;
    bit pending = 1;
    residual_weight = '{30, 30, 30, 10};
    stream.new_picture(1280, 1536, 1023);
    stream.mark_row_decoded(0);
    stream.send_config(base_config(1280, 1));
    for (int sb_y = 1; sb_y < 6 && pending; sb_y++) begin
      for (int sb_x = 0; sb_x < 5 && pending; sb_x++) begin
        stream.clear_plan();
        luma_angles.delete();
        for (int node = 0; node < 16; node++) begin
          int x = 64 * ((node % 2) + 2 * ((node / 4) % 2));
          int y = 64 * (((node / 2) % 2) + 2 * (node / 8));
          int size = -1;
          int first;
          for (int step = 0; step < 25 && size < 0; step++)
            if (size_pending((cursor + step) % 25))
              size = (cursor + step) % 25;
          if (size < 0) begin
            pending = 0;
            break;
          end
          cursor = size + 1;
          first = plan_luma.size();
          stream.tile(0, x, y, 64, 64, 4 << (size / 5), 4 << (size % 5));
          for (int leaf = first; leaf < plan_luma.size(); leaf++)
            luma_angles.push_back(take_angle(size));
        end
        stream.plan_tree(1, make_policy(30, 30, 40, 60, 50, 5, 3, 2), 100);
        stream.plan_tree(2, make_policy(30, 30, 40, 60, 50, 5, 3, 2), 100);
        stream.decode_superblock(sb_x, sb_y, sb_x > 0);
      end
    end
  endtask

  function automatic void report_angles();
    int pairs = 0;
    int sizes = 0;
    int least = 129;
    for (int angle = 0; angle <= 128; angle++)
      for (int line = 0; line < 4; line++)
        pairs += angle_line_seen[angle][line];
    for (int size = 0; size < 25; size++) begin
      int count = 0;
      if (size / 5 - size % 5 > 2 || size % 5 - size / 5 > 2)
        continue;
      for (int angle = 0; angle <= 128; angle++)
        count += size_angle_seen[size][angle];
      sizes++;
      if (count < least)
        least = count;
    end
    $display("angle and line pairs covered %0d of 516; %0d block sizes, each at %0d or more angles", pairs, sizes, least);
  endfunction

  task automatic run_partitions();
    residual_weight = '{10, 30, 40, 20};
    stream.new_picture(768, 768, 1023);
    stream.mark_row_decoded(0);
    stream.send_config(base_config(768, 1));
    for (int sb_y = 1; sb_y < 3; sb_y++) begin
      for (int sb_x = 0; sb_x < 3; sb_x++) begin
        policy_t policy = make_policy(60, 30, 20, 10, 10, 5, 3, 2);
        int percent = (sb_y == 1) ? 100 : (sb_x == 0) ? 30 : 0;
        if (percent == 0)
          break;
        stream.clear_plan();
        stream.plan_tree(0, policy, percent);
        stream.plan_tree(1, policy, percent);
        stream.plan_tree(2, policy, percent);
        stream.decode_superblock(sb_x, sb_y, sb_x > 0);
      end
    end
  endtask

  task automatic run_large();
    residual_weight = '{10, 30, 40, 20};
    stream.new_picture(768, 512, 1023);
    stream.mark_row_decoded(0);
    stream.send_config(base_config(768, 1));
    for (int sb_x = 0; sb_x < 3; sb_x++) begin
      stream.clear_plan();
      stream.plan_large(0, 5);
      stream.plan_large(sb_x == 1 ? 1 : 2, 2);
      stream.decode_superblock(sb_x, 1, sb_x > 0);
    end
    wait_idle();

    // far end of a row of 63 superblocks, the last one cut to 128 columns
    stream.new_picture(16000, 512, 1023);
    stream.mark_row_decoded(0);
    stream.send_config(base_config(16000, 1));
    for (int index = 0; index < 3; index++) begin
      int sb_x = (index == 2) ? 62 : 40 + index;
      stream.clear_plan();
      stream.plan_large(0, 4, sb_x == 62 ? 128 : 256);
      stream.plan_large(1, 2, sb_x == 62 ? 64 : 128);
      stream.plan_large(2, 1);
      stream.decode_superblock(sb_x, 1, index == 1);
    end
  endtask

  // 8-bit content for the 8-bit tile
  task automatic limit_content(int luma_column);
    for (int c = 0; c < 3; c++) begin
      int from = (c == 0) ? luma_column : luma_column / 2;
      for (int y = 0; y < picture.height[c]; y++)
        for (int x = from; x < picture.width[c]; x++)
          picture.write(c, x, y, picture.read(c, x, y) & 255);
    end
  endtask

  // each size tiled over its own node
  task automatic run_dc_smooth();
    int sizes[20][2] = '{'{6, 6}, '{6, 6}, '{6, 5}, '{5, 6}, '{6, 4}, '{4, 6}, '{5, 5}, '{2, 2}, '{2, 3}, '{2, 4},
                         '{3, 2}, '{3, 3}, '{3, 4}, '{3, 5}, '{4, 2}, '{4, 3}, '{4, 4}, '{4, 5}, '{5, 3}, '{5, 4}};
    residual_weight = '{10, 40, 40, 10};
    stream.new_picture(512, 512, 1023);
    stream.mark_row_decoded(0);
    for (int sb_x = 0; sb_x < 2; sb_x++) begin
      int node = 0;
      if (sb_x == 1)
        limit_content(256 - 8);
      stream.send_config(base_config(512, sb_x == 0));
      stream.clear_plan();
      for (int index = 0; index < 20; index++) begin
        int width = 1 << sizes[index][0];
        int height = 1 << sizes[index][1];
        int span = (index < 7) ? 64 : 32;
        // 64x64 nodes in raster order, from four-way splits
        int x = 64 * ((node / 4) % 4) + 32 * (node % 2);
        int y = 64 * (node / 16) + 32 * ((node / 2) % 2);
        stream.tile(0, x, y, span, span, width, height);
        node += (span == 64) ? 4 : 1;
      end
      stream.decode_superblock(sb_x, 1, 0);
      wait_idle();
    end
  endtask

  task automatic run_stalls();
    pred_ready_mode = READY_STRETCHES;
    recon_delay_percent = 20;
    recon_delay_max = 12;
    fill_delay_percent = 30;
    fill_delay_max = 20;
    mode_gap_percent = 20;
    mode_gap_max = 8;
    stream.new_picture(768, 512, 1023);
    stream.mark_row_decoded(0);
    stream.send_config(base_config(768, 1));
    for (int sb_x = 0; sb_x < 3; sb_x++) begin
      policy_t policy = make_policy(40, 40, 40, 40, 50, 5, 3, 2);
      stream.clear_plan();
      stream.plan_tree(0, policy, 15);
      stream.plan_tree(1, policy, 15);
      stream.plan_tree(2, policy, 15);
      if (sb_x == 1)
        pred_ready_mode = READY_RANDOM;
      stream.decode_superblock(sb_x, 1, sb_x > 0);
    end
  endtask

  task automatic run_config();
    config_t settings = base_config(600, 1);
    policy_t policy = make_policy(40, 40, 40, 40, 40, 5, 3, 2);
    content_8bit = 1;
    outside_saves = 1;
    random_reserved = 1;
    residual_weight = '{10, 40, 40, 10};
    stream.new_picture(600, 512, 255);
    settings.multiple_lines = 0;
    stream.send_config(settings);
    for (int sb_y = 0; sb_y < 2; sb_y++) begin
      for (int sb_x = 0; sb_x < 3; sb_x++) begin
        stream.clear_plan();
        // the last superblock of a row is cut by the picture's right edge
        stream.plan_tree(0, policy, sb_x == 2 ? 100 : 20, sb_x == 2 ? 600 - 512 : 256);
        stream.plan_tree(1, policy, sb_x == 2 ? 100 : 20, sb_x == 2 ? 300 - 256 : 128);
        stream.plan_tree(2, policy, sb_x == 2 ? 100 : 20, sb_x == 2 ? 300 - 256 : 128);
        if (sb_y == 0 && sb_x == 0)
          for (int kind = 0; kind <= 16; kind++)
            stream.send_illegal(kind, 0);
        stream.decode_superblock(sb_x, sb_y, sb_x > 0, 8, 6);
      end
    end
    wait_idle();

    // a picture one superblock wide, with fills of 131 beats. The top superblock holds its fill back after the corner
    // beats, and the blocks below its first chroma and luma blocks would read a late fill beat over their bottom rows.
    stream.new_picture(200, 512, 255);
    settings = base_config(200, 0);
    stream.send_config(settings);
    stream.clear_plan();
    for (int c = 1; c < 3; c++) begin
      stream.head_push(c, 0, 0, 4, 16);
      stream.head_push(c, 0, 16, 4, 4);
    end
    stream.head_push(0, 0, 0, 8, 32);
    stream.head_push(0, 0, 32, 8, 8);

    // blocks with neither neighbour, back to back and of alternate bit depths
    stream.head_push(0, 64, 0, 8, 8);
    stream.head_push(-1, 0, 0, 0, 0);
    stream.head_push(1, 32, 0, 4, 4);
    stream.head_push(-1, 0, 0, 0, 0);
    stream.head_push(0, 128, 0, 4, 8);
    stream.head_push(-1, 0, 0, 0, 0);
    stream.head_push(2, 32, 0, 8, 8);
    stream.head_push(-1, 0, 0, 0, 0);
    stream.head_push(0, 160, 0, 16, 16);
    next_pause_at = 3;
    next_pause = 300;
    stream.decode_superblock(0, 0, 0);

    stream.mark_row_decoded(0);
    stream.clear_plan();
    stream.plan_tree(0, policy, 100, 200);
    stream.plan_tree(1, policy, 100, 100);
    stream.plan_tree(2, policy, 100, 100);
    stream.decode_superblock(0, 1, 0, 8, 6);
  endtask

  task automatic run_resets();
    config_t settings = base_config(512, 1);
    int finished_before;
    int dropped_before;
    int beats;
    stream.new_picture(512, 512, 1023);
    stream.mark_row_decoded(0);
    stream.send_config(settings);

    // core reset in mid-superblock, with the mode FIFO partly full
    stream.restart_superblock(0, 1, 40);
    fork
      stream.decode_superblock(0, 1, 0);
    join_none
    while (blocks_done < 12)
      @(posedge clk);
    pred_ready_mode = READY_LOW;
    wait_cycles(80);
    disable fork;
    $display("core reset with %0d records sent and %0d blocks expected", records_sent, expected.size());
    resets.core_reset_assert();
    pred_ready_mode = READY_HIGH;

    // Blocks before the configuration packet and between it and the restart superblock start are discarded. The
    // store-only ones among them keep their beats, which the unit takes in order and drops. The first block after
    // the restart is store-only with its beats sent as early as its record allows.
    stream.restart_superblock(0, 1, 30);
    stream.prompt_store_head();
    beats = dropped_beats_queued;
    stream.send_early_store(0, 0, 0, 8, 8, 0);
    stream.send_early_block(0, 1);
    stream.send_early_store(1, 4, 8, 4, 16, 1);
    stream.send_config(settings);
    stream.send_early_store(0, 16, 0, 16, 8, 1);
    stream.send_early_block(0, 1);
    stream.send_early_store(0, 252, 0, 8, 4, 0);
    stream.send_early_block(1, 1);
    resets.core_reset_release(12);
    stream.decode_superblock(0, 1, 0);
    wait_idle();
    $display("discarded store-only records before the restart point: %0d beats dropped", dropped_beats_queued - beats);
    if (dropped_beats_queued - beats != 8 + 16 + 16 + 4 || dropped_beats_taken != dropped_beats_queued)
      fail($sformatf("%0d beats of discarded store-only records sent, %0d taken of %0d", dropped_beats_queued - beats,
                     dropped_beats_taken, dropped_beats_queued));
    if (first_cycle_mode == 0)
      fail("no record transfer in the first cycle that mode_ready rose after the core reset");

    // entropy-decoder reset while a row start's fill is held after 40 beats, which must still run to its end
    stream.restart_superblock(0, 1, 40);
    finished_before = blocks_done;
    next_pause_at = 40;
    next_pause = 700;
    fork
      stream.decode_superblock(0, 1, 0);
    join_none
    while (!(fill_jobs.size() == 1 && fill_index == 40 && fill_jobs[0].pause < 600))
      @(posedge clk);
    disable fork;
    $display("entropy-decoder reset with %0d blocks expected, fill at beat %0d", expected.size(), fill_index);
    resets.ed_reset_assert();
    stream.send_early_block(1, 1);
    resets.ed_reset_release(0);
    resets.drain_after_ed_reset(finished_before);
    if (fills_finished != 1)
      fail("the fill in progress at the entropy-decoder reset did not run to its end");
    stream.restart(settings, 1, 30);

    // entropy-decoder reset with the next superblock start still in the mode FIFO, whose fill is dropped
    map.clear_superblock(0, 1);
    stream.clear_plan();
    for (int i = 0; i < 4; i++)
      stream.head_push(0, 8 * (i % 2), 8 * (i / 2), 8, 8);
    stream.head_push(1, 0, 0, 8, 8);
    stream.head_push(2, 0, 0, 8, 8);
    stream.head_push(0, 16, 0, 8, 8);
    stream.head_push(0, 24, 0, 8, 8);
    finished_before = blocks_done;
    dropped_before = fills_dropped;
    pred_ready_mode = READY_LOW;
    fork
      begin
        stream.decode_superblock(0, 1, 0);
        stream.restart_superblock(1, 1, 10);
        stream.decode_superblock(1, 1, 1);
      end
    join_none
    while (!(fill_jobs.size() == 1 && fill_jobs[0].sb_x == 1 && fill_index == 0 && mode_valid && !mode_ready))
      @(posedge clk);
    wait_cycles(50);
    disable fork;
    $display("entropy-decoder reset with %0d blocks expected and the next fill not begun", expected.size());
    resets.ed_reset_assert();
    pred_ready_mode = READY_HIGH;
    resets.ed_reset_release(0);
    resets.drain_after_ed_reset(finished_before);
    if (fills_dropped != dropped_before + 1)
      fail("the fill of the superblock start lost in the mode FIFO was not dropped");
    stream.restart(settings, 1, 30);

    // entropy-decoder reset while the first block waits on a fill that has taken no beat
    stream.restart_superblock(0, 1, 20);
    finished_before = blocks_done;
    dropped_before = fills_dropped;
    next_pause_at = 0;
    next_pause = 5000;
    fork
      stream.decode_superblock(0, 1, 0);
    join_none
    while (expected.size() < 6)
      @(posedge clk);
    wait_cycles(100);
    disable fork;
    $display("entropy-decoder reset with %0d blocks expected and their fill not begun", expected.size());
    resets.ed_reset_assert();
    resets.ed_reset_release(0);
    resets.drain_after_ed_reset(finished_before);
    if (blocks_done != finished_before || fills_dropped != dropped_before + 1)
      fail("a block waiting on a fill with no beat finished, or that fill was not dropped");
    stream.restart(settings, 0, 20);

    // stray beats offered while an entropy-decoder reset lasts, with no predicted block finishing, are dropped
    finished_before = blocks_done;
    stray_pending = 2;
    resets.ed_reset_assert();
    if (stray_pending > 0)
      fail($sformatf("%0d stray recon beats not taken while the entropy-decoder reset lasted", stray_pending));
    resets.ed_reset_release(0);
    resets.drain_after_ed_reset(finished_before);
    stream.restart(settings, 1, 10);

    // short resets in both orders, each followed by a restart. The adder offers the first store-only beat only once
    // the entropy-decoder reset has ended.
    for (int order = 0; order < 2; order++) begin
      if (order == 0) begin
        resets.core_reset_assert();
        resets.core_reset_release(1);
        #(port_random.range(0, 3000) / 1000.0);
        resets.ed_reset_assert();
        resets.ed_reset_release(0);
        stream.restart(settings, order, 10);
      end else begin
        resets.ed_reset_assert();
        #(port_random.range(0, 1000) / 1000.0);
        resets.core_reset_assert();
        resets.ed_reset_release(0);
        stream.restart_superblock(order, 1, 10);
        stream.prompt_store_head();
        resets.core_reset_release(2);
        stream.restart(settings, order, 10, 1, 1);
      end
    end

    // a discarded superblock start leaves its fill unclaimed until a core reset: an illegal one at the row start,
    // one past the end of the row, and a legal one before the restart point
    for (int kind = 0; kind < 3; kind++) begin
      if (kind == 2) begin
        resets.core_reset_assert();
        resets.core_reset_release(2);
        stream.send_config(settings);
      end
      stream.send_unclaimed(kind == 0 ? 0 : (kind == 1 ? port_random.range(2, 63) : 1), kind != 1 || port_random.chance(50));
      wait_cycles(300);
      if (fill_jobs.size() != 1 || fill_index != 0)
        fail("bench error: no unclaimed fill was offered");
      resets.core_reset_assert();
      resets.core_reset_release(2);
      stream.restart(settings, 1, 10);
    end

    // A reset asserted 40 ps before an edge at which a port would transfer, for every port, then the entropy-decoder
    // reset before a mode transfer and before the first beat of an open fill. That beat transfers at the edge, so
    // the fill has begun and runs to its end.
    for (int port = 0; port < 6; port++) begin
      stream.restart_superblock(0, 1, 20);
      finished_before = blocks_done;
      dropped_before = fills_finished;
      fork
        stream.decode_superblock(0, 1, 0);
      join_none
      if (port == 5)
        resets.wait_first_fill_ahead();
      else
        resets.wait_transfer_ahead(port % 4);
      if (port >= 4)
        resets.ed_reset_now();
      else
        resets.core_reset_now();
      late_resets++;
      disable fork;
      if (port == PORT_RECON) begin
        stream.restart_superblock(port % 2, 1, 10);
        stream.prompt_store_head();
      end
      repeat (5) @(posedge ed_clk);
      if (port >= 4) begin
        resets.ed_reset_release(0);
        resets.drain_after_ed_reset(finished_before);
      end else begin
        resets.core_reset_release(3);
      end
      if (port == 5) begin
        $display("first fill beat offered at the edge of an entropy-decoder reset: %0d fill finished", fills_finished - dropped_before);
        if (fills_finished != dropped_before + 1)
          fail("the fill whose first beat transferred at the entropy-decoder reset did not run to its end");
      end
      stream.restart(settings, port % 2, 10, 1, port == PORT_RECON);
    end

    // An entropy-decoder reset from 2 to 6 cycles after the last recon beat of the first of five 8 x 8 blocks, so
    // that one lands in the single set-up cycle of the third block, right after the edge store has taken its record
    stream.new_picture(256, 512, 1023);
    stream.mark_row_decoded(0);
    settings = base_config(256, 1);
    for (int delay = 2; delay <= 6; delay++) begin
      int first;
      stream.send_config(settings);
      map.clear_superblock(0, 1);
      stream.clear_plan();
      for (int i = 0; i < 5; i++)
        stream.head_push(0, 8 * (i % 2) + 16 * (i / 4), 8 * ((i / 2) % 2), 8, 8);
      first = next_serial;
      finished_before = blocks_done;
      fork
        stream.decode_superblock(0, 1, 0);
      join_none
      while (last_recon_serial != first)
        @(posedge clk);
      while (cycle < last_recon_cycle + delay)
        @(posedge clk);
      #(clk_ps / 2000.0);
      disable fork;
      resets.ed_reset_now();
      repeat (5) @(posedge ed_clk);
      resets.ed_reset_release(0);
      resets.drain_after_ed_reset(finished_before);
    end

    // Entropy-decoder reset while superblock 5 is decoded, superblock 6's start waits in the mode FIFO and the fill
    // source offers its first beat. The restart brings a new picture, whose fill must begin with its own corner beat.
    stream.new_picture(2048, 512, 1023);
    stream.mark_row_decoded(0);
    settings = base_config(2048, 1);
    stream.send_config(settings);
    stream.restart_superblock(4, 1, 20);
    stream.decode_superblock(4, 1, 0);
    wait_idle();
    map.clear_superblock(5, 1);
    stream.clear_plan();
    for (int i = 0; i < 8; i++)
      stream.head_push(0, 8 * (i % 4), 8 * (i / 4), 8, 8);
    finished_before = blocks_done;
    dropped_before = fills_dropped;
    pred_ready_mode = READY_LOW;
    fork
      begin
        stream.decode_superblock(5, 1, 1);
        stream.restart_superblock(6, 1, 10);
        stream.decode_superblock(6, 1, 1);
      end
    join_none
    while (!(fill_jobs.size() == 1 && fill_jobs[0].sb_x == 6 && fill_index == 0 && fill_valid && !fill_ready))
      @(posedge clk);
    wait_cycles(30);
    if (!(fill_jobs.size() == 1 && fill_jobs[0].sb_x == 6 && fill_index == 0 && fill_valid && !fill_ready && mode_valid
          && !mode_ready))
      fail("bench error: superblock 6's first fill beat is no longer offered behind a full mode FIFO");
    disable fork;
    $display("entropy-decoder reset with %0d blocks expected and superblock 6's first fill beat offered",
             expected.size());
    resets.ed_reset_assert();
    pred_ready_mode = READY_HIGH;
    resets.ed_reset_release(0);
    resets.drain_after_ed_reset(finished_before);
    if (fills_dropped != dropped_before + 1)
      fail("the fill of superblock 6 was not dropped");
    stream.new_picture(1024, 512, 1023, seed + 100);
    stream.mark_row_decoded(0);
    stream.restart(base_config(1024, 1), 0, 40);

    $display("first-cycle transfers after resets: mode %0d, fill %0d; %0d resets just before a transfer",
             first_cycle_mode, first_cycle_fill, late_resets);
    $display("stray beats dropped in entropy-decoder resets %0d", stray_taken);
    if (first_cycle_fill == 0)
      fail("no fill beat was taken in the first cycle that fill_ready rose");
  endtask

  task automatic run_store_only();
    config_t settings = base_config(768, 1);
    policy_t policy = make_policy(50, 30, 20, 10, 10, 5, 3, 2);
    int across[4] = '{32, 20, 45, 32};
    int down[4] = '{96, 110, 80, 96};
    int finished_before;
    int dropped_before;
    int withdrawn_before;
    residual_weight = '{10, 30, 40, 20};
    store_late_percent = 25;
    store_late_max = 40;
    stream.new_picture(768, 768, 1023);
    stream.mark_row_decoded(0);
    stream.send_config(settings);

    // inter block A, then B predicted across from A's right columns and C down from its bottom rows, on each line
    stream.clear_plan();
    for (int quad = 0; quad < 4; quad++) begin
      int x = 16 * (quad % 2);
      int y = 16 * (quad / 2);
      stream.head_push(0, x, y, 8, 8, MODE_STORE_ONLY);
      stream.head_push(0, x + 8, y, 8, 8, MODE_DIRECTIONAL, across[quad], quad);
      stream.head_push(0, x, y + 8, 8, 8, MODE_DIRECTIONAL, down[quad], quad);
      stream.head_push(0, x + 8, y + 8, 8, 8, MODE_DIRECTIONAL, zone2_angle(quad % 2 == 1), 3 - quad);
    end
    stream.plan_remainder(0, 32, policy);
    stream.plan_tree(1, policy, 100);
    stream.plan_tree(2, policy, 100);
    stream.decode_superblock(0, 1, 0);

    // Random trees with about a third of the blocks store-only. In the second superblock the records come with gaps,
    // and each store-only block's first beat goes out right after the edge on which its record transfers whenever
    // the blocks before it have all their beats.
    for (int sb_x = 1; sb_x < 3; sb_x++) begin
      stream.clear_plan();
      stream.plan_tree(0, policy, sb_x == 1 ? 100 : 50);
      stream.plan_tree(1, policy, sb_x == 1 ? 100 : 50);
      stream.plan_tree(2, policy, sb_x == 1 ? 100 : 50);
      if (sb_x == 2) begin
        store_prompt = 1;
        mode_gap_percent = 50;
        mode_gap_max = 40;
      end
      stream.decode_superblock(sb_x, 1, 1);
    end
    wait_idle();
    store_prompt = 0;
    mode_gap_percent = 0;

    // Entropy-decoder reset while a store-only block has taken six beats and holds back the rest. The four blocks
    // before it take random modes and can be store-only themselves, so the paused block is marked in its plan entry.
    stream.restart_superblock(0, 2, 0);
    for (int i = 0; i < 4; i++)
      stream.head_push(0, 8 * (i % 2), 8 * (i / 2), 8, 8);
    stream.head_push(0, 16, 0, 16, 16, MODE_STORE_ONLY, 0, 0, 6, 100000, 0, 1);
    stream.head_push(0, 32, 0, 8, 8, MODE_DIRECTIONAL, 70, 1);
    stream.head_push(0, 40, 0, 8, 8, MODE_DIRECTIONAL, 40, 2);
    finished_before = blocks_done;
    withdrawn_before = store_withdrawn;
    watch_serial = -1;
    fork
      stream.decode_superblock(0, 2, 0);
    join_none
    while (!(watch_serial >= 0 && watch_taken >= 6))
      @(posedge clk);
    wait_cycles(30);
    disable fork;
    if (watch_taken != 6)
      fail($sformatf("bench error: store-only block %0d sent %0d beats before its pause", watch_serial, watch_taken));
    $display("entropy-decoder reset with store-only block %0d holding 6 of its 32 beats", watch_serial);
    resets.ed_reset_assert();
    resets.ed_reset_release(0);
    resets.drain_after_ed_reset(finished_before);
    if (store_withdrawn == withdrawn_before)
      fail("bench error: no store-only beat was withdrawn");
    stream.restart(settings, 0, 30, 2);

    // a store-only block at the superblock origin waits for its corner beat with one beat in the recon input buffer,
    // then takes the rest
    stream.restart_superblock(0, 2, 0);
    stream.head_push(0, 0, 0, 8, 8, MODE_STORE_ONLY, 0, 0, -1, 0, 1, 1);
    stream.head_push(0, 8, 0, 8, 8, MODE_DIRECTIONAL, 20, 0);
    watch_serial = -1;
    arm_early();
    next_pause_at = 0;
    next_pause = 300;
    stream.decode_superblock(0, 2, 0);
    wait_idle();
    check_early_done("store-only block at the superblock origin");

    // The same with an entropy-decoder reset while it waits, with one beat in the recon input buffer and the next
    // offered. The fill has taken no beat and is dropped.
    stream.restart_superblock(0, 2, 0);
    stream.head_push(0, 0, 0, 8, 8, MODE_STORE_ONLY, 0, 0, -1, 0, 0, 1);
    stream.head_push(0, 8, 0, 8, 8, MODE_DIRECTIONAL, 20, 0);
    finished_before = blocks_done;
    dropped_before = fills_dropped;
    withdrawn_before = offered_withdrawn;
    watch_serial = -1;
    arm_early();
    next_pause_at = 0;
    next_pause = 5000;
    fork
      stream.decode_superblock(0, 2, 0);
    join_none
    for (int count = 0; count < 3000; count++) begin
      if (watch_serial >= 0 && watch_taken >= 1 && recon_valid && !recon_ready)
        break;
      @(posedge clk);
    end
    wait_cycles(40);
    disable fork;
    if (watch_taken != 1 || recon_ready !== 1'b0 || early_state != EARLY_WAITING)
      fail($sformatf("store-only block %0d took %0d beats before its superblock's corner beat, recon_ready %b, expected 1 and recon_ready 0",
                     watch_serial, watch_taken, recon_ready));
    $display("store-only block %0d holds 1 of its %0d beats while it waits for the corner beat, recon_ready %b",
             watch_serial, early_beats, recon_ready);
    resets.ed_reset_assert();
    resets.ed_reset_release(0);
    resets.drain_after_ed_reset(finished_before);
    if (offered_withdrawn == withdrawn_before || fills_dropped != dropped_before + 1)
      fail("bench error: no offered store-only beat was withdrawn, or the fill was not dropped");
    stream.restart(settings, 0, 30, 2);

    store_fields();
    kept_through_reset(settings);
  endtask

  // A store-only block with an above-right count of 7, which it does not use, is taken and its edges are read. Two
  // store-only records of legal size, one past the superblock's right edge and one of component 3, are discarded
  // between two predicted blocks, and their beats are dropped.
  task automatic store_fields();
    block_t block;
    int beats = dropped_beats_taken;
    map.clear_superblock(0, 2);
    stream.send_superblock(0, 2, 0);
    block = stream.new_block(0, 0, 2, '{0, 0, 8, 8});
    block.angle = 70;
    stream.send_block(block);
    block = stream.new_block(0, 0, 2, '{8, 0, 8, 8});
    block.mode = MODE_STORE_ONLY;
    send_store_as_is(block, 7, 1);
    block = stream.new_block(0, 0, 2, '{16, 0, 8, 8});
    block.mode = MODE_DC;
    stream.send_block(block);
    block = stream.new_block(0, 0, 2, '{0, 8, 8, 8});
    block.angle = 40;
    block.line = 2;
    stream.send_block(block);
    block = stream.new_block(0, 0, 2, '{8, 8, 8, 8});
    block.mode = MODE_DC;
    stream.send_block(block);
    block = stream.new_block(0, 0, 2, '{252, 0, 8, 8});
    block.mode = MODE_STORE_ONLY;
    stream.send_raw(block_record(block), 0, 1);
    block = stream.new_block(0, 0, 2, '{0, 0, 8, 4});
    block.mode = MODE_STORE_ONLY;
    block.component = 3;
    stream.send_raw(block_record(block), 0, 1);
    block = stream.new_block(0, 0, 2, '{24, 0, 8, 8});
    block.angle = 20;
    block.line = 1;
    stream.send_block(block);
    block = stream.new_block(0, 0, 2, '{16, 8, 8, 8});
    block.angle = 60;
    block.line = 3;
    stream.send_block(block);
    wait_idle();
    if (dropped_beats_taken - beats != 12)
      fail($sformatf("%0d beats of discarded store-only records taken, expected 12", dropped_beats_taken - beats));
  endtask

  // the fields that a store-only block ignores, with the above-right count given
  task automatic send_store_as_is(block_t block, int above_right, bit prompt);
    item_t item;
    map.place(block, outside_saves, random);
    block.angle = 200;
    block.line = 3;
    block.above_available = 1;
    block.left_available = 1;
    block.above_right = above_right;
    block.below_left = 6;
    item.block = block;
    item.data = block_record(block);
    item.legal = 1;
    item.sb_y = block.sb_y;
    item.residual = 0;
    item.pause_at = -1;
    item.pause = 0;
    item.unclaimed = 0;
    item.prompt = prompt;
    item.hold = 0;
    item.watched = 0;
    stream.push_item(item);
  endtask

  // A 32 x 32 block P at step -8 is kept through an entropy-decoder reset that comes four cycles into its gather,
  // the blocks after it are dropped, and mode_ready stays low until P has taken its last recon beat. The restart
  // superblock starts with store-only block S1, whose beats go out as early as its record allows, and the blocks
  // after it read S1's edges and P's right columns.
  task automatic kept_through_reset(config_t settings);
    int kept_serial;
    int kept_before = kept_blocks;
    int reopen_before = reopen_count;
    int beats_before;
    longint gather_cycle;
    map.clear_superblock(0, 2);
    stream.clear_plan();
    stream.head_push(0, 0, 0, 64, 64, MODE_DC);
    stream.head_push(0, 64, 0, 32, 32, MODE_DIRECTIONAL, 88, 0);
    stream.head_push(0, 96, 0, 32, 32, MODE_DIRECTIONAL, 70, 1);
    stream.head_push(0, 64, 32, 32, 32, MODE_DIRECTIONAL, 30, 0);
    kept_serial = next_serial + 1;
    fork
      stream.decode_superblock(0, 2, 0);
    join_none
    while (!(last_recon_serial == kept_serial - 1 && !block_active && recon_queue.size() == 0))
      @(posedge clk);

    // P's gather starts two edges after the last recon beat of the block before it
    gather_cycle = last_recon_cycle + 2;
    while (cycle < gather_cycle + 3)
      @(posedge clk);
    #(clk_ps / 2000.0);
    disable fork;
    resets.ed_reset_now();
    beats_before = beats_done;
    #(4 * ED_PERIOD_PS / 1000.0 + 0.05);
    resets.clear_of_edges();
    ed_rst_n = 1'b1;

    stream.send_config(settings);
    map.clear_superblock(0, 2);
    map.mark(0, 64, 512, 32, 32, 1);
    stream.clear_plan();
    stream.head_push(0, 0, 0, 8, 8, MODE_STORE_ONLY, 0, 0, -1, 0, 1);
    stream.head_push(0, 8, 0, 8, 8, MODE_DIRECTIONAL, 50, 1);
    stream.head_push(0, 0, 8, 8, 8, MODE_DIRECTIONAL, 100, 2);
    stream.head_push(0, 96, 16, 8, 8, MODE_DIRECTIONAL, 40, 2);
    stream.head_push(0, 96, 24, 8, 8, MODE_DIRECTIONAL, 70, 3);
    stream.decode_superblock(0, 2, 0);
    wait_idle();
    $display("block %0d kept through the entropy-decoder reset with %0d pred beats after it; mode_ready rose %0d ed_clk edges after its last recon beat",
             kept_serial, beats_done - beats_before - 8 * 4, reopen_last);
    if (kept_blocks != kept_before + 1 || beats_done - beats_before != 128 + 8 * 4 || reopen_count != reopen_before + 1)
      fail($sformatf("%0d blocks kept through the reset with %0d pred beats after it, expected block %0d alone with 128",
                     kept_blocks - kept_before, beats_done - beats_before - 8 * 4, kept_serial));
  endtask

  // held recon beats go out from the next cycle
  function automatic void release_held();
    foreach (recon_queue[i])
      if (recon_queue[i].release_cycle == HELD)
        recon_queue[i].release_cycle = cycle + 1;
  endfunction

  // pred_ready low from the first cycle of each window to the second, counted in clk edges
  function automatic void plan_stalls(longint start);
    longint from = start;
    stall_windows.delete();
    for (int stretch = 0; stretch < 6; stretch++) begin
      int low = port_random.range(1, 10);
      stall_windows.push_back(from);
      stall_windows.push_back(from + low);
      from += low + port_random.range(1, 12);
    end
  endfunction

  function automatic bit stalled_at(longint at);
    for (int i = 0; i + 1 < stall_windows.size(); i += 2)
      if (at >= stall_windows[i] && at < stall_windows[i + 1])
        return 1;
    return 0;
  endfunction

  // A zigzag of amplitude D / 24 on both edges adds 12 per unit of amplitude to each edge's sum, and the first sample
  // of the above row carries the rest of D. The last sample of each edge stays at the base level, because it is also
  // the last sample of a neighbouring step's other edge.
  function automatic void build_edges(int component, int x, int y, int sum);
    int amplitude = sum / 24;
    for (int i = 1; i <= 8; i++) begin
      int zigzag = (i % 2 == 1) ? amplitude : 0;
      force_sample(component, x - 1 + i, y - 1, 120 + zigzag + (i == 1 ? sum % 24 : 0));
      force_sample(component, x - 1, y - 1 + i, 120 + zigzag);
    end
  endfunction

  // Rows of 8 x 8 steps on either side of the smoothing thresholds, at 8 and then 10 bits, each depth with the
  // classifier on and then off. Each setting has a row of every component, sent step by step in the order luma, Cb,
  // Cr. A last row of Cb and then of Cr has a configuration packet before every step that changes the depth. A DC
  // block at the start of each row carries the left edge of its first step.
  task automatic classifier_steps();
    int sums[2][10] = '{'{39, 40, 41, 42, 43, 44, 45, 46, 47, 48}, '{159, 160, 161, 168, 175, 176, 183, 190, 191, 192}};
    int chroma_sums[10] = '{19, 20, 21, 39, 40, 41, 79, 80, 81, 160};
    int switch_sums[10] = '{20, 79, 21, 60, 30, 40, 40, 21, 79, 20};
    int angles[4] = '{100, 88, 40, 24};
    // a sum below 24 lies on the above row alone, the main edge of vertical-class angles only
    int chroma_angles[4] = '{100, 88, 72, 112};
    stream.new_picture(256, 512, 255, seed + 200);
    stream.mark_row_decoded(0);

    // edges are forced before the superblock start, whose fill carries the above edges of the top row
    for (int row = 0; row < 5; row++)
      for (int step = 0; step < 10; step++)
        for (int component = (row < 4) ? 0 : 1; component < 3; component++) begin
          int sum = (component == 0) ? sums[row / 2][step] : (row < 4) ? chroma_sums[step] : switch_sums[step];
          int y = (component == 0) ? 256 + 8 * row : 128 + 8 * row;
          build_edges(component, 8 + 8 * step, y, sum);
          step_sums[sample_key(component, 8 + 8 * step, y)] = sum;
        end

    for (int row = 0; row < 4; row++) begin
      config_t settings = base_config(256, row >= 2);
      block_t block;
      settings.classifier = row % 2 == 0;
      stream.send_config(settings);
      if (row == 0)
        stream.send_superblock(0, 1, 0);
      for (int component = 0; component < 3; component++) begin
        block = stream.new_block(component, 0, 1, '{0, 8 * row, 8, 8});
        block.mode = MODE_DC;
        stream.send_block(block);
      end
      for (int step = 0; step < 10; step++)
        for (int component = 0; component < 3; component++) begin
          block = stream.new_block(component, 0, 1, '{8 + 8 * step, 8 * row, 8, 8});
          block.angle = (component == 0) ? angles[step % 4] : chroma_angles[step % 4];
          stream.send_block(block);
        end
    end

    // Depth changes before every step, 8 bits on even steps and 10 bits on odd ones. Every D is at least the 8-bit
    // chroma threshold and below the 10-bit one, so a step decided at the depth of the block before it takes the
    // wrong set.
    for (int component = 1; component < 3; component++) begin
      config_t settings = base_config(256, 1);
      block_t block;
      stream.send_config(settings);
      block = stream.new_block(component, 0, 1, '{0, 32, 8, 8});
      block.mode = MODE_DC;
      stream.send_block(block);
      for (int step = 0; step < 10; step++) begin
        settings.ten_bit = step % 2 == 1;
        stream.send_config(settings);
        block = stream.new_block(component, 0, 1, '{8 + 8 * step, 32, 8, 8});
        block.angle = chroma_angles[step % 4];
        stream.send_block(block);
      end
    end
    wait_idle();
    $display("classifier steps: %0d blocks, luma D of 39 to 48 at 8 bits and 159 to 192 at 10 bits, chroma D of 19 to 160 at each depth and 20 to 79 across depth changes, %0d on the smoothing set",
             steps_checked, steps_smoothing);
    if (steps_checked != 140 || step_sums.size() > 0)
      fail($sformatf("bench error: %0d classifier steps checked, %0d never predicted", steps_checked, step_sums.size()));
  endtask

  task automatic run_directed();
    config_t settings = base_config(1024, 1);
    int fill_waits = 0;
    residual_weight = '{10, 30, 40, 20};
    stream.new_picture(1024, 768, 1023);
    stream.mark_row_decoded(0);

    // line 3 of the fill row of superblock 2 and of the left column that superblock 1 leaves, every sample distinct, so
    // that a read past M[Kend] shows
    for (int x = 512; x < 768; x++)
      force_sample(0, x, 252, (x * 389 + 77) % 1021);
    for (int c = 1; c < 3; c++)
      for (int x = 256; x < 384; x++)
        force_sample(c, x, 124, (x * 389 + 77 + c) % 1021);
    for (int y = 256; y < 320; y++)
      force_sample(0, 508, y, (y * 389 + 201) % 1021);
    stream.send_config(settings);

    // column beats of each component near the superblock origin and at its far end
    stream.clear_plan();
    stream.head_push(0, 0, 0, 8, 8, MODE_DIRECTIONAL, 20, 0);
    stream.head_push(1, 0, 0, 8, 8, MODE_DIRECTIONAL, 40, 1);
    stream.head_push(2, 0, 0, 8, 8, MODE_DIRECTIONAL, 10, 2);
    stream.head_push(0, 8, 0, 8, 8, MODE_DIRECTIONAL, 50, 3);
    stream.head_push(0, 0, 8, 8, 8, MODE_DIRECTIONAL, 32, 1);
    stream.head_push(0, 8, 8, 8, 8, MODE_DIRECTIONAL, 63, 2);
    stream.head_push(1, 8, 0, 4, 8, MODE_DIRECTIONAL, 121, 0);
    stream.head_push(2, 0, 8, 8, 8, MODE_DIRECTIONAL, 0, 3);
    stream.head_push(0, 16, 0, 16, 16, MODE_DIRECTIONAL, 25, 0);
    stream.head_push(0, 248, 248, 8, 8, MODE_DIRECTIONAL, 20, 0);
    stream.head_push(0, 252, 128, 4, 16, MODE_DIRECTIONAL, 60, 1);
    stream.head_push(1, 120, 120, 8, 8, MODE_DIRECTIONAL, 44, 2);
    stream.head_push(2, 124, 64, 4, 8, MODE_DIRECTIONAL, 127, 3);
    stream.decode_superblock(0, 1, 0);

    // steepest negative steps of both classes on 64 x 64 blocks at line 3, and step -8 on 32 x 32 blocks at line 0
    stream.clear_plan();
    stream.head_push(0, 0, 0, 64, 64);
    stream.head_push(0, 64, 0, 64, 64, MODE_DIRECTIONAL, 64, 3);
    stream.head_push(0, 0, 64, 64, 64);
    stream.head_push(0, 64, 64, 64, 64, MODE_DIRECTIONAL, 63, 3);
    stream.head_push(0, 128, 0, 64, 64, MODE_DIRECTIONAL, 65, 3);
    stream.head_push(0, 192, 0, 64, 64, MODE_DIRECTIONAL, 62, 3);
    stream.head_push(0, 128, 64, 32, 32);
    stream.head_push(0, 160, 64, 32, 32, MODE_DIRECTIONAL, 88, 0);
    stream.head_push(0, 128, 96, 32, 32, MODE_DIRECTIONAL, 40, 0);
    stream.head_push(0, 160, 96, 32, 32, MODE_DIRECTIONAL, 88, 0);
    stream.head_push(0, 192, 64, 64, 64, MODE_DIRECTIONAL, 64, 3);
    stream.decode_superblock(1, 1, 1);

    // far positive reach on line 3: step 32 with four units above-right, and wide angles up to step 96
    stream.clear_plan();
    stream.head_push(0, 0, 0, 4, 8, MODE_DIRECTIONAL, 121, 3);
    stream.head_push(0, 4, 0, 4, 8, MODE_DIRECTIONAL, 128, 3);
    stream.head_push(0, 8, 0, 8, 8, MODE_DIRECTIONAL, 128, 3);
    stream.head_push(0, 16, 0, 8, 4, MODE_DIRECTIONAL, 7, 3);
    stream.head_push(0, 24, 0, 8, 4, MODE_DIRECTIONAL, 0, 3);
    stream.head_push(0, 32, 0, 16, 4, MODE_DIRECTIONAL, 15, 3);
    stream.head_push(0, 48, 0, 16, 4, MODE_DIRECTIONAL, 8, 3);
    stream.head_push(0, 0, 8, 4, 16, MODE_DIRECTIONAL, 113, 3);
    stream.head_push(1, 0, 0, 8, 4, MODE_DIRECTIONAL, 7, 3);
    stream.head_push(2, 0, 0, 16, 4, MODE_DIRECTIONAL, 15, 3);
    stream.decode_superblock(2, 1, 1);
    wait_idle();
    $display("reach past M[Kend] onto differing samples on %0d blocks, below M[-8] on %0d blocks", far_reach_blocks,
             deep_reach_blocks);
    if (far_reach_blocks < 6 || deep_reach_blocks < 8)
      fail("bench error: the reach cases did not reach");

    classifier_steps();

    // Stalls from every offset of 0 to 20 cycles after a 32 x 32 or 64 x 64 block's record is taken, while the last
    // beats of the block before it are still returned and the next superblock's fill waits for its extension.
    stream.new_picture(43 * 256, 512, 1023, seed + 100);
    stream.mark_row_decoded(0);
    stream.send_config(base_config(43 * 256, 1));
    pred_ready_mode = READY_SCRIPT;
    stream.send_superblock(0, 1, 0);
    for (int index = 0; index < 42; index++) begin
      int side = (index % 2 == 0) ? 32 : 64;
      int quarter = side / 2;
      bit waiting = 0;
      longint release_at;
      block_t block;
      held_beats = port_random.range(0, 4);
      for (int leaf = 0; leaf < 4; leaf++) begin
        block = stream.new_block(0, index, 1, '{quarter * (leaf % 2), quarter * (leaf / 2), quarter, quarter});
        choose_mode(block);
        stream.send_block(block, 0, -1, 0, leaf == 3);
      end
      while (!(record_queue.size() == 0 && !mode_valid && expected.size() == 0 && !block_active))
        @(posedge clk);
      block = stream.new_block(0, index, 1, '{side, 0, side, side});
      choose_mode(block);
      watch_serial = -1;
      stall_offset = index / 2;
      stream.send_block(block, 0, -1, 0, 0, 1);
      stream.send_superblock(index + 1, 1, 1);
      while (watch_serial < 0)
        @(posedge clk);
      release_at = watch_cycle + 1 + port_random.range(0, 8);
      fork
        begin
          while (cycle < release_at)
            @(posedge clk);
          release_held();
        end
        while (previous_serial != watch_serial) begin
          @(posedge clk);
          if (block_active && active.serial == watch_serial && fill_valid && !fill_ready && fill_jobs.size() > 0
              && fill_jobs[0].sb_x == index + 1)
            waiting = 1;
        end
      join
      fill_waits += waiting;
    end
    wait_idle();
    pred_ready_mode = READY_HIGH;
    $display("stalls from offsets 0 to 20 on 42 large blocks, %0d of them with the next fill waiting", fill_waits);
    if (fill_waits == 0)
      fail("bench error: no large block was predicted with the next superblock's fill waiting");
  endtask

  task automatic send_cover(int component, int sb_y, int skip, int last, bit last_predicted);
    block_t blocks[$];
    stream.list_cover(component, 0, sb_y, skip, last, last_predicted, blocks);
    foreach (blocks[i])
      stream.send_block(blocks[i], 1);
  endtask

  // One superblock a row. Each row start follows a superblock of store-only blocks, luma, Cb and then Cr, that ends
  // in a Cr block at its far corner: store-only 4 x 4 or 8 x 8 without saves, or a predicted 4 x 4. The row start's
  // fill is offered from its first cycle. Its first luma block, 8 x 8 at step 4 with an above-right count of 2 or
  // 0, and the Cb and Cr 4 x 4 blocks after it are each judged on the 13-edge bound.
  task automatic row_start_cases();
    int last_sizes[6] = '{4, 4, 8, 8, 4, 4};
    bit last_predicted[6] = '{0, 0, 0, 0, 1, 1};
    int counts[6] = '{2, 0, 2, 0, 2, 0};
    longint keys[6][3];
    stream.new_picture(256, 8 * 256, 1023, seed + 300);
    stream.mark_row_decoded(0);
    stream.send_config(base_config(256, 1));
    for (int sb_y = 1; sb_y < 8; sb_y++) begin
      int skip = (sb_y > 1) ? 8 : 0;
      stream.send_superblock(0, sb_y, 0);
      if (sb_y > 1) begin
        int index = sb_y - 2;
        for (int component = 0; component < 3; component++) begin
          block_t block = stream.new_block(component, 0, sb_y, '{0, 0, component == 0 ? 8 : 4, component == 0 ? 8 : 4});
          block.angle = 100;
          block.above_available = 1;
          block.above_right = (component == 0) ? counts[index] : 0;
          block.save_right = 1;
          block.save_lower = 1;
          keys[index][component] = block_key(block);
          loop_watch[keys[index][component]] = -1;
          stream.send_block(block, 0, -1, 0, 0, 0, 1);
        end
      end
      if (sb_y < 7)
        for (int component = 0; component < 3; component++)
          send_cover(component, sb_y, component == 0 ? skip : skip / 2, component == 2 ? last_sizes[sb_y - 1] : 64,
                     last_predicted[sb_y - 1]);
    end
    wait_idle();
    foreach (keys[index]) begin
      $display("row start after a %s %0dx%0d Cr block, luma above-right count %0d: %0d, %0d and %0d edges from the last recon beat before luma, Cb and Cr to their first pred beats",
               last_predicted[index] ? "predicted" : "store-only", last_sizes[index], last_sizes[index], counts[index],
               loop_watch[keys[index][0]], loop_watch[keys[index][1]], loop_watch[keys[index][2]]);
      for (int component = 0; component < 3; component++)
        if (loop_watch[keys[index][component]] < 0 || !bound_judged.exists(keys[index][component]))
          fail("bench error: a row-start block was not judged by the loop bound");
    end

    // later cases place blocks at the same origins
    loop_watch.delete();
    bound_judged.delete();
  endtask

  // One 64 x 64 coding block, luma and then Cb and Cr, store-only, or chroma first when luma_last is set
  task automatic send_coding_block(int sb_x, int sb_y, int x, int y, bit luma_last);
    for (int i = 0; i < 3; i++) begin
      int component = luma_last ? (i + 1) % 3 : i;
      int side = (component == 0) ? 64 : 32;
      int scale = (component == 0) ? 1 : 2;
      block_t block = stream.new_block(component, sb_x, sb_y, '{x / scale, y / scale, side, side});
      block.mode = MODE_STORE_ONLY;
      stream.send_block(block, 1);
    end
  endtask

  // Three superblocks a row. The first two are covered by store-only 64 x 64 coding blocks in z-order, and the third
  // by the same up to (192,0), where a 32 x 32 Cr block at (96,0), or in the second case the 64 x 64 luma block, is
  // predicted from the row above at step 14. The second superblock's fill carries the third's columns as its
  // extension, into the words that the first superblock's last block, Cr (96,96) or luma (192,192), writes with its
  // bottom rows. Every beat of the reader is checked before a mismatch stops the run.
  task automatic extension_cases();
    for (int luma_last = 0; luma_last < 2; luma_last++) begin
      block_t reader;
      stream.new_picture(768, 512, 1023, seed + 400 + luma_last);
      stream.mark_row_decoded(0);
      stream.send_config(base_config(768, 1));
      for (int sb_x = 0; sb_x < 3; sb_x++) begin
        stream.send_superblock(sb_x, 1, sb_x > 0);
        for (int node = 0; node < ((sb_x < 2) ? 16 : 6); node++) begin
          int x = 64 * ((node % 2) + 2 * ((node / 4) % 2));
          int y = 64 * (((node / 2) % 2) + 2 * (node / 8));
          if (node < 5 || sb_x < 2)
            send_coding_block(sb_x, 1, x, y, luma_last && node == 15);
        end
      end
      reader = stream.new_block(luma_last ? 0 : 2, 2, 1, luma_last ? '{192, 0, 64, 64} : '{96, 0, 32, 32});
      reader.angle = 110;
      reader.above_available = 1;
      reader.left_available = 1;
      tally_watch[block_key(reader)] = 1;
      if (!luma_last) begin
        block_t block = stream.new_block(0, 2, 1, '{192, 0, 64, 64});
        block.mode = MODE_STORE_ONLY;
        stream.send_block(block, 1);
        block = stream.new_block(1, 2, 1, '{96, 0, 32, 32});
        block.mode = MODE_STORE_ONLY;
        stream.send_block(block, 1);
      end
      stream.send_block(reader, 0, -1, 0, 0, 0, 1);
      wait_idle();
      $display("extension of superblock 1 read by the %s block at (%0d,0) of superblock 2 after a superblock that ends in %s: every beat as predicted",
               luma_last ? "luma 64x64" : "Cr 32x32", reader.x0, luma_last ? "luma (192,192)" : "Cr (96,96)");
    end
  endtask

  // store-only cover of each component of a superblock, the Cr cover ending in a block of side last. The Cr block
  // held_from_end places from the end holds its recon beats back for pause cycles before beat pause_at.
  task automatic cover_superblock(int sb_x, int sb_y, int skip, int last, bit last_predicted, int held_from_end = 0,
                                  int pause_at = 0, int pause = 0);
    for (int component = 0; component < 3; component++) begin
      block_t blocks[$];
      stream.list_cover(component, sb_x, sb_y, component == 0 ? skip : skip / 2, component == 2 ? last : 64,
                 component == 2 && last_predicted, blocks);
      foreach (blocks[i]) begin
        bit held = component == 2 && held_from_end > 0 && i == blocks.size() - held_from_end;
        stream.send_block(blocks[i], 1, held ? pause_at : -1, held ? pause : 0);
      end
    end
  endtask

  // first luma 8 x 8 and chroma 4 x 4 blocks at the origin of a superblock, predicted from the row above
  task automatic send_origin_blocks(int sb_x, int sb_y);
    for (int component = 0; component < 3; component++) begin
      int side = (component == 0) ? 8 : 4;
      block_t block = stream.new_block(component, sb_x, sb_y, '{0, 0, side, side});
      block.angle = 100;
      stream.send_block(block);
    end
  endtask

  // some block with a serial below limit still owes recon beats
  function automatic bit owed_before(int limit);
    if (block_active && active.serial < limit)
      return 1;
    foreach (expected[i])
      if (expected[i].serial < limit)
        return 1;
    foreach (recon_queue[i])
      if (!recon_queue[i].junk && recon_queue[i].serial < limit)
        return 1;
    return 0;
  endfunction

  // Returns once the fill of superblock (sb_x, sb_y) is open with at least beats beats taken while blocks ahead of
  // its start still owe recon beats, 100 ps after a clk edge.
  task automatic wait_early_fill(int sb_x, int sb_y, int beats);
    forever begin
      @(posedge clk);
      #0.1;
      if (fill_jobs.size() > 0 && fill_jobs[0].sb_x == sb_x && fill_jobs[0].sb_y == sb_y && !fill_jobs[0].unclaimed
          && fill_ready && fill_index >= beats) begin
        if (!owed_before(start_serial))
          fail($sformatf("superblock start (%0d,%0d) was not taken before the blocks ahead of it had their last recon beats (fill at beat %0d)",
                         sb_x, sb_y, fill_index));
        return;
      end
    end
  endtask

  // blocks ahead of the start of superblock (sb_x, sb_y) still owing recon beats when its record is taken
  task automatic count_waiting(int sb_x, int sb_y, output int store_only, output int predicted);
    bit taken = 0;
    store_only = 0;
    predicted = 0;
    while (!taken) begin
      @(posedge clk);
      #0.1;
      foreach (fill_jobs[i])
        if (fill_jobs[i].sb_x == sb_x && fill_jobs[i].sb_y == sb_y)
          taken = 1;
    end
    foreach (expected[i])
      if (expected[i].serial < start_serial) begin
        if (expected[i].block.mode == MODE_STORE_ONLY)
          store_only++;
        else
          predicted++;
      end
    if (block_active && active.serial < start_serial)
      predicted++;
  endtask

  // restart at a row start, its first blocks at the origin
  task automatic restart_row_start(config_t settings, int sb_y);
    map.clear_superblock(0, sb_y);
    map.clear_superblock(1, sb_y);
    stream.clear_plan();
    stream.head_push(0, 0, 0, 8, 8, MODE_DIRECTIONAL, 100, 0);
    stream.head_push(1, 0, 0, 4, 4, MODE_DIRECTIONAL, 100, 1);
    stream.head_push(2, 0, 0, 4, 4, MODE_DIRECTIONAL, 100, 2);
    stream.head_push(0, 8, 0, 8, 8);
    stream.head_push(0, 0, 8, 8, 8);
    stream.head_push(0, 8, 8, 8, 8);
    stream.restart(settings, 0, 0, sb_y, 1);
  endtask

  // A reset while the start of row 2 has been taken past the last short store-only blocks of superblock (1,1):
  // with the row start's fill held before its first beat (state 0), after 40 beats of its own groups (state 1), or
  // with the passed predicted Cr 4 x 4 at the far corner gathering (state 2). The Cr block before the last holds
  // its beats back so that the state lasts. The stream starts at superblock (1,1) as a tile start, with superblock
  // (0,1) standing for content decoded earlier, because the state involves only the blocks ahead of the row start.
  task automatic early_start_reset(int state, bit core);
    config_t settings = base_config(512, 1);
    string names[3] = '{"its fill open with no beat taken", "its fill at beat 40", "a passed predicted block gathering"};
    int finished_before = blocks_done;
    int dropped_before = fills_dropped;
    int fills_before = fills_finished;
    int kept_before = kept_blocks;
    int target = -1;
    int fill_beats;
    stream.new_picture(512, 768, 1023, seed + 500 + 2 * state + core);
    stream.mark_row_decoded(0);
    map.mark_superblock(0, 1);
    stream.send_config(settings);
    fork
      begin
        stream.send_superblock(1, 1, 0);
        cover_superblock(1, 1, 0, 4, state == 2, 2, 0, 300);
        if (state == 0) begin
          next_pause_at = 0;
          next_pause = 3000;
        end
        stream.send_superblock(0, 2, 0);
        send_origin_blocks(0, 2);
      end
    join_none
    wait_early_fill(0, 2, state == 1 ? 40 : 0);
    if (state == 2) begin
      foreach (expected[i])
        if (expected[i].serial < start_serial && expected[i].block.mode != MODE_STORE_ONLY)
          target = expected[i].serial;
      if (target < 0)
        fail("bench error: the predicted Cr block was not passed by the row start");
      while (last_recon_serial != target - 1)
        @(posedge clk);
      wait_cycles(4);
      #(clk_ps / 2000.0);
    end
    fill_beats = fill_index;
    disable fork;

    if (core) begin
      resets.core_reset_now();
      repeat (5) @(posedge ed_clk);
      resets.core_reset_release(3);
    end else begin
      resets.ed_reset_now();
      repeat (5) @(posedge ed_clk);
      resets.ed_reset_release(0);
      resets.drain_after_ed_reset(finished_before);
      if (state == 0 && fills_dropped != dropped_before + 1)
        fail("the row start's fill that had taken no beat was not dropped at the entropy-decoder reset");
      if (state == 1 && fills_finished != fills_before + 1)
        fail("the row start's fill that had begun did not run to its end after the entropy-decoder reset");
      if (state == 2 && kept_blocks != kept_before + 1)
        fail($sformatf("passed predicted block %0d, gathering at the entropy-decoder reset, did not finish", target));
    end
    restart_row_start(settings, 2);
    $display("%s with the row start taken past waiting blocks, %s (fill beat %0d): restart predicted as expected",
             core ? "core reset" : "entropy-decoder reset", names[state], fill_beats);
  endtask

  // The last superblock of a row is narrow, so its blocks lie in column 0. The Cr blocks that wait when the next
  // row's start arrives are a store-only block with save lower, a predicted block with save lower and save right,
  // whose right edge is the picture's, and a predicted last block, both reading their corners. The first blocks of
  // the next row read the row start's corner beats.
  task automatic narrow_row_case(int width);
    int strip[3];
    int store_only;
    int predicted;
    block_t block;
    stream.new_picture(width, 768, 1023, seed + 600 + width);
    stream.mark_row_decoded(0);
    stream.send_config(base_config(width, 1));
    stream.send_superblock(0, 1, 0);
    cover_superblock(0, 1, 0, 64, 0);
    stream.send_superblock(1, 1, 1);
    for (int component = 0; component < 3; component++) begin
      int size = superblock_size(component);
      int columns = (component == 0) ? width - 256 : (width - 256) / 2;
      int rows = (4 * columns < 32) ? 4 * columns : 32;
      for (int y = 0; y < ((component == 2) ? 96 : size); y += rows) begin
        block = stream.new_block(component, 1, 1, '{0, y, columns, rows});
        block.mode = MODE_STORE_ONLY;
        stream.send_block(block, 1);
      end
      strip[component] = columns;
    end
    block = stream.new_block(2, 1, 1, '{0, 96, strip[2], 16});
    block.mode = MODE_STORE_ONLY;
    stream.send_block(block, 1, 0, 300);
    block = stream.new_block(2, 1, 1, '{0, 112, strip[2], 8});
    block.angle = 100;
    map.place(block, 0, random);
    block.save_right = 1;
    stream.send_block(block, 0, -1, 0, 0, 0, 1);
    block = stream.new_block(2, 1, 1, '{0, 120, strip[2], 8});
    block.angle = 60;
    stream.send_block(block);
    stream.send_superblock(0, 2, 0);
    send_origin_blocks(0, 2);
    count_waiting(0, 2, store_only, predicted);
    if (predicted < 2)
      fail("bench error: the predicted Cr blocks in column 0 did not wait when the row start was taken");
    wait_idle();
    $display("row start after a narrow superblock %0d columns wide, taken with %0d store-only and %0d predicted Cr blocks in column 0 waiting: every beat as predicted",
             width - 256, store_only, predicted);
  endtask

  // Short store-only blocks end superblock (0,1), then a tile start at (1,1) whose first blocks read its corner and
  // own groups, then a Cr 32 x 32 reader at the top of superblock 2 predicted from the tile start's extension
  task automatic tile_start_case();
    block_t reader;
    stream.new_picture(768, 512, 1023, seed + 800);
    stream.mark_row_decoded(0);
    stream.send_config(base_config(768, 1));
    stream.send_superblock(0, 1, 0);
    cover_superblock(0, 1, 0, 4, 0);
    stream.send_superblock(1, 1, 0);
    send_origin_blocks(1, 1);
    cover_superblock(1, 1, 8, 64, 0);
    stream.send_superblock(2, 1, 1);
    reader = stream.new_block(2, 2, 1, '{96, 0, 32, 32});
    reader.angle = 110;
    tally_watch[block_key(reader)] = 1;
    stream.send_block(reader);
    wait_idle();
    $display("tile start at superblock 1 after short store-only blocks, its extension read at the top of superblock 2: every beat as predicted");
  endtask

  task automatic early_start_cases();
    for (int core = 0; core < 2; core++)
      for (int state = 0; state < 3; state++)
        early_start_reset(state, core);
    narrow_row_case(264);
    narrow_row_case(320);
    tile_start_case();
  endtask

  // The last block of superblock (0,1) is a store-only Cr 4 x 4 at the far corner whose bottom row comes 60 cycles
  // late. Superblock 1 follows, and a Cr 32 x 32 at the top of superblock 2 reads the words that its extension fill
  // shares with that bottom row.
  task automatic late_bottom_case();
    block_t reader;
    stream.new_picture(768, 512, 1023, seed + 700);
    stream.mark_row_decoded(0);
    stream.send_config(base_config(768, 1));
    stream.send_superblock(0, 1, 0);
    cover_superblock(0, 1, 0, 4, 0, 1, 3, 60);
    stream.send_superblock(1, 1, 1);
    cover_superblock(1, 1, 0, 64, 0);
    stream.send_superblock(2, 1, 1);
    reader = stream.new_block(2, 2, 1, '{96, 0, 32, 32});
    reader.angle = 110;
    tally_watch[block_key(reader)] = 1;
    stream.send_block(reader);
    wait_idle();
    $display("extension of superblock 1 read at the top of superblock 2 after a Cr 4x4 whose bottom row came late: every beat as predicted");
  endtask

  // Predicted coding block at the origin of a superblock, luma 8 x 8 and Cb and Cr 4 x 4 at step 4, with the
  // decoder's flags. When watched, each block is judged on the 13-edge bound and a miss is listed at the end of the run.
  task automatic send_origin_coding_block(int sb_x, int sb_y, bit watched, output longint keys[3]);
    for (int component = 0; component < 3; component++) begin
      int side = (component == 0) ? 8 : 4;
      block_t block = stream.new_block(component, sb_x, sb_y, '{0, 0, side, side});
      block.angle = 100;
      map.place(block, 0, random);
      if (component == 0 && (!block.above_available || block.left_available != (sb_x > 0) || block.above_right != 4
                             || !block.save_right || !block.save_lower))
        fail($sformatf("bench error: origin block (%s) does not have the flags of the case", describe(block)));
      keys[component] = block_key(block);
      if (watched) begin
        loop_watch[keys[component]] = -1;
        loop_defer[keys[component]] = 1;
      end
      stream.send_block(block, 0, -1, 0, 0, 0, 1);
    end
  endtask

  // The last coding block (248,248) of a superblock: its luma as two 8 x 4, four 4 x 4, one 8 x 8 or two 4 x 8
  // store-only blocks, then Cb and Cr 4 x 4 store-only, or all three predicted (variant 4).
  task automatic send_last_coding_block(int sb_y, int variant);
    leaf_t node = '{248, 248, 8, 8};
    leaf_t luma[$];
    case (variant)
      0: luma = '{'{248, 248, 8, 4}, '{248, 252, 8, 4}};
      1: luma = '{'{248, 248, 4, 4}, '{252, 248, 4, 4}, '{248, 252, 4, 4}, '{252, 252, 4, 4}};
      2: luma = '{node};
      3: luma = '{'{248, 248, 4, 8}, '{252, 248, 4, 8}};
      default: begin
        for (int component = 0; component < 3; component++) begin
          block_t block = stream.new_block(component, 0, sb_y, (component == 0) ? node : '{124, 124, 4, 4});
          block.angle = 100;
          stream.send_block(block);
        end
        return;
      end
    endcase
    stream.send_store_coding_block(0, sb_y, node, luma);
  endtask

  // One superblock a row, sent as coding blocks in z-order, each luma and then Cb and Cr. Every superblock starts
  // with a predicted coding block at the origin, and the rest is store-only with prompt beats, 64 x 64 coding blocks
  // split down to 8 x 8 towards the origin and the far corner. The last coding block of each row is one of five
  // variants, and the three origin blocks of the next row start are judged on the 13-edge bound from the last recon
  // beat before each.
  task automatic last_coding_block_cases();
    string shapes[5] = '{"two store-only 8x4 luma blocks", "four store-only 4x4 luma blocks",
                         "one store-only 8x8 luma block", "two store-only 4x8 luma blocks",
                         "predicted luma 8x8, Cb and Cr 4x4 blocks"};
    leaf_t nodes[$];
    longint keys[5][3];
    longint unused[3];
    stream.new_picture(256, 7 * 256, 1023, seed + 900);
    stream.mark_row_decoded(0);
    stream.send_config(base_config(256, 1));
    stream.list_coding_blocks(nodes);
    for (int sb_y = 1; sb_y < 7; sb_y++) begin
      stream.send_superblock(0, sb_y, 0);
      if (sb_y > 1)
        send_origin_coding_block(0, sb_y, 1, keys[sb_y - 2]);
      else
        send_origin_coding_block(0, sb_y, 0, unused);
      if (sb_y == 6)
        break;
      foreach (nodes[i]) begin
        leaf_t luma[$];
        if (nodes[i].x == 0 && nodes[i].y == 0)
          continue;
        if (nodes[i].x == 248 && nodes[i].y == 248) begin
          send_last_coding_block(sb_y, sb_y - 1);
          continue;
        end
        luma.delete();
        luma.push_back(nodes[i]);
        stream.send_store_coding_block(0, sb_y, nodes[i], luma);
      end
    end
    wait_idle();
    foreach (keys[variant]) begin
      $display("row start after a last coding block (248,248) of %s: %0d, %0d and %0d edges from the last recon beat before luma, Cb and Cr to their first pred beats",
               shapes[variant], loop_watch[keys[variant][0]], loop_watch[keys[variant][1]],
               loop_watch[keys[variant][2]]);
      for (int component = 0; component < 3; component++)
        if (loop_watch[keys[variant][component]] < 0 || !bound_judged.exists(keys[variant][component]))
          fail("bench error: a row-start block after a last coding block was not judged by the loop bound");
    end
    loop_watch.delete();
    bound_judged.delete();
    loop_defer.delete();
  endtask

  // Three superblocks a row. Superblock (1,1) is covered by 8 x 8 coding blocks of four store-only luma 4 x 4 blocks
  // and Cb and Cr 4 x 4, with prompt beats, while its fill of 131 beats runs. The origin blocks of superblock (2,1)
  // are then judged on the 13-edge bound, and the case reports whether the fill of superblock 1 was still open at
  // the last recon beat before the luma block.
  task automatic four_row_cover_case();
    longint keys[3];
    longint fill_done = -1;
    longint fill_first = -1;
    stream.new_picture(768, 512, 1023, seed + 950);
    stream.mark_row_decoded(0);
    stream.send_config(base_config(768, 1));
    fork
      begin
        stream.send_superblock(0, 1, 0);
        cover_superblock(0, 1, 0, 64, 0);
        stream.send_superblock(1, 1, 1);
        for (int index = 0; index < 1024; index++) begin
          leaf_t node;
          leaf_t luma[$];
          node = '{0, 0, 8, 8};
          for (int bit_index = 0; bit_index < 5; bit_index++) begin
            node.x += ((index >> (2 * bit_index)) & 1) << (bit_index + 3);
            node.y += ((index >> (2 * bit_index + 1)) & 1) << (bit_index + 3);
          end
          for (int quarter = 0; quarter < 4; quarter++)
            luma.push_back('{node.x + 4 * (quarter % 2), node.y + 4 * (quarter / 2), 4, 4});
          stream.send_store_coding_block(1, 1, node, luma);
        end
        stream.send_superblock(2, 1, 1);
        send_origin_coding_block(2, 1, 1, keys);
        wait_idle();
      end
      begin
        bit seen = 0;
        while (fill_done < 0) begin
          bit present = 0;
          @(posedge clk);
          #0.1;
          foreach (fill_jobs[i])
            if (fill_jobs[i].sb_x == 1 && fill_jobs[i].sb_y == 1 && !fill_jobs[i].unclaimed) begin
              present = 1;
              if (i == 0 && fill_index > 0 && fill_first < 0)
                fill_first = cycle;
            end
          if (present)
            seen = 1;
          else if (seen)
            fill_done = cycle;
        end
      end
    join
    $display("superblock (2,1) after superblock (1,1) in four-row store-only blocks: %0d, %0d and %0d edges from the last recon beat before luma, Cb and Cr to their first pred beats",
             loop_watch[keys[0]], loop_watch[keys[1]], loop_watch[keys[2]]);
    foreach (keys[component])
      if (loop_watch[keys[component]] < 0)
        fail("bench error: an origin block after four-row store-only blocks was not judged");
    $display("fill of superblock (1,1) taken from edge %0d to edge %0d, counted from the last recon beat before luma, so %s there; %0d of the 3 blocks had every fill beat they wait for taken by the last recon beat before them",
             fill_first - watch_recon[keys[0]], fill_done - watch_recon[keys[0]],
             (fill_done > watch_recon[keys[0]]) ? "still open" : "complete",
             bound_judged.exists(keys[0]) + bound_judged.exists(keys[1]) + bound_judged.exists(keys[2]));
    loop_watch.delete();
    bound_judged.delete();
    loop_defer.delete();
  endtask

  // The row-start and extension cases end the directed run and also run alone. They are called from one place, so
  // that the simulator used at sign-off compiles them once.
  task automatic run_row_start_and_extension();
    bit row_start = test_name != "extension";
    bit extension = test_name != "row_start";
    if (row_start)
      row_start_cases();
    if (extension)
      extension_cases();
    if (row_start)
      early_start_cases();
    if (extension)
      late_bottom_case();
    if (row_start) begin
      last_coding_block_cases();
      four_row_cover_case();
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "workload": seed = 1;
      "angles": seed = 2;
      "partitions": seed = 3;
      "large": seed = 4;
      "dc_smooth": seed = 5;
      "stalls": seed = 6;
      "config": seed = 7;
      "resets": seed = 8;
      "store_only": seed = 11;
      "directed": seed = 12;
      "row_start": seed = 13;
      "extension": seed = 14;
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    void'($value$plusargs("seed=%d", seed));
    random = new(seed);
    residual_random = new(seed + 1000);
    port_random = new(seed + 2000);
    content_random = new(seed + 3000);
    current_config.picture_width = 0;

    // both resets asserted at start, released apart
    rst_n = 1'b0;
    ed_rst_n = 1'b0;
    #20.3;
    ed_rst_n = 1'b1;
    #7.1;
    resets.clear_of_edges();
    rst_n = 1'b1;
    released_once = 1;
    pred_ready <= 1'b1;
    last_progress = cycle;

    case (test_name)
      "workload": run_workload();
      "angles": run_angles();
      "partitions": run_partitions();
      "large": run_large();
      "dc_smooth": run_dc_smooth();
      "stalls": run_stalls();
      "config": run_config();
      "store_only": run_store_only();
      "directed", "row_start", "extension": begin
        if (test_name == "directed")
          run_directed();
        run_row_start_and_extension();
      end
      default: run_resets();
    endcase

    wait_idle();
    wait_cycles(300);
    if (!stream_idle())
      fail("stream not idle at the end");

    if (test_name == "angles")
      report_angles();
    $display("run %s seed %0d: blocks %0d, beats %0d, cycles %0d, records %0d (%0d discarded), fill beats %0d",
             test_name, seed, blocks_done, beats_done, cycle, records_sent, records_discarded, fill_beats_done);
    $display("loop bound checked on %0d blocks, longest %0d edges", bounded_count, bounded_worst);
    $display("core resets released %0d, recon_ready checked on the third clk edge after %0d", core_releases,
             releases_checked);
    if (releases_checked == 0 || releases_checked != core_releases)
      fail("bench error: rst_n fell again before recon_ready could be checked");
    $display("directional blocks %0d smoothing set, %0d sharp set; %0d samples clipped", smoothing_blocks, sharp_blocks,
             clipped_samples);
    $display("tags checked on %0d row beats and %0d column beats", row_beats, column_beats);
    $display("store-only blocks %0d, beats %0d queued and %0d taken, %0d sent late", store_done, store_beats_queued,
             store_beats_taken, store_late);
    $display("loop bound after store-only blocks checked on %0d (%0d sent early, %0d late), longest %0d edges",
             store_bounded_count, store_bounded_early, store_bounded_count - store_bounded_early, store_bounded_worst);
    $display("loop bound checked on %0d blocks whose fill was still offered at the last recon beat before them, longest %0d edges",
             fill_waiting_count, fill_waiting_worst);
    $display("discarded store-only records %0d, beats %0d sent and %0d taken; %0d first beats offered at the edge of their record",
             dropped_blocks, dropped_beats_queued, dropped_beats_taken, prompt_offers);
    if (reopen_count > 0)
      $display("mode_ready rose after %0d entropy-decoder resets, at most %0d ed_clk edges after the kept blocks were complete; %0d blocks kept",
               reopen_count, reopen_worst, kept_blocks);
    if (test_name == "store_only" && store_bounded_count == 0)
      fail("loop bound not checked on any block after a store-only block");
    if (measure_loop) begin
      if (loop_count == 0 || pair_count == 0)
        fail("no block pairs measured");
      $display("loop measured over %0d blocks, rate over %0d pairs; loop at superblock starts %0d", loop_count, pair_count,
               boundary_loop);
      $display("loop over %0d chroma blocks of row starts, longest %0d", chroma_start_count, chroma_start_loop);
      $display("FIGURE loop_cycles %0d", loop_cycles);
      $display("FIGURE cycles_8x8 %0.2f", real'(pair_cycles) / pair_count);
    end
    // misses of deferred blocks
    if (loop_misses.size() > 0) begin
      $display("loop bound missed on %0d watched blocks:", loop_misses.size());
      foreach (loop_misses[i])
        $display("  %s", loop_misses[i]);
      fail($sformatf("%0d watched blocks missed the 13-edge bound", loop_misses.size()));
    end

    // the simulator runs on past a $finish called from fail() until the next wait
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
