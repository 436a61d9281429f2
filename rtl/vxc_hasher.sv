module vxc_hasher
  import vxc_pkg::*;
(
  input  logic clk,
  input  logic queue_clk,
  input  logic rst_n,
  input  logic [SHIFT_BITS-1:0] shift,
  input  logic clear_start,
  output logic clear_done,
  input  logic load_start,
  input  logic in_valid,
  output logic in_ready,
  input  point_t in_point,
  input  logic [INDEX_BITS-1:0] in_index,
  input  logic in_last,
  output logic load_idle,
  output logic store_valid,
  output logic [INDEX_BITS-1:0] store_index,
  output point_word_t store_word,
  output logic init_valid,
  output logic [INDEX_BITS-1:0] init_index,
  output logic init_overflow,
  output logic [COUNT_BITS-1:0] overflow_count,
  input  logic lookup_enable,
  input  logic [ROW_BITS-1:0] lookup_row,
  output slot_t [3:0] lookup_slot
);

  localparam int POINT_DEPTH = 3;
  localparam int POINT_PTR_BITS = $clog2(POINT_DEPTH);
  localparam int QUEUE_DEPTH = 8;
  localparam int QUEUE_COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  // clear
  logic clear_active;
  logic [ROW_BITS-1:0] clear_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b0;
      clear_row <= '0;
      clear_done <= 1'b0;
    end else if (clear_start) begin
      clear_active <= 1'b1;
      clear_row <= '0;
      clear_done <= 1'b0;
    end else if (clear_active) begin
      clear_row <= clear_row + 1'b1;
      if (clear_row == ROW_BITS'(CLEAR_CYCLES - 1)) begin
        clear_active <= 1'b0;
        clear_done <= 1'b1;
      end
    end
  end

  logic flush;

  assign flush = clear_start | clear_active;

  // hash
  key_t in_key;
  logic [SLOT_BITS-1:0] in_home;
  key_t last_key;
  logic last_key_valid;
  logic in_follows;

  assign in_key = voxel_key(in_point, shift);
  assign in_home = voxel_home(in_key);
  assign in_follows = last_key_valid & (in_key == last_key);

  // hashed points in arrival order
  logic [SLOT_BITS-1:0] point_home [POINT_DEPTH];
  point_t point_value [POINT_DEPTH];
  key_t point_key [POINT_DEPTH];
  logic [INDEX_BITS-1:0] point_number [POINT_DEPTH];
  logic point_follows [POINT_DEPTH];
  logic [POINT_PTR_BITS-1:0] write_ptr;
  logic [POINT_PTR_BITS-1:0] head_ptr;
  logic [POINT_PTR_BITS:0] point_count;
  logic [1:0] head_step;
  logic push;

  function automatic logic [POINT_PTR_BITS-1:0] point_after(logic [POINT_PTR_BITS-1:0] ptr, logic advance);
    if (!advance) return ptr;
    return (ptr == POINT_PTR_BITS'(POINT_DEPTH - 1)) ? '0 : ptr + 1'b1;
  endfunction

  assign in_ready = (point_count != (POINT_PTR_BITS + 1)'(POINT_DEPTH)) & ~flush;
  assign push = in_valid & in_ready;

  for (genvar e = 0; e < POINT_DEPTH; e++) begin : g_point
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        point_home[e] <= '0;
        point_value[e] <= '0;
        point_number[e] <= '0;
        point_follows[e] <= 1'b0;
      end else if (push && write_ptr == POINT_PTR_BITS'(e)) begin
        point_home[e] <= in_home;
        point_value[e] <= in_point;
        point_number[e] <= in_index;
        point_follows[e] <= in_follows;
      end
    end

    // The key is kept from the hash so that the issue's forward compares start from a register. Points
    // arrive only in the load phase, so it takes the queue's clock.
    always_ff @(posedge queue_clk) begin
      if (!rst_n) begin
        point_key[e] <= '0;
      end else if (push && write_ptr == POINT_PTR_BITS'(e)) begin
        point_key[e] <= in_key;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_key <= '0;
      last_key_valid <= 1'b0;
    end else if (flush || load_start) begin
      last_key_valid <= 1'b0;
    end else if (push) begin
      last_key <= in_key;
      last_key_valid <= 1'b1;
    end
  end

  // select stage state
  logic select_valid;
  logic select_read;
  logic [ROW_BITS-1:0] select_row;
  logic select_pair;
  logic select_first;
  key_t select_key;
  logic resolve;
  logic retry;

  // open voxel, the youngest point through select
  logic commit_valid;
  logic commit_resolved;
  logic commit_overflow;
  logic commit_first;
  key_t commit_key;
  logic [ROW_BITS-1:0] commit_row;
  logic [1:0] commit_bank;
  logic [INDEX_BITS-1:0] commit_index;
  logic [INDEX_BITS-1:0] commit_next;
  logic [COUNT_BITS-1:0] commit_base;
  logic [COUNT_BITS-1:0] commit_count;
  point_t commit_point;
  logic commit_insert;

  assign commit_insert = commit_valid & commit_resolved & ~commit_overflow;

  // The count is registered before its increment to keep the adder off the bank read path.
  assign commit_count = commit_base + 1'b1;

  // write queue
  logic queue_valid [QUEUE_DEPTH];
  logic [ROW_BITS-1:0] queue_row [QUEUE_DEPTH];
  logic [1:0] queue_bank [QUEUE_DEPTH];
  key_t queue_key [QUEUE_DEPTH];
  logic [INDEX_BITS-1:0] queue_head [QUEUE_DEPTH];
  logic [COUNT_BITS-1:0] queue_count [QUEUE_DEPTH];
  logic [QUEUE_COUNT_BITS-1:0] queue_used;

  always_comb begin
    queue_used = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      queue_used = queue_used + QUEUE_COUNT_BITS'(queue_valid[e]);
    end
  end

  // drain choice per bank, the lowest entry addressed to it
  logic [QUEUE_DEPTH-1:0] drain_entry [4];
  logic drain_pending [4];
  logic [ROW_BITS-1:0] drain_row [4];
  slot_t drain_word [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      drain_entry[b] = '0;
      drain_pending[b] = 1'b0;
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        if (queue_valid[e] && queue_bank[e] == 2'(b) && !drain_pending[b]) begin
          drain_entry[b][e] = 1'b1;
          drain_pending[b] = 1'b1;
        end
      end
    end
  end

  // An empty queue gives an all-zero word, which the clear writes.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      drain_row[b] = '0;
      drain_word[b] = '0;
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        if (drain_entry[b][e]) begin
          drain_row[b] = drain_row[b] | queue_row[e];
          drain_word[b] = drain_word[b] | {1'b1, queue_key[e], queue_head[e], queue_count[e], 1'b0};
        end
      end
    end
  end

  // probe issue
  logic [POINT_PTR_BITS-1:0] issue_ptr;
  key_t issue_key;
  logic [ROW_BITS-1:0] issue_row;
  logic issue_pair;
  logic issue_first;
  logic issue_follows;
  logic [ROW_BITS-1:0] next_row;
  logic next_pair;
  logic next_first;
  logic next_follows;
  logic [ROW_BITS-1:0] retry_row;
  logic retry_pair;
  logic retry_first;
  logic retry_pending;
  logic candidate;
  logic candidate_read;
  logic [2:0] drain_certain;
  logic queue_room;
  logic issue;
  logic issue_read;

  assign issue_ptr = point_after(head_ptr, select_valid);
  assign issue_key = point_key[issue_ptr];
  // only the point in the select stage is issued and still buffered
  assign candidate = (point_count != (POINT_PTR_BITS + 1)'(select_valid));
  assign candidate_read = candidate & ~issue_follows;

  // A bank outside the candidate's pair drains this cycle whether or not the probe issues, so
  // its entry can already be promised to the probe.
  logic [3:0] drain_outside;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      drain_outside[b] = drain_pending[b] & ~(candidate_read & (b[1] == issue_pair));
    end
    drain_certain = 3'(drain_outside[0]) + 3'(drain_outside[1]) + 3'(drain_outside[2]) + 3'(drain_outside[3]);
  end

  // Every probe in flight holds a queue entry for its slot write, but the candidate's own entry is
  // not counted. After an issue at the bound the next cycle either cannot issue, so that every bank
  // with an entry drains, or has a certain drain of its own, and the candidate writes two cycles
  // later (model/queue_occupancy.py). Counting it as well would leave the eighth entry unused.
  assign queue_room = (QUEUE_COUNT_BITS + 1)'(queue_used) + (QUEUE_COUNT_BITS + 1)'(commit_insert)
                      + (QUEUE_COUNT_BITS + 1)'(select_valid)
                      <= (QUEUE_COUNT_BITS + 1)'(QUEUE_DEPTH) + (QUEUE_COUNT_BITS + 1)'(drain_certain);
  assign issue = candidate & queue_room & ~flush & ~lookup_enable;
  assign issue_read = issue & ~issue_follows;

  // next probe address
  logic [POINT_PTR_BITS-1:0] following_ptr;
  logic [SLOT_BITS-1:0] following_home;
  logic following_follows;
  logic [SLOT_BITS-1:0] head_home;
  logic [1:0] retry_step;

  assign following_ptr = point_after(issue_ptr, issue);
  assign head_home = point_home[head_ptr];
  assign retry_step = head_step + 1'b1;

  always_comb begin
    if (push && write_ptr == following_ptr) begin
      following_home = in_home;
      following_follows = in_follows;
    end else begin
      following_home = point_home[following_ptr];
      following_follows = point_follows[following_ptr];
    end
  end

  // The retry address is taken from the head every cycle, so the late retry decision only sets a flag.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_row <= '0;
      next_pair <= 1'b0;
      next_first <= 1'b0;
      next_follows <= 1'b0;
      retry_row <= '0;
      retry_pair <= 1'b0;
      retry_first <= 1'b0;
    end else begin
      next_row <= following_home[SLOT_BITS-1:2];
      next_pair <= following_home[1];
      next_first <= following_home[0];
      next_follows <= following_follows;
      retry_row <= head_home[SLOT_BITS-1:2] + ROW_BITS'(retry_step[1]);
      retry_pair <= head_home[1] ^ retry_step[0];
      retry_first <= head_home[0];
    end
  end

  assign issue_row = retry_pending ? retry_row : next_row;
  assign issue_pair = retry_pending ? retry_pair : next_pair;
  assign issue_first = retry_pending ? retry_first : next_first;
  assign issue_follows = ~retry_pending & next_follows;

  // bank ports: the issue decision reaches only the enable, write and address select
  logic bank_enable [4];
  logic bank_write [4];
  logic [ROW_BITS-1:0] bank_address [4];
  slot_t bank_read_data [4];
  logic drain_fire [4];
  logic [QUEUE_DEPTH-1:0] drained;

  always_comb begin
    drained = '0;
    for (int b = 0; b < 4; b++) begin
      drained = drained | (drain_fire[b] ? drain_entry[b] : '0);
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic probe_here;

    assign probe_here = issue_read & (issue_pair == b[1]);
    assign drain_fire[b] = drain_pending[b] & ~probe_here & ~lookup_enable & ~clear_active;
    assign bank_enable[b] = lookup_enable | clear_active | probe_here | drain_fire[b];
    assign bank_write[b] = ~lookup_enable & (clear_active | drain_fire[b]);

    always_comb begin
      if (lookup_enable) begin
        bank_address[b] = lookup_row;
      end else if (clear_active) begin
        bank_address[b] = clear_row;
      end else if (probe_here) begin
        bank_address[b] = issue_row;
      end else begin
        bank_address[b] = drain_row[b];
      end
    end

    vxc_sram_256x64 u_bank (
      .clk(clk),
      .enable(bank_enable[b]),
      .write(bank_write[b]),
      .address(bank_address[b]),
      .write_data(drain_word[b]),
      .read_data(bank_read_data[b])
    );

    assign lookup_slot[b] = bank_read_data[b];
  end

  // select: forwarding from the open voxel and the queue
  logic commit_key_hit;
  logic [QUEUE_DEPTH-1:0] queue_key_hit;
  logic forward;
  logic forward_overflow;
  logic [ROW_BITS-1:0] forward_row;
  logic [1:0] forward_bank;
  logic [INDEX_BITS-1:0] forward_head;
  logic [COUNT_BITS-1:0] forward_count;

  logic select_open_hit;
  logic [QUEUE_DEPTH-1:0] select_queue_hit;

  // key compares registered at the issue, below
  assign commit_key_hit = commit_resolved & select_open_hit;
  assign queue_key_hit = select_queue_hit;

  // The open voxel is younger than any queue entry, so it wins. A key has one slot and a slot one
  // entry, so at most one entry matches.
  always_comb begin
    forward = commit_key_hit | (|queue_key_hit);
    forward_overflow = commit_key_hit & commit_overflow;
    forward_row = '0;
    forward_bank = '0;
    forward_head = '0;
    forward_count = '0;
    if (commit_key_hit) begin
      forward_row = commit_row;
      forward_bank = commit_bank;
      forward_head = commit_index;
      forward_count = commit_count;
    end else begin
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        if (queue_key_hit[e]) begin
          forward_row = forward_row | queue_row[e];
          forward_bank = forward_bank | queue_bank[e];
          forward_head = forward_head | queue_head[e];
          forward_count = forward_count | queue_count[e];
        end
      end
    end
  end

  // select: slot decisions per bank, so that each bank's key compare passes few gates before the
  // fanout to the open-voxel register
  logic [3:0] bank_first;
  logic [3:0] bank_second;
  logic [3:0] bank_held;
  logic [3:0] bank_differs;
  logic [3:0] bank_hit;
  logic [3:0] bank_other;
  logic [3:0] bank_append;
  logic [3:0] bank_allocate;
  logic [1:0] pair_passed;
  logic [1:0] retry_enable;
  logic allocate;
  logic passed;
  logic last_step;
  logic overflow;
  logic [1:0] select_slot_bank;
  logic [INDEX_BITS-1:0] select_next;
  logic [COUNT_BITS-1:0] select_base;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_first[b] = (b[1] == select_pair) & (b[0] == select_first);
      bank_second[b] = (b[1] == select_pair) & (b[0] != select_first);
      bank_held[b] = commit_resolved & ~commit_overflow & (commit_row == select_row) & (commit_bank == 2'(b));
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        bank_held[b] = bank_held[b] | (queue_valid[e] & (queue_row[e] == select_row) & (queue_bank[e] == 2'(b)));
      end
      bank_differs[b] = |(bank_read_data[b].key ^ select_key);
      bank_hit[b] = select_read & bank_read_data[b].valid & ~bank_differs[b];
      bank_other[b] = bank_held[b] | (select_read & bank_read_data[b].valid & bank_differs[b]);
    end
    for (int b = 0; b < 4; b++) begin
      bank_append[b] = bank_hit[b] & (bank_first[b] | (bank_second[b] & bank_other[b ^ 1]));
      bank_allocate[b] = ~bank_other[b] & ~bank_hit[b] & (bank_first[b] | (bank_second[b] & bank_other[b ^ 1]));
    end
  end

  // The forwarded terms come from registers, so the bank reads pass one AND-OR ahead of the register.
  always_comb begin
    select_slot_bank = '0;
    select_next = forward ? (forward_overflow ? '0 : forward_head) : '0;
    select_base = forward ? forward_count : '0;
    for (int b = 0; b < 4; b++) begin
      if (bank_append[b] || bank_allocate[b]) begin
        select_slot_bank = select_slot_bank | 2'(b);
      end
      if (bank_append[b] && !forward) begin
        select_next = select_next | bank_read_data[b].head;
        select_base = select_base | bank_read_data[b].count;
      end
    end
  end

  // Both slots of the probed pair are held by other keys, whichever bank comes first. A slot held by
  // the open voxel or a queue entry can match the key only when the key is forwarded, so bank_other
  // counts such a slot as another key's wherever forward is low.
  assign pair_passed[0] = bank_other[0] & bank_other[1];
  assign pair_passed[1] = bank_other[2] & bank_other[3];
  assign allocate = ~forward & (|bank_allocate);
  assign passed = ~forward & pair_passed[select_pair];
  assign last_step = (head_step == 2'd3);
  assign overflow = forward ? forward_overflow : (passed & last_step);
  // the register terms of the retry are gathered first, so that the key compares meet it in two gates
  assign retry_enable[0] = select_valid & ~forward & ~last_step & ~select_pair;
  assign retry_enable[1] = select_valid & ~forward & ~last_step & select_pair;
  assign retry = |(retry_enable & pair_passed);
  assign resolve = select_valid & ~retry;

  // pointers and probe steps
  logic [POINT_PTR_BITS:0] count_kept;
  logic [POINT_PTR_BITS:0] count_popped;

  assign count_kept = point_count + (POINT_PTR_BITS + 1)'(push);
  assign count_popped = count_kept - (POINT_PTR_BITS + 1)'(select_valid);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_ptr <= '0;
      head_ptr <= '0;
      point_count <= '0;
      head_step <= '0;
      select_valid <= 1'b0;
      retry_pending <= 1'b0;
    end else begin
      write_ptr <= point_after(write_ptr, push);
      head_ptr <= retry ? head_ptr : issue_ptr;
      point_count <= retry ? count_kept : count_popped;
      select_valid <= issue & ~retry;
      retry_pending <= retry;
      if (retry) begin
        head_step <= retry_step;
      end else if (select_valid) begin
        head_step <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_read <= 1'b0;
      select_row <= '0;
      select_pair <= 1'b0;
      select_first <= 1'b0;
      select_key <= '0;
    end else begin
      select_read <= issue_read;
      select_row <= issue_row;
      select_pair <= issue_pair;
      select_first <= issue_first;
      select_key <= issue_key;
    end
  end

  // open voxel register
  always_ff @(posedge clk) begin
    if (!rst_n || flush || load_start) begin
      commit_valid <= 1'b0;
      commit_resolved <= 1'b0;
    end else begin
      commit_valid <= select_valid;
      if (select_valid) begin
        commit_resolved <= resolve;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_overflow <= 1'b0;
      commit_first <= 1'b0;
      commit_key <= '0;
      commit_row <= '0;
      commit_bank <= '0;
      commit_index <= '0;
      commit_next <= '0;
      commit_base <= '0;
      commit_point <= '0;
    end else if (select_valid) begin
      commit_overflow <= overflow;
      commit_first <= allocate | overflow;
      commit_key <= select_key;
      commit_index <= point_number[head_ptr];
      commit_point <= point_value[head_ptr];
      commit_row <= forward ? forward_row : select_row;
      commit_bank <= forward ? forward_bank : select_slot_bank;
      commit_next <= select_next;
      commit_base <= select_base;
    end
  end

  // queue update, merging writes to one slot
  logic [QUEUE_DEPTH-1:0] queue_same;
  logic [QUEUE_DEPTH-1:0] queue_take;

  logic [QUEUE_DEPTH-1:0] queue_free;

  // the lowest free entry is chosen from the valid bits alone, beside the slot compares
  always_comb begin
    logic lower_free;
    lower_free = 1'b0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      queue_same[e] = queue_valid[e] & (queue_row[e] == commit_row) & (queue_bank[e] == commit_bank);
      queue_free[e] = ~queue_valid[e] & ~lower_free;
      lower_free = lower_free | ~queue_valid[e];
    end
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      queue_take[e] = commit_insert & (queue_same[e] | (~(|queue_same) & queue_free[e]));
    end
  end

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    always_ff @(posedge clk) begin
      if (!rst_n || flush) begin
        queue_valid[e] <= 1'b0;
      end else begin
        queue_valid[e] <= queue_take[e] | (queue_valid[e] & ~drained[e]);
      end
    end

    // entry fields, clocked only in the load phase
    always_ff @(posedge queue_clk) begin
      if (!rst_n) begin
        queue_row[e] <= '0;
        queue_bank[e] <= '0;
        queue_key[e] <= '0;
        queue_head[e] <= '0;
        queue_count[e] <= '0;
      end else if (queue_take[e]) begin
        queue_row[e] <= commit_row;
        queue_bank[e] <= commit_bank;
        queue_key[e] <= commit_key;
        queue_head[e] <= commit_index;
        queue_count[e] <= commit_count;
      end
    end
  end

  // Forward compares are made at the issue, against the entries valid then and the slot write that the
  // open voxel makes at the same edge. The select stage reads the matched entry's registers, which then
  // hold the newest word of the slot: a drain at that edge leaves them, and a merge rewrites them.
  logic [QUEUE_DEPTH-1:0] issue_queue_hit;
  key_t open_key;

  assign open_key = select_valid ? select_key : commit_key;

  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      issue_queue_hit[e] = queue_valid[e] & (queue_key[e] == issue_key);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_open_hit <= 1'b0;
      select_queue_hit <= '0;
    end else begin
      select_open_hit <= (open_key == issue_key);
      select_queue_hit <= issue_queue_hit | ((commit_insert && commit_key == issue_key) ? queue_take : '0);
    end
  end

  // point store and parent array writes
  assign store_valid = commit_valid & commit_resolved;
  assign store_index = commit_index;
  assign store_word.spare = '0;
  assign store_word.last = commit_first;
  assign store_word.next = commit_next;
  assign store_word.point = commit_point;
  assign init_valid = commit_valid & commit_resolved;
  assign init_index = commit_index;
  assign init_overflow = commit_overflow;

  always_ff @(posedge clk) begin
    if (!rst_n || load_start) begin
      overflow_count <= '0;
    end else if (commit_valid && commit_resolved && commit_overflow) begin
      overflow_count <= overflow_count + 1'b1;
    end
  end

  assign load_idle = (point_count == '0) & ~commit_valid & (queue_used == '0);

endmodule
