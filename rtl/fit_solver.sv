// ----------------------------------------------------------------------------
// fit_solver.sv             Least-squares slope and intercept solve
// ----------------------------------------------------------------------------

module fit_solver (
  input  logic        clk,
  input  logic        solving,
  input  logic [4:0]  step,
  input  logic [9:0]  count,
  input  logic [16:0] sum_t,
  input  logic [25:0] sum_tt,
  input  logic [24:0] sum_l,
  input  logic [32:0] sum_tl,
  output logic [34:0] intercept,
  output logic [24:0] slope
);

  logic [17:0] left;
  logic [32:0] right;
  logic [41:0] product;

  logic [34:0] square;
  logic [34:0] denominator;
  logic [36:0] triple;
  logic [41:0] cross_term;
  logic [42:0] difference;
  logic [41:0] magnitude;
  logic [11:0] count_triple;

  logic [23:0] slope_magnitude;
  logic [17:0] mean_time;
  logic [23:0] mean_log;

  logic [34:0] base;
  logic [32:0] correction;

  // ==========================================================================
  // Multiplier schedule
  // ==========================================================================

  always_comb begin
    case (step)
      5'd0 : begin
        left  = {1'b0, sum_t};
        right = {16'd0, sum_t};
      end
      5'd1 : begin
        left  = {8'd0, count};
        right = {7'd0, sum_tt};
      end
      5'd2 : begin
        left  = {1'b0, sum_t};
        right = {8'd0, sum_l};
      end
      5'd3 : begin
        left  = {8'd0, count};
        right = sum_tl;
      end
      5'd19 : begin
        left  = mean_time;
        right = {9'd0, slope_magnitude};
      end
      default : begin
        left  = 18'd0;
        right = 33'd0;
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

  always_ff @(posedge clk) begin
    if (solving) begin
      case (step)
        5'd2 : square      <= product[34:0];
        5'd3 : denominator <= product[34:0] - square;
        5'd4 : begin
          cross_term  <= product;
          triple <= {2'd0, denominator} + {1'd0, denominator, 1'b0};
        end
        5'd5 : difference  <= {1'b0, product} - {1'b0, cross_term};
        5'd19 : base       <= {11'd0, mean_log} + 35'd4096;
        default : ;
      endcase
    end
  end

  assign magnitude = difference[42] ? 42'd0 - difference[41:0] : difference[41:0];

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
    .load     (solving && step == 5'd6),
    .step     (solving && step >= 5'd7 && step <= 5'd18),
    .dividend ({magnitude, 8'd0}),
    .divisor  (denominator),
    .triple   (triple),
    .quotient (slope_magnitude)
  );

  assign count_triple = {2'd0, count} + {1'd0, count, 1'b0};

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
    .triple   (count_triple),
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
    .triple   (count_triple),
    .quotient (mean_log)
  );

  // ==========================================================================
  // Intercept and slope
  // ==========================================================================

  // The intercept carries half an exponent table step for rounding
  assign correction = product[41:9];

  always_ff @(posedge clk) begin
    if (solving && step == 5'd21) begin
      intercept <= difference[42] ? base + {2'd0, correction} : base - {2'd0, correction};
      slope     <= difference[42] ? 25'd0 - {1'b0, slope_magnitude} : {1'b0, slope_magnitude};
    end
  end

endmodule
