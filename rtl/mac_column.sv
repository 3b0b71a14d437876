// ----------------------------------------------------------------------------
// mac_column.sv             One multiply-accumulate column of the deconvolver
// ----------------------------------------------------------------------------

module mac_column (
  input  logic               clk,
  input  logic               copy_clk,
  input  logic               result_clk,
  input  logic               reload,
  input  logic [11:0]        sample_in,
  output logic [11:0]        sample,
  input  logic signed [15:0] coefficient,
  input  logic               first,
  output logic [18:0]        result
);

  localparam logic signed [32:0] ROUND = 33'sd8192;

  logic [11:0]        sample_copy;
  logic signed [27:0] product;
  logic signed [32:0] accumulator;
  logic signed [32:0] addend;

  // Sample chain
  always_ff @(posedge clk) begin
    if (reload) begin
      sample <= sample_copy;
    end else begin
      sample <= sample_in;
    end
  end

  always_ff @(posedge copy_clk) begin
    sample_copy <= sample;
  end

  // Multiply
  always_ff @(posedge clk) begin
    product <= $signed({1'b0, sample}) * coefficient;
  end

  // Accumulate, rounding preset at the first tap
  assign addend = first ? ROUND : accumulator;

  always_ff @(posedge clk) begin
    accumulator <= 33'(product) + addend;
  end

  // Finished sum, rounded
  always_ff @(posedge result_clk) begin
    result <= accumulator[32:14];
  end

endmodule
