// ----------------------------------------------------------------------------
// fit_divider.sv            Radix-4 restoring divider
// ----------------------------------------------------------------------------

module fit_divider #(
  parameter int DIVISOR_WIDTH  = 35,
  parameter int DIVIDEND_WIDTH = 50,
  parameter int STEPS          = 12
) (
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      load,
  input  logic                      step,
  input  logic [DIVIDEND_WIDTH-1:0] dividend,
  input  logic [DIVISOR_WIDTH-1:0]  divisor,
  input  logic [DIVISOR_WIDTH+1:0]  triple,
  output logic [2*STEPS-1:0]        quotient
);

  localparam int TRIAL_WIDTH = DIVISOR_WIDTH + 2;

  logic [DIVISOR_WIDTH-1:0] remainder;
  logic [TRIAL_WIDTH-1:0]   trial;
  logic [TRIAL_WIDTH:0]     minus_one;
  logic [TRIAL_WIDTH:0]     minus_two;
  logic [TRIAL_WIDTH:0]     minus_three;
  logic [1:0]               digit;
  logic [TRIAL_WIDTH-1:0]   next_remainder;
  logic                     divide_clk;

  // ==========================================================================
  // One step: two quotient bits
  // ==========================================================================

  // The quotient shifts in where the dividend bits shift out
  assign trial = {remainder, quotient[2*STEPS-1 -: 2]};

  assign minus_one   = {1'b0, trial} - {3'b0, divisor};
  assign minus_two   = {1'b0, trial} - {2'b0, divisor, 1'b0};
  assign minus_three = {1'b0, trial} - {1'b0, triple};

  always_comb begin
    if (!minus_three[TRIAL_WIDTH]) begin
      digit          = 2'd3;
      next_remainder = minus_three[TRIAL_WIDTH-1:0];
    end else if (!minus_two[TRIAL_WIDTH]) begin
      digit          = 2'd2;
      next_remainder = minus_two[TRIAL_WIDTH-1:0];
    end else if (!minus_one[TRIAL_WIDTH]) begin
      digit          = 2'd1;
      next_remainder = minus_one[TRIAL_WIDTH-1:0];
    end else begin
      digit          = 2'd0;
      next_remainder = trial;
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  clock_gate u_divide_gate (
    .clk     (clk),
    .en      (load || step),
    .scan_en (scan_en),
    .gclk    (divide_clk)
  );

  always_ff @(posedge divide_clk) begin
    if (load) begin
      remainder <= DIVISOR_WIDTH'(dividend >> (2 * STEPS));
      quotient  <= dividend[2*STEPS-1:0];
    end else begin
      remainder <= next_remainder[DIVISOR_WIDTH-1:0];
      quotient  <= {quotient[2*STEPS-3:0], digit};
    end
  end

endmodule
