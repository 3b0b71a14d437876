// ----------------------------------------------------------------------------
// fit_datapath.sv           Fit sums, decay removal and peak, one channel
// ----------------------------------------------------------------------------

module fit_datapath (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        starting,
  input  logic        pass_start,
  input  logic        fit_load,
  input  logic        first_sweep,
  input  logic        sample_valid,
  input  logic [15:0] sample,
  input  logic        search_valid,
  input  logic [8:0]  search_index,
  input  logic [15:0] tap,
  input  logic [8:0]  tap_time,
  input  logic [8:0]  term_time,
  input  logic [17:0] term_square,
  input  logic        solving,
  input  logic [4:0]  solve_step,
  input  logic [4:0]  solve_step_next,
  output logic        count_ok,
  output logic [8:0]  peak_index,
  output logic [17:0] peak_value
);

  localparam int LINE_LENGTH = 16;

  logic        log_valid;
  logic [11:0] log_value;
  logic [11:0] line_log   [LINE_LENGTH-2:0];
  logic        line_valid [LINE_LENGTH-2:0];
  logic [11:0] tap_log;
  logic        tap_valid;

  logic        term_valid;
  logic [11:0] term_log;
  logic [20:0] term_product;

  logic [9:0]  count;
  logic [16:0] sum_t;
  logic [25:0] sum_tt;
  logic [20:0] sum_l;
  logic [28:0] sum_tl;
  logic [9:0]  count_added;
  logic [16:0] sum_t_added;
  logic [25:0] sum_tt_added;
  logic [20:0] sum_l_added;
  logic [28:0] sum_tl_added;
  logic [9:0]  count_next;
  logic [16:0] sum_t_next;
  logic [25:0] sum_tt_next;
  logic [20:0] sum_l_next;
  logic [28:0] sum_tl_next;

  logic [9:0]  snap_count;
  logic [16:0] snap_t;
  logic [25:0] snap_tt;
  logic [20:0] snap_l;
  logic [28:0] snap_tl;

  logic [34:0] intercept;
  logic [24:0] slope;
  logic [35:0] exponent;
  logic [15:0] fit_value;
  logic [15:0] sample_late;
  logic [17:0] residual;
  logic [17:0] residual_biased;
  logic [17:0] peak_biased;
  logic        higher;
  logic        moved;

  logic        sum_load;
  logic        snapshot_load;
  logic        peak_load;
  logic        sum_clk;
  logic        snapshot_clk;
  logic        peak_clk;

  // ==========================================================================
  // Logarithm and guard delay
  // ==========================================================================

  fit_log2 u_log2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .valid_in  (sample_valid),
    .sample    (sample),
    .valid_out (log_valid),
    .log_out   (log_value)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < LINE_LENGTH - 1; i++) begin
        line_valid[i] <= 1'b0;
      end
    end else begin
      line_valid[0] <= log_valid;
      for (int i = 1; i < LINE_LENGTH - 1; i++) begin
        line_valid[i] <= line_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    line_log[0] <= log_value;
    for (int i = 1; i < LINE_LENGTH - 1; i++) begin
      line_log[i] <= line_log[i-1];
    end
  end

  // The tap is one-hot: bit 0 takes the logarithm itself, and bit i + 1
  // entry i of the line, which holds the value delayed by i + 1 cycles
  always_comb begin
    tap_log   = {12{tap[0]}} & log_value;
    tap_valid = tap[0] & log_valid;
    for (int i = 0; i < LINE_LENGTH - 1; i++) begin
      tap_log   = tap_log | ({12{tap[i+1]}} & line_log[i]);
      tap_valid = tap_valid | (tap[i+1] & line_valid[i]);
    end
  end

  // ==========================================================================
  // Sum terms
  // ==========================================================================

  // A pass starts at least 28 cycles after the last sample of the pass before
  // it, and the first sweep has no guard, so the tap never sees an old sample.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= tap_valid;
    end
  end

  always_ff @(posedge clk) begin
    term_log     <= tap_log;
    term_product <= tap_time * tap_log;
  end

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  assign sum_load      = pass_start || term_valid;
  assign snapshot_load = first_sweep || moved;
  assign peak_load     = pass_start || (search_valid && higher);

  clock_gate u_sum_gate (
    .clk     (clk),
    .en      (sum_load),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  clock_gate u_snapshot_gate (
    .clk     (clk),
    .en      (snapshot_load),
    .scan_en (scan_en),
    .gclk    (snapshot_clk)
  );

  clock_gate u_peak_gate (
    .clk     (clk),
    .en      (peak_load || starting),
    .scan_en (scan_en),
    .gclk    (peak_clk)
  );

  // ==========================================================================
  // Accumulators
  // ==========================================================================

  assign count_added  = count + 10'd1;
  assign sum_t_added  = sum_t + {8'd0, term_time};
  assign sum_tt_added = sum_tt + {8'd0, term_square};
  assign sum_l_added  = sum_l + {9'd0, term_log};
  assign sum_tl_added = sum_tl + {8'd0, term_product};

  // Sums as they stand after this cycle, for the first sweep's snapshot
  always_comb begin
    if (term_valid) begin
      count_next  = count_added;
      sum_t_next  = sum_t_added;
      sum_tt_next = sum_tt_added;
      sum_l_next  = sum_l_added;
      sum_tl_next = sum_tl_added;
    end else begin
      count_next  = count;
      sum_t_next  = sum_t;
      sum_tt_next = sum_tt;
      sum_l_next  = sum_l;
      sum_tl_next = sum_tl;
    end
  end

  always_ff @(posedge sum_clk) begin
    if (pass_start) begin
      count  <= 10'd0;
      sum_t  <= 17'd0;
      sum_tt <= 26'd0;
      sum_l  <= 21'd0;
      sum_tl <= 29'd0;
    end else begin
      count  <= count_added;
      sum_t  <= sum_t_added;
      sum_tt <= sum_tt_added;
      sum_l  <= sum_l_added;
      sum_tl <= sum_tl_added;
    end
  end

  // ==========================================================================
  // Snapshot
  // ==========================================================================

  // The first sweep has no guard and no peak, so the snapshot follows the
  // sums one cycle ahead and is final when the pass has drained.
  always_ff @(posedge snapshot_clk) begin
    if (first_sweep) begin
      snap_count <= count_next;
      snap_t     <= sum_t_next;
      snap_tt    <= sum_tt_next;
      snap_l     <= sum_l_next;
      snap_tl    <= sum_tl_next;
    end else begin
      snap_count <= count;
      snap_t     <= sum_t;
      snap_tt    <= sum_tt;
      snap_l     <= sum_l;
      snap_tl    <= sum_tl;
    end
  end

  assign count_ok = snap_count >= 10'd2;

  // ==========================================================================
  // Solve
  // ==========================================================================

  fit_solver u_solver (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .solving   (solving),
    .step      (solve_step),
    .step_next (solve_step_next),
    .count     (snap_count),
    .sum_t     (snap_t),
    .sum_tt    (snap_tt),
    .sum_l     (snap_l),
    .sum_tl    (snap_tl),
    .intercept (intercept),
    .slope     (slope)
  );

  // ==========================================================================
  // Fit value and residual
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (fit_load) begin
      exponent <= {intercept[34], intercept};
    end else begin
      exponent <= exponent + {{11{slope[24]}}, slope};
    end
  end

  fit_exp2 u_exp2 (
    .clk      (clk),
    .exponent (exponent),
    .value    (fit_value)
  );

  always_ff @(posedge clk) begin
    sample_late <= sample;
    residual    <= {{2{sample_late[15]}}, sample_late} - {2'd0, fit_value};
  end

  // ==========================================================================
  // Peak
  // ==========================================================================

  // Offset binary turns the signed comparison into an unsigned one
  assign residual_biased = residual ^ 18'h20000;
  assign peak_biased     = peak_value ^ 18'h20000;
  assign higher          = residual_biased > peak_biased;

  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_value <= 18'h20000;
      peak_index <= 9'd0;
    end else if (pass_start) begin
      peak_value <= 18'h20000;
      peak_index <= 9'd0;
    end else if (search_valid && higher) begin
      peak_value <= residual;
      peak_index <= search_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      moved <= 1'b0;
    end else begin
      moved <= !pass_start && search_valid && higher;
    end
  end

endmodule
