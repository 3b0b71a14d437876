// ----------------------------------------------------------------------------
// xcheck_tb.sv              Four-state check of the control outputs
// ----------------------------------------------------------------------------

module xcheck_tb;

  // The top-level bench drives the block, and this one watches its ports
  wfp_tb u_bench ();

  string design_name;
  logic  armed;
  int    unknowns;
  string first_unknown;
  event  census;
  string census_stage;
  int    census_flops;
  int    unknown_flops;
  int    unknown_reset_flops;
  int    gate_unknowns;
  string first_gate;

  // The first few are reported in full, the rest only counted
  task automatic unknown(input string what);
    if (unknowns == 0)
      first_unknown = $sformatf("%s at %.3f ns", what, $realtime);
    unknowns++;
    if (unknowns <= 20)
      $error("%s", what);
  endtask

  // Flip-flops of a netlist that hold an unknown, counted at two points
  task automatic take_census(input string stage);
    census_stage        = stage;
    census_flops        = 0;
    unknown_flops       = 0;
    unknown_reset_flops = 0;
    -> census;
    #(0.001);
    if (census_flops > 0)
      $display("NOTE xcheck: %0d of %0d flip-flops unknown %s, %0d of them with a reset",
               unknown_flops, census_flops, stage, unknown_reset_flops);
  endtask

  initial begin
    armed         = 1'b0;
    unknowns      = 0;
    gate_unknowns = 0;
    if (!$value$plusargs("design=%s", design_name))
      design_name = "RTL";
    $display("NOTE xcheck: design %s", design_name);
    wait (u_bench.u_records.armed);
    armed = 1'b1;
    take_census("after reset");
    wait (u_bench.play_done == 6'b111111);
    take_census("after the last stimulus");
  end

  // Control outputs
  always @(posedge u_bench.core_clk) begin
    if (armed) begin
      if ($isunknown(u_bench.rec_valid))
        unknown("rec_valid is unknown");
      else if (u_bench.rec_valid && $isunknown(u_bench.rec_data))
        unknown("rec_data is unknown while rec_valid is high");
    end
  end

  always @(posedge u_bench.ring_clk) begin
    if (armed && $isunknown(u_bench.ring_out_frame))
      unknown("ring_out_frame is unknown");
  end

  // Scan held off in function
  always @(posedge u_bench.core_clk) begin
    if (armed && (u_bench.scan_en !== 1'b0 || u_bench.test_mode !== 1'b0))
      unknown("scan_en or test_mode not held low");
  end

  // Verdict
  final begin
    int bench_errors;
    bench_errors = u_bench.errors + u_bench.u_records.errors + u_bench.u_ring.errors;
    if (gate_unknowns > 0)
      $display("NOTE xcheck: %0d gated clock edges with an unknown enable, first %s",
               gate_unknowns, first_gate);
    if (!armed)
      $display("FAIL xcheck: reset never completed on %s", design_name);
    else if (unknowns > 0)
      $display("FAIL xcheck: %0d unknowns after reset on %s, first %s", unknowns, design_name,
               first_unknown);
    else if (bench_errors > 0)
      $display("FAIL xcheck: %0d bench errors on %s", bench_errors, design_name);
    else if (u_bench.u_records.records == 0 || u_bench.u_ring.frames_out == 0)
      $display("FAIL xcheck: no record or ring frame left %s", design_name);
    else
      $display("PASS xcheck: no control output unknown after reset on %s (%0d records, %0d ring frames)",
               design_name, u_bench.u_records.records, u_bench.u_ring.frames_out);
  end

endmodule

// ============================================================================
// Memory control pins
// ============================================================================

// The kit's memory model skips an access whose enable is unknown, where the
// macro would corrupt a word or its read data, so the pins are checked here.
module xcheck_memory_pins (
  input logic        clk,
  input logic        enable,
  input logic        write,
  input logic        read,
  input logic [15:0] address,
  input logic        bist
);

  always @(posedge clk) begin
    if (xcheck_tb.armed) begin
      if ($isunknown(enable) || $isunknown(bist))
        xcheck_tb.unknown($sformatf("A_MEN or A_BIST_EN of %m is unknown"));
      else if (enable && ($isunknown(write) || $isunknown(read) || $isunknown(address)))
        xcheck_tb.unknown($sformatf("A_WEN, A_REN or A_ADDR of %m is unknown in an access"));
    end
  end

endmodule

bind RM_IHPSG13_1P_512x16_c2_bm_bist xcheck_memory_pins u_xcheck (
  .clk (A_CLK), .enable (A_MEN), .write (A_WEN), .read (A_REN), .address (A_ADDR), .bist (A_BIST_EN)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist xcheck_memory_pins u_xcheck (
  .clk (A_CLK), .enable (A_MEN), .write (A_WEN), .read (A_REN), .address (A_ADDR), .bist (A_BIST_EN)
);

bind RM_IHPSG13_1P_512x32_c2_bm_bist xcheck_memory_pins u_xcheck (
  .clk (A_CLK), .enable (A_MEN), .write (A_WEN), .read (A_REN), .address (A_ADDR), .bist (A_BIST_EN)
);

// ============================================================================
// Clock gates and flip-flops of the kit
// ============================================================================

// An unknown enable makes the gated clock unknown in the cell model, which
// can spoil registers that the real gate would leave alone
module xcheck_clock_gate (
  input logic clk,
  input logic enable,
  input logic test
);

  always @(posedge clk) begin
    if (xcheck_tb.armed && test !== 1'b1 && $isunknown(enable)) begin
      if (xcheck_tb.gate_unknowns == 0)
        xcheck_tb.first_gate = $sformatf("%m at %.3f ns", $realtime);
      xcheck_tb.gate_unknowns++;
    end
  end

endmodule

bind sg13g2_slgcp_1 xcheck_clock_gate u_xcheck (.clk (CLK), .enable (GATE), .test (SCE));

module xcheck_flop (
  input logic q,
  input logic reset_n
);

  logic was_reset;

  initial was_reset = 1'b0;

  always @(reset_n)
    if (reset_n === 1'b0)
      was_reset = 1'b1;

  always @(xcheck_tb.census) begin
    xcheck_tb.census_flops++;
    if ($isunknown(q)) begin
      xcheck_tb.unknown_flops++;
      if (was_reset)
        xcheck_tb.unknown_reset_flops++;
      if (was_reset || $test$plusargs("list_unknown"))
        $display("NOTE xcheck: %m unknown %s", xcheck_tb.census_stage);
    end
  end

endmodule

// The census is taken only where XCHECK_CENSUS is defined, because binding
// into every flip-flop slows a netlist run from seconds to minutes
`ifdef XCHECK_CENSUS
bind sg13g2_sdfrbpq_1 xcheck_flop u_xcheck (.q (Q), .reset_n (RESET_B));
bind sg13g2_sdfrbpq_2 xcheck_flop u_xcheck (.q (Q), .reset_n (RESET_B));
`endif
