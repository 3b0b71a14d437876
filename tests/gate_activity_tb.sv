// ----------------------------------------------------------------------------
// gate_activity_tb.sv       Enable duty of every clock gate on the workload
// ----------------------------------------------------------------------------

module gate_duty (
  input logic clk,
  input logic en,
  input logic scan_en
);

  longint unsigned edges;
  longint unsigned open_edges;

  initial begin
    edges = 0;
    open_edges = 0;
  end

  // The latch passes the enable seen while the clock was low
  always @(posedge clk) begin
    edges <= edges + 1;
    if (en === 1'b1 || scan_en === 1'b1) begin
      open_edges <= open_edges + 1;
    end
  end

  final begin
    $display("GATE %m %0d %0d", open_edges, edges);
  end

endmodule

module gate_activity_tb;

  wfp_tb bench ();

  bind clock_gate gate_duty u_duty (
    .clk     (clk),
    .en      (en),
    .scan_en (scan_en)
  );

endmodule
