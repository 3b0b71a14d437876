// ----------------------------------------------------------------------------
// wfp_tb.sv                 Self-checking top-level testbench
// ----------------------------------------------------------------------------

module wfp_tb;

  // --------------------------------------------------------------------------
  // Ports of the block
  // --------------------------------------------------------------------------

  logic        lane_clk [4];
  logic        lane_rst_n [4];
  logic [15:0] lane_data [4];
  logic        lane_valid [4];
  logic [63:0] rec_data;
  logic        rec_valid;
  logic        rec_ready;
  logic        ring_clk;
  logic        ring_rst_n;
  logic [7:0]  ring_in_data;
  logic        ring_in_frame;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic        core_clk;
  logic        core_rst_n;
  logic        core_rst_event_n;
  logic        core_rst_ring_n;
  logic        test_clk;
  logic        test_mode;
  logic        scan_en;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  wfp dut (
    .lane_clk0      (lane_clk[0]),
    .lane_clk1      (lane_clk[1]),
    .lane_clk2      (lane_clk[2]),
    .lane_clk3      (lane_clk[3]),
    .lane_rst_n0    (lane_rst_n[0]),
    .lane_rst_n1    (lane_rst_n[1]),
    .lane_rst_n2    (lane_rst_n[2]),
    .lane_rst_n3    (lane_rst_n[3]),
    .lane_data0     (lane_data[0]),
    .lane_data1     (lane_data[1]),
    .lane_data2     (lane_data[2]),
    .lane_data3     (lane_data[3]),
    .lane_valid0    (lane_valid[0]),
    .lane_valid1    (lane_valid[1]),
    .lane_valid2    (lane_valid[2]),
    .lane_valid3    (lane_valid[3]),
    .rec_data       (rec_data),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------

  string       test;
  string       cases_dir;
  string       case_dir;
  int          seed;
  real         core_period;
  real         lane_period [4];
  real         lane_phase [4];
  real         ring_period;
  real         ring_phase;
  logic        clocks_ready;
  logic [31:0] random_state;
  int          errors;
  longint      start_ps;

  // Case configuration words
  localparam int CFG_MAGIC       = 0;
  localparam int CFG_MIN_RESET   = 1;    // lanes 0 to 3, ring, core
  localparam int CFG_RING_SKIP   = 7;
  localparam int CFG_LIMIT_US    = 8;
  localparam int CFG_DRAIN_US    = 9;
  localparam int CFG_FLAGS       = 10;
  localparam int CFG_WORDS       = 11;

  localparam logic [31:0] MAGIC       = 32'h5746_5031;
  localparam int          FLAG_FIGURE = 0;
  localparam int          FLAG_PERIOD = 1;

  // The specification's shot rate, held by every run that measures it
  localparam int          SHOT_CYCLES_MAX = 3300;

  logic [31:0] config_words [CFG_WORDS];
  logic [31:0] event_script [4096];

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $realtime, message);
  endtask

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // Edges are placed on an ideal grid and rounded to the time precision, so a
  // period offset of a few ppm is kept on average
  initial begin : core_clock
    real edge_time;
    core_clk = 1'b0;
    wait (clocks_ready);
    edge_time = $realtime + core_period / 2.0;
    forever begin
      #(edge_time - $realtime);
      core_clk = ~core_clk;
      edge_time += core_period / 2.0;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      real edge_time;
      lane_clk[lane] = 1'b0;
      wait (clocks_ready);
      edge_time = $realtime + lane_phase[lane];
      forever begin
        #(edge_time - $realtime);
        lane_clk[lane] = ~lane_clk[lane];
        edge_time += lane_period[lane] / 2.0;
      end
    end
  end

  initial begin : ring_clock
    real edge_time;
    ring_clk = 1'b0;
    wait (clocks_ready);
    edge_time = $realtime + ring_phase;
    forever begin
      #(edge_time - $realtime);
      ring_clk = ~ring_clk;
      edge_time += ring_period / 2.0;
    end
  end

  // --------------------------------------------------------------------------
  // Agents
  // --------------------------------------------------------------------------

  logic [255:0] marker_ps_all;
  logic [127:0] marker_count_all;
  logic [63:0]  marker_ps [4];
  logic [31:0]  marker_count [4];

  assign marker_ps_all    = {marker_ps[3], marker_ps[2], marker_ps[1], marker_ps[0]};
  assign marker_count_all = {marker_count[3], marker_count[2], marker_count[1], marker_count[0]};

  wfp_lane_driver u_lane0 (
    .clk              (lane_clk[0]),
    .marker_ps_all    (marker_ps_all),
    .marker_count_all (marker_count_all),
    .data             (lane_data[0]),
    .valid            (lane_valid[0]),
    .rst_n            (lane_rst_n[0]),
    .marker_ps        (marker_ps[0]),
    .marker_count     (marker_count[0])
  );

  wfp_lane_driver u_lane1 (
    .clk              (lane_clk[1]),
    .marker_ps_all    (marker_ps_all),
    .marker_count_all (marker_count_all),
    .data             (lane_data[1]),
    .valid            (lane_valid[1]),
    .rst_n            (lane_rst_n[1]),
    .marker_ps        (marker_ps[1]),
    .marker_count     (marker_count[1])
  );

  wfp_lane_driver u_lane2 (
    .clk              (lane_clk[2]),
    .marker_ps_all    (marker_ps_all),
    .marker_count_all (marker_count_all),
    .data             (lane_data[2]),
    .valid            (lane_valid[2]),
    .rst_n            (lane_rst_n[2]),
    .marker_ps        (marker_ps[2]),
    .marker_count     (marker_count[2])
  );

  wfp_lane_driver u_lane3 (
    .clk              (lane_clk[3]),
    .marker_ps_all    (marker_ps_all),
    .marker_count_all (marker_count_all),
    .data             (lane_data[3]),
    .valid            (lane_valid[3]),
    .rst_n            (lane_rst_n[3]),
    .marker_ps        (marker_ps[3]),
    .marker_count     (marker_count[3])
  );

  wfp_ring_agent u_ring (
    .clk        (ring_clk),
    .out_data   (ring_out_data),
    .out_frame  (ring_out_frame),
    .in_data    (ring_in_data),
    .in_frame   (ring_in_frame),
    .rst_n      (ring_rst_n),
    .core_rst_n (core_rst_ring_n)
  );

  assign core_rst_n = core_rst_event_n & core_rst_ring_n;

  wfp_record_monitor u_records (
    .clk        (core_clk),
    .core_rst_n (core_rst_n),
    .rec_data   (rec_data),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready)
  );

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  function automatic int min_reset(input int domain);
    return int'(config_words[CFG_MIN_RESET + domain]);
  endfunction

  task automatic core_reset_pulse(input int cycles);
    core_rst_event_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(1.0);
    core_rst_event_n = 1'b1;
  endtask

  // Domains 0 to 3 are the lanes, 4 the ring and 5 the core. A length of zero
  // takes the specification's minimum.
  task automatic reset_domain(input int domain, input int cycles);
    int length;
    length = (cycles == 0) ? min_reset(domain) : cycles;
    case (domain)
      0: u_lane0.reset_pulse(length);
      1: u_lane1.reset_pulse(length);
      2: u_lane2.reset_pulse(length);
      3: u_lane3.reset_pulse(length);
      4: u_ring.reset_pulse(length);
      default: core_reset_pulse(length);
    endcase
  endtask

  // Each domain has its own process, so that resets overlap without a fork
  logic reset_request [6];
  int   reset_length [6];

  for (genvar domain = 0; domain < 6; domain++) begin : g_reset
    initial begin
      reset_request[domain] = 1'b0;
      reset_length[domain]  = 0;
      forever begin
        wait (reset_request[domain]);
        reset_domain(domain, reset_length[domain]);
        reset_request[domain] = 1'b0;
      end
    end
  end

  task automatic request_reset(input int domain, input int cycles);
    reset_length[domain]  = cycles;
    reset_request[domain] = 1'b1;
  endtask

  // All six asserted in the same instant, each released after its own minimum
  task automatic reset_all();
    for (int domain = 0; domain < 6; domain++)
      request_reset(domain, 0);
    wait (!reset_request[0] && !reset_request[1] && !reset_request[2]
          && !reset_request[3] && !reset_request[4] && !reset_request[5]);
  endtask

  // --------------------------------------------------------------------------
  // Event script
  // --------------------------------------------------------------------------

  task automatic play_events(input string path);
    int unsigned pc;
    logic [31:0] op;
    longint      target_ps;
    logic        done;

    $readmemh(path, event_script);
    pc   = 0;
    done = 1'b0;
    while (!done) begin
      op = event_script[pc];
      pc++;
      case (op[31:28])
        4'h1: begin
          target_ps = start_ps + longint'(op[27:0]) * 1000;
          if (now_ps() < target_ps)
            #(real'(target_ps - now_ps()) / 1000.0);
        end

        4'h4: begin
          if (op[27:24] == 4'd6)
            reset_all();
          else
            request_reset(int'(op[27:24]), int'(op[23:0]));
        end

        4'h5: u_records.set_ready(int'(op[27:24]), int'(op[23:0]));

        default: done = 1'b1;
      endcase
    end
  endtask

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------

  // The limit is read 1 ns after the clocks start: from an all-ones start
  // state clocks_ready is seen before the main block has cleared it and
  // loaded the case
  initial begin : watchdog
    wait (clocks_ready);
    #(1.0);
    #(real'(config_words[CFG_LIMIT_US]) * 1000.0 - 1.0);
    fail($sformatf("watchdog: case %s still running after %0d us", test, config_words[CFG_LIMIT_US]));
    report();
  end

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------

  task automatic report();
    int total;
    real mean_cycles;
    $display("records %0d, ring frames %0d, ring bytes judged %0d, longest stall %0d cycles",
             u_records.records, u_ring.frames_out, u_ring.bytes_checked, u_records.longest_stall);
    if (config_words[CFG_FLAGS][FLAG_FIGURE]) begin
      if (u_records.figure_records < 2) begin
        fail("too few records for the throughput figure");
      end else begin
        mean_cycles = real'(u_records.last_cycle - u_records.first_cycle)
                    / real'(u_records.figure_records - 1);
        $display("FIGURE shot_cycles %0d", int'(mean_cycles + 0.5));
        if (mean_cycles > real'(SHOT_CYCLES_MAX))
          fail($sformatf("throughput: %.1f core cycles a shot, limit %0d",
                         mean_cycles, SHOT_CYCLES_MAX));
      end
    end
    total = errors + u_records.errors + u_ring.errors;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", total);
      $error("%0d errors", total);
    end
    $finish;
  endtask

  // A case whose outcome depends on the grade has one expected list per core
  // period, named by the period in ps, and a run at a period without one fails
  task automatic load_expected();
    string path;
    int    handle;
    path = {case_dir, "/expect.hex"};
    if (config_words[CFG_FLAGS][FLAG_PERIOD])
      path = $sformatf("%s/expect_%0dps.hex", case_dir, int'(core_period * 1000.0));
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("no expected records for core period %.3f ns (%s)", core_period, path));
      report();
    end else begin
      $fclose(handle);
      u_records.load(path);
    end
  endtask

  // Each script has its own process, started together
  logic       play_go;
  logic [5:0] play_done;

  initial begin
    play_go   = 1'b0;
    play_done = '0;
  end

  initial begin
    wait (play_go);
    u_lane0.play({case_dir, "/lane0.hex"}, {cases_dir, "/library.hex"}, start_ps);
    play_done[0] = 1'b1;
  end

  initial begin
    wait (play_go);
    u_lane1.play({case_dir, "/lane1.hex"}, {cases_dir, "/library.hex"}, start_ps);
    play_done[1] = 1'b1;
  end

  initial begin
    wait (play_go);
    u_lane2.play({case_dir, "/lane2.hex"}, {cases_dir, "/library.hex"}, start_ps);
    play_done[2] = 1'b1;
  end

  initial begin
    wait (play_go);
    u_lane3.play({case_dir, "/lane3.hex"}, {cases_dir, "/library.hex"}, start_ps);
    play_done[3] = 1'b1;
  end

  initial begin
    wait (play_go);
    u_ring.play({case_dir, "/ring.hex"}, start_ps);
    play_done[4] = 1'b1;
  end

  initial begin
    wait (play_go);
    play_events({case_dir, "/events.hex"});
    play_done[5] = 1'b1;
  end

  initial begin : main
    longint drain_end_ps;

    errors       = 0;
    clocks_ready = 1'b0;
    start_ps     = 0;
    core_rst_event_n = 1'b1;
    test_clk     = 1'b0;
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;
    for (int i = 0; i < CFG_WORDS; i++)
      config_words[i] = '0;
    config_words[CFG_LIMIT_US] = 32'd2000;
    for (int i = 0; i < 4096; i++)
      event_script[i] = 32'hF000_0000;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.695;
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    case_dir = {cases_dir, "/", test};

    $readmemh({case_dir, "/config.hex"}, config_words);
    if (config_words[CFG_MAGIC] != MAGIC) begin
      fail($sformatf("no configuration in %s", case_dir));
      report();
    end
    // Lane and ring clocks within 200 ppm, at random phases that differ
    // from run to run
    random_state = 32'h9E37_79B9 ^ 32'(seed);
    for (int i = 0; i < test.len(); i++)
      random_state = random_state * 32'd31 + 32'(test[i]);
    if (random_state == 0)
      random_state = 32'h9E37_79B9;
    for (int lane = 0; lane < 4; lane++) begin
      lane_period[lane] = 10.0 * (1.0 + real'(int'(next_random() % 401) - 200) * 1.0e-6);
      lane_phase[lane]  = 0.1 + 9.8 * real'(next_random() % 1000) / 1000.0;
    end
    ring_period = 40.0 * (1.0 + real'(int'(next_random() % 401) - 200) * 1.0e-6);
    ring_phase  = 0.1 + 39.8 * real'(next_random() % 1000) / 1000.0;
    $display("case %s seed %0d: core %.4f ns, lanes %.5f %.5f %.5f %.5f ns, ring %.4f ns",
             test, seed, core_period, lane_period[0], lane_period[1], lane_period[2],
             lane_period[3], ring_period);
    clocks_ready = 1'b1;

    // The agents are set up after their own initial blocks have run, and
    // every reset gets a real falling edge, whatever the start state
    #(1.0);
    load_expected();
    u_records.seed_random(32'(seed) * 32'd2654435761 + 32'd1);
    u_ring.release_cycles = int'(config_words[CFG_RING_SKIP]);
    u_records.armed = 1'b0;
    reset_all();
    u_records.armed = 1'b1;
    #(500.0);
    start_ps = now_ps();

    play_go = 1'b1;
    wait (play_done == 6'b111111);

    drain_end_ps = now_ps() + longint'(config_words[CFG_DRAIN_US]) * 1000000;
    while (u_records.musts_left() > 0 && now_ps() < drain_end_ps)
      @(posedge core_clk);
    #(20000.0);

    u_records.finish_check();
    report();
  end

endmodule
