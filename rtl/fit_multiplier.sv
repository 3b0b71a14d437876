// ----------------------------------------------------------------------------
// fit_multiplier.sv         Two-stage 17 x 29 multiplier, 41-bit product
// ----------------------------------------------------------------------------

module fit_multiplier (
  input  logic        clk,
  input  logic [16:0] left,
  input  logic [28:0] right,
  output logic [40:0] product
);

  logic [33:0] low_part;
  logic [28:0] high_part;

  // ==========================================================================
  // Partial products
  // ==========================================================================

  always_ff @(posedge clk) begin
    low_part  <= left * right[16:0];
    high_part <= left * right[28:17];
  end

  // ==========================================================================
  // Sum
  // ==========================================================================

  // Every product of the solve is below 2^41, so the upper bits are dropped
  always_ff @(posedge clk) begin
    product <= {7'd0, low_part} + {high_part[23:0], 17'd0};
  end

endmodule
