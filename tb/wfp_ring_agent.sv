// ----------------------------------------------------------------------------
// wfp_ring_agent.sv         Register ring frame driver and checker
// ----------------------------------------------------------------------------

module wfp_ring_agent (
  input  logic       clk,
  input  logic [7:0] out_data,
  input  logic       out_frame,
  output logic [7:0] in_data,
  output logic       in_frame,
  output logic       rst_n,
  output logic       core_rst_n
);

  localparam int  DEPTH   = 8192;
  localparam int  FRAMES  = 4096;
  localparam int  LATENCY = 8;
  localparam real DRIVE   = 2.0;

  // Frame check modes
  localparam int MODE_OWN_DONE   = 0;   // data bytes unchanged when not done
  localparam int MODE_REFERENCE  = 1;   // alternative when the referenced frame was not done
  localparam int MODE_EITHER     = 2;   // data may equal either expectation
  localparam int MODE_PASS       = 3;   // another station's frame, unchanged

  localparam logic [63:0] DATA_BYTES = 64'h0000_0000_FFFF_FFFF;
  localparam logic [63:0] NOT_DONE   = 64'h0080_0000_0000_0000;

  logic [31:0] script [DEPTH];

  // Frames by tag
  logic [63:0] frame_in     [FRAMES];
  logic [63:0] frame_expect [FRAMES];
  logic [63:0] frame_alt    [FRAMES];
  logic [63:0] frame_mask   [FRAMES];
  logic [3:0]  frame_mode   [FRAMES];
  logic [63:0] frame_out    [FRAMES];
  logic [3:0]  frame_judged [FRAMES];

  // Byte now on the input
  logic [31:0] drive_tag;
  logic [2:0]  drive_byte;

  // Checker pipeline, indexed by ring cycle
  logic [7:0]  pipe_data   [16];
  logic        pipe_frame  [16];
  logic [31:0] pipe_tag    [16];
  logic [2:0]  pipe_byte   [16];
  longint      pipe_cycle  [16];

  longint      cycle;
  longint      last_reset_cycle;
  int          release_cycles;
  int          next_tag;
  int          reset_at_byte;
  int          reset_cycles;
  int          reset_target;
  longint      reset_delay_ps;
  logic        release_pending;
  int          release_target;
  int          frames_out;
  int          bytes_checked;
  int          errors;
  logic        done;

  initial begin
    in_data          = '0;
    in_frame         = 1'b0;
    rst_n            = 1'b1;
    core_rst_n       = 1'b1;
    drive_tag        = '0;
    drive_byte       = '0;
    cycle            = 0;
    last_reset_cycle = 0;
    release_cycles   = 0;
    next_tag         = 1;
    reset_at_byte    = -1;
    reset_cycles     = 0;
    reset_target     = 0;
    reset_delay_ps   = 0;
    release_pending  = 1'b0;
    release_target   = 0;
    frames_out       = 0;
    bytes_checked    = 0;
    errors           = 0;
    done             = 1'b0;
    for (int i = 0; i < 16; i++) begin
      pipe_data[i]  = '0;
      pipe_frame[i] = 1'b0;
      pipe_tag[i]   = '0;
      pipe_byte[i]  = '0;
      pipe_cycle[i] = -1;
    end
    for (int i = 0; i < FRAMES; i++) begin
      frame_in[i]     = '0;
      frame_expect[i] = '0;
      frame_alt[i]    = '0;
      frame_mask[i]   = '0;
      frame_mode[i]   = '0;
      frame_out[i]    = '0;
      frame_judged[i] = '0;
    end
    for (int i = 0; i < DEPTH; i++)
      script[i] = 32'hF000_0000;
  end

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic logic not_done(input int tag);
    return frame_out[tag][55];
  endfunction

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  task automatic reset_pulse(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(DRIVE);
    rst_n = 1'b1;
  endtask

  // The ring script can also time a core reset against its frames, so that
  // the reset falls in a chosen cycle of a register access. Targets are 0 for
  // the ring and 1 for the core, lengths in ring cycles.
  task automatic assert_target(input int target, input logic value);
    if (target == 0)
      rst_n = value;
    else
      core_rst_n = value;
  endtask

  logic pulse_request;

  initial begin
    pulse_request = 1'b0;
    forever begin
      wait (pulse_request);
      if (reset_delay_ps > 0)
        #(real'(reset_delay_ps) / 1000.0);
      assert_target(reset_target, 1'b0);
      repeat (reset_cycles) @(posedge clk);
      #(DRIVE);
      assert_target(reset_target, 1'b1);
      pulse_request = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Driver
  // --------------------------------------------------------------------------

  task automatic idle_cycle();
    @(posedge clk);
    #(DRIVE);
    in_data    = '0;
    in_frame   = 1'b0;
    drive_tag  = '0;
    drive_byte = '0;
  endtask

  // A reset armed by the script is asserted with the given byte of the next
  // frame, or released together with its byte 0
  task automatic send_frame(input logic [63:0] frame, input int idle, input int reference);
    int tag;
    tag = next_tag % FRAMES;
    next_tag++;
    frame_in[tag]     = frame;
    frame_judged[tag] = '0;
    repeat (idle) idle_cycle();

    // The referenced frame's command byte has left by now
    if (frame_mode[tag][MODE_REFERENCE] && not_done(reference % FRAMES))
      frame_expect[tag] = frame_alt[tag];
    for (int b = 0; b < 8; b++) begin
      @(posedge clk);
      #(DRIVE);
      in_data    = frame[63-8*b -: 8];
      in_frame   = (b == 0);
      drive_tag  = 32'(tag);
      drive_byte = 3'(b);
      if (b == 0 && release_pending) begin
        assert_target(release_target, 1'b1);
        release_pending = 1'b0;
      end
      if (b == reset_at_byte) begin
        reset_at_byte = -1;
        pulse_request = 1'b1;
      end
    end
  endtask

  task automatic play(input string path, input longint start_ps);
    int unsigned pc;
    logic [31:0] op;
    int          tag;
    longint      target_ps;

    $readmemh(path, script);
    pc   = 0;
    done = 1'b0;
    while (!done) begin
      op = script[pc];
      pc++;
      case (op[31:28])
        4'h1: begin
          idle_cycle();
          target_ps = start_ps + longint'(op[27:0]) * 1000;
          if (now_ps() < target_ps)
            #(real'(target_ps - now_ps()) / 1000.0);
        end

        // Frame: input, expectation, alternative, mask, then the mode's
        // reference tag
        4'h2: begin
          tag = next_tag % FRAMES;
          frame_expect[tag] = {script[pc+2], script[pc+3]};
          frame_alt[tag]    = {script[pc+4], script[pc+5]};
          frame_mask[tag]   = {script[pc+6], script[pc+7]};
          frame_mode[tag]   = op[19:16];
          send_frame({script[pc], script[pc+1]}, int'(op[15:0]), int'(script[pc+8]));
          pc += 9;
        end

        // Reset now for a number of cycles, with byte 0 of the next frame
        // sampled at a given edge after the release
        4'h3: begin
          @(posedge clk);
          #(DRIVE);
          in_data    = '0;
          in_frame   = 1'b0;
          drive_tag  = '0;
          release_target = int'(op[27:24]);
          assert_target(release_target, 1'b0);
          repeat (int'(op[15:0]) - 1) idle_cycle();
          if (op[23:16] <= 8'd1) begin
            release_pending = 1'b1;
          end else begin
            idle_cycle();
            assert_target(release_target, 1'b1);
            repeat (int'(op[23:16]) - 2) idle_cycle();
          end
        end

        // Reset a delay after a byte of the next frame is driven
        4'h4: begin
          reset_at_byte  = int'(op[27:24]);
          reset_target   = int'(op[23:20]);
          reset_cycles   = int'(op[19:0]);
          reset_delay_ps = longint'(script[pc]);
          pc++;
        end

        default: begin
          idle_cycle();
          done = 1'b1;
        end
      endcase
    end
  endtask

  // --------------------------------------------------------------------------
  // Checker
  // --------------------------------------------------------------------------

  // Frame-level check once the last byte has left
  task automatic check_frame(input int tag);
    logic [63:0] out;
    logic [63:0] want;
    logic [63:0] mask;
    logic        good;
    out  = frame_out[tag];
    want = frame_expect[tag];
    mask = frame_mask[tag];
    if (frame_mode[tag][MODE_PASS]) begin
      want = frame_in[tag];
      mask = '1;
    end
    if (frame_mode[tag][MODE_OWN_DONE] && out[55])
      want = (want & ~DATA_BYTES) | (frame_in[tag] & DATA_BYTES);
    good = ((out ^ want) & mask) == 64'd0;
    if (!good && frame_mode[tag][MODE_EITHER])
      good = ((out ^ frame_alt[tag]) & mask) == 64'd0;
    if (!good) begin
      errors++;
      $display("ERROR ring: frame %0d (%h) left as %h, expected %h mask %h%s", tag,
               frame_in[tag], out, want, mask,
               frame_mode[tag][MODE_EITHER] ? $sformatf(" or %h", frame_alt[tag]) : "");
    end
  endtask

  // Every byte must leave exactly LATENCY cycles after it entered. Bytes that
  // entered during a ring reset are not judged. The station leaves its reset
  // release_cycles edges after the port, so bytes sampled at those edges must
  // leave without their frame flag, and frames with such a byte are not
  // judged whole.
  always @(posedge clk) begin
    int slot;
    int old;
    int tag;
    longint since;
    cycle++;
    if (!rst_n)
      last_reset_cycle = cycle;
    slot  = int'(cycle % 16);
    old   = int'((cycle - LATENCY) % 16);
    tag   = int'(pipe_tag[old]);
    since = pipe_cycle[old] - last_reset_cycle;
    if (cycle > LATENCY && pipe_cycle[old] == cycle - LATENCY && rst_n && since > 0
        && since <= longint'(release_cycles)) begin
      bytes_checked++;
      if (out_frame !== 1'b0 || out_data !== pipe_data[old]) begin
        errors++;
        $display("ERROR ring: byte %h with frame bit %b, sampled %0d edges after the ring reset, left as %h with frame bit %b",
                 pipe_data[old], pipe_frame[old], since, out_data, out_frame);
      end
    end else if (cycle > LATENCY && pipe_cycle[old] == cycle - LATENCY) begin
      if (rst_n && since > longint'(release_cycles)) begin
        bytes_checked++;
        if (out_frame !== pipe_frame[old]) begin
          errors++;
          $display("ERROR ring: frame bit %b, expected %b, %0d cycles after the byte entered (frame %0d)",
                   out_frame, pipe_frame[old], LATENCY, tag);
        end else if (tag == 0 && out_data !== pipe_data[old]) begin
          errors++;
          $display("ERROR ring: idle byte %h left as %h", pipe_data[old], out_data);
        end
        if (tag != 0) begin
          frame_out[tag][63-8*pipe_byte[old] -: 8] = out_data;
          frame_judged[tag]++;
        end
      end
      if (tag != 0 && pipe_byte[old] == 3'd7) begin
        frames_out++;
        if (frame_judged[tag] == 4'd8)
          check_frame(tag);
      end
    end

    pipe_data[slot]  = in_data;
    pipe_frame[slot] = in_frame;
    pipe_tag[slot]   = drive_tag;
    pipe_byte[slot]  = drive_byte;
    pipe_cycle[slot] = cycle;
  end

  // Frame flag latency as an assertion, judged once the ring has been out of
  // reset for longer than the pass-through
  property p_frame_latency;
    @(posedge clk) disable iff (!rst_n || cycle - last_reset_cycle <= longint'(LATENCY + release_cycles))
      out_frame == $past(in_frame, LATENCY);
  endproperty

  a_frame_latency: assert property (p_frame_latency)
    else begin
      errors++;
      $display("ERROR ring: frame flag not %0d cycles after the input", LATENCY);
    end

endmodule
