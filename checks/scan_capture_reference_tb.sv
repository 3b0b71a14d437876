// ----------------------------------------------------------------------------
// scan_capture_reference_tb.sv  RTL next state from each loaded state
// ----------------------------------------------------------------------------

`timescale 1ns/10ps

module scan_capture_reference_tb;

  import scan_capture_setup::*;

  localparam real HALF_PERIOD = 20.0;

  `include "scan_capture_ports.svh"

  logic [STATE_BITS-1:0] state_table    [PATTERNS];
  logic [INPUT_BITS-1:0] stimulus_table [PATTERNS];
  logic [STATE_BITS-1:0] next_state;

  `include "scan_capture_memories.svh"
  `include "scan_capture_registers.svh"

  // The registers take each loaded state by deposit, with scan_en low and
  // the test clock low, so the clock gates' latches take the loaded enables
  // before the one edge
  initial begin
    $readmemb(STATE_FILE, state_table);
    $readmemb(STIMULUS_FILE, stimulus_table);
    load_memories();
    scan_en = 1'b0;

    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      stimulus = stimulus_table[pattern];
      deposit(state_table[pattern]);
      #(HALF_PERIOD);
      if (pattern == RESET_PATTERN) begin
        reset_n = 1'b0;
        #(HALF_PERIOD);
        reset_n = 1'b1;
      end else begin
        test_clk = 1'b1;
      end
      #(HALF_PERIOD);
      sample(next_state);
      $display("NEXT %0d %b", pattern, next_state);
      test_clk = 1'b0;
    end

    dump_memories();
    $display("CAPTURE DONE reference %0d patterns", PATTERNS);
    $finish;
  end

endmodule
