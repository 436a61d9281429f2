module scheduler_tb;
  import vxc_pkg::*;

  localparam int ROWS = 256;
  localparam int BANKS = 4;
  localparam int MAX_VOXELS = 1000;
  localparam int STORE_QUEUE = 4;
  localparam int TIMEOUT = 2000000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic tvalid_seen;
  logic point_valid;
  logic point_ready;
  logic [INDEX_BITS-1:0] point_index;
  logic point_last;
  logic config_fetch;
  logic config_valid;
  config_t config_word;
  phase_t phase;
  logic config_error;
  config_t applied_config;
  logic [SHIFT_BITS-1:0] applied_shift;
  logic [2*RADIUS_BITS-1:0] radius_sq;
  logic [MIN_SIZE_BITS-1:0] applied_min_size;
  logic load_enable;
  logic clear_start;
  logic load_start;
  logic resolve_start;
  logic [COUNT_BITS-1:0] tile_points;
  logic hasher_clock_enable;
  logic lane_clock_enable;
  logic union_clock_enable;
  logic queue_clock_enable;
  logic clear_done;
  logic load_idle;
  logic lookup_enable;
  logic [ROW_BITS-1:0] lookup_row;
  slot_t [3:0] lookup_slot;
  logic list_valid;
  logic list_ready;
  logic list_load;
  logic [INDEX_BITS-1:0] list_head;
  logic [COUNT_BITS-1:0] list_count;
  logic load_done;
  logic [INDEX_BITS-1:0] load_next;
  logic walks_idle;
  logic lanes_idle;
  logic pair_idle;
  logic resolve_done;
  logic label_idle;

  vxc_scheduler dut (.*);

  always #5 clk = ~clk;

  int errors = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // xorshift, so that every simulator draws the same tiles
  int unsigned random_state = 32'h2545f491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  // tile content
  int voxel_count;
  int total_points;
  key_t voxel_key [MAX_VOXELS];
  int voxel_size [MAX_VOXELS];
  int voxel_first [MAX_VOXELS];
  int voxel_row [MAX_VOXELS];
  int voxel_bank [MAX_VOXELS];
  int point_order [MAX_POINTS];
  int point_voxel [MAX_POINTS];
  int point_position [MAX_POINTS];
  slot_t table_slot [ROWS][BANKS];
  bit key_used [logic [KEY_BITS-1:0]];

  function automatic int list_point(int voxel, int position);
    return point_order[voxel_first[voxel] + position];
  endfunction

  // probe order: pair p then 1-p in the home row, the same in the next row, home bank first in each pair
  function automatic int probe_row(logic [SLOT_BITS-1:0] home, int step);
    return (int'(home[SLOT_BITS-1:2]) + step / 4) % ROWS;
  endfunction

  function automatic int probe_bank(logic [SLOT_BITS-1:0] home, int step);
    return 2 * ((int'(home[1]) + (step / 2)) % 2) + (int'(home[0]) + step) % 2;
  endfunction

  function automatic logic [ROW_BITS:0] window_of(logic [SLOT_BITS-1:0] home);
    return home[SLOT_BITS-1:1];
  endfunction

  function automatic bit add_voxel(key_t key, int size);
    logic [SLOT_BITS-1:0] home;
    int row;
    int bank;
    if (voxel_count >= MAX_VOXELS || total_points + size > MAX_POINTS || key_used.exists(key)) begin
      return 1'b0;
    end
    home = voxel_home(key);
    for (int step = 0; step < 8; step++) begin
      row = probe_row(home, step);
      bank = probe_bank(home, step);
      if (!table_slot[row][bank].valid) begin
        key_used[key] = 1'b1;
        table_slot[row][bank].valid = 1'b1;
        table_slot[row][bank].key = key;
        voxel_key[voxel_count] = key;
        voxel_size[voxel_count] = size;
        voxel_first[voxel_count] = total_points;
        voxel_row[voxel_count] = row;
        voxel_bank[voxel_count] = bank;
        voxel_count++;
        total_points += size;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // the table index of a key, or -1 when the probe ends without it
  int probe_length;

  function automatic int find_voxel(key_t key);
    logic [SLOT_BITS-1:0] home;
    slot_t slot;
    home = voxel_home(key);
    for (int step = 0; step < 8; step++) begin
      probe_length = step + 1;
      slot = table_slot[probe_row(home, step)][probe_bank(home, step)];
      if (!slot.valid) begin
        return -1;
      end
      if (slot.key == key) begin
        for (int voxel = 0; voxel < voxel_count; voxel++) begin
          if (voxel_key[voxel] == key) begin
            return voxel;
          end
        end
      end
    end
    return -1;
  endfunction

  function automatic key_t random_key();
    key_t key;
    key.x = AXIS_KEY_BITS'(random_word());
    key.y = AXIS_KEY_BITS'(random_word());
    key.z = AXIS_KEY_BITS'(random_word());
    return key;
  endfunction

  // bits 8:0 of the key enter home bits 9:1 directly and home bit 0 is the parity of those nine, so x can be
  // steered onto any home that voxel_home returns
  function automatic key_t key_with_home(logic [SLOT_BITS-1:0] home);
    key_t key;
    key = random_key();
    key.x[ROW_BITS:0] = key.x[ROW_BITS:0] ^ window_of(voxel_home(key)) ^ window_of(home);
    return key;
  endfunction

  function automatic key_t offset_key(key_t key, int dx, int dy, int dz);
    key_t result;
    result.x = key.x + AXIS_KEY_BITS'(dx);
    result.y = key.y + AXIS_KEY_BITS'(dy);
    result.z = key.z + AXIS_KEY_BITS'(dz);
    return result;
  endfunction

  // forward neighbors: offsets after (0,0,0) in tuple order
  int forward_dx [13];
  int forward_dy [13];
  int forward_dz [13];

  initial begin
    automatic int index = 0;
    automatic bit after_origin = 1'b0;
    for (int dx = -1; dx <= 1; dx++) begin
      for (int dy = -1; dy <= 1; dy++) begin
        for (int dz = -1; dz <= 1; dz++) begin
          if (after_origin) begin
            forward_dx[index] = dx;
            forward_dy[index] = dy;
            forward_dz[index] = dz;
            index++;
          end
          if (dx == 0 && dy == 0 && dz == 0) begin
            after_origin = 1'b1;
          end
        end
      end
    end
  end

  function automatic key_t forward_key(key_t key, int index);
    return offset_key(key, forward_dx[index], forward_dy[index], forward_dz[index]);
  endfunction

  function automatic void clear_tile();
    voxel_count = 0;
    total_points = 0;
    key_used.delete();
    for (int row = 0; row < ROWS; row++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        table_slot[row][bank] = '0;
      end
    end
  endfunction

  function automatic void add_random_voxels(int count, key_t base, int side, int max_size);
    int tries;
    tries = 0;
    while (count > 0 && tries < 20 * count + 100) begin
      if (add_voxel(offset_key(base, random_below(side), random_below(side), random_below(side)), 1 + random_below(max_size))) begin
        count--;
      end
      tries++;
    end
  endfunction

  // fillers crowd a neighbor's home so that it lands at probe step filler/2, or not at all
  function automatic void add_chain_center(key_t center, int max_size, bit wrap);
    key_t neighbor;
    logic [SLOT_BITS-1:0] home;
    int fillers;
    if (wrap) begin
      center.x[ROW_BITS:0] = center.x[ROW_BITS:0] ^ window_of(voxel_home(forward_key(center, 0))) ^ 9'h1ff;
    end
    void'(add_voxel(center, 1 + random_below(max_size)));
    for (int index = 0; index < 13; index++) begin
      neighbor = forward_key(center, index);
      home = voxel_home(neighbor);
      fillers = random_below(9);
      if (wrap && index == 0) begin
        fillers = 4 + 2 * random_below(2);
      end
      for (int filler = 0; filler < fillers; filler++) begin
        void'(add_voxel(key_with_home(home), 1 + random_below(max_size)));
      end
      if (random_below(4) != 0) begin
        void'(add_voxel(neighbor, 1 + random_below(max_size)));
      end
    end
  endfunction

  // point indices are a random permutation, so list links never follow the index order
  function automatic void place_points();
    int swap_with;
    int held;
    for (int point = 0; point < total_points; point++) begin
      point_order[point] = point;
    end
    for (int point = total_points - 1; point > 0; point--) begin
      swap_with = random_below(point + 1);
      held = point_order[point];
      point_order[point] = point_order[swap_with];
      point_order[swap_with] = held;
    end
    for (int voxel = 0; voxel < voxel_count; voxel++) begin
      for (int position = 0; position < voxel_size[voxel]; position++) begin
        point_voxel[list_point(voxel, position)] = voxel;
        point_position[list_point(voxel, position)] = position;
      end
      table_slot[voxel_row[voxel]][voxel_bank[voxel]].head = INDEX_BITS'(list_point(voxel, 0));
      table_slot[voxel_row[voxel]][voxel_bank[voxel]].count = COUNT_BITS'(voxel_size[voxel]);
    end
  endfunction

  // expected list commands, center by center in walk order
  typedef logic [INDEX_BITS+COUNT_BITS-1:0] list_code_t;

  int center_order [$];
  list_code_t neighbor_code [13 * MAX_VOXELS];
  int neighbor_first [MAX_VOXELS];
  int neighbor_total [MAX_VOXELS];

  function automatic list_code_t list_code(int head, int count);
    return {INDEX_BITS'(head), COUNT_BITS'(count)};
  endfunction

  int second_row_found;
  int second_row_absent;
  int wrapped;

  function automatic void expect_lists();
    int voxel;
    int found;
    int codes;
    codes = 0;
    second_row_found = 0;
    second_row_absent = 0;
    wrapped = 0;
    center_order.delete();
    for (int row = 0; row < ROWS; row++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (table_slot[row][bank].valid) begin
          voxel = find_voxel(table_slot[row][bank].key);
          center_order.push_back(voxel);
          neighbor_first[voxel] = codes;
          neighbor_total[voxel] = 0;
          for (int index = 0; index < 13; index++) begin
            found = find_voxel(forward_key(voxel_key[voxel], index));
            if (probe_length > 4 && found >= 0) begin
              second_row_found++;
            end
            if (probe_length > 4 && found < 0) begin
              second_row_absent++;
            end
            if (probe_length > 4 && voxel_home(forward_key(voxel_key[voxel], index)) >= 10'h3fc) begin
              wrapped++;
            end
            if (found >= 0) begin
              neighbor_code[codes] = list_code(list_point(found, 0), voxel_size[found]);
              neighbor_total[voxel]++;
              codes++;
            end
          end
        end
      end
    end
  endfunction

  // list command checker
  int center_cursor;
  int center_pass;
  int pass_residents;
  int passes_done;
  int expected_streams [list_code_t];
  int commands_seen;
  int neighbor_lists;
  int chained_neighbors;

  function automatic void reset_checker();
    center_cursor = -1;
    center_pass = 0;
    passes_done = 0;
    commands_seen = 0;
    expected_streams.delete();
  endfunction

  function automatic bit pass_complete();
    foreach (expected_streams[code]) begin
      if (expected_streams[code] != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string missing_streams();
    string text;
    text = "";
    foreach (expected_streams[code]) begin
      if (expected_streams[code] != 0) begin
        text = {text, $sformatf(" (%0d, %0d)", code[INDEX_BITS+COUNT_BITS-1:COUNT_BITS], code[COUNT_BITS-1:0])};
      end
    end
    return text;
  endfunction

  function automatic void start_pass(int voxel, int pass);
    int first;
    int rest;
    list_code_t code;
    first = pass * LANES;
    rest = voxel_size[voxel] - first - LANES;
    expected_streams.delete();
    if (rest > 0) begin
      expected_streams[list_code(list_point(voxel, first + LANES), rest)] = 1;
    end
    for (int index = 0; index < neighbor_total[voxel]; index++) begin
      code = neighbor_code[neighbor_first[voxel] + index];
      if (expected_streams.exists(code)) begin
        expected_streams[code]++;
      end else begin
        expected_streams[code] = 1;
      end
    end
  endfunction

  function automatic int passes_of(int voxel);
    return (voxel_size[voxel] + LANES - 1) / LANES;
  endfunction

  function automatic void check_command(logic load, int head, int count);
    int voxel;
    int first;
    list_code_t code;
    commands_seen++;
    if (load) begin
      if (!pass_complete()) begin
        fail($sformatf("resident list %0d before the streams of the previous pass: %s", head, missing_streams()));
      end
      if (center_cursor >= 0 && center_pass + 1 < passes_of(center_order[center_cursor])) begin
        center_pass++;
      end else begin
        center_cursor++;
        center_pass = 0;
      end
      if (center_cursor >= center_order.size()) begin
        fail($sformatf("resident list %0d after the last center", head));
        return;
      end
      voxel = center_order[center_cursor];
      first = center_pass * LANES;
      if (head != list_point(voxel, first) || count != ((voxel_size[voxel] - first) < LANES ? voxel_size[voxel] - first : LANES)) begin
        fail($sformatf("resident list (%0d, %0d), expected (%0d, %0d) for center %0d pass %0d", head, count,
                       list_point(voxel, first), voxel_size[voxel] - first < LANES ? voxel_size[voxel] - first : LANES,
                       center_cursor, center_pass));
      end
      start_pass(voxel, center_pass);
      passes_done++;
    end else begin
      code = list_code(head, count);
      if (center_cursor < 0 || !expected_streams.exists(code) || expected_streams[code] == 0) begin
        fail($sformatf("stream list (%0d, %0d) not expected in center %0d pass %0d", head, count, center_cursor, center_pass));
      end else begin
        expected_streams[code]--;
      end
    end
  endfunction

  function automatic void check_all_lists();
    int passes;
    passes = 0;
    foreach (center_order[index]) begin
      passes += passes_of(center_order[index]);
    end
    if (!pass_complete() || center_cursor != center_order.size() - 1 || passes_done != passes) begin
      fail($sformatf("pair phase ended after %0d of %0d centers and %0d of %0d passes", center_cursor + 1,
                     center_order.size(), passes_done, passes));
    end
  endfunction

  // tile stimulus
  int tile_size;
  config_t config_queue [$];
  config_t legal_word;
  bit tile_running;

  // hasher: clear, load drain and lookups, acting only on enabled edges
  int clear_count;
  int drain_count;
  longint lookups = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      clear_done <= 1'b0;
      clear_count <= 0;
      load_idle <= 1'b1;
      drain_count <= 0;
    end else if (hasher_clock_enable) begin
      if (clear_start) begin
        clear_done <= 1'b0;
        clear_count <= CLEAR_CYCLES;
      end else if (clear_count > 0) begin
        clear_count <= clear_count - 1;
        clear_done <= clear_count == 1;
      end
      if (point_valid && point_ready) begin
        drain_count <= 1 + random_below(8);
      end else if (drain_count > 0) begin
        drain_count <= drain_count - 1;
      end
      load_idle <= drain_count == 0 && !(point_valid && point_ready);
      for (int bank = 0; bank < BANKS; bank++) begin
        if (lookup_enable) begin
          lookup_slot[bank] <= table_slot[lookup_row][bank];
        end else begin
          lookup_slot[bank] <= {random_word(), random_word()};
        end
      end
      if (lookup_enable) begin
        lookups <= lookups + 1;
      end
    end
  end

  // point input
  bit points_finished;

  always @(posedge clk) begin
    if (!rst_n) begin
      point_valid <= 1'b0;
      point_ready <= 1'b0;
      point_index <= '0;
      point_last <= 1'b0;
      points_finished <= 1'b0;
    end else if (phase != PHASE_LOAD) begin
      point_valid <= 1'b0;
      point_index <= '0;
      point_last <= tile_size == 1;
      points_finished <= 1'b0;
    end else begin
      point_ready <= random_below(4) != 0;
      if (point_valid && point_ready && load_enable) begin
        point_valid <= 1'b0;
        if (point_last) begin
          points_finished <= 1'b1;
        end else begin
          point_index <= point_index + 1'b1;
          point_last <= int'(point_index) + 2 == tile_size;
        end
      end else if (!points_finished && load_enable && random_below(5) != 0) begin
        point_valid <= 1'b1;
      end
    end
  end

  // configuration crossing
  int fetch_delay;
  bit fetch_open;

  always @(posedge clk) begin
    if (!rst_n) begin
      config_valid <= 1'b0;
      config_word <= '0;
      fetch_open <= 1'b0;
      fetch_delay <= 0;
    end else begin
      config_valid <= 1'b0;
      if (config_fetch) begin
        if (fetch_open) begin
          fail("configuration fetched again before the answer");
        end
        fetch_open <= 1'b1;
        fetch_delay <= 3 + random_below(10);
      end else if (fetch_open && fetch_delay > 0) begin
        fetch_delay <= fetch_delay - 1;
      end else if (fetch_open) begin
        fetch_open <= 1'b0;
        config_valid <= 1'b1;
        if (config_queue.size() > 1) begin
          config_word <= config_queue.pop_front();
        end else begin
          config_word <= config_queue[0];
        end
      end
    end
  end

  // point store: a list queue, one resident walk alone or two stream walks at one point per cycle
  typedef struct {
    bit load;
    int head;
    int count;
  } command_t;

  command_t store_queue [$];
  command_t resident_command;
  bit resident_active;
  int resident_points;
  int resident_timer;
  int stream_left [2];
  int pass_size;
  int lanes_tail;
  int union_tail;
  bit point_out;
  bit store_empty;
  bit stream_parity;
  longint pair_tests = 0;
  longint pair_cycles = 0;
  longint store_starved = 0;

  always @(posedge clk) begin
    if (!rst_n || phase != PHASE_PAIR) begin
      list_ready <= 1'b0;
      load_done <= 1'b0;
      walks_idle <= 1'b1;
      lanes_idle <= 1'b1;
      pair_idle <= 1'b1;
      store_empty <= 1'b1;
      store_queue.delete();
      resident_active = 1'b0;
      stream_left[0] = 0;
      stream_left[1] = 0;
      lanes_tail = 0;
      union_tail = 0;
      pass_size = 0;
    end else begin
      if (list_valid && list_ready) begin
        store_queue.push_back('{list_load, int'(list_head), int'(list_count)});
        check_command(list_load, int'(list_head), int'(list_count));
      end

      load_done <= 1'b0;
      point_out = 1'b0;
      stream_parity = !stream_parity;
      if (resident_active) begin
        if (resident_timer > 0) begin
          resident_timer--;
        end else begin
          pair_tests += resident_points;
          point_out = 1'b1;
          resident_points++;
          resident_timer = 1;
          if (resident_points == resident_command.count) begin
            resident_active = 1'b0;
            load_done <= 1'b1;
            if (point_position[resident_command.head] + resident_command.count < voxel_size[point_voxel[resident_command.head]]) begin
              load_next <= INDEX_BITS'(list_point(point_voxel[resident_command.head],
                                                  point_position[resident_command.head] + resident_command.count));
            end else begin
              load_next <= INDEX_BITS'(random_word());
            end
          end
        end
      end else if (store_queue.size() > 0 && store_queue[0].load) begin
        if (stream_left[0] == 0 && stream_left[1] == 0) begin
          resident_command = store_queue.pop_front();
          resident_active = 1'b1;
          resident_points = 0;
          resident_timer = 1;
          pass_size = resident_command.count;
        end
      end else if (store_queue.size() > 0 && stream_left[0] == 0) begin
        stream_left[0] = store_queue.pop_front().count;
      end else if (store_queue.size() > 0 && stream_left[1] == 0) begin
        stream_left[1] = store_queue.pop_front().count;
      end
      for (int walk = 0; walk < 2; walk++) begin
        if (stream_left[walk] > 0 && int'(stream_parity) == walk) begin
          stream_left[walk]--;
          pair_tests += pass_size;
          point_out = 1'b1;
        end
      end

      if (point_out) begin
        lanes_tail = 4;
        union_tail = 4 + random_below(6);
      end else begin
        lanes_tail = lanes_tail > 0 ? lanes_tail - 1 : 0;
        union_tail = union_tail > 0 ? union_tail - 1 : 0;
      end
      if (store_queue.size() == 0 && !resident_active && (stream_left[0] == 0 || stream_left[1] == 0) && !(list_valid && list_ready)
          && (center_cursor + 1 < center_order.size() || !pass_complete())) begin
        store_starved++;
      end
      list_ready <= store_queue.size() < STORE_QUEUE && random_below(4) != 0;
      store_empty <= store_queue.size() == 0;
      walks_idle <= store_queue.size() == 0 && !resident_active && stream_left[0] == 0 && stream_left[1] == 0;
      lanes_idle <= lanes_tail == 0;
      pair_idle <= union_tail == 0 && random_below(16) != 0;
      pair_cycles++;
    end
  end

  // union-find resolve and label output
  int resolve_timer;
  int label_timer;

  always @(posedge clk) begin
    if (!rst_n) begin
      resolve_done <= 1'b0;
      resolve_timer <= 0;
      label_idle <= 1'b1;
      label_timer <= 0;
    end else begin
      resolve_done <= 1'b0;
      if (union_clock_enable && resolve_start) begin
        resolve_timer <= 5 + random_below(40);
        label_idle <= 1'b0;
        label_timer <= -1;
      end else if (union_clock_enable && resolve_timer > 0) begin
        resolve_timer <= resolve_timer - 1;
        if (resolve_timer == 1) begin
          resolve_done <= 1'b1;
          label_timer <= 1 + random_below(3);
        end
      end else if (label_timer > 0) begin
        label_timer <= label_timer - 1;
      end else if (label_timer == 0) begin
        label_idle <= 1'b1;
      end
    end
  end

  // phase, pulse and enable checks
  phase_t last_phase;
  bit after_reset;
  bit last_clear_done;
  bit last_tvalid;
  bit last_legal_answer;
  bit last_quiet;
  bit quiet_before;
  bit last_load_idle;
  bit load_idle_before;
  bit resolve_seen;
  bit last_label_idle;
  bit error_expected;
  bit entered;
  config_t applied_expected;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      after_reset <= 1'b1;
      last_phase <= PHASE_CLEAR;
      resolve_seen <= 1'b0;
      applied_expected <= config_legal_default();
      error_expected <= 1'b0;
    end else begin
      after_reset <= 1'b0;
      last_phase <= phase;
      entered = after_reset || phase != last_phase;

      if (clear_start != ((phase == PHASE_CLEAR || phase == PHASE_LABEL) && entered)) begin
        fail($sformatf("clear_start %0b in phase %0d", clear_start, phase));
      end
      if (load_start != (phase == PHASE_LOAD && entered)) begin
        fail($sformatf("load_start %0b in phase %0d", load_start, phase));
      end
      if (resolve_start != (phase == PHASE_LABEL && entered)) begin
        fail($sformatf("resolve_start %0b in phase %0d", resolve_start, phase));
      end
      if (config_fetch && phase != PHASE_CONFIG) begin
        fail("config_fetch outside the config phase");
      end
      if (hasher_clock_enable != (phase inside {PHASE_CLEAR, PHASE_LOAD, PHASE_PAIR, PHASE_LABEL})) begin
        fail($sformatf("hasher_clock_enable %0b in phase %0d", hasher_clock_enable, phase));
      end
      if (union_clock_enable != (phase inside {PHASE_LOAD, PHASE_PAIR, PHASE_LABEL})) begin
        fail($sformatf("union_clock_enable %0b in phase %0d", union_clock_enable, phase));
      end
      if (lane_clock_enable != (phase == PHASE_PAIR)) begin
        fail($sformatf("lane_clock_enable %0b in phase %0d", lane_clock_enable, phase));
      end
      if (queue_clock_enable != (phase == PHASE_LOAD)) begin
        fail($sformatf("queue_clock_enable %0b in phase %0d", queue_clock_enable, phase));
      end
      if (load_enable != (phase == PHASE_LOAD && !points_finished)) begin
        fail($sformatf("load_enable %0b in phase %0d", load_enable, phase));
      end
      if (lookup_enable && phase != PHASE_PAIR) begin
        fail("lookup outside the pair phase");
      end
      if (list_valid && phase != PHASE_PAIR) begin
        fail("list command outside the pair phase");
      end
      if (applied_config != applied_expected || applied_shift != applied_expected.shift || applied_min_size != applied_expected.min_size) begin
        fail($sformatf("applied configuration %h, expected %h", applied_config, applied_expected));
      end
      if (config_error != error_expected) begin
        fail($sformatf("config_error %0b, expected %0b", config_error, error_expected));
      end

      if (config_valid && phase == PHASE_CONFIG) begin
        error_expected <= !config_is_legal(config_word);
        if (config_is_legal(config_word)) begin
          applied_expected <= config_word;
        end
      end

      if (phase != last_phase) begin
        case (phase)
          PHASE_IDLE: begin
            if (last_phase == PHASE_CLEAR && !last_clear_done) begin
              fail("idle before the clear ended");
            end
            if (last_phase == PHASE_LABEL && !(resolve_seen && last_label_idle && last_clear_done)) begin
              fail("idle before the label phase ended");
            end
          end
          PHASE_CONFIG: begin
            if (last_phase != PHASE_IDLE || !last_tvalid) begin
              fail("config entered without a tile waiting");
            end
          end
          PHASE_LOAD: begin
            if (last_phase != PHASE_CONFIG || !last_legal_answer) begin
              fail("load entered without a legal configuration");
            end
          end
          PHASE_PAIR: begin
            if (last_phase != PHASE_LOAD || !points_finished || !last_load_idle || !load_idle_before) begin
              fail("pair entered before the load drained");
            end
            if (radius_sq != applied_config.radius * applied_config.radius) begin
              fail($sformatf("radius_sq %0d for radius %0d", radius_sq, applied_config.radius));
            end
            if (int'(tile_points) != tile_size) begin
              fail($sformatf("tile_points %0d, expected %0d", tile_points, tile_size));
            end
          end
          PHASE_LABEL: begin
            if (last_phase != PHASE_PAIR || !last_quiet || !quiet_before || !store_empty) begin
              fail("label entered before the pair units were idle");
            end
            check_all_lists();
          end
          default: begin
            fail($sformatf("phase %0d after phase %0d", phase, last_phase));
          end
        endcase
      end

      if (phase != PHASE_LABEL) begin
        resolve_seen <= 1'b0;
      end else if (resolve_done) begin
        resolve_seen <= 1'b1;
      end
    end
    last_clear_done <= clear_done;
    last_tvalid <= tvalid_seen;
    last_legal_answer <= config_valid && config_is_legal(config_word);
    last_quiet <= walks_idle && lanes_idle && pair_idle;
    quiet_before <= last_quiet;
    last_load_idle <= load_idle;
    load_idle_before <= last_load_idle;
    last_label_idle <= label_idle;
  end

  // a held command keeps its fields
  bit held_valid;
  logic [INDEX_BITS+COUNT_BITS:0] held_command;

  always @(posedge clk) begin
    held_valid <= rst_n && list_valid && !list_ready && phase == PHASE_PAIR;
    held_command <= {list_load, list_head, list_count};
    if (held_valid && rst_n && (!list_valid || held_command != {list_load, list_head, list_count})) begin
      fail("list command changed before it was taken");
    end
  end

  task automatic wait_phase(phase_t target);
    int waited;
    waited = 0;
    while (phase != target) begin
      @(posedge clk);
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("timeout waiting for phase %0d in phase %0d", target, phase));
        $display("UNIT FAIL");
        $finish;
      end
    end
  endtask

  task automatic apply_reset(int length);
    rst_n <= 1'b0;
    repeat (length) @(posedge clk);
    rst_n <= 1'b1;
    reset_checker();
  endtask

  // one tile, with an optional core reset in the pair phase
  task automatic run_tile(int reset_after, int illegal, config_t word, string name);
    longint lookups_before;
    longint start_cycle;
    longint tests_before;
    longint cycles_before;
    longint starved_before;
    config_t bad;
    reset_checker();
    config_queue.delete();
    for (int attempt = 0; attempt < illegal; attempt++) begin
      bad = word;
      if (attempt % 2 == 0) begin
        bad.shift = 4'd2;
      end else begin
        bad.radius = 16'hffff;
        bad.shift = 4'd3;
      end
      config_queue.push_back(bad);
    end
    config_queue.push_back(word);
    wait_phase(PHASE_IDLE);
    repeat (1 + random_below(5)) @(posedge clk);
    tvalid_seen <= 1'b1;
    wait_phase(PHASE_LOAD);
    tvalid_seen <= 1'b0;
    wait_phase(PHASE_PAIR);
    lookups_before = lookups;
    start_cycle = cycle;
    tests_before = pair_tests;
    cycles_before = pair_cycles;
    starved_before = store_starved;
    if (reset_after > 0) begin
      repeat (reset_after) @(posedge clk);
      $display("tile %-6s core reset after %0d pair cycles and %0d lists", name, reset_after, commands_seen);
      apply_reset(4);
      @(posedge clk);
      if (phase != PHASE_CLEAR || applied_config != config_legal_default() || config_error) begin
        fail("state after a core reset in the pair phase");
      end
      return;
    end
    wait_phase(PHASE_LABEL);
    $display("tile %-6s %4d voxels %4d points %2d bad words, row+1 %3d found %3d absent %2d wrapped, %4d lists, pair %6d cycles, store starved %5d, %5.2f reads per center, lane estimate %5.1f%%",
             name, voxel_count, total_points, illegal, second_row_found, second_row_absent, wrapped, commands_seen, cycle - start_cycle,
             store_starved - starved_before,
             real'(lookups - lookups_before) / real'(center_order.size()),
             100.0 * real'(pair_tests - tests_before) / (real'(LANES) * real'(pair_cycles - cycles_before)));
    wait_phase(PHASE_IDLE);
  endtask

  string cases_path;
  int cases_file;
  string line;
  string kind;
  int size_a;
  int size_b;
  int size_c;
  int max_size;
  int seed;
  int radius;
  int shift;
  int min_size;
  int illegal;
  int reset_after;
  config_t word;
  key_t base;

  initial begin
    tvalid_seen = 1'b0;
    tile_size = 1;
    reset_checker();
    if (!$value$plusargs("cases=%s", cases_path)) begin
      cases_path = "tests/cases/scheduler_tiles.txt";
    end
    cases_file = $fopen(cases_path, "r");
    if (cases_file == 0) begin
      $display("cannot open %s", cases_path);
      $display("UNIT FAIL");
      $finish;
    end

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    while ($fgets(line, cases_file) != 0) begin
      if (line.len() < 2 || line.substr(0, 0) == "#") begin
        continue;
      end
      if ($sscanf(line, "%s %d %d %d %d %d %d %d %d %d %d", kind, size_a, size_b, size_c, max_size, seed, radius,
                  shift, min_size, illegal, reset_after) != 11) begin
        fail($sformatf("unreadable case line: %s", line));
        continue;
      end
      random_state = 32'h9e3779b9 ^ 32'(seed);
      clear_tile();
      base = random_key();
      if (kind == "block") begin
        base.x = AXIS_KEY_BITS'(8192 - size_a / 2);
        for (int x = 0; x < size_a; x++) begin
          for (int y = 0; y < size_b; y++) begin
            for (int z = 0; z < size_c; z++) begin
              void'(add_voxel(offset_key(base, x, y, z), max_size));
            end
          end
        end
      end else if (kind == "random") begin
        add_random_voxels(size_a, base, size_b, max_size);
      end else if (kind == "chain") begin
        for (int center = 0; center < size_a; center++) begin
          add_chain_center(random_key(), max_size, center == 0);
        end
        add_random_voxels(size_b, base, size_c, max_size);
      end else begin
        fail($sformatf("unknown tile kind %s", kind));
        continue;
      end
      place_points();
      expect_lists();
      tile_size = total_points;
      word.radius = RADIUS_BITS'(radius);
      word.shift = SHIFT_BITS'(shift);
      word.min_size = MIN_SIZE_BITS'(min_size);
      run_tile(reset_after, illegal, word, kind);
      if (reset_after > 0) begin
        run_tile(0, 0, word, kind);
      end
    end
    $fclose(cases_file);

    repeat (10) @(posedge clk);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
