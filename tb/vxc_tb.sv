`timescale 1ns / 1ps

module vxc_tb;
  import vxc_pkg::*;

  localparam int CASE_WORDS = 16 + 2 * MAX_POINTS;
  localparam int POINT_BASE = 16;
  localparam int LABEL_BASE = 16 + MAX_POINTS;
  localparam int RESET_CYCLES = 4;
  localparam int MAX_REPORTED = 12;
  localparam int WAIT_LIMIT = 300000;
  localparam int STATUS_OFFSETS = 112;
  localparam int STATUS_READS = 20;

  localparam logic [3:0] REG_RADIUS = 4'd0;
  localparam logic [3:0] REG_SHIFT = 4'd1;
  localparam logic [3:0] REG_MIN_SIZE = 4'd2;
  localparam logic [3:0] REG_STATUS = 4'd3;
  localparam logic [3:0] REG_OVERFLOW = 4'd4;
  localparam logic [3:0] REG_APPLIED_RADIUS = 4'd5;
  localparam logic [3:0] REG_APPLIED_SHIFT = 4'd6;
  localparam logic [3:0] REG_APPLIED_MIN_SIZE = 4'd7;

  localparam logic [31:0] RESET_CONFIG_WORD = 32'h0028_0100;

  // cycles from the last point of r2_pair to its first label with lbl_tready high, as the
  // specification derives them (Throughput, Label latency)
  localparam longint LABEL_LATENCY = 311;

  class tile_case;
    string name;
    int count;
    logic [31:0] config_word;
    int overflow;
    longint pairs;
    int clusters;
    longint schedule_cycles;
    logic [63:0] points [];
    logic [31:0] labels [];
  endclass

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic pt_tvalid = 1'b0;
  logic pt_tready;
  logic [63:0] pt_tdata = '0;
  logic pt_tlast = 1'b0;
  logic lbl_tvalid;
  logic lbl_tready = 1'b0;
  logic [31:0] lbl_tdata;
  logic lbl_tlast;
  logic ring_in_valid = 1'b0;
  logic ring_in_ready;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_ready = 1'b0;
  logic [31:0] ring_out_data;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  vxc dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .pt_tvalid(pt_tvalid),
    .pt_tready(pt_tready),
    .pt_tdata(pt_tdata),
    .pt_tlast(pt_tlast),
    .lbl_tvalid(lbl_tvalid),
    .lbl_tready(lbl_tready),
    .lbl_tdata(lbl_tdata),
    .lbl_tlast(lbl_tlast),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.888;
  real ring_period_ns = 5.0;
  real ring_high_ns = 2.5;
  real ring_phase_ns = 1.7;
  int errors = 0;
  int label_ready_percent = 100;
  int ring_ready_percent = 100;
  bit label_hold = 1'b0;
  bit ring_hold = 1'b0;

  // counts for the summary
  int tiles_checked = 0;
  int labels_checked = 0;
  int ring_frames_checked = 0;
  int core_resets = 0;
  int ring_resets = 0;

  logic [63:0] case_words [CASE_WORDS];

  // failure reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("%0.3f ns: FAIL %s", $realtime, message);
    end
  endfunction

  function automatic void finish_run();
    $display("%0.3f ns: %s done: %0d tiles, %0d labels, %0d ring frames checked, %0d core and %0d ring resets",
             $realtime, test_name, tiles_checked, labels_checked, ring_frames_checked, core_resets, ring_resets);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d failures", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fatal(string message);
    fail(message);
    finish_run();
  endfunction

  // case files

  function automatic tile_case load_case(string name);
    tile_case tc = new;
    string path = {"tests/cases/", name, ".hex"};
    foreach (case_words[i]) begin
      case_words[i] = '0;
    end
    $readmemh(path, case_words);
    tc.name = name;
    tc.count = int'(case_words[0]);
    tc.config_word = case_words[1][31:0];
    tc.overflow = int'(case_words[2]);
    tc.pairs = longint'(case_words[3]);
    tc.clusters = int'(case_words[4]);
    tc.schedule_cycles = longint'(case_words[6]);
    if (tc.count < 1 || tc.count > MAX_POINTS) begin
      fatal($sformatf("%s holds %0d points; run make cases", path, tc.count));
    end
    if (int'(case_words[5]) != LANES) begin
      fatal($sformatf("%s was made for %0d lanes, the package has %0d; run make cases",
                      path, int'(case_words[5]), LANES));
    end
    tc.points = new[tc.count];
    tc.labels = new[tc.count];
    for (int i = 0; i < tc.count; i++) begin
      tc.points[i] = case_words[POINT_BASE + i];
      tc.labels[i] = case_words[LABEL_BASE + i][31:0];
    end
    return tc;
  endfunction

  function automatic string config_text(logic [31:0] word);
    return $sformatf("radius %0d shift %0d min %0d", word[15:0], word[19:16], word[31:20]);
  endfunction

  // clocks and handshakes

  longint cycle = 0;
  longint ring_cycle = 0;

  // mirrors of the two-flop reset synchronizers: the internal reset is
  // asserted in the cycle after an edge where the second stage took a low
  logic [1:0] core_sync = 2'b11;
  logic [1:0] ring_sync = 2'b11;
  bit core_checking = 1'b0;
  bit ring_checking = 1'b0;
  int core_reset_count = 0;
  int ring_reset_count = 0;
  int core_release_edges = 0;
  int ring_release_edges = 0;
  bit core_reset_seen = 1'b0;

  longint points_taken = 0;
  longint labels_taken = 0;
  longint first_input_cycle = 0;
  longint last_input_cycle = 0;
  real last_input_time = 0.0;
  bit tile_started = 1'b0;

  logic [32:0] label_queue [$];
  longint label_cycle_queue [$];
  real label_time_queue [$];

  bit label_pending = 1'b0;
  logic [32:0] label_pending_word = '0;

  // with test_mode high the port reset acts directly, at the next edge
  bit core_active = 1'b0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    core_active = test_mode ? rst_n : core_sync[1];

    // outputs held low in reset and through the table clear
    if (core_checking) begin
      if (!core_active) begin
        if (pt_tready !== 1'b0) begin
          fail("pt_tready is high while the core is in reset");
        end
        if (lbl_tvalid !== 1'b0) begin
          fail("lbl_tvalid is high while the core is in reset");
        end
      end else if (core_reset_seen && core_release_edges < CLEAR_CYCLES && pt_tready !== 1'b0) begin
        fail($sformatf("pt_tready is high %0d cycles after the core reset ended, before the table clear can end",
                       core_release_edges));
      end
    end

    // point input
    if (pt_tvalid && pt_tready === 1'b1) begin
      points_taken = points_taken + 1;
      if (!tile_started) begin
        first_input_cycle = cycle;
        tile_started = 1'b1;
      end
      if (pt_tlast) begin
        last_input_cycle = cycle;
        last_input_time = $realtime;
        tile_started = 1'b0;
      end
    end

    // label output, held stable until taken
    if (core_checking && core_active && label_pending) begin
      if (lbl_tvalid !== 1'b1 || {lbl_tlast, lbl_tdata} !== label_pending_word) begin
        fail($sformatf("label %h withdrawn or changed to valid %b data %h before it was taken",
                       label_pending_word, lbl_tvalid, {lbl_tlast, lbl_tdata}));
      end
    end
    label_pending = 1'b0;
    if (core_checking && core_active && lbl_tvalid === 1'b1) begin
      if (lbl_tready) begin
        label_queue.push_back({lbl_tlast, lbl_tdata});
        labels_taken = labels_taken + 1;
        label_cycle_queue.push_back(cycle);
        label_time_queue.push_back($realtime);
      end else begin
        label_pending = 1'b1;
        label_pending_word = {lbl_tlast, lbl_tdata};
      end
    end

    core_sync = {core_sync[0], rst_n};
    if (test_mode ? !rst_n : !core_sync[1]) begin
      if (core_release_edges != 0 || !core_checking) begin
        core_reset_count = core_reset_count + 1;
      end
      core_checking = 1'b1;
      core_reset_seen = 1'b1;
      core_release_edges = 0;
      tile_started = 1'b0;
      label_pending = 1'b0;
    end else begin
      core_release_edges = core_release_edges + 1;
    end
  end

  // every input that the bench drives changes on the falling edge, away
  // from the edge where the design and the monitors sample it
  always @(negedge clk) begin
    lbl_tready = !label_hold && ($urandom_range(99) < label_ready_percent);
  end

  // control ring

  logic [15:0] shadow_radius = 16'h0100;
  logic [3:0] shadow_shift = 4'd8;
  logic [11:0] shadow_min_size = 12'd2;

  logic [31:0] ring_expected [$];
  logic [31:0] ring_expected_mask [$];
  logic [31:0] ring_responses [$];

  bit ring_pending = 1'b0;
  longint ring_accepted = 0;
  logic [31:0] ring_pending_frame = '0;

  function automatic logic [15:0] shadow_value(logic [3:0] address);
    case (address)
      REG_RADIUS: return shadow_radius;
      REG_SHIFT: return {12'd0, shadow_shift};
      REG_MIN_SIZE: return {4'd0, shadow_min_size};
      default: return 16'd0;
    endcase
  endfunction

  // expected output of a frame accepted now; registers 3 to 7 are core copies,
  // so their data is compared by the test that reads them
  function automatic void expect_frame(logic [31:0] frame);
    logic [31:0] expected = frame;
    logic [31:0] mask = 32'hffff_ffff;
    logic [3:0] address = frame[23:20];
    if (frame[30]) begin
      expected = frame;
    end else if (frame[29:24] != 6'd0) begin
      expected[29:24] = frame[29:24] - 6'd1;
    end else begin
      if (frame[31]) begin
        case (address)
          REG_RADIUS: shadow_radius = frame[15:0];
          REG_SHIFT: shadow_shift = frame[3:0];
          REG_MIN_SIZE: shadow_min_size = frame[11:0];
          default: ;
        endcase
      end
      expected[30] = 1'b1;
      expected[15:0] = shadow_value(address);
      if (address >= REG_STATUS && address <= REG_APPLIED_MIN_SIZE) begin
        mask[15:0] = 16'h0000;
      end
    end
    ring_expected.push_back(expected);
    ring_expected_mask.push_back(mask);
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;

    if (ring_checking && !ring_sync[1]) begin
      if (ring_in_ready !== 1'b0) begin
        fail("ring_in_ready is high while the ring is in reset");
      end
      if (ring_out_valid !== 1'b0) begin
        fail("ring_out_valid is high while the ring is in reset");
      end
    end

    if (ring_checking && ring_sync[1] && ring_pending) begin
      if (ring_out_valid !== 1'b1 || ring_out_data !== ring_pending_frame) begin
        fail($sformatf("ring frame %h withdrawn or changed to valid %b data %h before it was taken",
                       ring_pending_frame, ring_out_valid, ring_out_data));
      end
    end
    ring_pending = 1'b0;

    if (ring_in_valid && ring_in_ready === 1'b1) begin
      expect_frame(ring_in_data);
      ring_accepted = ring_accepted + 1;
    end

    if (ring_checking && ring_sync[1] && ring_out_valid === 1'b1) begin
      if (ring_out_ready) begin
        if (ring_expected.size() == 0) begin
          fail($sformatf("ring frame %h sent with no frame outstanding", ring_out_data));
        end else begin
          if ((ring_out_data & ring_expected_mask[0]) !== (ring_expected[0] & ring_expected_mask[0])) begin
            fail($sformatf("ring frame %h, expected %h (mask %h)", ring_out_data, ring_expected[0],
                           ring_expected_mask[0]));
          end
          void'(ring_expected.pop_front());
          void'(ring_expected_mask.pop_front());
          ring_frames_checked++;
        end
        ring_responses.push_back(ring_out_data);
      end else begin
        ring_pending = 1'b1;
        ring_pending_frame = ring_out_data;
      end
    end

    ring_sync = {ring_sync[0], ring_rst_n};
    if (!ring_sync[1]) begin
      if (ring_release_edges != 0 || !ring_checking) begin
        ring_reset_count = ring_reset_count + 1;
      end
      ring_release_edges = 0;
      ring_checking = 1'b1;
      ring_pending = 1'b0;
      ring_expected.delete();
      ring_expected_mask.delete();
      shadow_radius = 16'h0100;
      shadow_shift = 4'd8;
      shadow_min_size = 12'd2;
    end else begin
      ring_release_edges = ring_release_edges + 1;
    end
  end

  always @(negedge ring_clk) begin
    ring_out_ready = !ring_hold && ($urandom_range(99) < ring_ready_percent);
  end

  // ring master: one frame at a time; a frame not accepted before a ring
  // reset takes hold is dropped, as its source would be reset too
  task automatic ring_send(logic [31:0] frame, output bit accepted, input int max_wait = 400);
    int start = ring_reset_count;
    longint target = ring_accepted + 1;
    ring_in_valid = 1'b1;
    ring_in_data = frame;
    accepted = 1'b0;
    for (int waited = 0; ; waited++) begin
      @(negedge ring_clk);
      if (ring_accepted >= target) begin
        accepted = 1'b1;
        break;
      end
      if (ring_reset_count != start) begin
        break;
      end
      if (waited >= max_wait) begin
        if (max_wait == 400) begin
          fatal($sformatf("ring_in_ready low for 400 ring cycles with frame %h", frame));
        end
        break;
      end
    end
  endtask

  task automatic ring_request(logic write, logic [3:0] address, logic [15:0] data,
                              output logic [15:0] value, output bit answered,
                              input bit immediate = 1'b0);
    logic [31:0] frame;
    bit accepted;
    int start = ring_reset_count;
    int waited = 0;
    frame = {write, 1'b0, 6'd0, address, 4'($urandom_range(15)), data};
    if (!immediate) begin
      @(negedge ring_clk);
    end
    ring_responses.delete();
    ring_send(frame, accepted);
    ring_in_valid = 1'b0;
    answered = 1'b0;
    value = '0;
    if (!accepted) begin
      return;
    end
    while (ring_responses.size() == 0) begin
      @(negedge ring_clk);
      if (ring_reset_count != start) begin
        return;
      end
      waited++;
      if (waited > 400) begin
        fatal($sformatf("no response to ring frame %h in 400 ring cycles", frame));
      end
    end
    value = ring_responses[0][15:0];
    void'(ring_responses.pop_front());
    answered = 1'b1;
  endtask

  task automatic ring_write(logic [3:0] address, logic [15:0] data);
    logic [15:0] value;
    bit answered;
    ring_request(1'b1, address, data, value, answered);
    if (!answered) begin
      fail($sformatf("ring write of %h to register %0d got no response", data, address));
    end
  endtask

  task automatic ring_read(logic [3:0] address, output logic [15:0] value);
    bit answered;
    ring_request(1'b0, address, 16'd0, value, answered);
    if (!answered) begin
      fail($sformatf("ring read of register %0d got no response", address));
    end
  endtask

  // the core copies lag by up to about 30 ring cycles
  task automatic expect_register(logic [3:0] address, logic [15:0] expected, logic [15:0] mask,
                                 string what);
    logic [15:0] value = '0;
    for (int attempt = 0; attempt < 40; attempt++) begin
      ring_read(address, value);
      if ((value & mask) == (expected & mask)) begin
        $display("%0.3f ns: %s: register %0d reads %h", $realtime, what, address, value);
        return;
      end
    end
    fail($sformatf("%s: register %0d reads %h, expected %h under mask %h", what, address, value,
                   expected, mask));
  endtask

  task automatic expect_applied(logic [31:0] word, string what);
    expect_register(REG_APPLIED_RADIUS, word[15:0], 16'hffff, what);
    expect_register(REG_APPLIED_SHIFT, {12'd0, word[19:16]}, 16'hffff, what);
    expect_register(REG_APPLIED_MIN_SIZE, {4'd0, word[31:20]}, 16'hffff, what);
  endtask

  // writes the fields that differ, in an order that keeps every step legal
  task automatic set_config(logic [31:0] word);
    if (word[19:16] > shadow_shift) begin
      ring_write(REG_SHIFT, {12'd0, word[19:16]});
    end
    if (word[15:0] != shadow_radius) begin
      ring_write(REG_RADIUS, word[15:0]);
    end
    if (word[19:16] != shadow_shift) begin
      ring_write(REG_SHIFT, {12'd0, word[19:16]});
    end
    if (word[31:20] != shadow_min_size) begin
      ring_write(REG_MIN_SIZE, {4'd0, word[31:20]});
    end
  endtask

  function automatic logic [31:0] shadow_config();
    return {shadow_min_size, shadow_shift, shadow_radius};
  endfunction

  // point stream: spacing is the number of cycles between handshakes when
  // pt_tready stays high, and gap_percent adds random idle cycles on top;
  // immediate drives the first point at once, between edges
  task automatic send_tile(tile_case tc, int spacing, int gap_percent, output bit completed,
                           input bit immediate = 1'b0, input bit hold_on_reset = 1'b0,
                           input bit without_last = 1'b0);
    int start = core_reset_count;
    int waited;
    int idle;
    longint target;
    completed = 1'b0;
    if (!immediate) begin
      @(negedge clk);
    end
    for (int i = 0; i < tc.count; i++) begin
      idle = (i == 0) ? 0 : spacing - 1;
      while (i > 0 && gap_percent > 0 && idle < 12 && $urandom_range(99) < gap_percent) begin
        idle++;
      end
      if (idle > 0) begin
        pt_tvalid = 1'b0;
        pt_tlast = 1'b0;
        repeat (idle) @(negedge clk);
        if (core_reset_count != start) begin
          return;
        end
      end
      pt_tvalid = 1'b1;
      pt_tdata = tc.points[i];
      pt_tlast = (i == tc.count - 1) && !without_last;
      target = points_taken + 1;
      waited = 0;
      forever begin
        @(negedge clk);
        if (points_taken >= target) begin
          break;
        end
        if (core_reset_count != start) begin
          if (!hold_on_reset) begin
            pt_tvalid = 1'b0;
            pt_tlast = 1'b0;
          end
          return;
        end
        waited++;
        if (waited > WAIT_LIMIT) begin
          fatal($sformatf("%s: point %0d not taken in %0d cycles", tc.name, i, waited));
        end
      end
    end
    pt_tvalid = 1'b0;
    pt_tlast = 1'b0;
    completed = 1'b1;
  endtask

  longint tile_first_label_cycle = 0;
  real tile_first_label_time = 0.0;

  // compares the labels of one tile in order; with stop_on_reset it ends once
  // a core reset takes hold, after the labels taken before it
  task automatic check_labels(tile_case tc, bit stop_on_reset, output int received,
                              output int mismatches);
    int start = core_reset_count;
    longint waited = 0;
    logic [32:0] word;
    logic [32:0] expected;
    received = 0;
    mismatches = 0;
    while (received < tc.count) begin
      if (label_queue.size() > 0) begin
        word = label_queue.pop_front();
        if (received == 0) begin
          tile_first_label_cycle = label_cycle_queue[0];
          tile_first_label_time = label_time_queue[0];
        end
        void'(label_cycle_queue.pop_front());
        void'(label_time_queue.pop_front());
        expected = {received == tc.count - 1, tc.labels[received]};
        if (word !== expected) begin
          mismatches++;
          if (mismatches <= MAX_REPORTED) begin
            fail($sformatf("%s label %0d: index %0d id %h last %b, expected index %0d id %h last %b",
                           tc.name, received, word[15:0], word[31:16], word[32],
                           expected[15:0], expected[31:16], expected[32]));
          end
        end
        received++;
        waited = 0;
      end else begin
        if (stop_on_reset && core_reset_count != start) begin
          break;
        end
        @(posedge clk);
        waited++;
        if (waited > WAIT_LIMIT) begin
          fatal($sformatf("%s: label %0d not seen in %0d cycles", tc.name, received, waited));
        end
      end
    end
    if (received == tc.count) begin
      tiles_checked++;
    end
    labels_checked += received;
    if (mismatches > MAX_REPORTED) begin
      fail($sformatf("%s: %0d labels differ in all", tc.name, mismatches));
    end
  endtask

  function automatic void check_ring_config(tile_case tc);
    if (shadow_config() != tc.config_word) begin
      fail($sformatf("bench: the ring holds %s, %s needs %s", config_text(shadow_config()), tc.name,
                     config_text(tc.config_word)));
    end
  endfunction

  task automatic run_tile(tile_case tc, int spacing, int gap_percent);
    bit completed;
    int received;
    int mismatches;
    check_ring_config(tc);
    fork
      send_tile(tc, spacing, gap_percent, completed);
      check_labels(tc, 1'b0, received, mismatches);
    join
    $display("%0.3f ns: %s (%s, %0d points, spacing %0d, gaps %0d%%, ready %0d%%): %0d labels, %0d wrong, model overflow %0d, pairs %0d",
             $realtime, tc.name, config_text(tc.config_word), tc.count, spacing, gap_percent,
             label_ready_percent, received, mismatches, tc.overflow, tc.pairs);
  endtask

  task automatic expect_no_labels(int cycles, string what);
    repeat (cycles) @(posedge clk);
    if (label_queue.size() != 0) begin
      fail($sformatf("%s: %0d labels beyond the tile, first %h", what, label_queue.size(), label_queue[0]));
      label_queue.delete();
      label_cycle_queue.delete();
      label_time_queue.delete();
    end
  endtask

  task automatic expect_no_points(int cycles, string what);
    longint taken_before = points_taken;
    repeat (cycles) @(posedge clk);
    if (points_taken != taken_before) begin
      fail($sformatf("%s: %0d points taken", what, points_taken - taken_before));
    end
  endtask

  // resets: asserted a fraction of a period after an edge of their own clock

  task automatic core_reset(int cycles, real fraction);
    @(posedge clk);
    #(fraction * period_ns);
    rst_n = 1'b0;
    core_resets++;
    #(cycles * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(int cycles, real fraction);
    @(posedge ring_clk);
    #(fraction * ring_period_ns);
    ring_rst_n = 1'b0;
    ring_resets++;
    #(cycles * ring_period_ns);
    ring_rst_n = 1'b1;
  endtask

  function automatic real random_fraction();
    return 0.05 + 0.9 * real'($urandom_range(1000)) / 1000.0;
  endfunction

  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RESET_CYCLES + 2) @(posedge ring_clk);
    #(random_fraction() * ring_period_ns);
    ring_rst_n = 1'b1;
    @(posedge clk);
    #(random_fraction() * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic wait_idle_gap(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // every label of a tile, without comparing
  task automatic collect_labels(int count, output logic [32:0] words [$]);
    longint waited = 0;
    words.delete();
    while (words.size() < count) begin
      if (label_queue.size() > 0) begin
        words.push_back(label_queue.pop_front());
        void'(label_cycle_queue.pop_front());
        void'(label_time_queue.pop_front());
        waited = 0;
      end else begin
        @(posedge clk);
        waited++;
        if (waited > WAIT_LIMIT) begin
          fatal($sformatf("label %0d of %0d not seen in %0d cycles", words.size(), count, waited));
        end
      end
    end
    labels_checked += count;
  endtask

  function automatic bit labels_match(tile_case tc, logic [32:0] words [$]);
    if (words.size() != tc.count) begin
      return 1'b0;
    end
    foreach (words[i]) begin
      if (words[i] !== {i == tc.count - 1, tc.labels[i]}) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_points(longint target);
    longint waited = 0;
    while (points_taken < target) begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fatal($sformatf("point %0d not taken in %0d cycles", target, waited));
      end
    end
  endtask

  task automatic wait_labels(longint target);
    longint waited = 0;
    while (labels_taken < target) begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fatal($sformatf("label %0d not taken in %0d cycles", target, waited));
      end
    end
  endtask

  // a tile that a core reset cuts short, then the next tile from the first
  // cycle after the reset ends
  task automatic interrupted_tile(tile_case first, tile_case second, int after_points,
                                  int after_last_cycles, int after_labels, real fraction,
                                  bit hold_on_reset, string what);
    bit completed;
    int received;
    int mismatches;
    longint base_points = points_taken;
    longint base_labels = labels_taken;
    fork
      send_tile(first, 1, 0, completed, 1'b0, hold_on_reset);
      check_labels(first, 1'b1, received, mismatches);
      begin
        if (after_points >= 0) begin
          wait_points(base_points + longint'(after_points));
        end else if (after_last_cycles >= 0) begin
          wait_points(base_points + longint'(first.count));
          repeat (after_last_cycles) @(posedge clk);
        end else begin
          wait_labels(base_labels + longint'(after_labels));
        end
        core_reset(RESET_CYCLES, fraction);
      end
    join
    $display("%0.3f ns: %s: core reset at %0.2f of a cycle after %0d points and %0d labels of %s",
             $realtime, what, fraction, points_taken - base_points, received, first.name);
    run_tile_now(second);
  endtask

  task automatic run_tile_now(tile_case tc);
    bit completed;
    int received;
    int mismatches;
    check_ring_config(tc);
    fork
      send_tile(tc, 1, 0, completed, 1'b1);
      check_labels(tc, 1'b0, received, mismatches);
    join
    $display("%0.3f ns: %s from the first cycle after the reset: %0d labels, %0d wrong",
             $realtime, tc.name, received, mismatches);
  endtask

  // test_mode passes rst_n straight to the core, so lbl_tvalid must fall
  // with the port, and the next tile runs from the first cycle after release
  task automatic test_mode_reset(tile_case tc);
    bit completed;
    int received;
    int mismatches;
    label_hold = 1'b1;
    fork
      send_tile(tc, 1, 0, completed);
      check_labels(tc, 1'b1, received, mismatches);
      begin
        wait (label_pending);
        @(negedge clk);
        test_mode = 1'b1;
        #(0.25 * period_ns);
        rst_n = 1'b0;
        core_resets++;
        #(0.1 * period_ns);
        if (lbl_tvalid !== 1'b0 || pt_tready !== 1'b0) begin
          fail($sformatf("test_mode reset: lbl_tvalid %b pt_tready %b before the next edge",
                         lbl_tvalid, pt_tready));
        end
        #(RESET_CYCLES * period_ns);
        label_hold = 1'b0;
      end
    join
    rst_n = 1'b1;
    fork
      run_tile_now(tc);
      begin
        repeat (4) @(negedge clk);
        test_mode = 1'b0;
      end
    join
    $display("%0.3f ns: test_mode reset with a label held after %0d labels", $realtime, received);
  endtask

  task automatic test_workload();
    tile_case tc = load_case("dense");
    longint window;
    real busy;
    real from_ns;
    real to_ns;
    label_ready_percent = 100;
    set_config(tc.config_word);
    run_tile(tc, 1, 0);
    window = tile_first_label_cycle - last_input_cycle;
    busy = 100.0 * real'(tc.pairs) / (real'(LANES) * real'(window));
    from_ns = last_input_time + 0.25 * (tile_first_label_time - last_input_time);
    to_ns = last_input_time + 0.75 * (tile_first_label_time - last_input_time);
    $display("%0.3f ns: %0d cycles from the last point to the first label for %0d pair tests; the pass schedule of the model needs %0d (%0.1f%%)",
             $realtime, window, tc.pairs, tc.schedule_cycles,
             100.0 * real'(tc.pairs) / (real'(LANES) * real'(tc.schedule_cycles)));
    $display("FIGURE lane_busy_pct %0.2f", busy);
    $display("FIGURE power_from_ns %0.3f", from_ns);
    $display("FIGURE power_to_ns %0.3f", to_ns);
    $display("FIGURE cycles %0d", window);
    expect_no_labels(300, "dense");
  endtask

  task automatic test_random();
    string names [$];
    tile_case tiles [$];
    int gaps [4] = '{0, 5, 30, 60};
    int ready [4] = '{100, 80, 40, 10};
    logic [15:0] value;
    for (int n = 0; n < 8; n++) begin
      names.push_back($sformatf("random_%02d", n + 8 * ((seed + 1) % 2)));
    end
    names.shuffle();
    foreach (names[i]) begin
      tiles.push_back(load_case(names[i]));
    end
    set_config(tiles[0].config_word);
    fork
      begin
        bit completed;
        foreach (tiles[k]) begin
          int gap = gaps[$urandom_range(3)];
          if (k > 0) begin
            if ($urandom_range(1) == 1) begin
              wait_labels(labels_taken + 1);
            end
            set_config(tiles[k].config_word);
          end
          $display("%0.3f ns: sending %s (%s), gaps %0d%%", $realtime, tiles[k].name,
                   config_text(tiles[k].config_word), gap);
          send_tile(tiles[k], 1 + $urandom_range(1), gap, completed, 1'b0, 1'b0,
                    tiles[k].count == MAX_POINTS && $urandom_range(1) == 1);
        end
      end
      begin
        int received;
        int mismatches;
        foreach (tiles[k]) begin
          label_ready_percent = ready[$urandom_range(3)];
          check_labels(tiles[k], 1'b0, received, mismatches);
          $display("%0.3f ns: %s (%0d points, ready %0d%%): %0d labels, %0d wrong, model overflow %0d, pairs %0d",
                   $realtime, tiles[k].name, tiles[k].count, label_ready_percent, received, mismatches,
                   tiles[k].overflow, tiles[k].pairs);
        end
      end
    join
    label_ready_percent = 100;
    expect_no_labels(300, "random tiles");
    expect_register(REG_OVERFLOW, 16'(tiles[$].overflow), 16'hffff, "overflow count of the last tile");
    expect_register(REG_STATUS, 16'h0000, 16'hffff, "idle after the last tile");
  endtask

  task automatic test_ring();
    tile_case tc = load_case("overflow");
    logic [15:0] value;
    logic [15:0] reset_values [8] = '{16'h0100, 16'h0008, 16'h0002, 16'h0000,
                                      16'h0000, 16'h0100, 16'h0008, 16'h0002};
    bit accepted;
    ring_ready_percent = 50;

    // reset values
    expect_register(REG_STATUS, 16'h0000, 16'hffff, "idle after power-up");
    for (int address = 0; address < 16; address++) begin
      expect_register(4'(address), address < 8 ? reset_values[address] : 16'h0000, 16'hffff,
                      "reset value");
    end

    // writes, masks and read-only registers
    ring_write(REG_RADIUS, 16'h1234);
    ring_write(REG_SHIFT, 16'hfff5);
    ring_write(REG_MIN_SIZE, 16'hf123);
    expect_register(REG_RADIUS, 16'h1234, 16'hffff, "radius written");
    expect_register(REG_SHIFT, 16'h0005, 16'hffff, "shift written with upper bits set");
    expect_register(REG_MIN_SIZE, 16'h0123, 16'hffff, "minimum size written with upper bits set");
    for (int address = 3; address < 16; address++) begin
      ring_write(4'(address), 16'hffff);
    end
    for (int address = 3; address < 16; address++) begin
      expect_register(4'(address), address < 8 ? reset_values[address] : 16'h0000, 16'hffff,
                      "read-only or absent register after a write");
    end
    expect_register(REG_RADIUS, 16'h1234, 16'hffff, "radius after writes elsewhere");

    // mixed burst: served frames, frames passing through, responses
    for (int round = 0; round < 3; round++) begin
      ring_ready_percent = (round == 0) ? 100 : (round == 1) ? 50 : 15;
      @(negedge ring_clk);
      for (int n = 0; n < 40; n++) begin
        logic [31:0] frame = $urandom();
        int kind = $urandom_range(3);
        if (kind == 0) begin
          frame[30] = 1'b0;
          frame[29:24] = 6'd0;
          frame[23:20] = ($urandom_range(1) == 1) ? 4'($urandom_range(2)) : 4'($urandom_range(15, 8));
        end else if (kind == 1) begin
          frame[30] = 1'b0;
          frame[29:24] = 6'($urandom_range(63, 1));
        end else if (kind == 2) begin
          frame[30] = 1'b1;
        end else begin
          frame[30] = 1'b1;
          frame[29:24] = 6'd0;
        end
        ring_send(frame, accepted);
        if ($urandom_range(3) == 0) begin
          ring_in_valid = 1'b0;
          repeat ($urandom_range(3)) @(negedge ring_clk);
        end
      end
      ring_in_valid = 1'b0;
      for (int waited = 0; ring_expected.size() != 0; waited++) begin
        @(negedge ring_clk);
        if (waited > 2000) begin
          fatal($sformatf("%0d ring frames of the burst never came out", ring_expected.size()));
        end
      end
      $display("%0.3f ns: ring burst %0d with %0d%% ready: every frame out in order", $realtime,
               round, ring_ready_percent);
    end

    // hold the output so that the node must stop taking frames
    ring_hold = 1'b1;
    @(negedge ring_clk);
    for (int n = 0; n < 8; n++) begin
      ring_send({1'b0, 1'b0, 6'd0, REG_RADIUS, 4'd0, 16'd0}, accepted, 40);
      if (!accepted) begin
        $display("%0.3f ns: ring node stopped taking frames after %0d with its output held", $realtime, n);
        break;
      end
    end
    ring_hold = 1'b0;
    if (!accepted) begin
      ring_send({1'b0, 1'b0, 6'd0, REG_RADIUS, 4'd0, 16'd0}, accepted);
    end
    ring_in_valid = 1'b0;
    for (int waited = 0; ring_expected.size() != 0; waited++) begin
      @(negedge ring_clk);
      if (waited > 2000) begin
        fatal("held ring frames never came out");
      end
    end
    ring_ready_percent = 50;

    // status after a tile with overflow
    set_config(tc.config_word);
    run_tile(tc, 1, 0);
    wait_idle_gap(500);
    expect_register(REG_STATUS, 16'h0000, 16'hffff, "idle after the overflow tile");
    expect_register(REG_OVERFLOW, 16'(tc.overflow), 16'hffff, "overflow count of the tile");
    expect_applied(tc.config_word, "applied configuration of the tile");
  endtask

  task automatic test_resets();
    tile_case first = load_case("r9_first");
    tile_case second = load_case("r9_second");
    tile_case base = load_case("hs_reset");
    tile_case written = load_case("hs_written");
    tile_case other = load_case("gap_a");
    logic [32:0] words [$];
    bit completed;
    int received;
    int mismatches;
    string outcome [2] = '{"reset", "written"};

    // core reset in mid-load at point 1,000, then a tile in the same voxels
    set_config(first.config_word);
    interrupted_tile(first, second, 1000, -1, -1, random_fraction(), 1'b0, "mid-load");

    // core reset in the pair phase and in the label phase
    set_config(base.config_word);
    for (int n = 0; n < 3; n++) begin
      interrupted_tile(base, base, -1, 20 + $urandom_range(400), -1, random_fraction(), 1'b0,
                       "pair phase");
    end
    label_ready_percent = 30;
    for (int n = 0; n < 3; n++) begin
      interrupted_tile(base, base, -1, -1, 1 + $urandom_range(base.count - 10), random_fraction(),
                       1'b0, "label phase");
    end
    label_ready_percent = 100;

    // ring reset during a tile: the tile keeps its configuration
    set_config(other.config_word);
    fork
      run_tile(other, 1, 10);
      begin
        wait_points(points_taken + 100);
        ring_reset(RESET_CYCLES, random_fraction());
      end
    join
    expect_register(REG_RADIUS, 16'h0100, 16'hffff, "radius after the ring reset");
    expect_register(REG_SHIFT, 16'h0008, 16'hffff, "shift after the ring reset");
    expect_register(REG_MIN_SIZE, 16'h0002, 16'hffff, "minimum size after the ring reset");
    wait_idle_gap(400);
    expect_applied(other.config_word, "applied configuration kept through the ring reset");
    run_tile(base, 1, 0);

    // ring reset around the configuration request: the tile takes either the
    // written word or the reset values, never a mix; a negative delay puts
    // the reset ahead of pt_tvalid
    for (int n = 0; n < 14; n++) begin
      real delay = 3.5 * n - 20.0 + 0.5 * real'($urandom_range(7));
      bit is_written;
      bit is_reset;
      set_config(written.config_word);
      wait_idle_gap(400);
      fork
        begin
          if (delay < 0.0) begin
            #(-delay);
          end
          send_tile(written, 1, 0, completed);
        end
        begin
          if (delay > 0.0) begin
            #(delay);
          end
          ring_reset(RESET_CYCLES, random_fraction());
        end
        collect_labels(written.count, words);
      join
      is_written = labels_match(written, words);
      is_reset = labels_match(base, words);
      if (!is_written && !is_reset) begin
        fail($sformatf("ring reset %0.1f ns after pt_tvalid: labels fit neither the written configuration nor the reset values",
                       delay));
      end else begin
        $display("%0.3f ns: ring reset %0.1f ns after pt_tvalid: tile took the %s configuration",
                 $realtime, delay, outcome[is_written]);
        tiles_checked++;
        expect_applied(is_written ? written.config_word : base.config_word,
                       "applied configuration after the ring reset");
      end
    end

    // core reset during the configuration request: the tile is taken again
    // from the first cycle after the reset, with the ring configuration
    set_config(written.config_word);
    for (int n = 0; n < 14; n++) begin
      real delay = 3.5 * n + 0.5 * real'($urandom_range(7));
      wait_idle_gap(400);
      fork
        send_tile(written, 1, 0, completed);
        check_labels(written, 1'b1, received, mismatches);
        begin
          #(delay);
          core_reset(RESET_CYCLES + $urandom_range(2), random_fraction());
        end
      join
      $display("%0.3f ns: core reset %0.1f ns into the request, %0d labels before it", $realtime,
               delay, received);
      run_tile_now(written);
    end
  endtask

  task automatic test_reset_edges();
    tile_case base = load_case("hs_reset");
    logic [15:0] value;
    bit answered;
    bit accepted;
    real fractions [5] = '{0.1, 0.3, 0.5, 0.7, 0.9};
    string reset_kinds [3] = '{"core", "ring", "core and ring"};

    set_config(base.config_word);

    // core reset at points within a cycle while pt_tvalid is high
    foreach (fractions[i]) begin
      interrupted_tile(base, base, 10 + $urandom_range(base.count - 20), -1, -1, fractions[i],
                       i % 2 == 0, "pt_tvalid high");
    end

    // and while a label waits to be taken
    label_ready_percent = 50;
    foreach (fractions[i]) begin
      interrupted_tile(base, base, -1, -1, 1 + $urandom_range(base.count - 10), fractions[i], 1'b0,
                       "label in transfer");
    end
    label_ready_percent = 100;

    // ring reset with a response held at the output and a frame waiting at the input
    foreach (fractions[i]) begin
      ring_hold = 1'b1;
      @(negedge ring_clk);
      fork
        begin
          for (int n = 0; n < 4; n++) begin
            ring_send({1'b0, 1'b0, 6'd0, REG_SHIFT, 4'd0, 16'd0}, accepted);
            if (!accepted) begin
              break;
            end
          end
          ring_in_valid = 1'b0;
        end
        begin
          repeat (12) @(posedge ring_clk);
          #(fractions[i] * ring_period_ns);
          ring_rst_n = 1'b0;
          ring_resets++;
          #(RESET_CYCLES * ring_period_ns);
          ring_hold = 1'b0;
          ring_rst_n = 1'b1;
          ring_request(1'b0, REG_RADIUS, 16'd0, value, answered, 1'b1);
          if (!answered || value !== 16'h0100) begin
            fail($sformatf("ring read from the first cycle after the ring reset: answered %b value %h",
                           answered, value));
          end
        end
      join
      $display("%0.3f ns: ring reset at %0.1f of a cycle with frames in transfer; first frame after it answered %h",
               $realtime, fractions[i], value);
    end

    // minimum-length resets, alone and together, at random times in traffic
    for (int n = 0; n < 9; n++) begin
      int mode = n % 3;
      bit traffic_done = 1'b0;
      bit completed;
      int received;
      int mismatches;
      int core_before = core_reset_count;
      label_ready_percent = 40 + $urandom_range(60);
      fork
        send_tile(base, 1, 20, completed);
        check_labels(base, 1'b1, received, mismatches);
        begin
          while (!traffic_done) begin
            ring_request(1'b0, REG_RADIUS, 16'd0, value, answered);
          end
        end
        begin
          #(real'($urandom_range(4000)) * period_ns);
          if (mode != 1) begin
            fork
              core_reset(RESET_CYCLES, random_fraction());
              if (mode == 2) begin
                #(real'($urandom_range(8)) * period_ns);
                ring_reset(RESET_CYCLES, random_fraction());
              end
            join
          end else begin
            ring_reset(RESET_CYCLES, random_fraction());
          end
          traffic_done = 1'b1;
        end
      join
      if (mode == 1) begin
        if (received != base.count) begin
          fail($sformatf("ring reset alone cut the tile after %0d labels", received));
        end
        run_tile(base, 1, 0);
      end else begin
        run_tile_now(base);
      end
      ring_request(1'b0, REG_RADIUS, 16'd0, value, answered, 1'b1);
      if (!answered || value !== 16'h0100) begin
        fail($sformatf("ring read after the reset: answered %b value %h", answered, value));
      end
      $display("%0.3f ns: minimum-length %s reset in traffic, %0d labels of the running tile taken",
               $realtime, reset_kinds[mode], received);
    end
    label_ready_percent = 100;

    test_mode_reset(base);
  endtask

  task automatic test_directed();
    string names [$] = '{"r1_shift10", "r1_shift9", "r2_pair", "r2_lanes", "r2_passes", "boundary_near",
                         "boundary_far", "lane_sizes"};
    string patterns [$] = '{"r4_aaa", "r4_aba", "r4_abba", "r4_row"};
    tile_case tc;
    tile_case next;
    longint base_points;

    foreach (names[i]) begin
      tc = load_case(names[i]);
      set_config(tc.config_word);
      run_tile(tc, 1, 0);
      $display("%0.3f ns: %s: %0d clusters, model pair tests %0d", $realtime, tc.name, tc.clusters,
               tc.pairs);
    end

    foreach (patterns[i]) begin
      tc = load_case(patterns[i]);
      set_config(tc.config_word);
      for (int spacing = 1; spacing <= 4; spacing++) begin
        run_tile(tc, spacing, 0);
      end
    end

    // label latency of the two-point tile
    tc = load_case("r2_pair");
    set_config(tc.config_word);
    run_tile(tc, 1, 0);
    if (tile_first_label_cycle - last_input_cycle != LABEL_LATENCY) begin
      fail($sformatf("%s: first label %0d cycles after the last point, the specification gives %0d",
                     tc.name, tile_first_label_cycle - last_input_cycle, LABEL_LATENCY));
    end else begin
      $display("%0.3f ns: %s: first label %0d cycles after the last point", $realtime, tc.name,
               LABEL_LATENCY);
    end

    // the residents and roots that a tile leaves behind must not reach the next one
    tc = load_case("carry_a");
    next = load_case("carry_b");
    set_config(tc.config_word);
    run_tile(tc, 1, 0);
    run_tile(next, 1, 0);

    // phases in the status register during a tile
    tc = load_case("r9_second");
    set_config(tc.config_word);
    base_points = points_taken;
    fork
      begin
        bit completed;
        send_tile(tc, 1, 70, completed);
      end
      begin
        int received;
        int mismatches;
        label_hold = 1'b1;
        check_labels(tc, 1'b0, received, mismatches);
      end
      begin
        wait_points(base_points + 20);
        expect_register(REG_STATUS, 16'h0003, 16'hffff, "load phase");
        wait_points(base_points + longint'(tc.count));
        expect_register(REG_STATUS, 16'h0004, 16'hffff, "pair phase");
        wait (label_pending);
        expect_register(REG_STATUS, 16'h0005, 16'hffff, "label phase with the output held");
        label_hold = 1'b0;
      end
    join

    // idle reset from a state left by a tile with overflow
    tc = load_case("overflow");
    next = load_case("r2_pair");
    set_config(tc.config_word);
    run_tile(tc, 1, 0);
    wait_idle_gap(400);
    expect_register(REG_OVERFLOW, 16'(tc.overflow), 16'hffff, "overflow count before the idle reset");
    expect_applied(tc.config_word, "applied configuration before the idle reset");
    core_reset(RESET_CYCLES, random_fraction());
    expect_register(REG_OVERFLOW, 16'h0000, 16'hffff, "overflow count after the idle reset");
    expect_register(REG_STATUS, 16'h0000, 16'hffff, "status after the idle reset");
    expect_applied(RESET_CONFIG_WORD, "applied configuration after the idle reset");
    set_config(next.config_word);
    run_tile(next, 1, 0);
    set_config(tc.config_word);
    run_tile(tc, 1, 0);
  endtask

  task automatic test_load_rate();
    string names [3] = '{"random_01", "load_scatter", "load_one_bank"};
    string figures [3] = '{"load_rate_random", "load_rate_scatter", "load_rate_one_bank"};
    tile_case tc;
    real rate;
    foreach (names[i]) begin
      tc = load_case(names[i]);
      set_config(tc.config_word);
      run_tile(tc, 1, 0);
      rate = real'(tc.count) / real'(last_input_cycle - first_input_cycle + 1);
      $display("%0.3f ns: %s: %0d points in %0d cycles", $realtime, tc.name, tc.count,
               last_input_cycle - first_input_cycle + 1);
      $display("FIGURE %s %0.3f", figures[i], rate);
    end
  endtask

  // a tile held by an illegal configuration until a ring write makes it legal
  task automatic held_tile(tile_case tc, logic [3:0] address, logic [15:0] data, string what);
    bit completed;
    int received;
    int mismatches;
    fork
      send_tile(tc, 1, 0, completed);
      check_labels(tc, 1'b0, received, mismatches);
      begin
        expect_no_points(2000, what);
        expect_register(REG_STATUS, 16'h000a, 16'hffff, what);
        expect_no_points(500, what);
        ring_write(address, data);
      end
    join
    if (shadow_config() != tc.config_word) begin
      fail($sformatf("%s: the bench released the tile with %s, the case has %s", what,
                     config_text(shadow_config()), config_text(tc.config_word)));
    end
    $display("%0.3f ns: %s: held until the write, then %0d labels, %0d wrong", $realtime, what,
             received, mismatches);
    wait_idle_gap(400);
    expect_register(REG_STATUS, 16'h0000, 16'hffff, {what, ", after the tile"});
    expect_applied(tc.config_word, what);
  endtask

  task automatic test_config();
    tile_case pair = load_case("r8_pair");
    tile_case wrap = load_case("r11_wrap");
    tile_case plain = load_case("r2_pair");
    tile_case first = load_case("gap_a");
    tile_case second = load_case("gap_b");
    bit completed;
    int received;
    int mismatches;

    // illegal at the start: radius 300 with shift 8
    ring_write(REG_RADIUS, 16'd300);
    held_tile(pair, REG_SHIFT, 16'd9, "radius 300 with shift 8 at the start");

    // shift 2
    ring_write(REG_RADIUS, 16'd4);
    ring_write(REG_SHIFT, 16'd2);
    held_tile(wrap, REG_SHIFT, 16'd3, "shift 2");

    // two writes with a tile boundary between them
    set_config(plain.config_word);
    run_tile(plain, 1, 0);
    ring_write(REG_RADIUS, 16'd300);
    held_tile(pair, REG_SHIFT, 16'd9, "radius 300 written after a tile with shift 8");

    // a write during a tile applies to the next one
    set_config(first.config_word);
    fork
      begin
        send_tile(first, 1, 0, completed);
        send_tile(second, 1, 0, completed);
      end
      begin
        wait_points(points_taken + 50);
        set_config(second.config_word);
      end
      begin
        check_labels(first, 1'b0, received, mismatches);
        check_labels(second, 1'b0, received, mismatches);
      end
    join
    $display("%0.3f ns: ring write during %s applied to %s", $realtime, first.name, second.name);
    wait_idle_gap(400);
    expect_applied(second.config_word, "after the write during a tile");

    // a write in the idle gap applies to the next tile
    set_config(first.config_word);
    run_tile(first, 1, 0);
    expect_applied(first.config_word, "after the write in the idle gap");
  endtask

  task automatic test_gaps();
    string names [$] = '{"random_06", "random_03", "second_probe", "r4_row", "r4_aba"};
    tile_case tc;
    foreach (names[i]) begin
      tc = load_case(names[i]);
      set_config(tc.config_word);
      label_ready_percent = 100;
      run_tile(tc, 1, 0);
      for (int spacing = 2; spacing <= 4; spacing++) begin
        run_tile(tc, spacing, 0);
      end
      label_ready_percent = 50;
      run_tile(tc, 1, 40);
      run_tile(tc, 1, 5);
    end
    label_ready_percent = 100;
  endtask

  // applied copies read back to back while a minimum-length core reset starts at
  // each clk cycle after the first read, over about three status rounds
  task automatic test_status_reset();
    tile_case tc = load_case("status_pair");
    logic [15:0] configured [3];
    logic [15:0] reset_value [3];
    bit reset_seen [3];
    bit accepted;
    longint base;
    int index;
    int old_reads;
    int reset_reads;
    int bad_rounds = 0;
    int errors_before;
    logic [15:0] value;

    configured = '{tc.config_word[15:0], {12'd0, tc.config_word[19:16]}, {4'd0, tc.config_word[31:20]}};
    reset_value = '{RESET_CONFIG_WORD[15:0], {12'd0, RESET_CONFIG_WORD[19:16]},
                    {4'd0, RESET_CONFIG_WORD[31:20]}};
    ring_ready_percent = 100;
    set_config(tc.config_word);

    for (int offset = 0; offset < STATUS_OFFSETS; offset++) begin
      run_tile(tc, 1, 0);
      wait_idle_gap(100);
      errors_before = errors;

      // reads of registers 5, 6 and 7 in turn, with the reset in their middle
      ring_responses.delete();
      base = ring_accepted;
      fork
        begin
          @(negedge ring_clk);
          for (int n = 0; n < 3 * STATUS_READS; n++) begin
            ring_send({1'b0, 1'b0, 6'd0, 4'(REG_APPLIED_RADIUS + n % 3), 4'd0, 16'd0}, accepted);
          end
          ring_in_valid = 1'b0;
        end
        begin
          wait (ring_accepted > base);
          repeat (offset) @(posedge clk);
          core_reset(RESET_CYCLES, random_fraction());
        end
      join
      for (int waited = 0; ring_expected.size() != 0; waited++) begin
        @(negedge ring_clk);
        if (waited > 400) begin
          fatal($sformatf("%0d status reads never came out", ring_expected.size()));
        end
      end

      // every read is the configuration or the reset value, and each register ends on the latter
      old_reads = 0;
      reset_reads = 0;
      reset_seen = '{1'b0, 1'b0, 1'b0};
      foreach (ring_responses[n]) begin
        index = int'(ring_responses[n][23:20]) - int'(REG_APPLIED_RADIUS);
        value = ring_responses[n][15:0];
        if (n == 0 && value !== configured[0]) begin
          fail($sformatf("offset %0d: the first read of register 5 returns %h before the reset can act",
                         offset, value));
        end else if (value === configured[index]) begin
          old_reads++;
        end else if (value === reset_value[index]) begin
          reset_seen[index] = 1'b1;
          reset_reads++;
        end else begin
          fail($sformatf("offset %0d: read %0d of register %0d returns %h, expected %h or %h", offset, n,
                         index + 5, value, configured[index], reset_value[index]));
        end
      end
      for (int i = 0; i < 3; i++) begin
        if (!reset_seen[i]) begin
          fail($sformatf("offset %0d: register %0d never shows its reset value %h after the core reset", offset,
                         i + 5, reset_value[i]));
        end
      end
      if (errors != errors_before) begin
        bad_rounds++;
      end
      $display("%0.3f ns: core reset %0d cycles after the first read: %0d reads of the configuration and %0d of the reset values",
               $realtime, offset, old_reads, reset_reads);
    end
    $display("%0.3f ns: %0d of %0d reset offsets failed", $realtime, bad_rounds, STATUS_OFFSETS);
  endtask

  // about twice the simulated length of each run
  function automatic real watchdog_ns(string name);
    case (name)
      "workload": return 150000.0;
      "random": return 800000.0;
      "ring": return 100000.0;
      "resets": return 700000.0;
      "reset_edges": return 600000.0;
      "directed": return 200000.0;
      "load_rate": return 250000.0;
      "config": return 150000.0;
      "gaps": return 500000.0;
      "status_reset": return 160000.0;
      default: return 100000.0;
    endcase
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "random": test_random();
      "ring": test_ring();
      "resets": test_resets();
      "reset_edges": test_reset_edges();
      "directed": test_directed();
      "load_rate": test_load_rate();
      "config": test_config();
      "gaps": test_gaps();
      "status_reset": test_status_reset();
      default: fatal($sformatf("unknown test %s", name));
    endcase
    expect_no_labels(200, name);
    if (ring_expected.size() != 0) begin
      fail($sformatf("%0d ring frames never came out", ring_expected.size()));
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    void'($urandom(seed));
    ring_phase_ns = 0.1 + 4.8 * real'($urandom_range(1000)) / 1000.0;
    $display("test %s, seed %0d, clk %0.3f ns, ring_clk %0.3f ns with phase %0.3f ns, LANES %0d",
             test_name, seed, period_ns, ring_period_ns, ring_phase_ns, LANES);

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        // the high phase is rounded down to 1 ps, so an odd period such as 4.999 ns keeps its length
        ring_high_ns = $floor(ring_period_ns * 500.0) / 1000.0;
        #(ring_phase_ns);
        forever begin
          ring_clk = 1'b1;
          #(ring_high_ns);
          ring_clk = 1'b0;
          #(ring_period_ns - ring_high_ns);
        end
      end
      begin
        #(watchdog_ns(test_name));
        fatal("watchdog: the run did not finish");
      end
    join_none

    power_up();
    run_test(test_name);
    finish_run();
  end

endmodule
