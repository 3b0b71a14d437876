// ----------------------------------------------------------------------------
// wfp_ring_agent.sv         Register ring frame driver and checker
// ----------------------------------------------------------------------------

module wfp_ring_agent (
  input  logic       clk,
  input  logic [7:0] out_data,
  input  logic       out_frame,
  output logic [7:0] in_data,
  output logic       in_frame,
  output logic       rst_n
);

  localparam int  DEPTH   = 8192;
  localparam int  LATENCY = 8;
  localparam real DRIVE   = 2.0;

  logic [31:0] script [DEPTH];

  // Byte now on the input, with what must leave LATENCY cycles later
  logic [7:0]  drive_expect;
  logic [7:0]  drive_mask;
  logic [31:0] drive_tag;
  logic [2:0]  drive_byte;
  logic        drive_own;

  // Checker pipeline, indexed by ring cycle
  logic [7:0]  pipe_data   [16];
  logic        pipe_frame  [16];
  logic [7:0]  pipe_expect [16];
  logic [7:0]  pipe_mask   [16];
  logic [31:0] pipe_tag    [16];
  logic [2:0]  pipe_byte   [16];
  logic        pipe_own    [16];
  longint      pipe_cycle  [16];

  longint      cycle;
  longint      last_reset_cycle;
  int          release_cycles;
  logic [31:0] next_tag;
  logic [63:0] assembling;
  logic [63:0] last_out;
  logic [31:0] last_out_tag;
  int          frames_out;
  int          bytes_checked;
  int          errors;
  logic        done;

  initial begin
    in_data          = '0;
    in_frame         = 1'b0;
    rst_n            = 1'b0;
    drive_expect     = '0;
    drive_mask       = '0;
    drive_tag        = '0;
    drive_byte       = '0;
    drive_own        = 1'b0;
    cycle            = 0;
    last_reset_cycle = 0;
    release_cycles   = 2;
    next_tag         = 1;
    assembling       = '0;
    last_out         = '0;
    last_out_tag     = '0;
    frames_out       = 0;
    bytes_checked    = 0;
    errors           = 0;
    done             = 1'b0;
    for (int i = 0; i < 16; i++) begin
      pipe_data[i]   = '0;
      pipe_frame[i]  = 1'b0;
      pipe_expect[i] = '0;
      pipe_mask[i]   = '0;
      pipe_tag[i]    = '0;
      pipe_byte[i]   = '0;
      pipe_own[i]    = 1'b0;
      pipe_cycle[i]  = -1;
    end
    for (int i = 0; i < DEPTH; i++)
      script[i] = 32'hF000_0000;
  end

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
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

  task automatic release_reset();
    @(posedge clk);
    #(DRIVE);
    rst_n = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Driver
  // --------------------------------------------------------------------------

  task automatic idle_cycle();
    @(posedge clk);
    #(DRIVE);
    in_data      = '0;
    in_frame     = 1'b0;
    drive_expect = '0;
    drive_mask   = 8'hFF;
    drive_tag    = '0;
    drive_byte   = '0;
    drive_own    = 1'b0;
  endtask

  // A frame to another station leaves unchanged, so its expected bytes are
  // its own. Returns the tag that the checker gives its output.
  task automatic send_frame(input logic [63:0] frame, input logic [63:0] expect_bytes,
                            input logic [63:0] mask, input int idle, output logic [31:0] tag);
    tag = next_tag;
    next_tag++;
    repeat (idle) idle_cycle();
    for (int b = 0; b < 8; b++) begin
      @(posedge clk);
      #(DRIVE);
      in_data      = frame[63-8*b -: 8];
      in_frame     = (b == 0);
      drive_expect = expect_bytes[63-8*b -: 8];
      drive_mask   = mask[63-8*b -: 8];
      drive_tag    = tag;
      drive_byte   = 3'(b);
      drive_own    = 1'b1;
    end
  endtask

  task automatic wait_frame_out(input logic [31:0] tag, output logic [63:0] bytes);
    while (last_out_tag < tag)
      @(posedge clk);
    bytes = last_out;
  endtask

  task automatic play(input string path, input longint start_ps);
    int unsigned pc;
    logic [31:0] op;
    logic [63:0] frame;
    logic [63:0] expect_bytes;
    logic [63:0] mask;
    logic [31:0] tag;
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

        4'h2: begin
          frame        = {script[pc], script[pc+1]};
          expect_bytes = {script[pc+2], script[pc+3]};
          mask         = {script[pc+4], script[pc+5]};
          pc += 6;
          send_frame(frame, expect_bytes, mask, int'(op[15:0]), tag);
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

  // Every byte must leave exactly LATENCY cycles after it entered. Bytes that
  // entered during a ring reset or its synchronizer release are not judged.
  always @(posedge clk) begin
    int slot;
    int old;
    logic [7:0] want;
    cycle++;
    if (!rst_n)
      last_reset_cycle = cycle;
    slot = int'(cycle % 16);
    old  = int'((cycle - LATENCY) % 16);
    if (cycle > LATENCY && pipe_cycle[old] == cycle - LATENCY && rst_n
        && pipe_cycle[old] - last_reset_cycle > release_cycles) begin
      want = pipe_own[old] ? pipe_expect[old] : pipe_data[old];
      bytes_checked++;
      if (out_frame !== pipe_frame[old]) begin
        errors++;
        $display("ERROR ring: frame bit %b, expected %b, %0d cycles after the byte entered (tag %0d)",
                 out_frame, pipe_frame[old], LATENCY, pipe_tag[old]);
      end else if (((out_data ^ want) & pipe_mask[old]) != 8'h00 || $isunknown(out_data)) begin
        errors++;
        $display("ERROR ring: byte %0d of frame %0d left as %h, expected %h mask %h",
                 pipe_byte[old], pipe_tag[old], out_data, want, pipe_mask[old]);
      end
      if (pipe_tag[old] != 0) begin
        assembling[63-8*pipe_byte[old] -: 8] = out_data;
        if (pipe_byte[old] == 3'd7) begin
          last_out     = assembling;
          last_out_tag = pipe_tag[old];
          frames_out++;
        end
      end
    end else if (pipe_cycle[old] == cycle - LATENCY && pipe_tag[old] != 0 && pipe_byte[old] == 3'd7) begin
      last_out_tag = pipe_tag[old];
      last_out     = '1;
    end

    pipe_data[slot]   = in_data;
    pipe_frame[slot]  = in_frame;
    pipe_expect[slot] = drive_expect;
    pipe_mask[slot]   = drive_own ? drive_mask : 8'hFF;
    pipe_tag[slot]    = drive_tag;
    pipe_byte[slot]   = drive_byte;
    pipe_own[slot]    = drive_own;
    pipe_cycle[slot]  = cycle;
  end

endmodule
