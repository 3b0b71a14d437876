// ----------------------------------------------------------------------------
// surface_edge.sv           Leading-edge detector with sixteenth-sample interpolation
// ----------------------------------------------------------------------------

module surface_edge #(
  parameter logic [7:0] FIRST_ADDRESS = 8'd1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        sample_valid,
  input  logic [7:0]  address,
  input  logic [11:0] sample,
  input  logic [11:0] threshold,
  input  logic        divide,
  output logic        found,
  output logic [11:0] time_q4
);

  logic [11:0] previous;
  logic [7:0]  edge_address;
  logic [12:0] remainder;
  logic [11:0] divisor;
  logic [4:0]  quotient;
  logic        crossing;
  logic [12:0] trial;

  assign crossing = sample_valid
                  & ~found
                  & (address >= FIRST_ADDRESS)
                  & (previous < threshold)
                  & (sample >= threshold);

  assign trial = remainder - {1'b0, divisor};

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  // The gate opens for every sample and division step rather than for the
  // crossing alone, which would time the enable from the memory read data.
  logic edge_clk;

  clock_gate u_edge_gate (
    .clk     (clk),
    .en      (sample_valid || divide),
    .scan_en (scan_en),
    .gclk    (edge_clk)
  );

  // --------------------------------------------------------------------------
  // First crossing
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found <= 1'b0;
    end else if (clear) begin
      found <= 1'b0;
    end else if (crossing) begin
      found <= 1'b1;
    end
  end

  always_ff @(posedge edge_clk) begin
    if (sample_valid) begin
      previous <= sample;
    end
  end

  // --------------------------------------------------------------------------
  // Fraction by restoring division
  // --------------------------------------------------------------------------

  // The remainder never exceeds the divisor before a step, so five steps give
  // floor(16 (threshold - low) / (high - low)), from 0 to 16.
  always_ff @(posedge edge_clk) begin
    if (crossing) begin
      edge_address <= address;
      remainder    <= {1'b0, threshold - previous};
      divisor      <= sample - previous;
      quotient     <= 5'd0;
    end else if (divide) begin
      if (!trial[12]) begin
        remainder <= {trial[11:0], 1'b0};
        quotient  <= {quotient[3:0], 1'b1};
      end else begin
        remainder <= {remainder[11:0], 1'b0};
        quotient  <= {quotient[3:0], 1'b0};
      end
    end
  end

  assign time_q4 = {edge_address - 8'd1, 4'd0} + {7'd0, quotient};

endmodule
