// ----------------------------------------------------------------------------
// fit_solver.sv             Least-squares slope and intercept solve
// ----------------------------------------------------------------------------

module fit_solver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        solving,
  input  logic [4:0]  step,
  input  logic [4:0]  step_next,
  input  logic [9:0]  count,
  input  logic [16:0] sum_t,
  input  logic [25:0] sum_tt,
  input  logic [20:0] sum_l,
  input  logic [28:0] sum_tl,
  output logic [34:0] intercept,
  output logic [24:0] slope
);

  logic [4:0]  operands;
  logic [16:0] left;
  logic [28:0] right;
  logic [40:0] product;

  logic [34:0] square;
  logic [34:0] denominator;
  logic [36:0] triple;
  logic [38:0] numerator;
  logic [37:0] magnitude;
  logic [11:0] count_triple;

  logic [23:0] slope_magnitude;
  logic [17:0] time_quotient;
  logic [16:0] mean_time;
  logic [23:0] mean_log;

  logic [34:0] base;
  logic [32:0] correction;

  logic        square_clk;
  logic        denominator_clk;
  logic        numerator_clk;
  logic        triple_clk;
  logic        base_clk;
  logic        line_clk;

  // ==========================================================================
  // Multiplier schedule
  // ==========================================================================

  // The operand select is decoded from the next step and registered beside
  // the multiplier, since the step counter sits in the fitter's sequencer and
  // its decode ahead of the multiplier was the slowest path at 8.0 ns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operands <= 5'b00001;
    end else begin
      operands <= {step_next == 5'd19, step_next == 5'd3, step_next == 5'd2,
                   step_next == 5'd1, step_next == 5'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (operands == {step == 5'd19, step == 5'd3, step == 5'd2, step == 5'd1, step == 5'd0})
        else $error("fit_solver: operand select differs from the step");
    end
  end

  always_comb begin
    if (operands[0]) begin
      left  = sum_t;
      right = {12'd0, sum_t};
    end else if (operands[1]) begin
      left  = {7'd0, count};
      right = {3'd0, sum_tt};
    end else if (operands[2]) begin
      left  = sum_t;
      right = {8'd0, sum_l};
    end else if (operands[3]) begin
      left  = {7'd0, count};
      right = sum_tl;
    end else if (operands[4]) begin
      left  = mean_time;
      right = {5'd0, slope_magnitude};
    end else begin
      left  = 17'd0;
      right = 29'd0;
    end
  end

  fit_multiplier u_multiplier (
    .clk     (clk),
    .left    (left),
    .right   (right),
    .product (product)
  );

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  clock_gate u_square_gate (
    .clk     (clk),
    .en      (solving && step == 5'd2),
    .scan_en (scan_en),
    .gclk    (square_clk)
  );

  clock_gate u_denominator_gate (
    .clk     (clk),
    .en      (solving && step == 5'd3),
    .scan_en (scan_en),
    .gclk    (denominator_clk)
  );

  clock_gate u_numerator_gate (
    .clk     (clk),
    .en      (solving && (step == 5'd4 || step == 5'd5)),
    .scan_en (scan_en),
    .gclk    (numerator_clk)
  );

  clock_gate u_triple_gate (
    .clk     (clk),
    .en      (solving && step == 5'd4),
    .scan_en (scan_en),
    .gclk    (triple_clk)
  );

  clock_gate u_base_gate (
    .clk     (clk),
    .en      (solving && step == 5'd19),
    .scan_en (scan_en),
    .gclk    (base_clk)
  );

  clock_gate u_line_gate (
    .clk     (clk),
    .en      (solving && step == 5'd21),
    .scan_en (scan_en),
    .gclk    (line_clk)
  );

  // ==========================================================================
  // Denominator and numerator
  // ==========================================================================

  always_ff @(posedge square_clk) begin
    square <= product[34:0];
  end

  always_ff @(posedge denominator_clk) begin
    denominator <= product[34:0] - square;
  end

  always_ff @(posedge numerator_clk) begin
    if (step == 5'd5) begin
      numerator <= {1'b0, product[37:0]} - numerator;
    end else begin
      numerator <= {1'b0, product[37:0]};
    end
  end

  always_ff @(posedge triple_clk) begin
    triple <= {2'd0, denominator} + {1'd0, denominator, 1'b0};
  end

  always_ff @(posedge base_clk) begin
    base <= {11'd0, mean_log} + 35'd4096;
  end

  assign magnitude = numerator[38] ? 38'd0 - numerator[37:0] : numerator[37:0];

  // ==========================================================================
  // Dividers
  // ==========================================================================

  // Divisors and triples are read straight from registers that hold still
  // for the whole solve, so the dividers keep no copy.
  fit_divider #(
    .DIVISOR_WIDTH  (35),
    .DIVIDEND_WIDTH (50),
    .STEPS          (12)
  ) u_slope_divider (
    .clk      (clk),
    .scan_en  (scan_en),
    .load     (solving && step == 5'd6),
    .step     (solving && step >= 5'd7 && step <= 5'd18),
    .dividend ({magnitude, 12'd0}),
    .divisor  (denominator),
    .triple   (triple),
    .quotient (slope_magnitude)
  );

  assign count_triple = {2'd0, count} + {1'd0, count, 1'b0};

  fit_divider #(
    .DIVISOR_WIDTH  (10),
    .DIVIDEND_WIDTH (25),
    .STEPS          (9)
  ) u_time_divider (
    .clk      (clk),
    .scan_en  (scan_en),
    .load     (solving && step == 5'd0),
    .step     (solving && step >= 5'd1 && step <= 5'd9),
    .dividend ({sum_t, 8'd0}),
    .divisor  (count),
    .triple   (count_triple),
    .quotient (time_quotient)
  );

  fit_divider #(
    .DIVISOR_WIDTH  (10),
    .DIVIDEND_WIDTH (33),
    .STEPS          (12)
  ) u_log_divider (
    .clk      (clk),
    .scan_en  (scan_en),
    .load     (solving && step == 5'd0),
    .step     (solving && step >= 5'd1 && step <= 5'd12),
    .dividend ({sum_l, 12'd0}),
    .divisor  (count),
    .triple   (count_triple),
    .quotient (mean_log)
  );

  // The mean time is below 2^17, so the top quotient bit is always zero
  assign mean_time = time_quotient[16:0];

  // ==========================================================================
  // Intercept and slope
  // ==========================================================================

  // The intercept carries half an exponent table step for rounding
  assign correction = product[40:8];

  always_ff @(posedge line_clk) begin
    intercept <= numerator[38] ? base + {2'd0, correction} : base - {2'd0, correction};
    slope     <= numerator[38] ? 25'd0 - {1'b0, slope_magnitude} : {1'b0, slope_magnitude};
  end

endmodule
