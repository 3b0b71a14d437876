// ----------------------------------------------------------------------------
// depth_sqrt.sv             Restoring square root, one bit per cycle
// ----------------------------------------------------------------------------

module depth_sqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [16:0] value,
  output logic [16:0] root
);

  localparam logic [4:0] LAST_STEP = 5'd16;

  logic        running;
  logic [4:0]  step;
  logic [17:0] radicand;
  logic [16:0] remainder;
  logic [18:0] partial;
  logic [18:0] trial;
  logic [19:0] difference;

  // The radicand is value * 2^16, so only the value is shifted in, two bits
  // per step, and zeros follow it.
  assign partial    = {remainder, radicand[17:16]};
  assign trial      = {root, 2'b01};
  assign difference = {1'b0, partial} - {1'b0, trial};

  logic        iteration_clk;

  clock_gate u_iteration_gate (
    .clk     (clk),
    .en      (start || running),
    .scan_en (scan_en),
    .gclk    (iteration_clk)
  );

  // The count has a reset, so it stays on the free clock: a gate that is
  // shut through a core reset would leave it unreset in simulation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step    <= 5'd0;
    end else if (start) begin
      running <= 1'b1;
      step    <= 5'd0;
    end else if (running) begin
      step <= step + 5'd1;
      if (step == LAST_STEP) begin
        running <= 1'b0;
      end
    end
  end

  always_ff @(posedge iteration_clk) begin
    if (start) begin
      radicand  <= {1'b0, value};
      remainder <= 17'd0;
      root      <= 17'd0;
    end else begin
      radicand <= {radicand[15:0], 2'b00};
      if (!difference[19]) begin
        remainder <= difference[16:0];
        root      <= {root[15:0], 1'b1};
      end else begin
        remainder <= partial[16:0];
        root      <= {root[15:0], 1'b0};
      end
    end
  end

endmodule
