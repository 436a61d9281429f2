`timescale 1ns/1ps
module ring_tb;
  import vxc_pkg::*;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [31:0] in_data = '0;
  logic out_valid;
  logic out_ready = 1'b1;
  logic [31:0] out_data;
  config_t ring_config;
  status_t ring_status;
  status_t status_word;
  status_t core_status;
  logic config_fetch = 1'b0;
  logic config_valid;
  config_t config_word;
  int errors = 0;
  logic [31:0] responses [$];

  localparam real CLK_PERIOD_NS = 0.888;

  real ring_period_ns = 5.0;
  real ring_high_ns;
  real late_ns = 0.888;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  // the odd 0.123 ns keeps the ring edges of any even whole-picosecond period off the clk edges,
  // so the monitors below never see both domains change at one time
  initial begin
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    void'($value$plusargs("late_ns=%f", late_ns));
    ring_high_ns = $floor(ring_period_ns * 500.0) / 1000.0;
    #(0.123 + ring_period_ns - ring_high_ns);
    forever begin
      ring_clk = 1'b1;
      #(ring_high_ns);
      ring_clk = 1'b0;
      #(ring_period_ns - ring_high_ns);
    end
  end

  vxc_ring_node u_node (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .ring_in_valid(in_valid),
    .ring_in_ready(in_ready),
    .ring_in_data(in_data),
    .ring_out_valid(out_valid),
    .ring_out_ready(out_ready),
    .ring_out_data(out_data),
    .config_value(ring_config),
    .status(ring_status)
  );

  vxc_ring_cdc u_cdc (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_config(ring_config),
    .ring_status(ring_status),
    .clk(clk),
    .rst_n(rst_n),
    .config_fetch(config_fetch),
    .config_valid(config_valid),
    .config_word(config_word),
    .core_status(core_status)
  );

  always @(posedge ring_clk) begin
    if (out_valid & out_ready) begin
      responses.push_back(out_data);
    end
  end

  // status word: fixed, or in the sweep an applied configuration and a count that
  // moves every cycle, so that every load of status_holding changes it
  localparam config_t CONFIGURED = '{min_size: 12'd5, shift: 4'd9, radius: 16'd300};

  bit sweeping = 1'b0;
  int sweep_first_request = 0;
  config_t applied_now = CONFIGURED;
  logic [COUNT_BITS-1:0] status_count = '0;

  always @(posedge clk) begin
    status_count <= status_count + 1'b1;
  end

  always_comb begin
    core_status = status_word;
    if (sweeping) begin
      core_status.applied = applied_now;
      core_status.overflow_count = status_count;
    end
  end

  // a first synchronizer stage can take a change that reaches it less than late_ns before its
  // edge one edge late, as the crossing's delay of up to one clk period or a metastable flop allows,
  // so the bench forces the old value into that stage for one cycle
  realtime request_edge = -100.0;
  int request_before = 0;
  logic request_level = 1'b0;
  bit request_late = 1'b0;
  realtime acknowledge_edge = -100.0;
  logic acknowledge_before = 1'b0;
  logic acknowledge_level = 1'b0;
  bit acknowledge_late = 1'b0;
  int late_samples = 0;

  task automatic hold_request_stage(logic level);
    late_samples++;
    #0.001;
    force u_cdc.u_status_request_sync.first_stage = level;
    @(posedge ring_clk);
    #0.001;
    force u_cdc.u_status_request_sync.first_stage = request_level;
    release u_cdc.u_status_request_sync.first_stage;
  endtask

  task automatic hold_acknowledge_stage(logic level);
    late_samples++;
    #0.001;
    force u_cdc.u_status_acknowledge_sync.first_stage = level;
    @(posedge clk);
    #0.001;
    force u_cdc.u_status_acknowledge_sync.first_stage = acknowledge_level;
    release u_cdc.u_status_acknowledge_sync.first_stage;
  endtask

  // every change monitor here waits inside a process, since Verilator can turn a plain
  // always @(signal) block into combinational logic and miss the change
  initial forever begin
    @(u_cdc.status_acknowledge);
    acknowledge_before = !u_cdc.status_acknowledge;
    acknowledge_edge = $realtime;
  end

  always @(posedge clk) begin
    acknowledge_level = u_cdc.status_acknowledge;
    if (!acknowledge_late && $realtime - acknowledge_edge < late_ns && $urandom_range(1) == 1) begin
      acknowledge_late = 1'b1;
      fork
        hold_acknowledge_stage(acknowledge_before);
      join_none
    end else begin
      acknowledge_late = 1'b0;
    end
  end

  // status handshake monitor
  int handshake_errors = 0;
  int request_number = 0;
  realtime request_rise [int];
  int captures_of [int];
  bit sampled [int];
  bit ring_reset_during [int];
  realtime holding_change = 0.0;
  int holding_changes = 0;
  int sampled_first = 0;
  int sampled_second = 0;
  int captures = 0;
  int acknowledged = 0;
  int core_resets = 0;

  function automatic void handshake_fail(string message);
    handshake_errors++;
    errors++;
    if (handshake_errors <= 20) begin
      $display("%0.3f ns: FAIL %s", $realtime, message);
    end
  endfunction

  // a ring reset clears the acknowledge, so a request alive across it may be taken again
  function automatic bit capture_count_legal(int number);
    return captures_of[number] == 1 || (captures_of[number] > 1 && ring_reset_during[number]);
  endfunction

  // the ring side must hold no request in either synchronizer stage and its
  // acknowledge low whenever the holding register changes
  initial forever begin
    @(u_cdc.status_holding);
    holding_change = $realtime;
    holding_changes++;
    if (u_cdc.u_status_request_sync.first_stage || u_cdc.status_request_ring || u_cdc.status_acknowledge) begin
      handshake_fail($sformatf("status_holding changed to radius %0d shift %0d min %0d with the ring side at stage 1 %b, stage 2 %b, acknowledge %b",
                               u_cdc.status_holding.applied.radius, u_cdc.status_holding.applied.shift,
                               u_cdc.status_holding.applied.min_size, u_cdc.u_status_request_sync.first_stage,
                               u_cdc.status_request_ring, u_cdc.status_acknowledge));
    end
  end

  // requests; a fall while rst_n is high is a fall on the acknowledge
  initial forever begin
    @(u_cdc.status_request);
    request_before = u_cdc.status_request ? 0 : request_number;
    request_edge = $realtime;
    if (u_cdc.status_request) begin
      request_number++;
      request_rise[request_number] = $realtime;
      captures_of[request_number] = 0;
      sampled[request_number] = 1'b0;
      ring_reset_during[request_number] = 1'b0;
    end else if (rst_n && request_number > 0) begin
      acknowledged++;
      if (!capture_count_legal(request_number)) begin
        handshake_fail($sformatf("request %0d dropped on an acknowledge after %0d captures of it",
                                 request_number, captures_of[request_number]));
      end
    end
  end

  // captures, each credited to the request that the first stage sampled two edges earlier
  always @(posedge ring_clk) begin
    int answered;
    answered = sampled_second;
    if (!ring_rst_n) begin
      ring_reset_during[request_number] = 1'b1;
      ring_reset_during[sampled_first] = 1'b1;
      ring_reset_during[sampled_second] = 1'b1;
    end
    if ((answered != 0) !== u_cdc.status_request_ring) begin
      handshake_fail($sformatf("synchronizer mirror holds request %0d, stage 2 is %b", answered,
                               u_cdc.status_request_ring));
    end
    if (ring_rst_n && u_cdc.status_request_ring && !u_cdc.status_acknowledge && answered != 0) begin
      captures++;
      captures_of[answered]++;
      if (!capture_count_legal(answered)) begin
        handshake_fail($sformatf("request %0d captured %0d times", answered, captures_of[answered]));
      end
      if (holding_change > request_rise[answered]) begin
        handshake_fail($sformatf("capture of request %0d takes status_holding changed %0.3f ns after that request rose and %0.3f ns before the capture",
                                 answered, holding_change - request_rise[answered], $realtime - holding_change));
      end
      if (sweeping && answered >= sweep_first_request && u_cdc.status_holding.applied !== CONFIGURED &&
          u_cdc.status_holding.applied !== config_legal_default()) begin
        handshake_fail($sformatf("ring side takes radius %0d shift %0d min %0d",
                                 u_cdc.status_holding.applied.radius, u_cdc.status_holding.applied.shift,
                                 u_cdc.status_holding.applied.min_size));
      end
    end
    sampled_second = sampled_first;
    request_level = u_cdc.status_request;
    if (!request_late && $realtime - request_edge < late_ns && $urandom_range(1) == 1) begin
      request_late = 1'b1;
      sampled_first = request_before;
      fork
        hold_request_stage(request_before != 0);
      join_none
    end else begin
      request_late = 1'b0;
      sampled_first = u_cdc.status_request ? request_number : 0;
    end
    if (sampled_first != 0) begin
      sampled[sampled_first] = 1'b1;
    end
  end

  // both waits give up after 400 ring cycles and leave stalled set
  bit stalled = 1'b0;

  task automatic wait_rise();
    bit risen = 1'b0;
    fork
      begin
        @(posedge u_cdc.status_request);
        risen = 1'b1;
      end
      repeat (400) @(posedge ring_clk);
    join_any
    disable fork;
    if (!risen) begin
      stalled = 1'b1;
      handshake_fail($sformatf("no status request in 400 ring cycles after %0d requests", request_number));
    end
  endtask

  task automatic wait_captures(int count);
    int target = captures + count;
    repeat (400) begin
      @(posedge ring_clk);
      if (captures >= target) begin
        return;
      end
    end
    stalled = 1'b1;
    handshake_fail($sformatf("no status capture in 400 ring cycles after %0d requests", request_number));
  endtask

  // core resets of four cycles starting each clk cycle after a request rises,
  // over at least two handshake rounds
  task automatic status_reset_sweep();
    int round_cycles;
    int span;
    int sampled_count = 0;
    int credited = 0;
    int acknowledged_before = acknowledged;
    int changes_before = holding_changes;
    realtime start;

    sweeping = 1'b1;
    sweep_first_request = request_number + 1;
    applied_now = CONFIGURED;
    wait_captures(2);
    wait_rise();
    start = $realtime;
    wait_rise();
    round_cycles = int'(($realtime - start) / CLK_PERIOD_NS + 0.5);
    span = 2 * round_cycles + 4;
    $display("%0.3f ns: status round of %0d clk cycles with ring_clk at %0.3f ns, resets from 0 to %0d cycles after a request",
             $realtime, round_cycles, ring_period_ns, span - 1);

    for (int pass = 0; pass < 2 && !stalled; pass++) begin
      for (int k = 0; k < span && !stalled; k++) begin
        applied_now = CONFIGURED;
        wait_captures(2);
        wait_rise();
        repeat (k) @(posedge clk);
        #0.1;
        rst_n = 1'b0;
        applied_now = config_legal_default();
        core_resets++;
        repeat (4) @(posedge clk);
        #0.1;
        rst_n = 1'b1;
      end
    end
    wait_captures(2);
    sweeping = 1'b0;

    // every request of the sweep that the ring side sampled, the last two aside, was captured once
    for (int number = sweep_first_request; number <= request_number - 2; number++) begin
      if (sampled[number]) begin
        sampled_count++;
        if (!capture_count_legal(number)) begin
          handshake_fail($sformatf("request %0d was sampled by the ring side and captured %0d times", number,
                                   captures_of[number]));
        end
      end
      credited += (captures_of[number] > 1 && ring_reset_during[number]) ? 1 : captures_of[number];
    end
    if (credited != sampled_count) begin
      handshake_fail($sformatf("%0d captures for %0d sampled requests", credited, sampled_count));
    end
    $display("%0.3f ns: status handshake: %0d core resets, %0d requests, %0d sampled, %0d credited captures, %0d acknowledged, %0d holding changes, %0d late samples, %0d faults",
             $realtime, core_resets, request_number - sweep_first_request + 1, sampled_count, credited,
             acknowledged - acknowledged_before, holding_changes - changes_before, late_samples, handshake_errors);
  endtask

  task automatic send(input logic [31:0] frame);
    #0.1;
    in_data = frame;
    in_valid = 1'b1;
    @(posedge ring_clk);
    while (!in_ready) @(posedge ring_clk);
    #0.1;
    in_valid = 1'b0;
  endtask

  task automatic expect_frame(input logic [31:0] expected);
    logic [31:0] got;
    repeat (20) begin
      if (responses.size() > 0) break;
      @(posedge ring_clk);
    end
    if (responses.size() == 0) begin
      $display("missing frame, expected %h", expected);
      errors++;
    end else begin
      got = responses.pop_front();
      if (got !== expected) begin
        $display("frame %h, expected %h", got, expected);
        errors++;
      end
    end
  endtask

  task automatic fetch(input config_t expected);
    @(posedge clk);
    #0.1;
    config_fetch = 1'b1;
    @(posedge clk);
    #0.1;
    config_fetch = 1'b0;
    repeat (200) begin
      @(posedge clk);
      if (config_valid) break;
    end
    if (config_word !== expected) begin
      $display("config %h, expected %h", config_word, expected);
      errors++;
    end
  endtask

  initial begin
    status_word = '0;
    status_word.applied.radius = 16'h1234;
    status_word.overflow_count = 12'd77;
    status_word.phase = PHASE_PAIR;
    status_word.config_error = 1'b1;
    repeat (4) @(posedge ring_clk);
    #0.1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    // register writes and reads
    send({1'b1, 1'b0, 6'd0, 4'd0, 4'd0, 16'd300});
    expect_frame({1'b1, 1'b1, 6'd0, 4'd0, 4'd0, 16'd300});
    send({1'b1, 1'b0, 6'd0, 4'd1, 4'd0, 16'hfff9});
    expect_frame({1'b1, 1'b1, 6'd0, 4'd1, 4'd0, 16'd9});
    send({1'b0, 1'b0, 6'd3, 4'd1, 4'd5, 16'd0});
    expect_frame({1'b0, 1'b0, 6'd2, 4'd1, 4'd5, 16'd0});
    send({1'b0, 1'b1, 6'd0, 4'd1, 4'd0, 16'd44});
    expect_frame({1'b0, 1'b1, 6'd0, 4'd1, 4'd0, 16'd44});
    repeat (40) @(posedge ring_clk);
    send({1'b0, 1'b0, 6'd0, 4'd3, 4'd0, 16'd0});
    expect_frame({1'b0, 1'b1, 6'd0, 4'd3, 4'd0, 16'h000c});
    send({1'b0, 1'b0, 6'd0, 4'd4, 4'd0, 16'd0});
    expect_frame({1'b0, 1'b1, 6'd0, 4'd4, 4'd0, 16'd77});
    send({1'b0, 1'b0, 6'd0, 4'd5, 4'd0, 16'd0});
    expect_frame({1'b0, 1'b1, 6'd0, 4'd5, 4'd0, 16'h1234});

    // configuration crossing
    fetch('{min_size: 12'd2, shift: 4'd9, radius: 16'd300});
    send({1'b1, 1'b0, 6'd0, 4'd2, 4'd0, 16'd5});
    expect_frame({1'b1, 1'b1, 6'd0, 4'd2, 4'd0, 16'd5});
    fetch('{min_size: 12'd5, shift: 4'd9, radius: 16'd300});

    // ring reset returns the reset values
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    fetch(config_legal_default());

    // status crossing through core resets
    status_reset_sweep();

    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL");
    $finish;
  end
endmodule
