// ----------------------------------------------------------------------------
// lane_latency_tb.sv        Lane marker to first raw write probe
// ----------------------------------------------------------------------------

// The macro pin paths come from the probe's own include, written for the RTL or
// for a netlist by tests/lane_latency.py
`include "lane_latency_paths.svh"

module lane_latency_tb;

  localparam int  SHOTS    = 24;
  localparam real SPACING  = 36000.0;   // ns, longer than the filter stage of a shot
  localparam real DRIVE    = 1.0;
  localparam int  LATE     = 3;         // words by which the last lane trails

  logic        lane_clk [4];
  logic        lane_rst_n;
  logic [15:0] lane_data [4];
  logic        lane_valid [4];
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

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.695;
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

  // Time of the edge that writes each lane's latest marker into its FIFO: the
  // word is sampled at the first edge after it is driven and written at the
  // second
  realtime marker_written [4];
  int      shot_index;
  int      last_lane;
  logic    lanes_go;
  int      lanes_done;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    initial begin
      int words;
      lane_data[lane]  = '0;
      lane_valid[lane] = 1'b0;
      words = (lane < 2) ? 513 : 257;
      forever begin
        wait (lanes_go);
        if (lane == last_lane)
          repeat (LATE) @(posedge lane_clk[lane]);
        for (int index = 0; index < words; index++) begin
          @(posedge lane_clk[lane]);
          if (index == 2)
            marker_written[lane] = $realtime;
          #(DRIVE);
          lane_valid[lane] = 1'b1;
          lane_data[lane]  = (index == 0) ? 16'h1000
                           : (lane == 3 && index == 1) ? 16'(shot_index) : 16'h0040;
        end
        @(posedge lane_clk[lane]);
        #(DRIVE);
        lane_valid[lane] = 1'b0;
        lanes_done++;
        wait (!lanes_go);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Probe
  // --------------------------------------------------------------------------

  // Core edges from the last marker's write to the edge at which a raw
  // macro of green lane 0 takes the write of address 0
  logic    armed;
  int      edges;
  int      measured;

  always @(posedge core_clk) begin
    if (armed) begin
      if ($realtime > marker_written[last_lane] && marker_written[last_lane] > 0.0)
        edges++;
      if ((`RAW0_MEN === 1'b1 && `RAW0_WEN === 1'b1 && `RAW0_ADDR === 9'd0)
          || (`RAW1_MEN === 1'b1 && `RAW1_WEN === 1'b1 && `RAW1_ADDR === 9'd0)) begin
        $display("LATENCY shot %0d last_lane %0d edges %0d", shot_index, last_lane, edges);
        measured++;
        armed = 1'b0;
      end
    end
  end

  initial begin
    lane_rst_n = 1'b1;
    core_rst_n = 1'b1;
    lanes_go   = 1'b0;
    lanes_done = 0;
    armed      = 1'b0;
    edges      = 0;
    measured   = 0;
    last_lane  = 0;
    shot_index = 0;
    for (int lane = 0; lane < 4; lane++)
      marker_written[lane] = 0.0;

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
        marker_written[lane] = 0.0;
      edges      = 0;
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
