module vxc_scheduler
  import vxc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  // tile start and load
  input  logic tvalid_seen,
  input  logic point_valid,
  input  logic point_ready,
  input  logic [INDEX_BITS-1:0] point_index,
  input  logic point_last,
  // configuration
  output logic config_fetch,
  input  logic config_valid,
  input  config_t config_word,
  output phase_t phase,
  output logic config_error,
  output config_t applied_config,
  output logic [SHIFT_BITS-1:0] applied_shift,
  output logic [2*RADIUS_BITS-1:0] radius_sq,
  output logic [MIN_SIZE_BITS-1:0] applied_min_size,
  // phase controls
  output logic load_enable,
  output logic clear_start,
  output logic load_start,
  output logic resolve_start,
  output logic [COUNT_BITS-1:0] tile_points,
  output logic hasher_clock_enable,
  output logic lane_clock_enable,
  output logic union_clock_enable,
  output logic queue_clock_enable,
  input  logic clear_done,
  input  logic load_idle,
  // hash lookups
  output logic lookup_enable,
  output logic [ROW_BITS-1:0] lookup_row,
  input  slot_t [3:0] lookup_slot,
  // list commands
  output logic list_valid,
  input  logic list_ready,
  output logic list_load,
  output logic [INDEX_BITS-1:0] list_head,
  output logic [COUNT_BITS-1:0] list_count,
  input  logic load_done,
  input  logic [INDEX_BITS-1:0] load_next,
  input  logic walks_idle,
  input  logic lanes_idle,
  input  logic pair_idle,
  input  logic resolve_done,
  input  logic label_idle
);

  localparam int BANKS = 4;
  localparam int NEIGHBORS = 13;
  localparam int NEIGHBOR_BITS = 4;
  localparam int HALF_BITS = RADIUS_BITS / 2;
  localparam int MULTIPLY_BITS = $clog2(2 * RADIUS_BITS + 1);

  typedef struct packed {
    logic [INDEX_BITS-1:0] head;
    logic [COUNT_BITS-1:0] count;
  } list_t;

  typedef enum logic [1:0] {
    LOOKUP_FREE,
    LOOKUP_BUSY,
    LOOKUP_READY
  } lookup_state_t;

  typedef enum logic {
    ISSUE_RESIDENT,
    ISSUE_STREAM
  } issue_step_t;

  // forward neighbors in tuple order, offsets as two-bit two's complement
  function automatic key_t forward_neighbor(key_t center, logic [NEIGHBOR_BITS-1:0] index);
    logic [5:0] offset;
    key_t key;
    case (index)
      4'd0: offset = 6'b00_00_01;
      4'd1: offset = 6'b00_01_11;
      4'd2: offset = 6'b00_01_00;
      4'd3: offset = 6'b00_01_01;
      4'd4: offset = 6'b01_11_11;
      4'd5: offset = 6'b01_11_00;
      4'd6: offset = 6'b01_11_01;
      4'd7: offset = 6'b01_00_11;
      4'd8: offset = 6'b01_00_00;
      4'd9: offset = 6'b01_00_01;
      4'd10: offset = 6'b01_01_11;
      4'd11: offset = 6'b01_01_00;
      default: offset = 6'b01_01_01;
    endcase
    key.x = center.x + {{(AXIS_KEY_BITS-2){offset[5]}}, offset[5:4]};
    key.y = center.y + {{(AXIS_KEY_BITS-2){offset[3]}}, offset[3:2]};
    key.z = center.z + {{(AXIS_KEY_BITS-2){offset[1]}}, offset[1:0]};
    return key;
  endfunction

  // tile phases
  phase_t next_phase;
  logic clear_started;
  logic clear_seen;
  logic fetch_pending;
  logic fetch_request;
  logic config_accept;
  logic config_legal;
  logic last_taken;
  logic drain_idle;
  logic load_finished;
  logic [MULTIPLY_BITS-1:0] multiply_steps;
  logic multiply_carry;
  logic [HALF_BITS:0] low_sum;
  logic [HALF_BITS:0] high_sum;
  logic engine_idle;
  logic quiet;
  logic quiet_before;
  logic pair_finished;
  logic resolve_seen;
  logic label_finished;

  // clear_done still shows the previous clear for the two cycles after clear_start
  assign clear_seen = clear_done && !clear_start && !clear_started;
  assign config_accept = phase == PHASE_CONFIG && fetch_pending && config_valid;
  assign config_legal = config_is_legal(config_word);
  // a new fetch waits for config_valid to fall, so one answer is never taken twice
  assign fetch_request = phase == PHASE_CONFIG && !fetch_pending && !config_valid;
  assign last_taken = load_enable && point_valid && point_ready && point_last;
  // load_idle must hold for two cycles after the last point, because the hasher sees that point one edge late
  assign load_finished = !load_enable && drain_idle && load_idle && multiply_steps == '0;
  assign quiet = engine_idle && walks_idle && lanes_idle && pair_idle;
  assign pair_finished = quiet && quiet_before;
  assign label_finished = resolve_seen && label_idle && clear_seen;

  always_comb begin
    next_phase = phase;
    case (phase)
      PHASE_CLEAR: begin
        if (clear_seen) begin
          next_phase = PHASE_IDLE;
        end
      end
      PHASE_IDLE: begin
        if (tvalid_seen) begin
          next_phase = PHASE_CONFIG;
        end
      end
      PHASE_CONFIG: begin
        if (config_accept && config_legal) begin
          next_phase = PHASE_LOAD;
        end
      end
      PHASE_LOAD: begin
        if (load_finished) begin
          next_phase = PHASE_PAIR;
        end
      end
      PHASE_PAIR: begin
        if (pair_finished) begin
          next_phase = PHASE_LABEL;
        end
      end
      PHASE_LABEL: begin
        if (label_finished) begin
          next_phase = PHASE_IDLE;
        end
      end
      default: begin
        next_phase = PHASE_CLEAR;
      end
    endcase
  end

  // the clear after reset starts from the reset value of clear_start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_CLEAR;
      clear_start <= 1'b1;
      clear_started <= 1'b0;
      load_start <= 1'b0;
      resolve_start <= 1'b0;
      hasher_clock_enable <= 1'b1;
      union_clock_enable <= 1'b0;
      lane_clock_enable <= 1'b0;
      queue_clock_enable <= 1'b0;
    end else begin
      phase <= next_phase;
      clear_start <= phase == PHASE_PAIR && next_phase == PHASE_LABEL;
      clear_started <= clear_start;
      load_start <= phase == PHASE_CONFIG && next_phase == PHASE_LOAD;
      resolve_start <= phase == PHASE_PAIR && next_phase == PHASE_LABEL;
      hasher_clock_enable <= next_phase != PHASE_IDLE && next_phase != PHASE_CONFIG;
      union_clock_enable <= next_phase == PHASE_LOAD || next_phase == PHASE_PAIR || next_phase == PHASE_LABEL;
      lane_clock_enable <= next_phase == PHASE_PAIR;
      queue_clock_enable <= next_phase == PHASE_LOAD;
    end
  end

  // configuration fetch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_fetch <= 1'b0;
      fetch_pending <= 1'b0;
      config_error <= 1'b0;
      applied_config <= config_legal_default();
    end else begin
      config_fetch <= fetch_request;
      if (fetch_request) begin
        fetch_pending <= 1'b1;
      end else if (config_accept) begin
        fetch_pending <= 1'b0;
      end
      if (config_accept) begin
        config_error <= !config_legal;
      end
      if (config_accept && config_legal) begin
        applied_config <= config_word;
      end
    end
  end

  assign applied_shift = applied_config.shift;
  assign applied_min_size = applied_config.min_size;

  // radius squared by shift and add during the load phase, each add split into two half-width cycles
  assign low_sum = {1'b0, radius_sq[RADIUS_BITS+HALF_BITS-1:RADIUS_BITS]} + (radius_sq[0] ? {1'b0, applied_config.radius[HALF_BITS-1:0]} : '0);
  assign high_sum = {1'b0, radius_sq[2*RADIUS_BITS-1:RADIUS_BITS+HALF_BITS]} + (radius_sq[0] ? {1'b0, applied_config.radius[RADIUS_BITS-1:HALF_BITS]} : '0) + (HALF_BITS+1)'(multiply_carry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      radius_sq <= 32'd65536;
      multiply_steps <= '0;
      multiply_carry <= 1'b0;
    end else if (config_accept && config_legal) begin
      radius_sq <= {{RADIUS_BITS{1'b0}}, config_word.radius};
      multiply_steps <= MULTIPLY_BITS'(2 * RADIUS_BITS);
    end else if (multiply_steps != '0) begin
      multiply_steps <= multiply_steps - 1'b1;
      if (!multiply_steps[0]) begin
        radius_sq[RADIUS_BITS+HALF_BITS-1:RADIUS_BITS] <= low_sum[HALF_BITS-1:0];
        multiply_carry <= low_sum[HALF_BITS];
      end else begin
        radius_sq <= {high_sum, radius_sq[RADIUS_BITS+HALF_BITS-1:1]};
      end
    end
  end

  // load
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_enable <= 1'b0;
      drain_idle <= 1'b0;
      tile_points <= '0;
    end else begin
      if (phase == PHASE_CONFIG && next_phase == PHASE_LOAD) begin
        load_enable <= 1'b1;
      end else if (last_taken) begin
        load_enable <= 1'b0;
      end
      drain_idle <= phase == PHASE_LOAD && !load_enable && load_idle;
      if (last_taken) begin
        tile_points <= COUNT_BITS'(point_index) + 1'b1;
      end
    end
  end

  // pair and label completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_before <= 1'b0;
      resolve_seen <= 1'b0;
    end else begin
      quiet_before <= phase == PHASE_PAIR && quiet;
      resolve_seen <= phase == PHASE_LABEL && (resolve_seen || resolve_done);
    end
  end

  logic pair_active;

  assign pair_active = phase == PHASE_PAIR;

  // lookup pipeline: issue, slot data, hit bits, probe result
  logic issue_walk;
  logic issue_second;
  logic [1:0] issue_pair;
  key_t issue_key;
  logic data_valid;
  logic data_walk;
  logic data_second;
  logic [1:0] data_pair;
  logic [ROW_BITS-1:0] data_row;
  key_t data_key;
  logic result_valid;
  logic result_second;
  logic [1:0] result_pair;
  logic [ROW_BITS-1:0] result_row;
  key_t result_key;
  logic [BANKS-1:0] result_hit;
  logic [BANKS-1:0] result_empty;
  list_t [BANKS-1:0] result_list;
  logic finish_valid;
  logic finish_found;
  list_t finish_list;

  // slot walk
  logic [ROW_BITS:0] walk_row;
  logic [BANKS-1:0] row_valid;
  key_t [BANKS-1:0] row_key;
  list_t [BANKS-1:0] row_list;
  logic [BANKS-1:0] slot_valid;
  key_t [BANKS-1:0] slot_key;
  list_t [BANKS-1:0] slot_list;
  logic walk_data;
  logic walk_capture;

  // neighbor lookups for the next center
  lookup_state_t lookup_state;
  key_t center_key;
  list_t next_center;
  list_t [NEIGHBORS-1:0] next_list;
  logic [NEIGHBOR_BITS-1:0] next_count;
  logic [NEIGHBOR_BITS-1:0] probe_index;
  logic [NEIGHBOR_BITS-1:0] resolved;
  key_t neighbor_key;
  logic [SLOT_BITS-1:0] neighbor_home;
  logic center_take;
  logic [1:0] center_bank;
  logic retry;
  logic neighbor_issue;
  logic walk_issue;
  logic neighbor_resolved;

  // list commands for the current center
  logic current_valid;
  issue_step_t issue_step;
  list_t [NEIGHBORS-1:0] current_list;
  logic [NEIGHBOR_BITS-1:0] current_count;
  logic [NEIGHBOR_BITS-1:0] cursor;
  logic [COUNT_BITS-1:0] remaining;
  logic [INDEX_BITS-1:0] pass_head;
  logic link_valid;
  logic link_capture;
  logic [COUNT_BITS-1:0] residents_pending;
  logic command_free;
  logic command_issue;
  logic command_load;
  list_t command_list;
  logic [COUNT_BITS-1:0] resident_count;
  logic center_done;
  logic swap;

  // key compares straight from the banks, probe order one stage later
  logic [BANKS-1:0] bank_hit;
  logic [BANKS-1:0][1:0] step_bank;
  logic probe_stop;
  logic probe_found;
  list_t probe_list;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      slot_valid[bank] = lookup_slot[bank].valid;
      slot_key[bank] = lookup_slot[bank].key;
      slot_list[bank] = {lookup_slot[bank].head, lookup_slot[bank].count};
      bank_hit[bank] = slot_valid[bank] && slot_key[bank] == data_key;
    end
  end

  // home pair first, home bank first within each pair
  always_comb begin
    for (int step = 0; step < BANKS; step++) begin
      step_bank[step] = 2'(step) ^ result_pair;
    end
    probe_stop = 1'b0;
    probe_found = 1'b0;
    probe_list = result_list[step_bank[BANKS-1]];
    for (int step = BANKS - 1; step >= 0; step--) begin
      if (result_hit[step_bank[step]] || result_empty[step_bank[step]]) begin
        probe_stop = 1'b1;
        probe_found = result_hit[step_bank[step]];
        probe_list = result_list[step_bank[step]];
      end
    end
  end

  assign walk_data = data_valid && data_walk;
  assign walk_capture = walk_data && slot_valid != '0;

  // issue priority: second row of a probe, next neighbor, slot walk
  assign retry = result_valid && !probe_stop && !result_second;
  assign neighbor_issue = !retry && lookup_state == LOOKUP_BUSY && probe_index != NEIGHBOR_BITS'(NEIGHBORS);
  assign walk_issue = pair_active && !retry && !neighbor_issue && !walk_row[ROW_BITS] && row_valid == '0 && !walk_capture;
  assign neighbor_key = forward_neighbor(center_key, probe_index);
  assign neighbor_home = voxel_home(neighbor_key);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_enable <= 1'b0;
      lookup_row <= '0;
      issue_walk <= 1'b0;
      issue_second <= 1'b0;
      issue_pair <= '0;
      issue_key <= '0;
    end else begin
      lookup_enable <= retry || neighbor_issue || walk_issue;
      issue_walk <= walk_issue;
      issue_second <= retry;
      if (retry) begin
        lookup_row <= result_row + 1'b1;
        issue_pair <= result_pair;
        issue_key <= result_key;
      end else if (neighbor_issue) begin
        lookup_row <= neighbor_home[SLOT_BITS-1:2];
        issue_pair <= neighbor_home[1:0];
        issue_key <= neighbor_key;
      end else begin
        lookup_row <= walk_row[ROW_BITS-1:0];
      end
    end
  end

  // a captured walk row cancels the walk read behind it, which is reissued later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_walk <= 1'b0;
      data_second <= 1'b0;
      data_pair <= '0;
      data_row <= '0;
      data_key <= '0;
    end else begin
      data_valid <= pair_active && lookup_enable && !(issue_walk && walk_capture);
      data_walk <= issue_walk;
      data_second <= issue_second;
      data_pair <= issue_pair;
      data_row <= lookup_row;
      data_key <= issue_key;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_second <= 1'b0;
      result_pair <= '0;
      result_row <= '0;
      result_key <= '0;
      result_hit <= '0;
      result_empty <= '0;
      result_list <= '0;
    end else begin
      result_valid <= pair_active && data_valid && !data_walk;
      result_second <= data_second;
      result_pair <= data_pair;
      result_row <= data_row;
      result_key <= data_key;
      result_hit <= bank_hit;
      result_empty <= ~slot_valid;
      result_list <= slot_list;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_valid <= 1'b0;
      finish_found <= 1'b0;
      finish_list <= '0;
    end else begin
      finish_valid <= pair_active && neighbor_resolved;
      finish_found <= probe_found;
      finish_list <= probe_list;
    end
  end

  // slot walk and row buffer
  always_comb begin
    center_bank = 2'd3;
    for (int bank = BANKS - 1; bank >= 0; bank--) begin
      if (row_valid[bank]) begin
        center_bank = 2'(bank);
      end
    end
  end

  assign center_take = lookup_state == LOOKUP_FREE && row_valid != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_row <= '0;
      row_valid <= '0;
      row_key <= '0;
      row_list <= '0;
    end else begin
      if (!pair_active) begin
        walk_row <= '0;
      end else if (walk_capture) begin
        walk_row <= {1'b0, data_row} + 1'b1;
      end else if (walk_issue) begin
        walk_row <= walk_row + 1'b1;
      end
      if (!pair_active) begin
        row_valid <= '0;
      end else if (walk_capture) begin
        row_valid <= slot_valid;
      end else if (center_take) begin
        row_valid[center_bank] <= 1'b0;
      end
      // The row buffer is empty whenever walk data arrives, so it loads every walk row and only row_valid
      // depends on the slots read. This keeps the bank outputs off the enable of the row registers.
      if (walk_data) begin
        row_key <= slot_key;
        row_list <= slot_list;
      end
    end
  end

  // walk data arrives only into an empty row buffer
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(walk_data && row_valid != '0));
    end
  end

  // neighbor lookups, gathered densely into the next-center buffer
  assign neighbor_resolved = result_valid && !retry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_state <= LOOKUP_FREE;
      center_key <= '0;
      next_center <= '0;
      next_list <= '0;
      next_count <= '0;
      probe_index <= '0;
      resolved <= '0;
    end else if (!pair_active) begin
      lookup_state <= LOOKUP_FREE;
    end else begin
      case (lookup_state)
        LOOKUP_FREE: begin
          if (center_take) begin
            lookup_state <= LOOKUP_BUSY;
          end
        end
        LOOKUP_BUSY: begin
          if (finish_valid && resolved == NEIGHBOR_BITS'(NEIGHBORS - 1)) begin
            lookup_state <= LOOKUP_READY;
          end
        end
        default: begin
          if (swap) begin
            lookup_state <= LOOKUP_FREE;
          end
        end
      endcase
      if (center_take) begin
        center_key <= row_key[center_bank];
        next_center <= row_list[center_bank];
        next_count <= '0;
        probe_index <= '0;
        resolved <= '0;
      end else begin
        if (neighbor_issue) begin
          probe_index <= probe_index + 1'b1;
        end
        if (finish_valid) begin
          resolved <= resolved + 1'b1;
        end
        if (finish_valid && finish_found) begin
          next_list[next_count] <= finish_list;
          next_count <= next_count + 1'b1;
        end
      end
    end
  end

  // list commands: a resident list, the neighbor streams, then the rest of the center list
  assign command_free = !list_valid || list_ready;
  assign resident_count = remaining > COUNT_BITS'(LANES) ? COUNT_BITS'(LANES) : remaining;
  assign center_done = issue_step == ISSUE_STREAM && cursor == current_count && remaining == '0;
  assign swap = lookup_state == LOOKUP_READY && (!current_valid || center_done);
  // load_done answers resident lists in order, and only the answer to the newest one carries the link still needed
  assign link_capture = load_done && residents_pending == COUNT_BITS'(1) && current_valid && issue_step == ISSUE_STREAM && remaining != '0;

  always_comb begin
    command_issue = 1'b0;
    command_load = 1'b0;
    command_list.head = pass_head;
    command_list.count = remaining;
    if (current_valid && command_free) begin
      if (issue_step == ISSUE_RESIDENT) begin
        command_issue = 1'b1;
        command_load = 1'b1;
        command_list.count = resident_count;
      end else if (cursor != current_count) begin
        command_issue = 1'b1;
        command_list = current_list[cursor];
      end else if (remaining != '0 && link_valid) begin
        command_issue = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_valid <= 1'b0;
      list_load <= 1'b0;
      list_head <= '0;
      list_count <= '0;
    end else if (!pair_active) begin
      list_valid <= 1'b0;
    end else if (command_free) begin
      list_valid <= command_issue;
      list_load <= command_load;
      list_head <= command_list.head;
      list_count <= command_list.count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      issue_step <= ISSUE_RESIDENT;
      current_list <= '0;
      current_count <= '0;
      cursor <= '0;
      remaining <= '0;
      pass_head <= '0;
      link_valid <= 1'b0;
      residents_pending <= '0;
    end else if (!pair_active) begin
      current_valid <= 1'b0;
      link_valid <= 1'b0;
      residents_pending <= '0;
    end else begin
      residents_pending <= residents_pending + COUNT_BITS'(command_issue && command_load) - COUNT_BITS'(load_done);
      if (swap) begin
        current_valid <= 1'b1;
        issue_step <= ISSUE_RESIDENT;
        current_list <= next_list;
        current_count <= next_count;
        remaining <= next_center.count;
        pass_head <= next_center.head;
      end else if (center_done) begin
        current_valid <= 1'b0;
      end else if (command_issue && command_load) begin
        issue_step <= ISSUE_STREAM;
        cursor <= '0;
        remaining <= remaining - resident_count;
      end else if (command_issue && cursor != current_count) begin
        cursor <= cursor + 1'b1;
      end else if (command_issue) begin
        issue_step <= ISSUE_RESIDENT;
      end
      if (link_capture) begin
        pass_head <= load_next;
      end
      if (link_capture) begin
        link_valid <= 1'b1;
      end else if (command_issue && command_load) begin
        link_valid <= 1'b0;
      end
    end
  end

  assign engine_idle = walk_row[ROW_BITS] && !lookup_enable && !data_valid && row_valid == '0 && lookup_state == LOOKUP_FREE && !current_valid && !list_valid;

endmodule
