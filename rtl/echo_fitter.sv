// ----------------------------------------------------------------------------
// echo_fitter.sv            Log-linear decay fit and bottom search
// ----------------------------------------------------------------------------

module echo_fitter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        starting,
  input  logic        start,
  input  logic        set,
  input  logic        skip,
  input  logic [12:0] surface,
  input  logic [8:0]  cfg_fit_offset,
  input  logic [8:0]  cfg_fit_length,
  input  logic [3:0]  cfg_guard,
  input  logic [15:0] cfg_min_echo,
  output logic        done,
  output logic [8:0]  bottom,
  output logic        channel,
  output logic        found,
  output logic        settled,
  output logic [2:0]  sweeps,
  output logic        dcv_en,
  output logic        dcv_set,
  output logic [8:0]  dcv_addr,
  input  logic [63:0] dcv_q
);

  localparam int         CHANNELS   = 2;
  localparam logic [2:0] LAST_SWEEP = 3'd6;
  localparam logic [4:0] LAST_STEP  = 5'd21;

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    PASS,
    SOLVE,
    FINISH
  } state_t;

  state_t state;

  logic        set_reg;
  logic [9:0]  window_start;
  logic [8:0]  fit_length;
  logic [3:0]  guard;
  logic [15:0] min_echo;

  logic [2:0]  sweep;
  logic        first_sweep;
  logic [3:0]  tap;
  logic [15:0] channel_tap [CHANNELS];
  logic [9:0]  remaining;
  logic [9:0]  first_reads;
  logic [9:0]  next_reads;
  logic        begin_pass;

  logic [9:0]  cycle;
  logic [9:0]  pass_last;
  logic        read_en;
  logic [8:0]  address;
  logic [9:0]  reads_left;
  logic        pass_start;
  logic        fit_load;
  logic [4:0]  solve_step;
  logic [4:0]  solve_step_next;
  logic        solving;

  logic        read_valid_1;
  logic        read_valid_2;
  logic        sample_valid;
  logic        read_valid_4;
  logic        read_valid_5;
  logic [31:0] word;
  logic        search_valid;
  logic [9:0]  search_index;
  logic [9:0]  tap_time;
  logic [8:0]  term_time;
  logic [17:0] term_square;

  logic [CHANNELS-1:0] count_ok;
  logic [8:0]          peak_index [CHANNELS];
  logic [17:0]         peak_value [CHANNELS];

  logic [CHANNELS-1:0] active;
  logic [CHANNELS-1:0] finishing;
  logic [CHANNELS-1:0] same;
  logic [CHANNELS-1:0] above_minimum;
  logic [8:0]          previous       [CHANNELS];
  logic [8:0]          result_bottom  [CHANNELS];
  logic [CHANNELS-1:0] result_found;
  logic [CHANNELS-1:0] result_settled;
  logic [2:0]          result_sweeps  [CHANNELS];
  logic [17:0]         result_peak    [CHANNELS];
  logic                any_continue;
  logic                choose_deep;

  logic                shot_load;
  logic                tap_load;
  logic                cycle_load;
  logic                read_load;
  logic                decision_load;
  logic                result_load;
  logic                shot_clk;
  logic                tap_clk;
  logic                pass_clk;
  logic                cycle_clk;
  logic                read_clk;
  logic                word_clk;
  logic                decision_clk;
  logic                result_clk;

  // ==========================================================================
  // Sweep parameters
  // ==========================================================================

  assign first_sweep = sweep == 3'd1;
  assign tap         = first_sweep ? 4'd0 : guard;
  assign solving     = state == SOLVE;

  assign remaining   = window_start[9] ? 10'd0 : 10'd512 - window_start;
  assign first_reads = ({1'b0, fit_length} < remaining) ? {1'b0, fit_length} : remaining;
  assign next_reads  = (state == SETUP) ? first_reads : remaining;
  assign begin_pass  = (state == SETUP) || (solving && solve_step == LAST_STEP);

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  assign shot_load     = state == IDLE && start;
  assign tap_load      = shot_load || begin_pass;
  assign cycle_load    = begin_pass || state == PASS;
  assign read_load     = begin_pass || read_en;
  assign decision_load = solving && solve_step == 5'd0;
  assign result_load   = (shot_load && skip) || state == FINISH;

  // Gates of registers with a reset also open from a core reset to the first
  // edge after it, which holds them, so that they are reset in simulation
  // even when the reset has no falling edge
  clock_gate u_shot_gate (
    .clk     (clk),
    .en      (shot_load),
    .scan_en (scan_en),
    .gclk    (shot_clk)
  );

  clock_gate u_tap_gate (
    .clk     (clk),
    .en      (tap_load),
    .scan_en (scan_en),
    .gclk    (tap_clk)
  );

  clock_gate u_pass_gate (
    .clk     (clk),
    .en      (begin_pass || starting),
    .scan_en (scan_en),
    .gclk    (pass_clk)
  );

  clock_gate u_cycle_gate (
    .clk     (clk),
    .en      (cycle_load || starting),
    .scan_en (scan_en),
    .gclk    (cycle_clk)
  );

  clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_load || starting),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  clock_gate u_word_gate (
    .clk     (clk),
    .en      (read_valid_2),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  clock_gate u_decision_gate (
    .clk     (clk),
    .en      (decision_load),
    .scan_en (scan_en),
    .gclk    (decision_clk)
  );

  clock_gate u_result_gate (
    .clk     (clk),
    .en      (result_load || starting),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      solve_step <= 5'd0;
      pass_start <= 1'b0;
      fit_load   <= 1'b0;
    end else begin
      pass_start <= begin_pass;
      fit_load   <= pass_start;

      case (state)
        IDLE : begin
          if (start && !skip) begin
            state <= SETUP;
          end
        end

        SETUP : begin
          state <= PASS;
        end

        PASS : begin
          if (cycle == pass_last) begin
            state      <= SOLVE;
            solve_step <= 5'd0;
          end
        end

        SOLVE : begin
          solve_step <= solve_step + 5'd1;
          if (solve_step == 5'd0 && !any_continue) begin
            state <= FINISH;
          end else if (solve_step == LAST_STEP) begin
            state <= PASS;
          end
        end

        FINISH : begin
          state <= IDLE;
        end

        default : begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Sweep count and pass length
  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep     <= 3'd0;
      pass_last <= 10'd0;
    end else if (begin_pass) begin
      sweep     <= (state == SETUP) ? 3'd1 : sweep + 3'd1;
      pass_last <= next_reads + 10'd5;
    end
  end

  // Pass cycle
  always_ff @(posedge cycle_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= 10'd0;
    end else if (cycle_load) begin
      cycle <= (state == PASS) ? cycle + 10'd1 : 10'd0;
    end
  end

  // ==========================================================================
  // Shot parameters
  // ==========================================================================

  always_ff @(posedge shot_clk) begin
    set_reg      <= set;
    window_start <= {1'b0, surface[12:4]} + {1'b0, cfg_fit_offset};
    fit_length   <= cfg_fit_length;
    guard        <= cfg_guard;
    min_echo     <= cfg_min_echo;
  end

  // ==========================================================================
  // Memory reads
  // ==========================================================================

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en    <= 1'b0;
      address    <= 9'd0;
      reads_left <= 10'd0;
    end else if (begin_pass) begin
      read_en    <= next_reads != 10'd0;
      address    <= (next_reads != 10'd0) ? window_start[8:0] : 9'd0;
      reads_left <= next_reads;
    end else if (read_en) begin
      read_en    <= reads_left != 10'd1;
      address    <= (reads_left != 10'd1) ? address + 9'd1 : 9'd0;
      reads_left <= reads_left - 10'd1;
    end
  end

  assign dcv_en   = read_en;
  assign dcv_set  = read_en & set_reg;
  assign dcv_addr = address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      sample_valid <= 1'b0;
      read_valid_4 <= 1'b0;
      read_valid_5 <= 1'b0;
    end else begin
      read_valid_1 <= read_en;
      read_valid_2 <= read_valid_1;
      sample_valid <= read_valid_2;
      read_valid_4 <= sample_valid;
      read_valid_5 <= read_valid_4;
    end
  end

  always_ff @(posedge word_clk) begin
    word <= set_reg ? dcv_q[63:32] : dcv_q[31:0];
  end

  // ==========================================================================
  // Search and tap positions
  // ==========================================================================

  // Both count from the second cycle of a pass, in which the search stage
  // would hold sample w0 - 4 and the tap sample -4 - g.
  always_ff @(posedge clk) begin
    if (pass_start) begin
      search_index <= window_start - 10'd4;
      tap_time     <= 10'd0 - 10'd4 - {6'd0, tap};
    end else begin
      search_index <= search_index + 10'd1;
      tap_time     <= tap_time + 10'd1;
    end
  end

  assign search_valid = read_valid_5 & ~first_sweep;

  always_ff @(posedge clk) begin
    term_time   <= tap_time[8:0];
    term_square <= tap_time[8:0] * tap_time[8:0];
  end

  // The step that the sequencer loads next, for the solvers' operand selects
  always_comb begin
    solve_step_next = solve_step;
    if (state == PASS && cycle == pass_last) begin
      solve_step_next = 5'd0;
    end else if (state == SOLVE) begin
      solve_step_next = solve_step + 5'd1;
    end
  end

  // ==========================================================================
  // Channel taps
  // ==========================================================================

  // Each channel takes the tap, one-hot, from a copy of its own, loaded on
  // the events that load the sweep counter and the guard. The shared tap net
  // crossed the fitter to both channels ahead of the product, and its decode
  // ahead of the delay-line multiplexer was the core clock's slowest path.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_tap
    always_ff @(posedge tap_clk) begin
      if (shot_load) begin
        channel_tap[c] <= first_sweep ? 16'd1 : 16'd1 << cfg_guard;
      end else if (state == SETUP) begin
        channel_tap[c] <= 16'd1;
      end else begin
        channel_tap[c] <= 16'd1 << guard;
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n && state != IDLE) begin
        assert (channel_tap[c] == 16'd1 << tap) else $error("echo_fitter: channel %0d tap differs from the tap", c);
      end
    end
  end

  // ==========================================================================
  // Channel datapaths
  // ==========================================================================

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    fit_datapath u_datapath (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .starting     (starting),
      .pass_start   (pass_start),
      .fit_load     (fit_load),
      .first_sweep  (first_sweep),
      .sample_valid (sample_valid),
      .sample       (word[16*c +: 16]),
      .search_valid (search_valid),
      .search_index (search_index[8:0]),
      .tap          (channel_tap[c]),
      .tap_time     (tap_time[8:0]),
      .term_time    (term_time),
      .term_square  (term_square),
      .solving      (solving),
      .solve_step   (solve_step),
      .solve_step_next (solve_step_next),
      .count_ok     (count_ok[c]),
      .peak_index   (peak_index[c]),
      .peak_value   (peak_value[c])
    );
  end

  // ==========================================================================
  // Sweep decisions
  // ==========================================================================

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      same[c]          = sweep >= 3'd3 && peak_index[c] == previous[c];
      above_minimum[c] = ~peak_value[c][17] && peak_value[c][16:0] >= {1'b0, min_echo};
      finishing[c]     = first_sweep ? ~count_ok[c] : same[c] || sweep == LAST_SWEEP || ~count_ok[c];
    end
    any_continue = |(active & ~finishing);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
    end else if (state == IDLE && start && !skip) begin
      active <= '1;
    end else if (solving && solve_step == 5'd0) begin
      active <= active & ~finishing;
    end
  end

  // The gate opens on the decision step of both channels, and each channel
  // keeps its own select, so the enable stays clear of the peak compare
  always_ff @(posedge decision_clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (active[c] && !finishing[c]) begin
        previous[c] <= peak_index[c];
      end
      if (active[c] && finishing[c]) begin
        result_bottom[c]  <= first_sweep ? 9'd0 : peak_index[c];
        result_found[c]   <= ~first_sweep && (same[c] || sweep == LAST_SWEEP) && above_minimum[c];
        result_settled[c] <= ~first_sweep && same[c];
        result_sweeps[c]  <= sweep;
        result_peak[c]    <= peak_value[c];
      end
    end
  end

  // ==========================================================================
  // Channel choice and results
  // ==========================================================================

  always_comb begin
    if (result_found[0] != result_found[1]) begin
      choose_deep = result_found[1];
    end else if (result_found[0] && result_settled[0] != result_settled[1]) begin
      choose_deep = result_settled[1];
    end else if (result_found[0]) begin
      choose_deep = (result_peak[1] ^ 18'h20000) > (result_peak[0] ^ 18'h20000);
    end else begin
      choose_deep = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= result_load;
    end
  end

  // A skipped shot clears the result, a finished one takes the chosen channel
  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      bottom  <= 9'd0;
      channel <= 1'b0;
      found   <= 1'b0;
      settled <= 1'b0;
      sweeps  <= 3'd0;
    end else if (state == FINISH) begin
      bottom  <= result_bottom[choose_deep];
      channel <= choose_deep;
      found   <= result_found[choose_deep];
      settled <= result_settled[choose_deep];
      sweeps  <= result_sweeps[choose_deep];
    end else if (shot_load && skip) begin
      bottom  <= 9'd0;
      channel <= 1'b0;
      found   <= 1'b0;
      settled <= 1'b0;
      sweeps  <= 3'd0;
    end
  end

endmodule
