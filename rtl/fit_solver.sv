// ----------------------------------------------------------------------------
// fit_solver.sv             Least-squares slope and intercept solve
// ----------------------------------------------------------------------------

module fit_solver (
  input  logic               clk,
  input  logic               solving,
  input  logic [4:0]         step,
  input  logic [9:0]         count,
  input  logic [16:0]        sum_t,
  input  logic [25:0]        sum_tt,
  input  logic [24:0]        sum_l,
  input  logic [32:0]        sum_tl,
  output logic [34:0]        intercept,
  output logic [24:0]        slope
);

  logic [17:0] left;
  logic [33:0] right;
  logic [41:0] product;

  logic [34:0] square_reg;
  logic [34:0] denominator;
  logic [41:0] cross_reg;
  logic        negative;
  logic        numerator_negative;
  logic [41:0] numerator_magnitude;

  logic [23:0] slope_magnitude;
  logic [17:0] mean_time;
  logic [23:0] mean_log;

  logic [32:0] correction;
  logic [34:0] base;

  // ==========================================================================
  // Multiplier schedule
  // ==========================================================================

  always_comb begin
    left  = 18'd0;
    right = 34'd0;
    case (step)
      5'd0 : begin
        left  = {1'b0, sum_t};
        right = {17'd0, sum_t};
      end
      5'd1 : begin
        left  = {8'd0, count};
        right = {8'd0, sum_tt};
      end
      5'd2 : begin
        left  = {1'b0, sum_t};
        right = {9'd0, sum_l};
      end
      5'd3 : begin
        left  = {8'd0, count};
        right = {1'b0, sum_tl};
      end
      5'd18 : begin
        left  = mean_time;
        right = {10'd0, slope_magnitude};
      end
      default : begin
        left  = 18'd0;
        right = 34'd0;
      end
    endcase
  end

  fit_multiplier u_multiplier (
    .clk     (clk),
    .left    (left),
    .right   (right),
    .product (product)
  );

  // ==========================================================================
  // Denominator and numerator
  // ==========================================================================

  assign numerator_negative  = product[41:0] < cross_reg;
  assign numerator_magnitude = numerator_negative ? cross_reg - product[41:0] : product[41:0] - cross_reg;

  always_ff @(posedge clk) begin
    if (solving) begin
      if (step == 5'd2) begin
        square_reg <= product[34:0];
      end
      if (step == 5'd3) begin
        denominator <= product[34:0] - square_reg;
      end
      if (step == 5'd4) begin
        cross_reg <= product[41:0];
      end
      if (step == 5'd5) begin
        negative <= numerator_negative;
      end
    end
  end

  // ==========================================================================
  // Dividers
  // ==========================================================================

  fit_divider #(
    .DIVISOR_WIDTH  (35),
    .DIVIDEND_WIDTH (50),
    .STEPS          (12)
  ) u_slope_divider (
    .clk      (clk),
    .load     (solving && step == 5'd5),
    .step     (solving && step >= 5'd6 && step <= 5'd17),
    .dividend ({numerator_magnitude, 8'd0}),
    .divisor  (denominator),
    .quotient (slope_magnitude)
  );

  fit_divider #(
    .DIVISOR_WIDTH  (10),
    .DIVIDEND_WIDTH (26),
    .STEPS          (9)
  ) u_time_divider (
    .clk      (clk),
    .load     (solving && step == 5'd0),
    .step     (solving && step >= 5'd1 && step <= 5'd9),
    .dividend ({sum_t, 9'd0}),
    .divisor  (count),
    .quotient (mean_time)
  );

  fit_divider #(
    .DIVISOR_WIDTH  (10),
    .DIVIDEND_WIDTH (33),
    .STEPS          (12)
  ) u_log_divider (
    .clk      (clk),
    .load     (solving && step == 5'd0),
    .step     (solving && step >= 5'd1 && step <= 5'd12),
    .dividend ({sum_l, 8'd0}),
    .divisor  (count),
    .quotient (mean_log)
  );

  // ==========================================================================
  // Intercept and slope
  // ==========================================================================

  // The intercept carries half an exponent table step for rounding
  assign correction = product[41:9];
  assign base       = {11'd0, mean_log} + 35'd4096;

  always_ff @(posedge clk) begin
    if (solving && step == 5'd20) begin
      intercept <= negative ? base + {2'd0, correction} : base - {2'd0, correction};
      slope     <= negative ? 25'd0 - {1'b0, slope_magnitude} : {1'b0, slope_magnitude};
    end
  end

endmodule
