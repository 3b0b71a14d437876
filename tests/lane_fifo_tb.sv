// ----------------------------------------------------------------------------
// lane_fifo_tb.sv           Lane FIFO overflow at the worst pointer lag
// ----------------------------------------------------------------------------

`timescale 1ns/10fs

module lane_fifo_tb;

  // The core edges fall on half picoseconds and every lane event on whole
  // ones, so no lane write ever meets a core edge in the same time step
  localparam real CORE_NS     = 8.695;
  localparam real LANE_NS     = 9.998;
  localparam real LANE_START  = 1.0;
  localparam real PROBE_NS    = 0.0001;

  // Worst pointer lag: the Gray bit bound plus the core and lane clock skew
  // limits, all taken against the head register. GUARD_NS is the margin
  // asked of every head that is read.
  localparam real LAG_NS      = 6.0 + 0.6 + 0.5;
  localparam real SETUP_NS    = 0.25;
  localparam real GUARD_NS    = 1.0;

  localparam int  WORDS       = 24;
  localparam int  THRESHOLD   = 21;
  localparam int  UNSEEN_MOST = 3;
  localparam int  ROUNDS      = 60;
  localparam int  HOLD_CYCLES = 300;

  logic        lane_clk;
  logic        lane_rst_n;
  logic [15:0] lane_data;
  logic        lane_valid;
  logic        core_clk;
  logic        core_rst_n;
  logic        pop;
  logic [15:0] head;
  logic        head_valid;
  logic [4:0]  fill;
  logic        overflow;

  lane_fifo dut (
    .lane_clk        (lane_clk),
    .lane_rst_n      (lane_rst_n),
    .lane_wptr_rst_n (core_rst_n),
    .lane_data       (lane_data),
    .lane_valid      (lane_valid),
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (1'b0),
    .lane_in_reset   (1'b0),
    .pop             (pop),
    .head            (head),
    .head_valid      (head_valid),
    .fill            (fill),
    .overflow        (overflow)
  );

  // --------------------------------------------------------------------------
  // Clocks and reset
  // --------------------------------------------------------------------------

  real next_edge;

  initial begin
    core_clk = 1'b0;
    forever #(CORE_NS / 2.0) core_clk = ~core_clk;
  end

  initial begin
    lane_clk = 1'b0;
    #(LANE_START);
    forever begin
      lane_clk = 1'b1;
      #(LANE_NS / 2.0);
      lane_clk = 1'b0;
      #(LANE_NS / 2.0);
    end
  end

  initial begin
    next_edge = CORE_NS / 2.0;
    forever begin
      @(posedge core_clk);
      next_edge = $realtime + CORE_NS;
    end
  end

  initial begin
    core_rst_n = 1'b0;
    lane_rst_n = 1'b0;
    #50;
    core_rst_n = 1'b1;
    lane_rst_n = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Pointer bus at its worst lag
  // --------------------------------------------------------------------------

  // Each code reaches the first synchronizer stage LAG_NS after its lane edge.
  // A code that lands inside the setup window of a core edge is taken to
  // resolve to the old value there, and is seen at the edge after.
  logic [5:0] late_gray;

  initial begin
    #1;
    late_gray = dut.write_gray;
    forever begin
      logic [5:0] code;
      @(dut.write_gray);
      code = dut.write_gray;
      #(LAG_NS);
      if (next_edge - $realtime < SETUP_NS) begin
        @(posedge core_clk);
        #(PROBE_NS);
      end
      late_gray = code;
    end
  end

  for (genvar position = 0; position < 6; position++) begin : g_bus
    initial force dut.g_sync[position].u_sync.d = late_gray[position];
  end

  // --------------------------------------------------------------------------
  // Lane writes
  // --------------------------------------------------------------------------

  int  errors;
  int  written;
  real read_load [int];

  initial begin
    lane_valid = 1'b0;
    lane_data  = '0;
    #300;
    @(posedge lane_clk);
    lane_valid <= 1'b1;
    forever begin
      @(posedge lane_clk);
      lane_data <= lane_data + 16'd1;
    end
  end

  // A word that was read must not be overwritten before the guard time after
  // the edge that loaded it into the head
  always @(posedge lane_clk) begin
    if (dut.in_valid === 1'b1) begin
      if (read_load.exists(written - WORDS)) begin
        if ($realtime < read_load[written - WORDS] + GUARD_NS) begin
          errors++;
          $error("word %0d overwritten %.3f ns after the edge that loaded it for reading",
                 written - WORDS, $realtime - read_load[written - WORDS]);
        end
        read_load.delete(written - WORDS);
      end
      written++;
    end
  end

  // --------------------------------------------------------------------------
  // Reader
  // --------------------------------------------------------------------------

  // The reader holds the fill at the threshold for a while, then stops until
  // the FIFO overflows, as a lane does that waits for a late one
  bit  armed;
  bit  holding;
  bit  flushing;
  bit  resync;
  int  expected;
  int  written_at_flush;
  int  cycle;
  int  rounds;
  int  unseen_most;
  int  fill_read_most;
  int  ahead_read_most;
  int  overwrites;

  task automatic judge_edge(input real loaded_ns);
    int ahead;
    int unseen;

    pop = 1'b0;
    ahead = written - expected;

    // Flushed FIFO: take up the read position from the first head after it
    if (flushing) begin
      flushing = 1'b0;
      resync = 1'b1;
      written_at_flush = written;
      return;
    end
    if (resync) begin
      if (!head_valid)
        return;
      resync = 1'b0;
      expected = int'(head);
      if (written_at_flush - expected < 0 || written_at_flush - expected > UNSEEN_MOST) begin
        errors++;
        $error("flush kept word %0d with %0d words written", expected, written_at_flush);
      end
      ahead = written - expected;
    end

    // Words written but not yet in the fill
    unseen = ahead - int'(fill);
    if (unseen > unseen_most)
      unseen_most = unseen;
    if (unseen < 0 || unseen > UNSEEN_MOST) begin
      errors++;
      $error("%0d words unseen at fill %0d", unseen, fill);
    end

    // A head whose word is overwritten must come with the overflow
    if (ahead > WORDS && !overflow) begin
      errors++;
      $error("word %0d overwritten at fill %0d without overflow", expected, fill);
    end

    if (overflow) begin
      if (ahead > WORDS)
        overwrites++;
      rounds++;
      flushing = 1'b1;
      holding = 1'b1;
      cycle = 0;
      return;
    end

    cycle++;
    if (holding && cycle == HOLD_CYCLES)
      holding = 1'b0;

    if (holding && head_valid && fill >= THRESHOLD) begin
      if (head !== expected[15:0]) begin
        errors++;
        $error("head holds word %0d instead of %0d at fill %0d", head, expected, fill);
      end
      if (int'(fill) > fill_read_most)
        fill_read_most = int'(fill);
      if (ahead > ahead_read_most)
        ahead_read_most = ahead;
      read_load[expected] = loaded_ns;
      expected++;
      pop = 1'b1;
    end
  endtask

  initial begin
    pop = 1'b0;
    holding = 1'b1;
    repeat (20) @(posedge core_clk);
    armed = 1'b1;
  end

  always @(posedge core_clk) begin
    #(PROBE_NS);
    if (armed)
      judge_edge($realtime - PROBE_NS);
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  initial begin
    wait (rounds == ROUNDS);
    repeat (4) @(posedge core_clk);
    $display("lane fifo: %0d words, %0d overflows, %0d of them with the head word overwritten",
             written, rounds, overwrites);
    $display("lane fifo: at most %0d words unseen, heads read up to fill %0d with %0d words written",
             unseen_most, fill_read_most, ahead_read_most);
    if (unseen_most != UNSEEN_MOST) begin
      errors++;
      $error("the worst lag was not reached: at most %0d words unseen", unseen_most);
    end
    if (fill_read_most != THRESHOLD || ahead_read_most != WORDS) begin
      errors++;
      $error("no head read at fill %0d with %0d words written", THRESHOLD, WORDS);
    end
    if (overwrites == 0) begin
      errors++;
      $error("no overflow met an overwritten head");
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(ROUNDS * (HOLD_CYCLES + 100) * CORE_NS);
    $error("watchdog: %0d of %0d rounds", rounds, ROUNDS);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
