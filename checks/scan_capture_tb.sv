// ----------------------------------------------------------------------------
// scan_capture_tb.sv        Load, capture and unload of a netlist
// ----------------------------------------------------------------------------

`timescale 1ns/10ps

module scan_capture_tb;

  import scan_capture_setup::*;

  localparam real HALF_PERIOD = 20.0;

  `include "scan_capture_ports.svh"

  // Pattern n is loaded in phase n and unloaded in phase n + 1, while the
  // next pattern goes in
  logic [CHAINS-1:0]     load_table     [(PATTERNS + 1) * LONGEST];
  logic [INPUT_BITS-1:0] stimulus_table [PATTERNS];
  logic [LONGEST-1:0]    unloaded       [CHAINS];

  `include "scan_capture_memories.svh"

  initial begin
    $readmemb(LOAD_FILE, load_table);
    $readmemb(STIMULUS_FILE, stimulus_table);
    load_memories();

    for (int phase = 0; phase <= PATTERNS; phase++) begin
      if (phase < PATTERNS) begin
        stimulus = stimulus_table[phase];
      end

      // ----------------------------------------------------------------------
      // Shift
      // ----------------------------------------------------------------------

      // scan_out is read just ahead of each edge, so the first bit read is
      // the last flop's capture
      for (int cycle = 0; cycle < LONGEST; cycle++) begin
        scan_in = load_table[phase * LONGEST + cycle];
        #(HALF_PERIOD);
        for (int chain = 0; chain < CHAINS; chain++) begin
          unloaded[chain][LONGEST - 1 - cycle] = scan_out[chain];
        end
        test_clk = 1'b1;
        #(HALF_PERIOD);
        test_clk = 1'b0;
      end

      if (phase > 0) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          $display("UNLOAD %0d %0d %b", phase - 1, chain, unloaded[chain]);
        end
      end

      // ----------------------------------------------------------------------
      // Capture, or the reset pulse
      // ----------------------------------------------------------------------

      if (phase == RESET_PATTERN) begin
        #(HALF_PERIOD);
        reset_n = 1'b0;
        #(HALF_PERIOD);
        reset_n = 1'b1;
        #(HALF_PERIOD);
      end else if (phase < PATTERNS) begin
        #(HALF_PERIOD);
        scan_en = 1'b0;
        #(HALF_PERIOD);
        test_clk = 1'b1;
        #(HALF_PERIOD);
        test_clk = 1'b0;
        #(HALF_PERIOD);
        scan_en = 1'b1;
      end
    end

    dump_memories();
    $display("CAPTURE DONE netlist %0d patterns", PATTERNS);
    $finish;
  end

endmodule
