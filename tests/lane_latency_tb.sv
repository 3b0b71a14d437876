// ----------------------------------------------------------------------------
// lane_latency_tb.sv        Lane marker at its port to aligned word
// ----------------------------------------------------------------------------

// The paths of the macro pins and of al_first come from the probe's own
// include, written for the RTL or for a netlist by tests/lane_latency.py
`include "lane_latency_paths.svh"

module lane_latency_tb;

  localparam int  SHOTS        = 24;
  localparam real SPACING      = 36000.0;   // ns, longer than the filter stage of a shot
  localparam real DRIVE        = 1.0;
  localparam int  LATE         = 3;         // words by which the last lane trails
  localparam int  DELAY_STAGES = 16;

  logic        lane_clk [4];
  logic        lane_rst_n;
  logic [15:0] lane_data [4];
  logic        lane_valid [4];
  logic [15:0] driven_data [4];
  logic        driven_valid [4];
  logic [63:0] rec_data;
  logic        rec_valid;
  logic        core_clk;
  logic        core_rst_n;
  logic        ring_clk;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [16:0] scan_out;

  wfp dut (
    .lane_clk0      (lane_clk[0]),
    .lane_clk1      (lane_clk[1]),
    .lane_clk2      (lane_clk[2]),
    .lane_clk3      (lane_clk[3]),
    .lane_rst_n0    (lane_rst_n),
    .lane_rst_n1    (lane_rst_n),
    .lane_rst_n2    (lane_rst_n),
    .lane_rst_n3    (lane_rst_n),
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
    .rec_ready      (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (core_rst_n),
    .ring_in_data   (8'h00),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .test_clk       (1'b0),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (17'd0),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  real core_period;
  real lane_period [4];
  int  port_delay;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.695;
    if (!$value$plusargs("port_delay=%d", port_delay))
      port_delay = 0;
    if (port_delay < 0 || port_delay > DELAY_STAGES) begin
      $display("LATENCY port_delay %0d out of range", port_delay);
      $finish;
    end
    $display("LATENCY period_ns %0.3f port_delay %0d", core_period, port_delay);
    lane_period[0] = 10.0 * (1.0 + 150.0e-6);
    lane_period[1] = 10.0 * (1.0 - 120.0e-6);
    lane_period[2] = 10.0 * (1.0 + 40.0e-6);
    lane_period[3] = 10.0 * (1.0 - 200.0e-6);
  end

  initial begin
    core_clk = 1'b0;
    #(0.3);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #(20.0) ring_clk = ~ring_clk;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_clock
    initial begin
      lane_clk[lane] = 1'b0;
      #(1.7 * lane + 0.9);
      forever #(lane_period[lane] / 2.0) lane_clk[lane] = ~lane_clk[lane];
    end
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  // Time of the lane edge at which the port register samples each lane's
  // latest marker: the word is driven after one edge and sampled at the next
  realtime marker_sampled [4];
  int      shot_index;
  int      last_lane;
  logic    lanes_go;
  int      lanes_done;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    initial begin
      int words;
      driven_data[lane]  = '0;
      driven_valid[lane] = 1'b0;
      words = (lane < 2) ? 513 : 257;
      forever begin
        wait (lanes_go);
        if (lane == last_lane)
          repeat (LATE) @(posedge lane_clk[lane]);
        for (int index = 0; index < words; index++) begin
          @(posedge lane_clk[lane]);
          if (index == 1)
            marker_sampled[lane] = $realtime;
          #(DRIVE);
          driven_valid[lane] = 1'b1;
          driven_data[lane]  = (index == 0) ? 16'h1000
                             : (lane == 3 && index == 1) ? 16'(shot_index) : 16'h0040;
        end
        @(posedge lane_clk[lane]);
        #(DRIVE);
        driven_valid[lane] = 1'b0;
        lanes_done++;
        wait (!lanes_go);
      end
    end
  end

  // Port delay, bad input only
  // +port_delay=N puts N lane register stages between the drivers and the
  // ports while the start stays at the drivers' sampling edge, so that the
  // figure grows by N lane cycles and the verdict must fail.
  logic [16:0] delayed [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_delay
    logic [16:0] stages [DELAY_STAGES];

    initial begin
      delayed[lane] = '0;
      for (int stage = 0; stage < DELAY_STAGES; stage++)
        stages[stage] = '0;
    end

    always @(posedge lane_clk[lane]) begin
      for (int stage = DELAY_STAGES - 1; stage > 0; stage--)
        stages[stage] = stages[stage - 1];
      stages[0] = {driven_valid[lane], driven_data[lane]};
      #(DRIVE);
      if (port_delay > 0)
        delayed[lane] = stages[port_delay - 1];
    end

    assign lane_valid[lane] = (port_delay > 0) ? delayed[lane][16]   : driven_valid[lane];
    assign lane_data[lane]  = (port_delay > 0) ? delayed[lane][15:0] : driven_data[lane];
  end

  // --------------------------------------------------------------------------
  // Probe
  // --------------------------------------------------------------------------

  // Core edges after the last marker's sampling edge: up to the edge after
  // which al_first is high, and up to the edge at which a raw macro of green
  // lane 0 takes the write of address 0
  logic    armed;
  int      edges;
  int      aligned;
  int      measured;

  always @(posedge core_clk) begin
    if (armed) begin
      if ($realtime > marker_sampled[last_lane] && marker_sampled[last_lane] > 0.0)
        edges++;
      if ((`RAW0_MEN === 1'b1 && `RAW0_WEN === 1'b1 && `RAW0_ADDR === 9'd0)
          || (`RAW1_MEN === 1'b1 && `RAW1_WEN === 1'b1 && `RAW1_ADDR === 9'd0)) begin
        if (aligned > 0)
          $display("LATENCY shot %0d last_lane %0d edges %0d aligned %0d",
                   shot_index, last_lane, edges, aligned);
        else
          $display("LATENCY shot %0d last_lane %0d edges %0d no aligned word",
                   shot_index, last_lane, edges);
        measured++;
        armed = 1'b0;
      end
    end
  end

  // al_first is read mid-cycle, clear of the edge that loads it
  always @(negedge core_clk) begin
    if (armed && edges > 0 && aligned == 0 && `ALIGNED_FIRST === 1'b1)
      aligned = edges;
  end

  initial begin
    lane_rst_n = 1'b1;
    core_rst_n = 1'b1;
    lanes_go   = 1'b0;
    lanes_done = 0;
    armed      = 1'b0;
    edges      = 0;
    aligned    = 0;
    measured   = 0;
    last_lane  = 0;
    shot_index = 0;
    for (int lane = 0; lane < 4; lane++)
      marker_sampled[lane] = 0.0;

    #(2.0);
    lane_rst_n = 1'b0;
    core_rst_n = 1'b0;
    #(200.0);
    lane_rst_n = 1'b1;
    core_rst_n = 1'b1;
    #(2000.0);

    for (int shot = 0; shot < SHOTS; shot++) begin
      shot_index = shot + 1;
      last_lane  = shot % 4;
      for (int lane = 0; lane < 4; lane++)
        marker_sampled[lane] = 0.0;
      edges      = 0;
      aligned    = 0;
      armed      = 1'b1;
      lanes_done = 0;
      lanes_go   = 1'b1;
      wait (lanes_done == 4);
      lanes_go = 1'b0;
      #(SPACING + 97.0 * shot);
      if (armed)
        $display("LATENCY shot %0d last_lane %0d no write", shot_index, last_lane);
      armed = 1'b0;
    end
    $display("LATENCY measured %0d of %0d", measured, SHOTS);
    $finish;
  end

endmodule
