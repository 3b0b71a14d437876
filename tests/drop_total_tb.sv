// ----------------------------------------------------------------------------
// drop_total_tb.sv          Drop total saturation with refused shots
// ----------------------------------------------------------------------------

module drop_total_tb;

  localparam real         CORE_NS     = 8.695;
  localparam real         RING_NS     = 40.0;
  localparam logic [15:0] MARKER      = 16'h1000;
  localparam logic [15:0] SAMPLE      = 16'h0064;
  localparam logic [7:0]  STATION     = 8'h01;
  localparam logic [15:0] STATUS      = 16'h0001;
  localparam int          BULK_DROPS  = 65533;
  localparam int          SHORT_IDLE  = 100;      // ns between short shots
  localparam real         BURST_NS    = 5620.0;
  localparam int          LIMIT_US    = 20000;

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

  int errors;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $realtime, message);
  endtask

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // Lane clocks within 200 ppm of 10 ns, at different phases
  real lane_period [4] = '{9.9985, 10.0008, 10.0019, 9.9996};
  real lane_phase [4]  = '{1.3, 3.7, 6.1, 8.9};

  initial begin
    core_clk = 1'b0;
    forever #(CORE_NS / 2.0) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(17.0);
    forever #(RING_NS / 2.0) ring_clk = ~ring_clk;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      lane_clk[lane] = 1'b0;
      #(lane_phase[lane]);
      forever #(lane_period[lane] / 2.0) lane_clk[lane] = ~lane_clk[lane];
    end
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  // Each lane sends the words queued for it, one per edge, and idles when
  // the queue is empty. A shot is queued on all four lanes only once every
  // queue is empty, so each lane starts it at its own next edge.
  logic [16:0] lane_queue [4][$];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always @(posedge lane_clk[lane]) begin
      logic [16:0] entry;
      entry = 17'd0;
      if (lane_queue[lane].size() > 0)
        entry = lane_queue[lane].pop_front();
      lane_valid[lane] <= entry[16];
      lane_data[lane]  <= entry[15:0];
    end
  end

  function automatic logic lanes_idle();
    return lane_queue[0].size() == 0 && lane_queue[1].size() == 0
        && lane_queue[2].size() == 0 && lane_queue[3].size() == 0;
  endfunction

  task automatic wait_lanes();
    while (!lanes_idle())
      @(negedge core_clk);
  endtask

  task automatic push(input int lane, input logic [15:0] word);
    lane_queue[lane].push_back({1'b1, word});
  endtask

  // A marker and one word on every lane, with bit 12 set in lane 0's word,
  // so that the deskew drops the shot at word 1. Lane 3 sends the whole
  // transmit header, whose words after a drop in it are skipped.
  task automatic short_shot();
    wait_lanes();
    for (int lane = 0; lane < 4; lane++) begin
      push(lane, MARKER);
      push(lane, (lane == 0) ? MARKER : 16'h0000);
    end
    for (int index = 2; index <= 4; index++)
      push(3, 16'h0000);
  endtask

  // A whole shot of flat samples, which finds no surface, with bit 12 set in
  // lane 0's word fault_index when that is 1 or more
  task automatic whole_shot(input logic [15:0] number, input int fault_index);
    wait_lanes();
    for (int lane = 0; lane < 4; lane++)
      push(lane, MARKER);
    for (int index = 1; index <= 512; index++) begin
      push(0, (index == fault_index) ? (SAMPLE | MARKER) : SAMPLE);
      push(1, SAMPLE);
      if (index <= 256)
        push(2, SAMPLE);
    end
    push(3, number);
    push(3, 16'h0400);
    push(3, 16'd200);
    push(3, 16'h0001);
    for (int index = 5; index <= 256; index++)
      push(3, SAMPLE);
  endtask

  // --------------------------------------------------------------------------
  // Ring
  // --------------------------------------------------------------------------

  // Inputs are driven and outputs sampled at the falling edge, away from the
  // edge that the station uses
  task automatic read_status(output logic [15:0] total);
    logic [7:0] frame [8];
    logic [7:0] returned [8];
    frame = '{STATION, 8'h00, STATUS[15:8], STATUS[7:0], 8'h00, 8'h00, 8'h00, 8'h00};
    fork
      begin
        for (int index = 0; index < 8; index++) begin
          @(negedge ring_clk);
          ring_in_data  = frame[index];
          ring_in_frame = (index == 0);
        end
        @(negedge ring_clk);
        ring_in_data  = 8'h00;
        ring_in_frame = 1'b0;
      end
      begin
        do
          @(negedge ring_clk);
        while (ring_out_frame !== 1'b1);
        for (int index = 0; index < 8; index++) begin
          returned[index] = ring_out_data;
          @(negedge ring_clk);
        end
      end
    join
    if (returned[1][7])
      fail("STATUS read reported not done");
    total = {returned[6], returned[7]};
  endtask

  task automatic expect_total(input string step, input int want);
    logic [15:0] total;
    read_status(total);
    $display("%0t: drop_total %0d after %s", $realtime, total, step);
    if (total != 16'(want))
      fail($sformatf("drop_total %0d after %s, expected %0d", total, step, want));
  endtask

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------

  logic [15:0] record_shot [$];
  logic [7:0]  record_drops [$];

  always @(negedge core_clk) begin
    if (core_rst_n && rec_valid && rec_ready) begin
      record_shot.push_back(rec_data[63:48]);
      record_drops.push_back(rec_data[15:8]);
    end
  end

  task automatic expect_record(input logic [15:0] number, input int drops);
    logic [15:0] shot;
    logic [7:0]  field;
    if (record_shot.size() == 0) begin
      fail($sformatf("no record for shot %0d", number));
      return;
    end
    shot  = record_shot.pop_front();
    field = record_drops.pop_front();
    $display("%0t: record of shot %0d, drop field %0d", $realtime, shot, field);
    if (shot != number || field != 8'(drops))
      fail($sformatf("record of shot %0d with drop field %0d, expected shot %0d with %0d",
                     shot, field, number, drops));
  endtask

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------

  initial begin
    #(real'(LIMIT_US) * 1000.0);
    fail($sformatf("watchdog: still running after %0d us", LIMIT_US));
    finish();
  end

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------

  task automatic finish();
    if (errors == 0) begin
      $display("DROP TOTAL PASS");
    end else begin
      $display("DROP TOTAL FAIL (%0d errors)", errors);
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  initial begin : main
    real start;

    errors        = 0;
    rec_ready     = 1'b1;
    ring_in_data  = 8'h00;
    ring_in_frame = 1'b0;
    test_clk      = 1'b0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_rst_n[lane] = 1'b0;
      lane_data[lane]  = '0;
      lane_valid[lane] = 1'b0;
    end
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // All resets together, well over their minimum lengths
    #(400.3);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    for (int lane = 0; lane < 4; lane++)
      lane_rst_n[lane] = 1'b1;
    #(6000.0);
    expect_total("the reset", 0);

    // Single drops of shots that hold an input set
    for (int count = 1; count <= BULK_DROPS; count++) begin
      short_shot();
      wait_lanes();
      #(SHORT_IDLE);
      if (count == 1000)
        expect_total("1,000 drops", 1000);
    end
    #(2000.0);
    expect_total("65,533 drops", BULK_DROPS);

    // Shots 1 and 2 take both input sets, so shots 3 and 4 are refused and
    // then dropped by the alignment, at word 100 and at word 1
    start = $realtime;
    whole_shot(16'd1, 0);
    #(start + BURST_NS - $realtime);
    whole_shot(16'd2, 0);
    #(start + 2.0 * BURST_NS - $realtime);
    whole_shot(16'd3, 100);
    #(3000.0);
    expect_total("a refused shot dropped at word 100", 65534);
    #(start + 3.0 * BURST_NS - $realtime);
    whole_shot(16'd4, 1);
    #(2000.0);
    expect_total("a refused shot dropped at word 1", 65535);

    // Three more drops once shot 1 has left its set
    #(start + 40000.0 - $realtime);
    for (int count = 0; count < 3; count++) begin
      short_shot();
      wait_lanes();
      #(SHORT_IDLE);
    end
    #(2000.0);
    expect_total("three more drops", 65535);

    // Shot 8 once both sets are free again carries the five drops
    #(start + 70000.0 - $realtime);
    whole_shot(16'd8, 0);
    #(60000.0);
    expect_record(16'd1, 255);
    expect_record(16'd2, 0);
    expect_record(16'd8, 5);
    if (record_shot.size() != 0)
      fail($sformatf("%0d records more than expected", record_shot.size()));
    expect_total("the end", 65535);
    finish();
  end

endmodule
