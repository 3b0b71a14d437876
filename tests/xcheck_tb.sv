// ----------------------------------------------------------------------------
// xcheck_tb.sv              Four-state check of the control outputs
// ----------------------------------------------------------------------------

module xcheck_tb;

  // The top-level bench drives the block, and this one watches its ports
  wfp_tb u_bench ();

  logic armed;

  initial begin
    armed = 1'b0;
    wait (u_bench.u_records.armed);
    armed = 1'b1;
  end

  // Control outputs
  always @(posedge u_bench.core_clk) begin
    if (armed) begin
      if ($isunknown(u_bench.rec_valid))
        $error("rec_valid is unknown");
      else if (u_bench.rec_valid && $isunknown(u_bench.rec_data))
        $error("rec_data is unknown while rec_valid is high");
    end
  end

  always @(posedge u_bench.ring_clk) begin
    if (armed && $isunknown(u_bench.ring_out_frame))
      $error("ring_out_frame is unknown");
  end

endmodule
