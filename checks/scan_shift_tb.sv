// ----------------------------------------------------------------------------
// scan_shift_tb.sv          Shift test of every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/10ps

module scan_shift_tb;

  import scan_shift_chains::*;

  localparam real HALF_PERIOD = 20.0;
  localparam int  LONGEST     = max_length();
  localparam int  CYCLES      = LONGEST + MARGIN;

  function automatic int max_length();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (LENGTH[chain] > longest) ? LENGTH[chain] : longest;
    end
    return longest;
  endfunction

  logic        test_clk = 1'b0;
  logic [16:0] scan_in  = '0;
  logic [16:0] scan_out;
  logic [63:0] rec_data;
  logic        rec_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;

  // --------------------------------------------------------------------------
  // Block in shift
  // --------------------------------------------------------------------------

  // Functional clocks are held low, every reset port inactive and every data
  // input low, so only the chains move
  wfp u_wfp (
    .core_clk       (1'b0),
    .core_rst_n     (1'b1),
    .lane_clk0      (1'b0),
    .lane_clk1      (1'b0),
    .lane_clk2      (1'b0),
    .lane_clk3      (1'b0),
    .lane_rst_n0    (1'b1),
    .lane_rst_n1    (1'b1),
    .lane_rst_n2    (1'b1),
    .lane_rst_n3    (1'b1),
    .lane_data0     (16'h0000),
    .lane_data1     (16'h0000),
    .lane_data2     (16'h0000),
    .lane_data3     (16'h0000),
    .lane_valid0    (1'b0),
    .lane_valid1    (1'b0),
    .lane_valid2    (1'b0),
    .lane_valid3    (1'b0),
    .rec_data       (rec_data),
    .rec_valid      (rec_valid),
    .rec_ready      (1'b0),
    .ring_clk       (1'b0),
    .ring_rst_n     (1'b1),
    .ring_in_data   (8'h00),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .test_clk       (test_clk),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Patterns and shift
  // --------------------------------------------------------------------------

  logic [CYCLES-1:0] pattern  [CHAINS];
  logic [CYCLES-1:0] observed [CHAINS];

  initial begin
    int failed;
    int seed;

    seed = SEED;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = $random(seed);
      end
    end

    // A bit is applied half a period before the edge that takes it in, and
    // scan_out is read half a period after each edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(HALF_PERIOD);
      test_clk = 1'b1;
      #(HALF_PERIOD);
      test_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
      end
    end

    // ------------------------------------------------------------------------
    // Each chain against its length
    // ------------------------------------------------------------------------

    // The bit applied in cycle k leaves after edge k + length - 1, exactly
    // length edges after it was applied
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int compared;
      int wrong;
      int first_wrong;
      compared = 0;
      wrong = 0;
      first_wrong = -1;
      for (int cycle = LENGTH[chain] - 1; cycle < CYCLES; cycle++) begin
        logic expected;
        expected = pattern[chain][cycle - LENGTH[chain] + 1] ^ INVERT[chain];
        compared++;
        if (observed[chain][cycle] !== expected) begin
          wrong++;
          if (first_wrong < 0) begin
            first_wrong = cycle;
          end
        end
      end
      if (wrong == 0) begin
        $display("SCAN chain %0d length %0d: %0d bits out after exactly %0d edges", chain, LENGTH[chain],
                 compared, LENGTH[chain]);
      end else begin
        $display("SCAN chain %0d length %0d: %0d of %0d bits wrong, first after edge %0d", chain, LENGTH[chain],
                 wrong, compared, first_wrong + 1);
        failed++;
      end
    end

    if (failed != 0) begin
      $error("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
