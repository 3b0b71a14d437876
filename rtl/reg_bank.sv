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
  input  logic         clearing,
  output logic         starting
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

  // Gates of registers with a reset stay open from the reset to the first
  // edge after its release, and those registers keep their load condition.
  // A reset that is already low at power-up has no falling edge, and a
  // simulator then resets them only on an edge of their own clock.
  assign starting = !settle[0];
  assign ready    = settle[2];
  assign realign  = settle[1] && !settle[2];
  assign capture  = ready && !ring_in_reset && !busy && (req_toggle_sync != ack_toggle);

  // Request capture
  logic bus_clk;

  clock_gate u_bus_gate (
    .clk     (clk),
    .en      (capture),
    .scan_en (scan_en),
    .gclk    (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_toggle <= req_toggle_sync;
    bus_write  <= req_write;
    bus_addr   <= req_addr;
    bus_wdata  <= req_wdata;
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
  logic            read_strobe;
  logic            kernel_hit;
  logic [4:0]      kernel_tap;
  logic            kernel_page_write;
  logic [TAPS-1:0] kernel_write;
  logic            config_write;
  logic            control_write;
  logic            status_write;
  logic            ref_tap_write;
  logic            roll_write;
  logic            pitch_write;
  logic            index_write;
  logic            threshold_write;
  logic            fit_window_write;
  logic            min_echo_write;
  logic            range_scale_write;

  assign write_strobe = busy && bus_write;
  assign read_strobe  = busy && !bus_write;
  assign kernel_tap   = bus_addr[4:0];
  assign kernel_hit   = bus_addr[15:5] == ADDR_KERNEL[15:5] && kernel_tap < 5'(TAPS);

  // Page and word decode
  assign kernel_page_write = write_strobe && bus_addr[15:5] == ADDR_KERNEL[15:5];
  assign config_write      = write_strobe && bus_addr[15:4] == 12'd0;

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_kernel_write
    assign kernel_write[tap] = kernel_page_write && kernel_tap == 5'(tap);
  end

  assign control_write     = config_write && bus_addr[3:0] == ADDR_CONTROL[3:0];
  assign status_write      = config_write && bus_addr[3:0] == ADDR_STATUS[3:0];
  assign ref_tap_write     = config_write && bus_addr[3:0] == ADDR_REF_TAP[3:0];
  assign roll_write        = config_write && bus_addr[3:0] == ADDR_ROLL[3:0];
  assign pitch_write       = config_write && bus_addr[3:0] == ADDR_PITCH[3:0];
  assign index_write       = config_write && bus_addr[3:0] == ADDR_INDEX[3:0];
  assign threshold_write   = config_write && bus_addr[3:0] == ADDR_THRESHOLD[3:0];
  assign fit_window_write  = config_write && bus_addr[3:0] == ADDR_FIT_WINDOW[3:0];
  assign min_echo_write    = config_write && bus_addr[3:0] == ADDR_MIN_ECHO[3:0];
  assign range_scale_write = config_write && bus_addr[3:0] == ADDR_RANGE_SCALE[3:0];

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

  // Kernel shadows, one gate per tap
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_kernel_shadow
    logic kernel_shadow_clk;

    clock_gate u_kernel_shadow_gate (
      .clk     (clk),
      .en      (kernel_write[tap] || starting),
      .scan_en (scan_en),
      .gclk    (kernel_shadow_clk)
    );

    always_ff @(posedge kernel_shadow_clk or negedge rst_n) begin
      if (!rst_n) begin
        kernel_shadow[tap] <= (tap == 0) ? UNITY : 16'd0;
      end else if (kernel_write[tap]) begin
        kernel_shadow[tap] <= bus_wdata[15:0];
      end
    end
  end

  // Committed kernel and reference tap
  logic kernel_commit_clk;

  clock_gate u_kernel_commit_gate (
    .clk     (clk),
    .en      (kernel_commit || starting),
    .scan_en (scan_en),
    .gclk    (kernel_commit_clk)
  );

  always_ff @(posedge kernel_commit_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        kernel[16*tap +: 16] <= (tap == 0) ? UNITY : 16'd0;
      end
      ref_tap_active <= '0;
    end else if (kernel_commit) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        kernel[16*tap +: 16] <= kernel_shadow[tap];
      end
      ref_tap_active <= ref_tap_shadow;
    end
  end

  // Attitude shadows
  logic roll_shadow_clk;
  logic pitch_shadow_clk;

  clock_gate u_roll_shadow_gate (
    .clk     (clk),
    .en      (roll_write || starting),
    .scan_en (scan_en),
    .gclk    (roll_shadow_clk)
  );

  clock_gate u_pitch_shadow_gate (
    .clk     (clk),
    .en      (pitch_write || starting),
    .scan_en (scan_en),
    .gclk    (pitch_shadow_clk)
  );

  always_ff @(posedge roll_shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      roll_shadow <= '0;
    end else if (roll_write) begin
      roll_shadow <= bus_wdata[15:0];
    end
  end

  always_ff @(posedge pitch_shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      pitch_shadow <= '0;
    end else if (pitch_write) begin
      pitch_shadow <= bus_wdata[15:0];
    end
  end

  // Committed attitude
  logic attitude_commit_clk;

  clock_gate u_attitude_commit_gate (
    .clk     (clk),
    .en      (attitude_commit || starting),
    .scan_en (scan_en),
    .gclk    (attitude_commit_clk)
  );

  always_ff @(posedge attitude_commit_clk or negedge rst_n) begin
    if (!rst_n) begin
      roll  <= '0;
      pitch <= '0;
    end else if (attitude_commit) begin
      roll  <= roll_shadow;
      pitch <= pitch_shadow;
    end
  end

  // Reference tap shadow and commit requests, too few for a gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_tap_shadow   <= '0;
      kernel_pending   <= 1'b0;
      attitude_pending <= 1'b0;
    end else begin
      if (ref_tap_write) begin
        ref_tap_shadow <= bus_wdata[4:0];
      end

      // A request written in a commit edge waits for the next start
      kernel_pending   <= (kernel_pending && !dcv_start) || (control_write && bus_wdata[0]);
      attitude_pending <= (attitude_pending && !dep_start) || (control_write && bus_wdata[1]);
    end
  end

  // Registers that take effect at once
  logic index_clk;
  logic threshold_clk;
  logic fit_window_clk;
  logic min_echo_clk;
  logic range_scale_clk;

  clock_gate u_index_gate (
    .clk     (clk),
    .en      (index_write || starting),
    .scan_en (scan_en),
    .gclk    (index_clk)
  );

  clock_gate u_threshold_gate (
    .clk     (clk),
    .en      (threshold_write || starting),
    .scan_en (scan_en),
    .gclk    (threshold_clk)
  );

  clock_gate u_fit_window_gate (
    .clk     (clk),
    .en      (fit_window_write || starting),
    .scan_en (scan_en),
    .gclk    (fit_window_clk)
  );

  clock_gate u_min_echo_gate (
    .clk     (clk),
    .en      (min_echo_write || starting),
    .scan_en (scan_en),
    .gclk    (min_echo_clk)
  );

  clock_gate u_range_scale_gate (
    .clk     (clk),
    .en      (range_scale_write || starting),
    .scan_en (scan_en),
    .gclk    (range_scale_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= INDEX_RESET;
    end else if (index_write) begin
      index <= bus_wdata[15:0];
    end
  end

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      ir_threshold <= IR_RESET;
      tx_threshold <= TX_RESET;
    end else if (threshold_write) begin
      ir_threshold <= bus_wdata[11:0];
      tx_threshold <= bus_wdata[27:16];
    end
  end

  always_ff @(posedge fit_window_clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_offset <= OFFSET_RESET;
      fit_length <= LENGTH_RESET;
      guard      <= GUARD_RESET;
    end else if (fit_window_write) begin
      fit_offset <= bus_wdata[8:0];
      fit_length <= bus_wdata[24:16];
      guard      <= bus_wdata[31:28];
    end
  end

  always_ff @(posedge min_echo_clk or negedge rst_n) begin
    if (!rst_n) begin
      min_echo <= MIN_ECHO_RESET;
    end else if (min_echo_write) begin
      min_echo <= bus_wdata[15:0];
    end
  end

  always_ff @(posedge range_scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      range_scale <= RANGE_SCALE_RESET;
    end else if (range_scale_write) begin
      range_scale <= bus_wdata[16:0];
    end
  end

  // Status bits, too few for a gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_error_sticky <= '0;
      core_reset_seen   <= 1'b1;
    end else begin
      // A new error outlives a clear in the same edge
      if (status_write) begin
        lane_error_sticky <= (lane_error_sticky & ~bus_wdata[19:16]) | lane_error;
      end else begin
        lane_error_sticky <= lane_error_sticky | lane_error;
      end

      // Set by a core reset alone
      if (status_write && bus_wdata[21]) begin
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

  logic ack_rdata_clk;

  clock_gate u_ack_rdata_gate (
    .clk     (clk),
    .en      (read_strobe),
    .scan_en (scan_en),
    .gclk    (ack_rdata_clk)
  );

  always_ff @(posedge ack_rdata_clk) begin
    ack_rdata <= read_value;
  end

endmodule
