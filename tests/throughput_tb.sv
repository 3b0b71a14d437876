// ----------------------------------------------------------------------------
// throughput_tb.sv          Sustained shot rate against its limit
// ----------------------------------------------------------------------------

module throughput_tb;

  localparam int LIMIT_CYCLES = 3300;

  wfp_tb bench ();

  // The bench measures the mean core cycles between records of its sustained
  // workload; the specification holds them to 3,300
  final begin
    real mean_cycles;
    if (bench.u_records.figure_records < 2) begin
      $display("BENCH FAIL (throughput: %0d records measured)", bench.u_records.figure_records);
    end else begin
      mean_cycles = real'(bench.u_records.last_cycle - bench.u_records.first_cycle)
                  / real'(bench.u_records.figure_records - 1);
      $display("throughput: %.1f core cycles a shot, limit %0d", mean_cycles, LIMIT_CYCLES);
      if (mean_cycles > real'(LIMIT_CYCLES)) begin
        $display("BENCH FAIL (throughput over its limit)");
      end else begin
        $display("BENCH PASS");
      end
    end
  end

endmodule
