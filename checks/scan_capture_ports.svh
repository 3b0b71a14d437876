// ----------------------------------------------------------------------------
// scan_capture_ports.svh    Block under test for both capture testbenches
// ----------------------------------------------------------------------------

  logic                  test_clk = 1'b0;
  logic                  scan_en  = 1'b1;
  logic                  reset_n  = 1'b1;
  logic [CHAINS-1:0]     scan_in  = '0;
  logic [CHAINS-1:0]     scan_out;
  logic [INPUT_BITS-1:0] stimulus = '0;
  logic [63:0]           rec_data;
  logic                  rec_valid;
  logic [7:0]            ring_out_data;
  logic                  ring_out_frame;

  // Functional clocks are held low, as the tester holds them in test mode,
  // and the reset ports stay inactive except in the reset pattern. Each
  // pattern's stimulus drives the data inputs alike in the netlist and the
  // reference.
  wfp u_wfp (
    .core_clk       (1'b0),
    .core_rst_n     (reset_n),
    .lane_clk0      (1'b0),
    .lane_clk1      (1'b0),
    .lane_clk2      (1'b0),
    .lane_clk3      (1'b0),
    .lane_rst_n0    (reset_n),
    .lane_rst_n1    (reset_n),
    .lane_rst_n2    (reset_n),
    .lane_rst_n3    (reset_n),
    .lane_data0     (stimulus[15:0]),
    .lane_data1     (stimulus[31:16]),
    .lane_data2     (stimulus[47:32]),
    .lane_data3     (stimulus[63:48]),
    .lane_valid0    (stimulus[64]),
    .lane_valid1    (stimulus[65]),
    .lane_valid2    (stimulus[66]),
    .lane_valid3    (stimulus[67]),
    .rec_data       (rec_data),
    .rec_valid      (rec_valid),
    .rec_ready      (stimulus[68]),
    .ring_clk       (1'b0),
    .ring_rst_n     (reset_n),
    .ring_in_data   (stimulus[76:69]),
    .ring_in_frame  (stimulus[77]),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .test_clk       (test_clk),
    .test_mode      (1'b1),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
