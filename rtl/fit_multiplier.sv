// ----------------------------------------------------------------------------
// fit_multiplier.sv         Two-stage 18 x 33 multiplier, 42-bit product
// ----------------------------------------------------------------------------

module fit_multiplier (
  input  logic        clk,
  input  logic [17:0] left,
  input  logic [32:0] right,
  output logic [41:0] product
);

  logic [34:0] low_part;
  logic [33:0] high_part;

  // ==========================================================================
  // Partial products
  // ==========================================================================

  always_ff @(posedge clk) begin
    low_part  <= left * right[16:0];
    high_part <= left * right[32:17];
  end

  // ==========================================================================
  // Sum
  // ==========================================================================

  // Every product of the solve is below 2^42, so the upper bits are dropped
  always_ff @(posedge clk) begin
    product <= {7'd0, low_part} + {high_part[24:0], 17'd0};
  end

endmodule
