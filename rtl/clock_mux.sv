// ----------------------------------------------------------------------------
// clock_mux.sv              Functional or test clock select
// ----------------------------------------------------------------------------

module clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic sel,
  output logic clk_out
);

  // Kit cell, so that synthesis keeps one known cell at the root of each tree
  sg13g2_mux2_2 u_cell (
    .A0 (clk_func),
    .A1 (clk_test),
    .S  (sel),
    .X  (clk_out)
  );

endmodule
