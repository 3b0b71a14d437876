// ----------------------------------------------------------------------------
// wfp_lane_driver.sv        Scripted lane word source with reset
// ----------------------------------------------------------------------------

module wfp_lane_driver (
  input  logic         clk,
  input  logic [255:0] marker_ps_all,
  input  logic [127:0] marker_count_all,
  output logic [15:0]  data,
  output logic         valid,
  output logic         rst_n,
  output logic [63:0]  marker_ps,
  output logic [31:0]  marker_count
);

  localparam int  DEPTH   = 32768;
  localparam int  SHARED  = 65536;
  localparam real DRIVE   = 1.0;

  logic [31:0] script [DEPTH];
  logic [15:0] shared_words [SHARED];
  logic        done;

  initial begin
    data         = '0;
    valid        = 1'b0;
    rst_n        = 1'b1;
    marker_ps    = '0;
    marker_count = '0;
    done         = 1'b0;
    for (int i = 0; i < DEPTH; i++)
      script[i] = 32'hF000_0000;
    for (int i = 0; i < SHARED; i++)
      shared_words[i] = '0;
  end

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  // The assertion is taken at once, anywhere in the cycle, and the release
  // just after an edge, as the receive strip does
  task automatic reset_pulse(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(DRIVE);
    rst_n = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Script player
  // --------------------------------------------------------------------------

  task automatic idle_cycle();
    @(posedge clk);
    #(DRIVE);
    valid = 1'b0;
    data  = '0;
  endtask

  task automatic send_word(input logic [15:0] word);
    @(posedge clk);
    #(DRIVE);
    valid = 1'b1;
    data  = word;
    if (word[12]) begin
      marker_ps    = now_ps();
      marker_count = marker_count + 1;
    end
  endtask

  task automatic play(input string path, input string shared_path, input longint start_ps);
    int unsigned pc;
    logic [31:0] op;
    int          ref_lane;
    longint      target_ps;
    logic [31:0] count;

    $readmemh(path, script);
    $readmemh(shared_path, shared_words);
    pc   = 0;
    done = 1'b0;
    while (!done) begin
      op = script[pc];
      pc++;
      case (op[31:28])
        4'h0: begin
          repeat (int'(op[27:16])) idle_cycle();
          send_word(op[15:0]);
        end

        // Wait for an absolute time, then start at the next edge
        4'h1: begin
          @(posedge clk);
          #(DRIVE);
          valid = 1'b0;
          target_ps = start_ps + longint'(op[27:0]) * 1000;
          if (now_ps() < target_ps)
            #(real'(target_ps - now_ps()) / 1000.0);
        end

        // Follow another lane's marker at a fixed offset
        4'h2: begin
          ref_lane = int'(op[27:24]);
          count    = script[pc];
          pc++;
          @(posedge clk);
          #(DRIVE);
          valid = 1'b0;
          while (marker_count_all[32*ref_lane +: 32] < count)
            @(posedge clk);
          target_ps = longint'(marker_ps_all[64*ref_lane +: 64]) + longint'(op[23:0]);
          if (now_ps() < target_ps)
            #(real'(target_ps - now_ps()) / 1000.0);
        end

        // Own reset for a number of lane cycles, then the next word a given
        // number of cycles after the release
        4'h3: begin
          @(posedge clk);
          #(DRIVE);
          valid = 1'b0;
          rst_n = 1'b0;
          repeat (int'(op[27:8])) @(posedge clk);
          #(DRIVE);
          rst_n = 1'b1;
          repeat (int'(op[7:0])) idle_cycle();
          op = script[pc];
          pc++;
          valid = 1'b1;
          data  = op[15:0];
                if (op[12]) begin
            marker_ps    = now_ps();
            marker_count = marker_count + 1;
          end
        end

        // A run of words from the shared waveform library
        4'h6: begin
          count = script[pc];
          pc++;
          repeat (int'(count[27:16])) idle_cycle();
          for (int i = 0; i < int'(count[15:0]); i++)
            send_word(shared_words[int'(op[27:0]) + i]);
        end

        default: begin
          idle_cycle();
          done = 1'b1;
        end
      endcase
    end
  endtask

endmodule
