// ----------------------------------------------------------------------------
// depth_unit.sv             Refraction-corrected depth and horizontal offset
// ----------------------------------------------------------------------------

module depth_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        starting,
  input  logic        start,
  input  logic [12:0] surface,
  input  logic [8:0]  bottom,
  input  logic [15:0] angle,
  input  logic [15:0] cfg_roll,
  input  logic [15:0] cfg_pitch,
  input  logic [15:0] cfg_index,
  input  logic [16:0] cfg_range_scale,
  output logic        done,
  output logic [15:0] depth,
  output logic [15:0] offset
);

  localparam logic [1:0]         ROTATE       = 2'd0;
  localparam logic [1:0]         VECTOR       = 2'd1;
  localparam logic [1:0]         RECIPROCAL   = 2'd2;
  localparam logic signed [17:0] INVERSE_GAIN = 18'sd39797;
  localparam logic signed [17:0] SCALE_MAX    = 18'sd131071;

  // --------------------------------------------------------------------------
  // Schedule
  // --------------------------------------------------------------------------

  localparam logic [6:0] ATTITUDE     = 7'd1;
  localparam logic [6:0] TURN_ALPHA   = 7'd2;
  localparam logic [6:0] TURN_PSI     = 7'd20;
  localparam logic [6:0] ALONG        = 7'd38;
  localparam logic [6:0] LENGTH       = 7'd40;
  localparam logic [6:0] SIN_THETA    = 7'd58;
  localparam logic [6:0] SIN_KEEP     = 7'd60;
  localparam logic [6:0] SIN_WATER    = 7'd76;
  localparam logic [6:0] SCALE        = 7'd77;
  localparam logic [6:0] SIN_SQUARE   = 7'd78;
  localparam logic [6:0] SLANT        = 7'd79;
  localparam logic [6:0] COS_WATER    = 7'd80;
  localparam logic [6:0] OFFSET_MUL   = 7'd81;
  localparam logic [6:0] OFFSET_OUT   = 7'd83;
  localparam logic [6:0] DEPTH_MUL    = 7'd98;
  localparam logic [6:0] DEPTH_OUT    = 7'd100;

  logic       busy;
  logic [6:0] step;
  logic       step_clk;

  clock_gate u_step_gate (
    .clk     (clk),
    .en      (start || busy || starting),
    .scan_en (scan_en),
    .gclk    (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 7'd0;
    end else if (start && !busy) begin
      busy <= 1'b1;
      step <= 7'd1;
    end else if (busy) begin
      step <= step + 7'd1;
      if (step == DEPTH_OUT) begin
        busy <= 1'b0;
        step <= 7'd0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shot inputs
  // --------------------------------------------------------------------------

  logic signed [14:0] travel;
  logic [12:0]        delta;
  logic [15:0]        scan_angle;
  logic [15:0]        alpha;
  logic [15:0]        psi;
  logic [14:0]        index_fraction;
  logic [16:0]        range_scale;
  logic               shot_clk;
  logic               attitude_clk;

  assign travel = $signed({2'b00, bottom, 4'd0}) - $signed({2'b00, surface});

  // The sequencer's start strobe opens this gate, because the unit's own
  // state is still idle in the load cycle
  clock_gate u_shot_gate (
    .clk     (clk),
    .en      (start && !busy),
    .scan_en (scan_en),
    .gclk    (shot_clk)
  );

  clock_gate u_attitude_gate (
    .clk     (clk),
    .en      (busy && step == ATTITUDE),
    .scan_en (scan_en),
    .gclk    (attitude_clk)
  );

  always_ff @(posedge shot_clk) begin
    delta      <= travel[14] ? 13'd0 : travel[12:0];
    scan_angle <= angle;
  end

  // Roll and pitch are committed on the edge that ends the start cycle. An
  // index below 1.0 is taken as 1.0, so only its fraction is kept.
  always_ff @(posedge attitude_clk) begin
    alpha          <= scan_angle + cfg_roll;
    psi            <= cfg_pitch;
    index_fraction <= cfg_index[15] ? cfg_index[14:0] : 15'd0;
    range_scale    <= cfg_range_scale;
  end

  // --------------------------------------------------------------------------
  // Shared multiplier
  // --------------------------------------------------------------------------

  logic signed [17:0] multiplier_a;
  logic signed [17:0] multiplier_b;
  logic signed [35:0] full_product;
  logic signed [17:0] product;

  assign full_product = multiplier_a * multiplier_b;

  always_ff @(posedge clk) begin
    product <= full_product[33:16];
  end

  // --------------------------------------------------------------------------
  // CORDIC and square root
  // --------------------------------------------------------------------------

  logic               cordic_start;
  logic [1:0]         cordic_mode;
  logic [15:0]        cordic_angle;
  logic signed [17:0] cordic_x;
  logic signed [17:0] cordic_y;
  logic signed [17:0] cordic_z;
  logic signed [17:0] cos_alpha;
  logic signed [17:0] sin_alpha;
  logic signed [17:0] sin_alpha_size;
  logic signed [17:0] sin_theta;
  logic signed [17:0] reciprocal;
  logic signed [17:0] sin_water;
  logic signed [17:0] slant;
  logic               root_start;
  logic [16:0]        root_value;
  logic [16:0]        root;

  always_comb begin
    cordic_start = 1'b0;
    cordic_mode  = ROTATE;
    cordic_angle = alpha;
    case (step)
      TURN_ALPHA: begin
        cordic_start = 1'b1;
      end
      TURN_PSI: begin
        cordic_start = 1'b1;
        cordic_angle = psi;
      end
      LENGTH: begin
        cordic_start = 1'b1;
        cordic_mode  = VECTOR;
      end
      SIN_THETA: begin
        cordic_start = 1'b1;
        cordic_mode  = RECIPROCAL;
      end
      default: begin
      end
    endcase
  end

  assign sin_alpha_size = sin_alpha[17] ? -sin_alpha : sin_alpha;

  depth_cordic u_cordic (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (cordic_start),
    .mode    (cordic_mode),
    .angle   (cordic_angle),
    .x_in    (sin_alpha_size),
    .y_in    (product),
    .divisor ({1'b1, index_fraction}),
    .x_out   (cordic_x),
    .y_out   (cordic_y),
    .z_out   (cordic_z)
  );

  assign root_start = (step == COS_WATER);
  assign root_value = (product > 18'sd65536) ? 17'd0 : 17'd65536 - 17'(product);

  depth_sqrt u_sqrt (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (root_start),
    .value   (root_value),
    .root    (root)
  );

  // --------------------------------------------------------------------------
  // Operands and intermediate results
  // --------------------------------------------------------------------------

  logic operand_load;
  logic operand_clk;
  logic turn_clk;
  logic sin_theta_clk;
  logic reciprocal_clk;
  logic sin_water_clk;
  logic slant_clk;

  // Operand load steps
  assign operand_load = step == ALONG || step == SIN_THETA || step == SIN_WATER ||
                        step == SCALE || step == SIN_SQUARE || step == SLANT ||
                        step == OFFSET_MUL || step == DEPTH_MUL;

  clock_gate u_operand_gate (
    .clk     (clk),
    .en      (operand_load),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  clock_gate u_turn_gate (
    .clk     (clk),
    .en      (step == TURN_PSI),
    .scan_en (scan_en),
    .gclk    (turn_clk)
  );

  clock_gate u_sin_theta_gate (
    .clk     (clk),
    .en      (step == SIN_KEEP),
    .scan_en (scan_en),
    .gclk    (sin_theta_clk)
  );

  clock_gate u_reciprocal_gate (
    .clk     (clk),
    .en      (step == SIN_WATER),
    .scan_en (scan_en),
    .gclk    (reciprocal_clk)
  );

  clock_gate u_sin_water_gate (
    .clk     (clk),
    .en      (step == SIN_SQUARE),
    .scan_en (scan_en),
    .gclk    (sin_water_clk)
  );

  clock_gate u_slant_gate (
    .clk     (clk),
    .en      (step == OFFSET_MUL),
    .scan_en (scan_en),
    .gclk    (slant_clk)
  );

  // Multiplier operands
  always_ff @(posedge operand_clk) begin
    case (step)
      ALONG: begin
        multiplier_a <= cos_alpha;
        multiplier_b <= cordic_y;
      end
      SIN_THETA: begin
        multiplier_a <= cordic_x;
        multiplier_b <= INVERSE_GAIN;
      end
      SIN_WATER: begin
        multiplier_a <= sin_theta;
        multiplier_b <= cordic_z;
      end
      SCALE: begin
        multiplier_a <= $signed({1'b0, range_scale});
        multiplier_b <= reciprocal;
      end
      SIN_SQUARE: begin
        multiplier_a <= product;
        multiplier_b <= product;
      end
      SLANT: begin
        // The scale product is never negative, so a set sign bit means that
        // it passed 131,071, and the operand is held at that value instead
        multiplier_a <= {2'b00, delta, 3'b000};
        multiplier_b <= product[17] ? SCALE_MAX : product;
      end
      OFFSET_MUL: begin
        multiplier_a <= product;
        multiplier_b <= sin_water;
      end
      // DEPTH_MUL, the only other step that opens the gate
      default: begin
        multiplier_a <= slant;
        multiplier_b <= $signed({1'b0, root});
      end
    endcase
  end

  // Intermediate results
  always_ff @(posedge turn_clk) begin
    cos_alpha <= cordic_x;
    sin_alpha <= cordic_y;
  end

  always_ff @(posedge sin_theta_clk) begin
    sin_theta <= product;
  end

  always_ff @(posedge reciprocal_clk) begin
    reciprocal <= cordic_z;
  end

  always_ff @(posedge sin_water_clk) begin
    sin_water <= product;
  end

  always_ff @(posedge slant_clk) begin
    slant <= product;
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------

  logic [17:0] rounded;
  logic        offset_clk;
  logic        depth_clk;

  assign rounded = 18'(product + 18'sd1) >> 1;

  clock_gate u_offset_gate (
    .clk     (clk),
    .en      ((busy && step == OFFSET_OUT) || starting),
    .scan_en (scan_en),
    .gclk    (offset_clk)
  );

  clock_gate u_depth_gate (
    .clk     (clk),
    .en      ((busy && step == DEPTH_OUT) || starting),
    .scan_en (scan_en),
    .gclk    (depth_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= busy && step == DEPTH_OUT;
    end
  end

  always_ff @(posedge offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= 16'd0;
    end else if (busy && step == OFFSET_OUT) begin
      if (rounded > 18'd32767) begin
        offset <= sin_alpha[17] ? -16'sd32767 : 16'sd32767;
      end else begin
        offset <= sin_alpha[17] ? -rounded[15:0] : rounded[15:0];
      end
    end
  end

  always_ff @(posedge depth_clk or negedge rst_n) begin
    if (!rst_n) begin
      depth <= 16'd0;
    end else if (busy && step == DEPTH_OUT) begin
      depth <= rounded[15:0];
    end
  end

endmodule
