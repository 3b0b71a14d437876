// ----------------------------------------------------------------------------
// shot_sequencer.sv         Buffer ownership, stage starts and records
// ----------------------------------------------------------------------------

module shot_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        starting,
  input  logic        rx_claim,
  input  logic        rx_nobuf,
  input  logic        rx_done,
  input  logic        rx_abort,
  input  logic        rx_refused_abort,
  input  logic        rx_write,
  input  logic        rx_write_set,
  input  logic        deskew_drop,
  input  logic [15:0] hdr_shot,
  input  logic [15:0] hdr_angle,
  input  logic [15:0] hdr_range,
  input  logic [15:0] hdr_flags,
  output logic        rx_set_ready,
  output logic        rx_set,
  output logic        dcv_start,
  output logic        dcv_in_set,
  output logic        dcv_out_set,
  input  logic        dcv_done,
  output logic        srf_start,
  output logic        srf_set,
  output logic [15:0] srf_angle,
  output logic [15:0] srf_range,
  output logic [15:0] srf_flags,
  input  logic        srf_done,
  input  logic [12:0] srf_surface,
  input  logic        srf_from_model,
  input  logic        srf_none,
  input  logic        srf_clearing,
  output logic        fit_start,
  output logic        fit_set,
  output logic [12:0] fit_surface,
  output logic        fit_skip,
  input  logic        fit_done,
  input  logic [8:0]  fit_bottom,
  input  logic        fit_channel,
  input  logic        fit_found,
  input  logic        fit_settled,
  input  logic [2:0]  fit_sweeps,
  output logic        dep_start,
  output logic [12:0] dep_surface,
  output logic [8:0]  dep_bottom,
  output logic [15:0] dep_angle,
  input  logic        dep_done,
  input  logic [15:0] dep_depth,
  input  logic [15:0] dep_offset,
  output logic        rec_push,
  output logic [63:0] rec_word,
  input  logic        rec_full,
  output logic [15:0] drop_total
);

  typedef enum logic [1:0] {
    INPUT_FREE,
    INPUT_RECEIVING,
    INPUT_FULL,
    INPUT_FILTERING
  } input_state_t;

  typedef enum logic [1:0] {
    DCV_FREE,
    DCV_WRITING,
    DCV_READY,
    DCV_FITTING
  } dcv_state_t;

  localparam logic [7:0]  DROPS_MAX = 8'hFF;
  localparam logic [15:0] TOTAL_MAX = 16'hFFFF;

  // --------------------------------------------------------------------------
  // Receive
  // --------------------------------------------------------------------------

  // The claim pointer moves at the claim, the done pointer at rx_done, so a
  // shot may be claimed before the previous one has reported done
  input_state_t input_state [2];
  logic         claim_pointer;
  logic         done_pointer;
  logic [15:0]  input_shot  [2];
  logic [15:0]  input_angle [2];
  logic [15:0]  input_range [2];
  logic [15:0]  input_flags [2];
  logic [7:0]   input_drops [2];

  // The set that an abort frees is offered in the abort cycle, because the
  // claim pointer is moved back to it in that edge and a claim of the next
  // cycle marks it receiving
  assign rx_set_ready = rx_abort || input_state[claim_pointer] == INPUT_FREE;
  assign rx_set       = rx_abort ? !claim_pointer : claim_pointer;

  // Drop counters
  logic [1:0] drop_events;
  logic [7:0] drops_since;
  logic [8:0] drops_sum;
  logic [7:0] drops_next;
  logic [16:0] total_sum;
  logic        drops_clk;

  assign drop_events = 2'(rx_nobuf) + 2'(deskew_drop && !rx_refused_abort);
  assign drops_sum   = 9'(drops_since) + 9'(drop_events);
  assign drops_next  = drops_sum[8] ? DROPS_MAX : drops_sum[7:0];
  assign total_sum   = 17'(drop_total) + 17'(drop_events);

  // rx_done opens the gate without a drop too, to clear drops_since. Gates
  // of registers with a reset also open from a core reset to the first edge
  // after it, which holds them, so that they are reset in simulation even
  // when the reset has no falling edge.
  clock_gate u_drops_gate (
    .clk     (clk),
    .en      (rx_done || rx_nobuf || (deskew_drop && !rx_refused_abort) || starting),
    .scan_en (scan_en),
    .gclk    (drops_clk)
  );

  always_ff @(posedge drops_clk or negedge rst_n) begin
    if (!rst_n) begin
      drops_since <= '0;
      drop_total  <= '0;
    end else begin
      if (rx_done) begin
        drops_since <= 8'(drop_events);
      end else begin
        drops_since <= drops_next;
      end
      drop_total <= total_sum[16] ? TOTAL_MAX : total_sum[15:0];
    end
  end

  // Header sets. Both sets share one gate and are written by index, as
  // one array on one clock, since a synthesis that keeps the array as a
  // memory cannot map writes on two clocks to flip-flops.
  logic input_clk;

  clock_gate u_input_gate (
    .clk     (clk),
    .en      (rx_done),
    .scan_en (scan_en),
    .gclk    (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_shot[done_pointer]  <= hdr_shot;
    input_angle[done_pointer] <= hdr_angle;
    input_range[done_pointer] <= hdr_range;
    input_flags[done_pointer] <= hdr_flags;
    input_drops[done_pointer] <= drops_since;
  end

  // --------------------------------------------------------------------------
  // Filter stage
  // --------------------------------------------------------------------------

  dcv_state_t   dcv_state [2];
  logic         filter_pointer;
  logic         write_pointer;
  logic         filter_active;
  logic         dcv_busy;
  logic         srf_busy;
  logic         filter_go;
  logic         filter_end;
  logic [15:0]  dcv_shot       [2];
  logic [15:0]  dcv_angle      [2];
  logic [7:0]   dcv_drops      [2];
  logic [12:0]  dcv_surface    [2];
  logic         dcv_from_model [2];
  logic         dcv_none       [2];

  assign filter_go  = input_state[filter_pointer] == INPUT_FULL &&
                      dcv_state[write_pointer] == DCV_FREE &&
                      !filter_active && !srf_clearing;
  assign filter_end = filter_active && (!dcv_busy || dcv_done) && (!srf_busy || srf_done);

  assign srf_angle = input_angle[srf_set];
  assign srf_range = input_range[srf_set];
  assign srf_flags = input_flags[srf_set];

  // Deconvolved sets, one gate for each group and both sets
  logic dcv_clk;
  logic surface_clk;

  clock_gate u_dcv_gate (
    .clk     (clk),
    .en      (filter_go),
    .scan_en (scan_en),
    .gclk    (dcv_clk)
  );

  clock_gate u_surface_gate (
    .clk     (clk),
    .en      (srf_done),
    .scan_en (scan_en),
    .gclk    (surface_clk)
  );

  always_ff @(posedge dcv_clk) begin
    dcv_shot[write_pointer]  <= input_shot[filter_pointer];
    dcv_angle[write_pointer] <= input_angle[filter_pointer];
    dcv_drops[write_pointer] <= input_drops[filter_pointer];
  end

  always_ff @(posedge surface_clk) begin
    dcv_surface[dcv_out_set]    <= srf_surface;
    dcv_from_model[dcv_out_set] <= srf_from_model;
    dcv_none[dcv_out_set]       <= srf_none;
  end

  // --------------------------------------------------------------------------
  // Fit stage
  // --------------------------------------------------------------------------

  logic        fit_pointer;
  logic        fit_busy;
  logic        fit_go;
  logic        slot_full;
  logic        slot_move;

  // Fit slot, filled at fit_done
  logic [15:0] slot_shot;
  logic [15:0] slot_angle;
  logic [7:0]  slot_drops;
  logic [12:0] slot_surface;
  logic [8:0]  slot_bottom;
  logic [7:0]  slot_flags;

  assign fit_surface = dcv_surface[fit_set];
  assign fit_skip    = dcv_none[fit_set];

  // The slot empties in the cycle of the move, so the next fit may start then
  assign fit_go = dcv_state[fit_pointer] == DCV_READY && !fit_busy && (!slot_full || slot_move);

  logic        slot_clk;

  clock_gate u_slot_gate (
    .clk     (clk),
    .en      (fit_done),
    .scan_en (scan_en),
    .gclk    (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_shot    <= dcv_shot[fit_set];
    slot_angle   <= dcv_angle[fit_set];
    slot_drops   <= dcv_drops[fit_set];
    slot_surface <= dcv_surface[fit_set];
    slot_bottom  <= fit_bottom;
    if (dcv_none[fit_set]) begin
      slot_flags <= {1'b0, dcv_from_model[fit_set], 1'b1, 5'd0};
    end else begin
      slot_flags <= {fit_channel, dcv_from_model[fit_set], 1'b0, fit_found,
                     fit_settled, fit_sweeps};
    end
  end

  // --------------------------------------------------------------------------
  // Depth stage and record
  // --------------------------------------------------------------------------

  logic        depth_running;
  logic        depth_done;
  logic        slot_found;
  logic [15:0] depth_shot;
  logic [7:0]  depth_drops;
  logic [7:0]  depth_flags;
  logic [15:0] depth_value;
  logic [15:0] offset_value;

  assign slot_found = slot_flags[4];
  assign slot_move  = slot_full && !depth_running && !depth_done;
  assign rec_push   = depth_done && !rec_full;
  assign rec_word   = {depth_shot, depth_value, offset_value, depth_drops, depth_flags};

  logic        depth_clk;
  logic        result_clk;
  logic        result_clear;

  // A shot without a bottom clears the result at its move, with no depth run
  assign result_clear = slot_move && !slot_found;

  clock_gate u_depth_gate (
    .clk     (clk),
    .en      (slot_move),
    .scan_en (scan_en),
    .gclk    (depth_clk)
  );

  clock_gate u_result_gate (
    .clk     (clk),
    .en      (result_clear || dep_done),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge depth_clk) begin
    depth_shot  <= slot_shot;
    depth_drops <= slot_drops;
    depth_flags <= slot_flags;
    dep_surface <= slot_surface;
    dep_bottom  <= slot_bottom;
    dep_angle   <= slot_angle;
  end

  always_ff @(posedge result_clk) begin
    if (result_clear) begin
      depth_value  <= '0;
      offset_value <= '0;
    end else begin
      depth_value  <= dep_depth;
      offset_value <= dep_offset;
    end
  end

  // --------------------------------------------------------------------------
  // Sequencing
  // --------------------------------------------------------------------------

  logic control_clk;
  logic control_enable;

  // The gate opens on every event that moves a register below, and the
  // branches still pick what each register takes
  assign control_enable = rx_claim || rx_done || rx_abort ||
                          filter_go || dcv_done || srf_done || filter_end ||
                          fit_go || fit_done ||
                          slot_move || dep_done || rec_push || starting;

  clock_gate u_control_gate (
    .clk     (clk),
    .en      (control_enable),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  // Stage starts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dcv_start <= 1'b0;
      srf_start <= 1'b0;
      fit_start <= 1'b0;
      dep_start <= 1'b0;
    end else begin
      dcv_start <= filter_go;
      srf_start <= filter_go;
      fit_start <= fit_go;
      dep_start <= slot_move && slot_found;
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_state   <= '{INPUT_FREE, INPUT_FREE};
      dcv_state     <= '{DCV_FREE, DCV_FREE};
      claim_pointer <= 1'b0;
      done_pointer  <= 1'b0;
      filter_pointer <= 1'b0;
      write_pointer <= 1'b0;
      fit_pointer   <= 1'b0;
      filter_active <= 1'b0;
      dcv_busy      <= 1'b0;
      srf_busy      <= 1'b0;
      fit_busy      <= 1'b0;
      slot_full     <= 1'b0;
      depth_running <= 1'b0;
      depth_done    <= 1'b0;
      dcv_in_set    <= 1'b0;
      dcv_out_set   <= 1'b0;
      srf_set       <= 1'b0;
      fit_set       <= 1'b0;
    end else begin
      // Receive: each event leaves a different state, so one set sees one
      if (rx_claim && rx_set_ready) begin
        input_state[claim_pointer] <= INPUT_RECEIVING;
        claim_pointer              <= !claim_pointer;
      end
      if (rx_done) begin
        input_state[done_pointer] <= INPUT_FULL;
        done_pointer              <= !done_pointer;
      end
      if (rx_abort) begin
        input_state[!claim_pointer] <= INPUT_FREE;
        claim_pointer               <= !claim_pointer;
      end

      // Filter
      if (filter_go) begin
        input_state[filter_pointer] <= INPUT_FILTERING;
        dcv_state[write_pointer]    <= DCV_WRITING;
        dcv_in_set                  <= filter_pointer;
        dcv_out_set                 <= write_pointer;
        srf_set                     <= filter_pointer;
        filter_pointer              <= !filter_pointer;
        write_pointer               <= !write_pointer;
        filter_active               <= 1'b1;
        dcv_busy                    <= 1'b1;
        srf_busy                    <= 1'b1;
      end
      if (dcv_done) begin
        dcv_busy <= 1'b0;
      end
      if (srf_done) begin
        srf_busy <= 1'b0;
      end
      if (filter_end) begin
        input_state[dcv_in_set] <= INPUT_FREE;
        dcv_state[dcv_out_set]  <= DCV_READY;
        filter_active           <= 1'b0;
      end

      // Fit
      if (fit_go) begin
        dcv_state[fit_pointer] <= DCV_FITTING;
        fit_set                <= fit_pointer;
        fit_pointer            <= !fit_pointer;
        fit_busy               <= 1'b1;
      end
      if (fit_done) begin
        dcv_state[fit_set] <= DCV_FREE;
        fit_busy           <= 1'b0;
      end

      // Fit slot, depth and record
      if (fit_done) begin
        slot_full <= 1'b1;
      end else if (slot_move) begin
        slot_full <= 1'b0;
      end
      if (slot_move) begin
        depth_running <= slot_found;
        depth_done    <= !slot_found;
      end else if (dep_done) begin
        depth_running <= 1'b0;
        depth_done    <= 1'b1;
      end else if (rec_push) begin
        depth_done <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && rx_write) begin
      assert (input_state[rx_write_set] == INPUT_RECEIVING)
        else $error("shot_sequencer: set %0d written while not receiving", rx_write_set);
    end
  end

endmodule
