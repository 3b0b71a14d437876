// ----------------------------------------------------------------------------
// reg_bank.sv               Configuration and status registers, core side
// ----------------------------------------------------------------------------

module reg_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ring_in_reset,
  input  logic         req_toggle_sync,
  input  logic         req_write,
  input  logic [15:0]  req_addr,
  input  logic [31:0]  req_wdata,
  output logic         ack_toggle,
  output logic [31:0]  ack_rdata,
  input  logic         dcv_start,
  input  logic         dep_start,
  output logic [383:0] kernel,
  output logic [4:0]   ref_tap,
  output logic [15:0]  roll,
  output logic [15:0]  pitch,
  output logic [15:0]  index,
  output logic [11:0]  ir_threshold,
  output logic [11:0]  tx_threshold,
  output logic [8:0]   fit_offset,
  output logic [8:0]   fit_length,
  output logic [3:0]   guard,
  output logic [15:0]  min_echo,
  output logic [16:0]  range_scale,
  input  logic [15:0]  drop_total,
  input  logic [3:0]   lane_error,
  input  logic         clearing
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [15:0]  ADDR_CONTROL      = 16'h0000;
  localparam logic [15:0]  ADDR_STATUS       = 16'h0001;
  localparam logic [15:0]  ADDR_REF_TAP      = 16'h0002;
  localparam logic [15:0]  ADDR_ROLL         = 16'h0003;
  localparam logic [15:0]  ADDR_PITCH        = 16'h0004;
  localparam logic [15:0]  ADDR_INDEX        = 16'h0005;
  localparam logic [15:0]  ADDR_THRESHOLD    = 16'h0006;
  localparam logic [15:0]  ADDR_FIT_WINDOW   = 16'h0007;
  localparam logic [15:0]  ADDR_MIN_ECHO     = 16'h0008;
  localparam logic [15:0]  ADDR_RANGE_SCALE  = 16'h0009;
  localparam logic [15:0]  ADDR_KERNEL       = 16'h0020;
  localparam int           TAPS              = 24;

  localparam logic [15:0]  UNITY             = 16'h4000;
  localparam logic [15:0]  INDEX_RESET       = 16'hAAA0;
  localparam logic [11:0]  IR_RESET          = 12'd512;
  localparam logic [11:0]  TX_RESET          = 12'd2048;
  localparam logic [8:0]   OFFSET_RESET      = 9'd10;
  localparam logic [8:0]   LENGTH_RESET      = 9'd100;
  localparam logic [3:0]   GUARD_RESET       = 4'd4;
  localparam logic [15:0]  MIN_ECHO_RESET    = 16'd50;
  localparam logic [16:0]  RANGE_SCALE_RESET = 17'd85423;

  // --------------------------------------------------------------------------
  // Crossing from the ring
  // --------------------------------------------------------------------------

  // The synchronizers refill in two cycles after a core reset, so requests
  // are taken only from the third
  logic [2:0]  settle;
  logic        ready;
  logic        realign;
  logic        capture;
  logic        busy;
  logic        bus_toggle;
  logic        bus_write;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
      busy   <= 1'b0;
    end else begin
      settle <= {settle[1:0], 1'b1};
      busy   <= capture;
    end
  end

  assign ready   = settle[2];
  assign realign = settle[1] && !settle[2];
  assign capture = ready && !ring_in_reset && !busy && (req_toggle_sync != ack_toggle);

  always_ff @(posedge clk) begin
    if (capture) begin
      bus_toggle <= req_toggle_sync;
      bus_write  <= req_write;
      bus_addr   <= req_addr;
      bus_wdata  <= req_wdata;
    end
  end

  // The acknowledge is not reset, so a core reset never shows the ring a
  // false acknowledge. After the reset, and during a ring reset, it copies
  // the request toggle without performing the request.
  always_ff @(posedge clk) begin
    if (busy) begin
      ack_toggle <= bus_toggle;
    end else if (ring_in_reset || realign) begin
      ack_toggle <= req_toggle_sync;
    end
  end

  // --------------------------------------------------------------------------
  // Access decode
  // --------------------------------------------------------------------------

  logic            write_strobe;
  logic            kernel_hit;
  logic [4:0]      kernel_tap;
  logic [TAPS-1:0] kernel_write;

  assign write_strobe = busy && bus_write;
  assign kernel_tap   = bus_addr[4:0];
  assign kernel_hit   = bus_addr[15:5] == ADDR_KERNEL[15:5] && kernel_tap < 5'(TAPS);

  always_comb begin
    kernel_write = '0;
    if (write_strobe && kernel_hit) begin
      kernel_write[kernel_tap] = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic [15:0] kernel_shadow [TAPS];
  logic [4:0]  ref_tap_shadow;
  logic [4:0]  ref_tap_active;
  logic [15:0] roll_shadow;
  logic [15:0] pitch_shadow;
  logic        kernel_pending;
  logic        attitude_pending;
  logic [3:0]  lane_error_sticky;
  logic        core_reset_seen;
  logic        kernel_commit;
  logic        attitude_commit;

  assign kernel_commit   = dcv_start && kernel_pending;
  assign attitude_commit = dep_start && attitude_pending;

  // The deconvolution takes the reference tap in its start cycle, which is the
  // commit edge, so the committing value is passed through in that cycle
  assign ref_tap = kernel_commit ? ref_tap_shadow : ref_tap_active;

  // Kernel shadows and committed taps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        kernel_shadow[tap]   <= (tap == 0) ? UNITY : 16'd0;
        kernel[16*tap +: 16] <= (tap == 0) ? UNITY : 16'd0;
      end
    end else begin
      for (int tap = 0; tap < TAPS; tap++) begin
        if (kernel_write[tap]) begin
          kernel_shadow[tap] <= bus_wdata[15:0];
        end
        if (kernel_commit) begin
          kernel[16*tap +: 16] <= kernel_shadow[tap];
        end
      end
    end
  end

  // Shadowed registers, committed values and commit requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_tap_shadow   <= '0;
      roll_shadow      <= '0;
      pitch_shadow     <= '0;
      ref_tap_active   <= '0;
      roll             <= '0;
      pitch            <= '0;
      kernel_pending   <= 1'b0;
      attitude_pending <= 1'b0;
    end else begin
      if (write_strobe && bus_addr == ADDR_REF_TAP) begin
        ref_tap_shadow <= bus_wdata[4:0];
      end
      if (write_strobe && bus_addr == ADDR_ROLL) begin
        roll_shadow <= bus_wdata[15:0];
      end
      if (write_strobe && bus_addr == ADDR_PITCH) begin
        pitch_shadow <= bus_wdata[15:0];
      end
      if (kernel_commit) begin
        ref_tap_active <= ref_tap_shadow;
      end
      if (attitude_commit) begin
        roll  <= roll_shadow;
        pitch <= pitch_shadow;
      end

      // A request written in a commit edge waits for the next start
      kernel_pending   <= (kernel_pending && !dcv_start) ||
                          (write_strobe && bus_addr == ADDR_CONTROL && bus_wdata[0]);
      attitude_pending <= (attitude_pending && !dep_start) ||
                          (write_strobe && bus_addr == ADDR_CONTROL && bus_wdata[1]);
    end
  end

  // Registers that take effect at once, and the sticky lane errors
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index             <= INDEX_RESET;
      ir_threshold      <= IR_RESET;
      tx_threshold      <= TX_RESET;
      fit_offset        <= OFFSET_RESET;
      fit_length        <= LENGTH_RESET;
      guard             <= GUARD_RESET;
      min_echo          <= MIN_ECHO_RESET;
      range_scale       <= RANGE_SCALE_RESET;
      lane_error_sticky <= '0;
      core_reset_seen   <= 1'b1;
    end else begin
      if (write_strobe && bus_addr == ADDR_INDEX) begin
        index <= bus_wdata[15:0];
      end
      if (write_strobe && bus_addr == ADDR_THRESHOLD) begin
        ir_threshold <= bus_wdata[11:0];
        tx_threshold <= bus_wdata[27:16];
      end
      if (write_strobe && bus_addr == ADDR_FIT_WINDOW) begin
        fit_offset <= bus_wdata[8:0];
        fit_length <= bus_wdata[24:16];
        guard      <= bus_wdata[31:28];
      end
      if (write_strobe && bus_addr == ADDR_MIN_ECHO) begin
        min_echo <= bus_wdata[15:0];
      end
      if (write_strobe && bus_addr == ADDR_RANGE_SCALE) begin
        range_scale <= bus_wdata[16:0];
      end

      // A new error outlives a clear in the same edge
      if (write_strobe && bus_addr == ADDR_STATUS) begin
        lane_error_sticky <= (lane_error_sticky & ~bus_wdata[19:16]) | lane_error;
      end else begin
        lane_error_sticky <= lane_error_sticky | lane_error;
      end

      // Set by a core reset alone
      if (write_strobe && bus_addr == ADDR_STATUS && bus_wdata[21]) begin
        core_reset_seen <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    for (int tap = 0; tap < TAPS; tap++) begin
      if (kernel_hit && kernel_tap == 5'(tap)) begin
        read_value[15:0] = kernel_shadow[tap];
      end
    end
    case (bus_addr)
      ADDR_CONTROL:      read_value[1:0]   = {attitude_pending, kernel_pending};
      ADDR_STATUS:       read_value[21:0]  = {core_reset_seen, clearing, lane_error_sticky, drop_total};
      ADDR_REF_TAP:      read_value[4:0]   = ref_tap_shadow;
      ADDR_ROLL:         read_value[15:0]  = roll_shadow;
      ADDR_PITCH:        read_value[15:0]  = pitch_shadow;
      ADDR_INDEX:        read_value[15:0]  = index;
      ADDR_THRESHOLD:    read_value        = {4'd0, tx_threshold, 4'd0, ir_threshold};
      ADDR_FIT_WINDOW:   read_value        = {guard, 3'd0, fit_length, 7'd0, fit_offset};
      ADDR_MIN_ECHO:     read_value[15:0]  = min_echo;
      ADDR_RANGE_SCALE:  read_value[16:0]  = range_scale;
      default:           ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (busy && !bus_write) begin
      ack_rdata <= read_value;
    end
  end

endmodule
