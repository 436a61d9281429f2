`timescale 1ns / 1ps

module hasher_tb;
  import vxc_pkg::*;

  logic clk = 1'b0;
  always #0.444 clk = ~clk;

  logic rst_n;
  logic pt_tvalid;
  logic pt_tready;
  logic [63:0] pt_tdata;
  logic pt_tlast;
  logic load_enable;
  logic tvalid_seen;
  logic point_valid;
  logic point_ready;
  point_t point;
  logic [INDEX_BITS-1:0] point_index;
  logic point_last;

  logic [SHIFT_BITS-1:0] shift;
  logic clear_start;
  logic clear_done;
  logic load_start;
  logic load_idle;
  logic store_valid;
  logic [INDEX_BITS-1:0] store_index;
  point_word_t store_word;
  logic init_valid;
  logic [INDEX_BITS-1:0] init_index;
  logic init_overflow;
  logic [COUNT_BITS-1:0] overflow_count;
  logic lookup_enable;
  logic [ROW_BITS-1:0] lookup_row;
  slot_t [3:0] lookup_slot;

  vxc_point_in u_point_in (
    .clk(clk),
    .rst_n(rst_n),
    .pt_tvalid(pt_tvalid),
    .pt_tready(pt_tready),
    .pt_tdata(pt_tdata),
    .pt_tlast(pt_tlast),
    .load_enable(load_enable),
    .tvalid_seen(tvalid_seen),
    .point_valid(point_valid),
    .point_ready(point_ready),
    .point(point),
    .point_index(point_index),
    .point_last(point_last)
  );

  vxc_hasher u_hasher (
    .clk(clk),
    .queue_clk(clk),
    .rst_n(rst_n),
    .shift(shift),
    .clear_start(clear_start),
    .clear_done(clear_done),
    .load_start(load_start),
    .in_valid(point_valid),
    .in_ready(point_ready),
    .in_point(point),
    .in_index(point_index),
    .in_last(point_last),
    .load_idle(load_idle),
    .store_valid(store_valid),
    .store_index(store_index),
    .store_word(store_word),
    .init_valid(init_valid),
    .init_index(init_index),
    .init_overflow(init_overflow),
    .overflow_count(overflow_count),
    .lookup_enable(lookup_enable),
    .lookup_row(lookup_row),
    .lookup_slot(lookup_slot)
  );

  // reference table, written from the specification
  slot_t table_model [1024];
  int model_overflows;

  function automatic logic [12:0] model_axis(logic signed [15:0] coord, int voxel_shift);
    int value;
    value = int'(coord) >>> voxel_shift;
    return value[12:0];
  endfunction

  function automatic logic [38:0] model_key(point_t value, int voxel_shift);
    return {model_axis(value.z, voxel_shift), model_axis(value.y, voxel_shift), model_axis(value.x, voxel_shift)};
  endfunction

  function automatic logic [8:0] model_window(logic [38:0] key);
    return key[8:0] ^ key[17:9] ^ key[26:18] ^ key[35:27] ^ {6'd0, key[38:36]};
  endfunction

  // home slot: row in bits 9:2, first pair in bit 1, first bank of each pair in bit 0
  function automatic int model_home(logic [38:0] key);
    return int'({model_window(key), ^key});
  endfunction

  function automatic int model_slot(int home, int step, int position);
    int row;
    int pair;
    int bank;
    row = ((home >> 2) + (step >> 1)) % 256;
    pair = ((home >> 1) & 1) ^ (step & 1);
    bank = 2 * pair + ((home & 1) ^ position);
    return row * 4 + bank;
  endfunction

  function automatic void model_clear();
    foreach (table_model[s]) table_model[s] = '0;
    model_overflows = 0;
  endfunction

  // sequential insert; returns the probe step that resolved, 4 for an overflow
  function automatic int model_insert(point_t value, int index, int voxel_shift,
                                      output point_word_t word, output logic overflowed);
    logic [38:0] key;
    int home;
    key = model_key(value, voxel_shift);
    home = model_home(key);
    word = '0;
    word.point = value;
    overflowed = 1'b0;
    for (int step = 0; step < 4; step++) begin
      for (int position = 0; position < 2; position++) begin
        int s;
        s = model_slot(home, step, position);
        if (table_model[s].valid && table_model[s].key == key) begin
          word.next = table_model[s].head;
          word.last = 1'b0;
          table_model[s].head = INDEX_BITS'(index);
          table_model[s].count = table_model[s].count + 1'b1;
          return step;
        end
        if (!table_model[s].valid) begin
          word.next = '0;
          word.last = 1'b1;
          table_model[s].valid = 1'b1;
          table_model[s].key = key;
          table_model[s].head = INDEX_BITS'(index);
          table_model[s].count = COUNT_BITS'(1);
          table_model[s].spare = 1'b0;
          return step;
        end
      end
    end
    word.next = '0;
    word.last = 1'b1;
    overflowed = 1'b1;
    model_overflows++;
    return 4;
  endfunction

  // tile under test
  point_t tile_point [MAX_POINTS];
  point_word_t expect_word [MAX_POINTS];
  logic expect_overflow [MAX_POINTS];
  int expect_step [MAX_POINTS];
  int idle_before [MAX_POINTS];
  int tile_count;
  bit tile_has_last;
  int tile_shift;
  int gap_mode;
  int gap_spacing;
  int gap_percent;
  int later_steps;

  int errors = 0;
  int cycle = 0;
  int tiles_run = 0;
  int points_run = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d tile %0d: %s", cycle, tiles_run, message);
    end
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // port checks
  logic tvalid_previous = 1'b0;
  logic reset_done = 1'b0;
  int accepted;
  int first_accept_cycle;
  int last_accept_cycle;
  bit tile_accepting;
  int point_seen_cycle [MAX_POINTS];
  int store_cycle [MAX_POINTS];
  logic [INDEX_BITS-1:0] store_next [MAX_POINTS];
  logic [COUNT_BITS-1:0] store_count [MAX_POINTS];
  int stores_seen;
  int inits_seen;
  int first_push_cycle;

  always @(posedge clk) begin
    tvalid_previous <= pt_tvalid;
    reset_done <= rst_n;
    if (reset_done && tvalid_seen !== tvalid_previous) fail("tvalid_seen does not follow pt_tvalid");

    if (pt_tvalid && pt_tready) begin
      if (!tile_accepting) begin
        fail("point accepted outside the tile");
      end else begin
        if (accepted == 0) first_accept_cycle = cycle;
        last_accept_cycle = cycle;
        accepted++;
        if (accepted == tile_count) tile_accepting = 1'b0;
      end
    end

    if (point_valid && point_ready && first_push_cycle < 0) first_push_cycle = cycle;

    if (point_valid && point_index < INDEX_BITS'(tile_count) && point_seen_cycle[point_index] < 0) begin
      point_seen_cycle[point_index] = cycle;
      if (point_last !== (int'(point_index) == tile_count - 1)) begin
        fail($sformatf("point %0d last flag %0b", point_index, point_last));
      end
      if (point !== tile_point[point_index]) fail($sformatf("point %0d coordinates", point_index));
    end

    if (reset_done && store_valid) begin
      if (int'(store_index) != stores_seen) begin
        fail($sformatf("store index %0d, expected %0d", store_index, stores_seen));
      end else if (store_word !== expect_word[stores_seen]) begin
        fail($sformatf("store word of point %0d is %h, expected %h", store_index, store_word,
                       expect_word[stores_seen]));
      end
      if (stores_seen < MAX_POINTS) begin
        store_cycle[stores_seen] = cycle;
        store_next[stores_seen] = store_word.next;
        store_count[stores_seen] = u_hasher.commit_count;
      end
      stores_seen++;
    end

    if (reset_done && init_valid) begin
      if (int'(init_index) != inits_seen) begin
        fail($sformatf("init index %0d, expected %0d", init_index, inits_seen));
      end else if (init_overflow !== expect_overflow[inits_seen]) begin
        fail($sformatf("init overflow of point %0d is %0b", init_index, init_overflow));
      end
      inits_seen++;
    end
  end

  // internal events
  localparam int QUEUE_ENTRIES = 8;

  int pair_drains [2];
  int merge_drains;
  int merge_drain_point;
  int merge_drain_cycle;
  int merge_drain_entry;
  int full_retries;
  int queue_peak = 0;
  int queue_full_cycles = 0;
  logic [QUEUE_ENTRIES-1:0] entries_taken = '0;
  int pending_writes = 0;
  int point_retries [MAX_POINTS];
  bit point_forwarded [MAX_POINTS];
  logic [QUEUE_ENTRIES-1:0] point_drained [MAX_POINTS];
  logic [QUEUE_ENTRIES-1:0] point_hits [MAX_POINTS];
  int point_select_cycle [MAX_POINTS];
  int point_entry [MAX_POINTS];
  bit select_seen = 1'b0;
  bit select_retry;
  bit select_forward;
  logic [QUEUE_ENTRIES-1:0] select_drained;
  logic [QUEUE_ENTRIES-1:0] select_hits;
  logic [QUEUE_ENTRIES-1:0] issue_drained = '0;
  int select_cycle;
  bit forward_watch = 1'b0;

  function automatic logic [QUEUE_ENTRIES-1:0] valid_entries();
    logic [QUEUE_ENTRIES-1:0] mask;
    for (int e = 0; e < QUEUE_ENTRIES; e++) mask[e] = u_hasher.queue_valid[e];
    return mask;
  endfunction

  task automatic clear_events();
    pair_drains = '{0, 0};
    merge_drains = 0;
    merge_drain_point = -1;
    merge_drain_cycle = -1;
    merge_drain_entry = -1;
    full_retries = 0;
    for (int i = 0; i < MAX_POINTS; i++) begin
      point_retries[i] = 0;
      point_forwarded[i] = 1'b0;
      point_drained[i] = '0;
      point_hits[i] = '0;
      point_select_cycle[i] = -1;
      point_entry[i] = -1;
    end
  endtask

  // slot writes into the queue
  task automatic check_queue();
    logic [QUEUE_ENTRIES-1:0] valid;
    logic [QUEUE_ENTRIES-1:0] same;
    logic [QUEUE_ENTRIES-1:0] take;
    int used;
    valid = valid_entries();
    same = u_hasher.queue_same;
    take = u_hasher.queue_take;
    used = int'(u_hasher.queue_used);

    if (used > QUEUE_ENTRIES) fail($sformatf("%0d queue entries valid", used));
    if (used != pending_writes) begin
      fail($sformatf("%0d queue entries valid, %0d slot writes queued and not drained", used, pending_writes));
      pending_writes = used;
    end
    if (used > queue_peak) queue_peak = used;
    if (used == QUEUE_ENTRIES) queue_full_cycles++;
    if (u_hasher.retry && used == QUEUE_ENTRIES) full_retries++;
    entries_taken |= take;

    for (int e = 0; e < QUEUE_ENTRIES; e++) begin
      for (int f = e + 1; f < QUEUE_ENTRIES; f++) begin
        if (valid[e] && valid[f] && u_hasher.queue_row[e] == u_hasher.queue_row[f]
            && u_hasher.queue_bank[e] == u_hasher.queue_bank[f]) begin
          fail($sformatf("queue entries %0d and %0d hold row %0d bank %0d", e, f, u_hasher.queue_row[e],
                         u_hasher.queue_bank[e]));
        end
      end
    end

    if (!u_hasher.commit_insert) begin
      if (take != '0) fail($sformatf("queue entries %b taken without a slot write", take));
    end else if (same == '0) begin
      if (valid == '1) begin
        fail($sformatf("slot write of point %0d lost, all %0d queue entries valid", u_hasher.commit_index,
                       QUEUE_ENTRIES));
      end else if ($countones(take) != 1 || (take & valid) != '0) begin
        fail($sformatf("slot write of point %0d took entries %b, valid %b", u_hasher.commit_index, take, valid));
      end
    end else if (take != same) begin
      fail($sformatf("merge of point %0d took entries %b, its slot is in entry %b", u_hasher.commit_index, take, same));
    end

    // A merge into an entry that drains in the same cycle keeps that entry valid.
    if (u_hasher.clear_start || u_hasher.clear_active) begin
      pending_writes = 0;
    end else begin
      pending_writes += int'(u_hasher.commit_insert && same == '0);
      pending_writes -= $countones(u_hasher.drained & ~take);
    end
  endtask

  // commit_index names the point that was in the select stage one cycle earlier
  always @(posedge clk) begin
    if (!rst_n) begin
      select_seen = 1'b0;
      pending_writes = 0;
      issue_drained = '0;
    end else begin
      if (select_seen) begin
        int index;
        index = int'(u_hasher.commit_index);
        point_drained[index] |= select_drained;
        if (select_retry) begin
          point_retries[index]++;
        end else begin
          point_forwarded[index] = select_forward;
          point_hits[index] = select_hits;
          point_select_cycle[index] = select_cycle;
        end
      end

      // A point in the select stage issued in the cycle before, and its read took place in that cycle.
      select_seen = u_hasher.select_valid;
      select_retry = u_hasher.retry;
      select_forward = u_hasher.forward;
      select_drained = u_hasher.select_valid ? issue_drained : '0;
      select_hits = u_hasher.select_queue_hit;
      select_cycle = cycle;
      issue_drained = u_hasher.issue ? u_hasher.drained : '0;

      if (forward_watch) begin
        if (u_hasher.forward) fail("forward before the first point after the clear");
        if (u_hasher.select_valid) forward_watch = 1'b0;
      end

      for (int p = 0; p < 2; p++) begin
        if (u_hasher.drain_fire[2 * p] && u_hasher.drain_fire[2 * p + 1] && u_hasher.issue_read
            && u_hasher.issue_pair != 1'(p)) begin
          pair_drains[p]++;
        end
      end
      for (int e = 0; e < QUEUE_ENTRIES; e++) begin
        if (u_hasher.commit_insert && u_hasher.queue_take[e]) point_entry[u_hasher.commit_index] = e;
        if (u_hasher.queue_take[e] && u_hasher.drained[e]) begin
          merge_drains++;
          merge_drain_point = int'(u_hasher.commit_index);
          merge_drain_cycle = cycle;
          merge_drain_entry = e;
        end
      end
      check_queue();
    end
  end

  // the bench drives on the falling edge; the monitor samples on the rising edge
  task automatic tick();
    @(negedge clk);
  endtask

  // A drive can be cut short by a core reset once all queue entries are valid (case e).
  bit reset_on_full_queue = 1'b0;
  bit drive_cut = 1'b0;

  task automatic drive_wait();
    tick();
    if (reset_on_full_queue && u_hasher.queue_used == QUEUE_ENTRIES) drive_cut = 1'b1;
  endtask

  // source with gaps: mode 0 none, 1 fixed spacing, 2 random, 3 idle cycles given per point
  task automatic drive_tile();
    drive_cut = 1'b0;
    for (int i = 0; i < tile_count && !drive_cut; i++) begin
      int idle;
      idle = 0;
      if (gap_mode == 1 && i > 0) idle = gap_spacing - 1;
      if (gap_mode == 2 && ($urandom % 100) < gap_percent) idle = 1 + $urandom % 4;
      if (gap_mode == 3) idle = idle_before[i];
      if (idle > 0) begin
        pt_tvalid = 1'b0;
        pt_tdata = {$urandom, $urandom};
        pt_tlast = 1'b0;
        repeat (idle) if (!drive_cut) drive_wait();
      end
      pt_tvalid = 1'b1;
      pt_tdata = {16'($urandom), tile_point[i]};
      pt_tlast = tile_has_last && (i == tile_count - 1);
      while (!pt_tready && !drive_cut) drive_wait();
      if (!drive_cut) drive_wait();
    end
    if (!drive_cut) begin
      pt_tvalid = 1'b0;
      pt_tlast = 1'b0;
    end
  endtask

  task automatic clear_table();
    clear_start = 1'b1;
    tick();
    clear_start = 1'b0;
    for (int c = 0; c < CLEAR_CYCLES; c++) begin
      if (clear_done) fail("clear_done high during the clear");
      tick();
    end
    if (!clear_done) fail("clear_done low after the clear");
    model_clear();
  endtask

  // read every row as the scheduler does and compare with the model
  task automatic check_table();
    lookup_enable = 1'b1;
    lookup_row = '0;
    tick();
    for (int r = 0; r < 256; r++) begin
      for (int b = 0; b < 4; b++) begin
        if (lookup_slot[b] !== table_model[r * 4 + b]) begin
          fail($sformatf("slot %0d is %h, expected %h", r * 4 + b, lookup_slot[b], table_model[r * 4 + b]));
        end
      end
      lookup_enable = (r < 255);
      lookup_row = ROW_BITS'(r + 1);
      tick();
    end
  endtask

  // model the tile and arm the port checks
  task automatic prepare_tile();
    logic overflowed;
    // a point in the voxel of the point before it takes no probe, so its steps are not counted
    later_steps = 0;
    for (int i = 0; i < tile_count; i++) begin
      expect_step[i] = model_insert(tile_point[i], i, tile_shift, expect_word[i], overflowed);
      expect_overflow[i] = overflowed;
      if (i == 0 || model_key(tile_point[i], tile_shift) != model_key(tile_point[i - 1], tile_shift)) begin
        later_steps += (expect_step[i] > 3) ? 3 : expect_step[i];
      end
      point_seen_cycle[i] = -1;
    end
    shift = SHIFT_BITS'(tile_shift);
    accepted = 0;
    stores_seen = 0;
    inits_seen = 0;
    first_push_cycle = -1;
    tile_accepting = 1'b1;
    clear_events();
  endtask

  // drain the pipeline, check the results and the table, clear
  task automatic finish_tile(string name, output real rate);
    int steps_over;

    // no point is taken after the last one until load_enable falls
    for (int c = 0; c < 4000 && !(load_idle && stores_seen >= tile_count); c++) begin
      if (pt_tready) fail("pt_tready high after the last point");
      tick();
    end
    repeat (3) begin
      if (pt_tready) fail("pt_tready high after the last point");
      tick();
    end
    if (!load_idle) fail("load_idle low after the tile");
    if (stores_seen != tile_count) fail($sformatf("%0d stores for %0d points", stores_seen, tile_count));
    if (inits_seen != tile_count) fail($sformatf("%0d init entries for %0d points", inits_seen, tile_count));
    if (int'(overflow_count) != model_overflows) begin
      fail($sformatf("overflow count %0d, expected %0d", overflow_count, model_overflows));
    end
    load_enable = 1'b0;
    tick();

    check_table();
    if (int'(overflow_count) != model_overflows) fail("overflow count not held after the tile");

    rate = real'(tile_count) / real'(last_accept_cycle - first_accept_cycle + 1);
    steps_over = 0;
    for (int i = 0; i < tile_count; i++) begin
      if (expect_step[i] > 0) steps_over++;
    end
    if (name != "") begin
      $display("tile %-32s points %4d  overflow %4d  later-step points %4d  later steps %4d  points per cycle %0.3f",
               name, tile_count, model_overflows, steps_over, later_steps, rate);
    end
    tiles_run++;
    points_run += tile_count;
    clear_table();
  endtask

  task automatic start_load();
    load_start = 1'b1;
    tick();
    load_start = 1'b0;
    load_enable = 1'b1;
  endtask

  task automatic run_tile(string name, output real rate);
    prepare_tile();
    start_load();
    drive_tile();
    finish_tile(name, rate);
  endtask

  task automatic require_rate(string name, real rate, real bar);
    if (rate < bar) fail($sformatf("load rate of %s is %0.4f, below %0.4f", name, rate, bar));
  endtask

  // point generation
  function automatic point_t point_in_voxel(logic [38:0] key, int voxel_shift);
    point_t value;
    int offset_mask;
    offset_mask = (1 << voxel_shift) - 1;
    value.x = 16'((int'($signed(key[12:0])) << voxel_shift) + ($urandom & offset_mask));
    value.y = 16'((int'($signed(key[25:13])) << voxel_shift) + ($urandom & offset_mask));
    value.z = 16'((int'($signed(key[38:26])) << voxel_shift) + ($urandom & offset_mask));
    return value;
  endfunction

  // A shift-3 key with the given 9-bit window. Its first bank is the parity of the window, because the
  // window folds every key bit once.
  function automatic logic [38:0] key_with_window(int window, int salt);
    logic [38:0] key;
    key[38:13] = 26'(salt * 40503 + 17);
    key[8:0] = '0;
    key[8:0] = 9'(window) ^ model_window(key);
    return key;
  endfunction

  // the first window at or after a row whose home has the given pair and first bank
  function automatic int window_at(int row, int pair, int first);
    for (int r = row; r < row + 4; r++) begin
      logic [8:0] window;
      window = {8'(r), 1'(pair)};
      if (int'(^window) == first) return int'(window);
    end
    return 0;
  endfunction

  function automatic logic [38:0] random_key(int voxel_shift);
    int span;
    logic [38:0] key;
    span = 1 << (15 - voxel_shift);
    key[12:0] = 13'(int'($urandom % (2 * span)) - span);
    key[25:13] = 13'(int'($urandom % (2 * span)) - span);
    key[38:26] = 13'(int'($urandom % (2 * span)) - span);
    return key;
  endfunction

  logic [38:0] pattern_key [8];

  task automatic directed_pattern(string name, string pattern, int spacing);
    real rate;
    int errors_before;
    errors_before = errors;
    tile_shift = 3;
    tile_count = pattern.len();
    tile_has_last = 1'b1;
    gap_mode = 1;
    gap_spacing = spacing;
    for (int i = 0; i < tile_count; i++) begin
      tile_point[i] = point_in_voxel(pattern_key[pattern[i] - "A"], tile_shift);
    end
    run_tile("", rate);
    if (errors > errors_before) $display("  failing case: %s at spacing %0d", name, spacing);
  endtask

  // one point per letter, with idle cycles before chosen points
  task automatic steered_tile(string pattern, int position_a, int idle_a, int position_b, int idle_b);
    real rate;
    tile_shift = 3;
    tile_count = pattern.len();
    tile_has_last = 1'b1;
    gap_mode = 3;
    for (int i = 0; i < tile_count; i++) begin
      tile_point[i] = point_in_voxel(pattern_key[pattern[i] - "A"], tile_shift);
      idle_before[i] = 0;
    end
    idle_before[position_a] += idle_a;
    idle_before[position_b] += idle_b;
    prepare_tile();
    start_load();
    drive_tile();
    finish_tile("", rate);
  endtask

  logic [38:0] key_pool [2048];

  task automatic fill_from_pool(int pool_size, int run_percent);
    for (int i = 0; i < tile_count; i++) begin
      if (i > 0 && ($urandom % 100) < run_percent) begin
        tile_point[i] = point_in_voxel(model_key(tile_point[i - 1], tile_shift), tile_shift);
      end else begin
        tile_point[i] = point_in_voxel(key_pool[$urandom % pool_size], tile_shift);
      end
    end
  endtask

  // New voxels in distinct rows that all allocate in bank 0. Every probe reads pair 0 and holds off the
  // bank-0 drain, so the queue fills to all eight entries.
  task automatic fill_bank0_flood(int first, int count, int salt);
    for (int i = 0; i < count; i++) begin
      tile_point[first + i] = point_in_voxel(key_with_window(window_at(4 * i, 0, 0), salt + i), 3);
    end
  endtask

  // directed case a: both banks of one pair drain in one cycle, beside a probe of the other pair
  task automatic case_pair_drains();
    int hits [2];
    int errors_before;
    errors_before = errors;
    hits = '{0, 0};
    for (int p = 0; p < 2; p++) begin
      pattern_key[0] = key_with_window(window_at(10, 1 - p, 0), 1);
      pattern_key[1] = key_with_window(window_at(20, 1 - p, 1), 2);
      pattern_key[2] = key_with_window(window_at(30, 1 - p, 0), 3);
      pattern_key[3] = key_with_window(window_at(40, 1 - p, 1), 4);
      pattern_key[4] = key_with_window(window_at(50, p, 0), 5);
      pattern_key[5] = key_with_window(window_at(60, p, 1), 6);
      for (int idle = 0; idle < 3; idle++) begin
        steered_tile("ABCDEF", 4, idle, 5, 0);
        hits[1 - p] += pair_drains[1 - p];
      end
    end
    if (hits[0] == 0 || hits[1] == 0) begin
      fail($sformatf("pair drains beside a probe: %0d in pair 0, %0d in pair 1", hits[0], hits[1]));
    end
    $display("case a: two drains into one pair beside a probe, %0d cycles in pair 0, %0d in pair 1: %s",
             hits[0], hits[1], (errors == errors_before) ? "pass" : "FAIL");
  endtask

  // Step 0 of K is full (A, B), so L takes K's slot in the other pair and leaves entry E. The letters
  // after L are steered so that E drains in the cycle of a later read.
  task automatic keys_step_one();
    int home_window;
    home_window = window_at(70, 0, 0);
    pattern_key[0] = key_with_window(home_window, 11);
    pattern_key[1] = key_with_window(home_window, 12);
    pattern_key[2] = key_with_window(home_window, 13);
    pattern_key[3] = key_with_window(window_at(90, 0, 1), 14);
    pattern_key[4] = key_with_window(window_at(110, 1, 0), 15);
    pattern_key[5] = key_with_window(window_at(130, 0, 1), 16);
  endtask

  // directed case b: P reads while the entry holding its key drains into the other pair
  task automatic case_drain_forward();
    int hits;
    int errors_before;
    int entry;
    errors_before = errors;
    hits = 0;
    keys_step_one();
    for (int idle = 0; idle < 4; idle++) begin
      steered_tile("ABCDFC", 5, idle, 5, 0);
      if (point_retries[2] != 1) fail($sformatf("first point of K retried %0d times", point_retries[2]));
      entry = point_entry[2];
      if (entry >= 0 && point_drained[5][entry]) begin
        hits++;
        if (!point_forwarded[5] || point_retries[5] != 0) begin
          fail($sformatf("P retried %0d times, not forwarded from entry %0d that drained in its read cycle",
                         point_retries[5], entry));
        end else if (point_hits[5] != QUEUE_ENTRIES'(1) << entry) begin
          fail($sformatf("P forwarded from entries %b, its key is in entry %0d", point_hits[5], entry));
        end
      end
      if (store_next[5] !== INDEX_BITS'(2)) fail($sformatf("P links to %0d", store_next[5]));
      if (store_count[5] !== COUNT_BITS'(2)) fail($sformatf("P gives count %0d, expected 2", store_count[5]));
    end
    if (hits == 0) fail("the entry of K never drained in the cycle of P's read");
    $display("case b: forward from an entry draining in the read cycle, %0d of 4 timings: %s",
             hits, (errors == errors_before) ? "pass" : "FAIL");
  endtask

  // directed case c: M merges into E as E drains, then P of the same key reads
  task automatic case_merge_drain();
    int hits;
    int errors_before;
    int index_m;
    int index_p;
    errors_before = errors;
    hits = 0;
    keys_step_one();
    index_m = 4;
    index_p = 6;
    for (int idle_m = 0; idle_m < 3; idle_m++) begin
      for (int idle_p = 0; idle_p < 3; idle_p++) begin
        steered_tile("ABCDCEC", index_m, idle_m, index_p, idle_p);
        if (merge_drains > 0 && merge_drain_point == index_m && merge_drain_entry == point_entry[2]
            && point_select_cycle[index_p] == merge_drain_cycle + 1) begin
          hits++;
          if (!point_forwarded[index_p] || point_retries[index_p] != 0) begin
            fail("P was not forwarded after the merge");
          end else if (point_hits[index_p] != QUEUE_ENTRIES'(1) << merge_drain_entry) begin
            fail($sformatf("P forwarded from entries %b, M merged into entry %0d", point_hits[index_p], merge_drain_entry));
          end
          if (store_next[index_p] !== INDEX_BITS'(index_m)) begin
            fail($sformatf("P links to %0d, expected M (%0d)", store_next[index_p], index_m));
          end
          if (store_count[index_p] !== store_count[index_m] + 1'b1 || store_count[index_p] !== COUNT_BITS'(3)) begin
            fail($sformatf("P gives count %0d after M's %0d, expected 3", store_count[index_p], store_count[index_m]));
          end
          if (expect_word[index_p].next != INDEX_BITS'(index_m)) fail("the model does not link P to M");
        end
      end
    end
    if (hits == 0) fail("M never merged into a draining entry with P reading in that cycle");
    $display("case c: merge into a draining entry, then P of that key, %0d of 9 timings: %s",
             hits, (errors == errors_before) ? "pass" : "FAIL");
  endtask

  // directed case d: all queue entries valid when a point finds its step 0 taken
  task automatic case_full_queue_retry();
    int hits [2];
    int errors_before;
    int home_window;
    real rate;
    errors_before = errors;
    hits = '{0, 0};
    home_window = window_at(200, 0, 0);
    for (int variant = 0; variant < 2; variant++) begin
      for (int position = 4; position < 12; position++) begin
        int prefix;
        int index_k;
        tile_shift = 3;
        tile_has_last = 1'b1;
        gap_mode = 3;
        tile_count = 0;

        // row r pair 0 full, pair 1 half or fully taken, the first slot of row r + 1 claimed in the flood
        tile_point[tile_count++] = point_in_voxel(key_with_window(home_window | 1, 21), 3);
        if (variant == 1) tile_point[tile_count++] = point_in_voxel(key_with_window(home_window | 1, 22), 3);
        tile_point[tile_count++] = point_in_voxel(key_with_window(home_window, 23), 3);
        tile_point[tile_count++] = point_in_voxel(key_with_window(home_window, 24), 3);
        prefix = tile_count;
        for (int i = 0; i < prefix; i++) idle_before[i] = 0;
        idle_before[prefix - 2] = 12;
        fill_bank0_flood(prefix, 24, 300);
        index_k = prefix + position;
        tile_point[index_k] = point_in_voxel(key_with_window(home_window, 25), 3);
        tile_point[index_k - 2] = point_in_voxel(key_with_window(home_window + 2, 26), 3);
        tile_count += 24;
        for (int i = prefix; i < tile_count; i++) idle_before[i] = 0;

        prepare_tile();
        start_load();
        drive_tile();
        finish_tile("", rate);
        if (expect_step[index_k] != variant + 1) fail($sformatf("K resolves at step %0d in the model", expect_step[index_k]));
        if (full_retries > 0) hits[variant]++;
      end
    end
    if (hits[0] == 0 || hits[1] == 0) fail($sformatf("no retry with all %0d queue entries valid", QUEUE_ENTRIES));
    $display("case d: later probe step with all %0d queue entries valid, %0d and %0d of 8 positions: %s",
             QUEUE_ENTRIES, hits[0], hits[1], (errors == errors_before) ? "pass" : "FAIL");
  endtask

  // directed case e: core reset with all queue entries valid, then the clear and the first access after it
  task automatic case_reset_full_queue();
    int errors_before;
    int clear_end_cycle;
    real rate;
    errors_before = errors;

    tile_shift = 3;
    tile_has_last = 1'b1;
    gap_mode = 0;
    tile_count = 64;
    fill_bank0_flood(0, tile_count, 500);
    prepare_tile();
    start_load();
    reset_on_full_queue = 1'b1;
    drive_tile();
    reset_on_full_queue = 1'b0;
    if (!drive_cut) fail($sformatf("the queue never held %0d valid entries before the reset", QUEUE_ENTRIES));

    // reset at the minimum length, pt_tvalid held high
    rst_n = 1'b0;
    repeat (4) begin
      tick();
      if (pt_tready) fail("pt_tready high in reset");
      for (int b = 0; b < 4; b++) begin
        if (u_hasher.bank_write[b]) fail($sformatf("bank %0d written in reset", b));
      end
      if (u_hasher.select_queue_hit != '0 || u_hasher.select_open_hit) begin
        fail($sformatf("forward hits %b and %0b in reset", u_hasher.select_queue_hit, u_hasher.select_open_hit));
      end
    end

    // select_open_hit can rise on stale keys once the reset ends, so the forward itself is watched
    rst_n = 1'b1;
    forward_watch = 1'b1;
    pt_tvalid = 1'b0;
    pt_tlast = 1'b0;
    load_enable = 1'b0;
    tile_accepting = 1'b0;
    repeat (2) tick();
    if (u_hasher.queue_used != 0) fail($sformatf("%0d queue entries after the reset", u_hasher.queue_used));
    if (!load_idle) fail("load_idle low after the reset");
    if (clear_done) fail("clear_done high after the reset");

    // the next tile waits at the hasher's input through the clear
    model_clear();
    tile_count = 200;
    for (int k = 0; k < 40; k++) key_pool[k] = key_with_window(window_at(k, k & 1, (k >> 1) & 1), 600 + k);
    fill_from_pool(40, 30);
    prepare_tile();
    start_load();
    clear_start = 1'b1;
    tick();
    clear_start = 1'b0;
    fork
      drive_tile();
      begin
        while (!clear_done) begin
          if (point_ready) fail("hasher ready during the clear");
          if (store_valid) fail("store during the clear");
          tick();
        end
        clear_end_cycle = cycle;
      end
    join
    if (first_push_cycle != clear_end_cycle) begin
      fail($sformatf("first point taken in cycle %0d, the clear ended in cycle %0d", first_push_cycle, clear_end_cycle));
    end
    finish_tile("", rate);
    if (forward_watch) fail("no point reached the select stage after the clear");
    forward_watch = 1'b0;
    $display("case e: core reset with all %0d queue entries valid, clear, first access: %s",
             QUEUE_ENTRIES, (errors == errors_before) ? "pass" : "FAIL");
  endtask

  real rate_random;
  real rate_new_home;
  real rate_new_random;
  real rate_one_bank;
  real rate_runs;
  real rate_ignored;
  real random_key_bound;
  int random_key_steps;
  int runs_steps;
  int latency_max;
  int random_tiles;
  int tile_kinds [3];

  initial begin
    if (!$value$plusargs("tiles=%d", random_tiles)) random_tiles = 500;

    rst_n = 1'b0;
    pt_tvalid = 1'b0;
    pt_tdata = '0;
    pt_tlast = 1'b0;
    load_enable = 1'b0;
    shift = 4'd8;
    clear_start = 1'b0;
    load_start = 1'b0;
    lookup_enable = 1'b0;
    lookup_row = '0;
    tile_count = 0;
    repeat (4) tick();
    rst_n = 1'b1;
    repeat (3) begin
      tick();
      if (clear_done) fail("clear_done high before the first clear");
      if (pt_tready) fail("pt_tready high without load_enable");
    end
    clear_table();

    // same and different voxels at spacings of 1 to 4 cycles
    pattern_key[0] = key_with_window(100, 1);
    pattern_key[1] = key_with_window(200, 2);
    pattern_key[2] = key_with_window(100, 3);
    pattern_key[3] = key_with_window(101, 4);
    for (int spacing = 1; spacing <= 4; spacing++) begin
      directed_pattern("A A A", "AAA", spacing);
      directed_pattern("A B A", "ABA", spacing);
      directed_pattern("A B B A", "ABBA", spacing);
      directed_pattern("two new voxels in one row and pair", "AC", spacing);
      directed_pattern("two new voxels in one row", "AD", spacing);
      directed_pattern("three voxels of one row", "ACDACD", spacing);
    end

    // the older point needs step 1 and the younger one's first slot is the one it must take
    pattern_key[0] = key_with_window(60, 5);
    pattern_key[1] = key_with_window(60, 6);
    pattern_key[2] = key_with_window(60, 7);
    pattern_key[3] = key_with_window(61, 8);
    pattern_key[4] = key_with_window(61, 9);
    for (int spacing = 1; spacing <= 4; spacing++) begin
      directed_pattern("second step against a younger voxel", "ABCDCDAB", spacing);
      directed_pattern("second step against a younger run", "ABCDDDCE", spacing);
    end

    // full probe window: eight keys of one window, then overflow
    for (int k = 0; k < 8; k++) pattern_key[k] = key_with_window(300, 20 + k);
    for (int spacing = 1; spacing <= 4; spacing++) begin
      directed_pattern("full probe window", "ABCDEFGH", spacing);
    end
    tile_shift = 3;
    tile_has_last = 1'b1;
    gap_mode = 2;
    gap_percent = 30;
    tile_count = 0;
    for (int k = 0; k < 8; k++) tile_point[tile_count++] = point_in_voxel(pattern_key[k], 3);
    for (int k = 0; k < 4; k++) begin
      tile_point[tile_count++] = point_in_voxel(key_with_window(300, 40 + k), 3);
      tile_point[tile_count++] = point_in_voxel(pattern_key[7 - k], 3);
      tile_point[tile_count++] = point_in_voxel(key_with_window(300, 40 + k), 3);
      tile_point[tile_count++] = point_in_voxel(key_with_window(301, 50 + k), 3);
      tile_point[tile_count++] = point_in_voxel(key_with_window(302, 50 + k), 3);
    end
    run_tile("overflow of a full window", rate_ignored);
    if (model_overflows != 0) fail("the model table was not cleared");

    // a single point, then every point alone through the pipeline
    tile_shift = 3;
    tile_count = 1;
    tile_has_last = 1'b1;
    gap_mode = 0;
    tile_point[0] = point_in_voxel(key_with_window(7, 1), 3);
    run_tile("single point", rate_ignored);
    tile_count = 64;
    gap_mode = 1;
    gap_spacing = 8;
    for (int i = 0; i < tile_count; i++) tile_point[i] = point_in_voxel(key_with_window(i * 8, 60 + i), 3);
    run_tile("isolated points", rate_ignored);
    latency_max = 0;
    for (int i = 0; i < tile_count; i++) begin
      if (store_cycle[i] - point_seen_cycle[i] > latency_max) latency_max = store_cycle[i] - point_seen_cycle[i];
    end
    if (latency_max > 5) fail($sformatf("lookup latency %0d cycles", latency_max));

    // queue and bank schedule
    case_pair_drains();
    case_drain_forward();
    case_merge_drain();
    case_full_queue_retry();
    case_reset_full_queue();

    // load rate tiles, the source never idle
    gap_mode = 0;
    tile_has_last = 1'b0;
    tile_count = MAX_POINTS;
    tile_shift = 8;
    for (int i = 0; i < tile_count; i++) begin
      tile_point[i].x = 16'(int'($urandom % 2048) - 1024);
      tile_point[i].y = 16'(int'($urandom % 2048) - 1024);
      tile_point[i].z = 16'(int'($urandom % 1024) - 512);
    end
    run_tile("(a) random points", rate_random);
    require_rate("random points", rate_random, 0.95);

    tile_shift = 3;
    tile_has_last = 1'b1;
    tile_count = 512;
    begin
      logic [38:0] window_keys [512];
      for (int w = 0; w < 512; w++) window_keys[w] = key_with_window(w, 100 + w);
      window_keys.shuffle();
      for (int i = 0; i < tile_count; i++) tile_point[i] = point_in_voxel(window_keys[i], 3);
    end
    run_tile("(b) new voxel, distinct homes", rate_new_home);
    require_rate("new voxels with distinct homes", rate_new_home, 0.95);

    tile_shift = 6;
    tile_count = 512;
    for (int i = 0; i < tile_count; i++) begin
      logic fresh;
      do begin
        key_pool[i] = random_key(tile_shift);
        fresh = 1'b1;
        for (int k = 0; k < i; k++) if (key_pool[k] == key_pool[i]) fresh = 1'b0;
      end while (!fresh);
      tile_point[i] = point_in_voxel(key_pool[i], tile_shift);
    end
    run_tile("(b) new voxel, random keys", rate_new_random);
    random_key_steps = later_steps;
    random_key_bound = real'(tile_count) / real'(tile_count + 2 * later_steps);
    require_rate("new voxels with random keys", rate_new_random, 0.95 * random_key_bound);

    // every slot write lands in bank 0: pair 0, first bank 0, 128 rows visited in rounds
    tile_shift = 3;
    tile_has_last = 1'b0;
    tile_count = MAX_POINTS;
    begin
      int k;
      k = 0;
      for (int r = 0; r < 256; r++) begin
        if (^8'(r) == 1'b0) key_pool[k++] = key_with_window(2 * r, 700 + r);
      end
    end
    for (int i = 0; i < tile_count; i++) tile_point[i] = point_in_voxel(key_pool[(i * 37) % 128], 3);
    run_tile("(c) all writes in one bank", rate_one_bank);

    tile_shift = 5;
    for (int v = 0; v < 128; v++) begin
      logic [38:0] key;
      key = random_key(tile_shift);
      for (int p = 0; p < 16; p++) tile_point[v * 16 + p] = point_in_voxel(key, tile_shift);
    end
    run_tile("(d) runs of 16 in one voxel", rate_runs);
    runs_steps = later_steps;

    // A voxel that needs a later step costs its first point two cycles, so the runs tile is held to
    // 1.00 at two decimals and to the full bound that its later steps give.
    require_rate("runs of 16", rate_runs, 0.995);
    require_rate("runs of 16", rate_runs, real'(tile_count) / real'(tile_count + 2 * later_steps));

    // random tiles of mixed kinds with random gaps
    tile_kinds = '{0, 0, 0};
    for (int t = 0; t < random_tiles; t++) begin
      int pool_size;
      int kind;
      tile_shift = 3 + $urandom % 13;
      tile_count = 1 + $urandom % MAX_POINTS;
      if ($urandom % 8 == 0) tile_count = MAX_POINTS;
      tile_has_last = (tile_count < MAX_POINTS) || ($urandom % 2 == 0);
      pool_size = 1 + $urandom % (($urandom % 2 == 0) ? 64 : 1200);
      kind = $urandom % 4;
      case (kind)
        0, 1: begin
          for (int k = 0; k < pool_size; k++) key_pool[k] = random_key(tile_shift);
        end
        2: begin
          for (int k = 0; k < pool_size; k++) key_pool[k] = key_with_window(($urandom % 24) + 256, k);
          tile_shift = 3;
        end
        default: begin
          for (int k = 0; k < pool_size; k++) key_pool[k] = key_with_window(2 * ($urandom % 256), k);
          tile_shift = 3;
        end
      endcase
      tile_kinds[(kind == 0) ? 0 : kind - 1]++;
      fill_from_pool(pool_size, $urandom % 60);
      gap_mode = ($urandom % 4 == 0) ? 0 : 2;
      gap_percent = $urandom % 70;
      run_tile("", rate_ignored);
    end
    $display("random tiles: %0d of random keys, %0d of crowded windows, %0d of pair 0 only",
             tile_kinds[0], tile_kinds[1], tile_kinds[2]);

    $display("FIGURE load_rate_random %0.3f", rate_random);
    $display("FIGURE load_rate_new_voxel_distinct_homes %0.3f", rate_new_home);
    $display("FIGURE load_rate_new_voxel_random %0.3f", rate_new_random);
    $display("FIGURE load_rate_new_voxel_random_later_steps %0d", random_key_steps);
    $display("FIGURE load_rate_new_voxel_random_bound %0.3f", random_key_bound);
    $display("FIGURE load_rate_one_bank %0.3f", rate_one_bank);
    $display("listed: load_rate_one_bank is bound at 0.50 by two bank-0 accesses per point");
    $display("FIGURE load_rate_runs %0.3f", rate_runs);
    $display("FIGURE load_rate_runs_later_steps %0d", runs_steps);
    $display("FIGURE lookup_latency_cycles %0d", latency_max);
    $display("queue peak %0d entries, all %0d valid in %0d cycles, entries taken %b", queue_peak, QUEUE_ENTRIES,
             queue_full_cycles, entries_taken);
    if (queue_full_cycles == 0) fail($sformatf("the queue never held %0d valid entries", QUEUE_ENTRIES));
    if (entries_taken != '1) fail($sformatf("queue entries %b never taken", ~entries_taken));
    $display("%0d tiles, %0d points, %0d cycles", tiles_run, points_run, cycle);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("UNIT FAIL (time-out)");
    $finish;
  end

endmodule
