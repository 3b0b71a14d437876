// ----------------------------------------------------------------------------
// depth_cordic.sv           Rotation, vectoring and reciprocal CORDIC
// ----------------------------------------------------------------------------

module depth_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic [1:0]         mode,
  input  logic [15:0]        angle,
  input  logic signed [17:0] x_in,
  input  logic signed [17:0] y_in,
  input  logic [15:0]        divisor,
  output logic signed [17:0] x_out,
  output logic signed [17:0] y_out,
  output logic signed [17:0] z_out
);

  localparam logic [1:0]         ROTATE     = 2'd0;
  localparam logic [1:0]         VECTOR     = 2'd1;
  localparam logic [1:0]         RECIPROCAL = 2'd2;
  localparam logic signed [19:0] X0         = 20'sd159188;
  localparam logic [4:0]         LAST_STEP  = 5'd16;

  logic [1:0]         mode_r;
  logic               running;
  logic [4:0]         step;
  logic signed [19:0] x;
  logic signed [19:0] y;
  logic signed [17:0] z;

  // --------------------------------------------------------------------------
  // Step tables
  // --------------------------------------------------------------------------

  // atan(2^-i) in 2^-18 turn
  logic signed [17:0] arctangent;

  always_comb begin
    case (step)
      5'd0:    arctangent = 18'sd32768;
      5'd1:    arctangent = 18'sd19344;
      5'd2:    arctangent = 18'sd10221;
      5'd3:    arctangent = 18'sd5188;
      5'd4:    arctangent = 18'sd2604;
      5'd5:    arctangent = 18'sd1303;
      5'd6:    arctangent = 18'sd652;
      5'd7:    arctangent = 18'sd326;
      5'd8:    arctangent = 18'sd163;
      5'd9:    arctangent = 18'sd81;
      5'd10:   arctangent = 18'sd41;
      5'd11:   arctangent = 18'sd20;
      5'd12:   arctangent = 18'sd10;
      5'd13:   arctangent = 18'sd5;
      5'd14:   arctangent = 18'sd3;
      default: arctangent = 18'sd1;
    endcase
  end

  logic signed [17:0] z_step;
  logic signed [19:0] x_shifted;
  logic signed [19:0] y_shifted;
  logic               up;

  assign z_step    = (mode_r == RECIPROCAL) ? (18'sd65536 >>> step) : arctangent;
  assign x_shifted = x >>> step;
  assign y_shifted = y >>> step;
  assign up        = (mode_r == ROTATE) ? ~z[17] : y[19];

  // --------------------------------------------------------------------------
  // Start vector
  // --------------------------------------------------------------------------

  // An angle of 90 degrees or more is turned by half a turn and the start
  // vector negated, which keeps z inside the range that the steps converge over.
  logic               flip;
  logic [15:0]        angle_start;

  assign flip        = angle[15] ^ angle[14];
  assign angle_start = flip ? angle + 16'h8000 : angle;

  // --------------------------------------------------------------------------
  // Iterations
  // --------------------------------------------------------------------------

  logic iteration_clk;
  logic x_clk;

  // x stands still through a reciprocal, so it has a gate of its own
  clock_gate u_iteration_gate (
    .clk     (clk),
    .en      (start || running),
    .scan_en (scan_en),
    .gclk    (iteration_clk)
  );

  clock_gate u_x_gate (
    .clk     (clk),
    .en      (start || (running && mode_r != RECIPROCAL)),
    .scan_en (scan_en),
    .gclk    (x_clk)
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

  // The mode is taken at the start alone and held through the iterations
  always_ff @(posedge iteration_clk) begin
    if (start) begin
      mode_r <= mode;
    end
  end

  always_ff @(posedge iteration_clk) begin
    if (start) begin
      case (mode)
        ROTATE: begin
          y <= 20'sd0;
          z <= {angle_start, 2'b00};
        end
        VECTOR: begin
          y <= {y_in, 2'b00};
          z <= 18'sd0;
        end
        default: begin
          y <= 20'sd262144;
          z <= 18'sd0;
        end
      endcase
    end else begin
      y <= up ? y + x_shifted : y - x_shifted;
      z <= up ? z - z_step : z + z_step;
    end
  end

  always_ff @(posedge x_clk) begin
    if (start) begin
      case (mode)
        ROTATE: begin
          x <= flip ? -X0 : X0;
        end
        VECTOR: begin
          x <= {x_in, 2'b00};
        end
        default: begin
          x <= {1'b0, divisor, 3'b000};
        end
      endcase
    end else begin
      x <= up ? x - y_shifted : x + y_shifted;
    end
  end

  assign x_out = x[19:2];
  assign y_out = y[19:2];
  assign z_out = z;

endmodule
