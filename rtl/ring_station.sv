// ----------------------------------------------------------------------------
// ring_station.sv           Register ring pass-through and request side
// ----------------------------------------------------------------------------

module ring_station #(
  parameter logic [7:0] STATION = 8'h01
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic        core_in_reset,
  output logic        req_toggle,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle_sync,
  input  logic [31:0] ack_rdata
);

  localparam int STAGES       = 8;
  localparam int WRITE_BIT    = 0;
  localparam int NOT_DONE_BIT = 7;

  // --------------------------------------------------------------------------
  // Pass-through stages
  // --------------------------------------------------------------------------

  // The bytes are not reset, so that a ring reset can never change a request
  // that is being loaded from them
  logic [7:0]        stage_data [1:STAGES];
  logic [STAGES:1]   stage_frame;
  logic [7:0]        out_next;

  always_ff @(posedge ring_clk) begin
    stage_data[1] <= ring_in_data;
    for (int stage = 2; stage < STAGES; stage++) begin
      stage_data[stage] <= stage_data[stage - 1];
    end
    stage_data[STAGES] <= out_next;
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      stage_frame <= '0;
    end else begin
      stage_frame <= {stage_frame[STAGES-1:1], ring_in_frame};
    end
  end

  assign ring_out_data  = stage_data[STAGES];
  assign ring_out_frame = stage_frame[STAGES];

  // --------------------------------------------------------------------------
  // Deframer, input side
  // --------------------------------------------------------------------------

  // in_index is the position of the byte on the inputs while in_active
  logic       in_active;
  logic [2:0] in_index;
  logic       in_mine;
  logic       in_write;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_active <= 1'b0;
      in_index  <= '0;
      in_mine   <= 1'b0;
      in_write  <= 1'b0;
    end else if (ring_in_frame) begin
      in_active <= 1'b1;
      in_index  <= 3'd1;
      in_mine   <= ring_in_data == STATION;
    end else if (in_active) begin
      in_index <= in_index + 3'd1;
      if (in_index == 3'd7) begin
        in_active <= 1'b0;
      end
      if (in_index == 3'd1) begin
        in_write <= ring_in_data[WRITE_BIT];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Request issue
  // --------------------------------------------------------------------------

  logic quiescent;
  logic can_issue;
  logic issue_read;
  logic issue_write;
  logic ring_up;
  logic clear_armed;
  logic toggle_clear;
  logic request_load;
  logic request_clock;

  assign quiescent   = req_toggle == ack_toggle_sync;
  assign can_issue   = quiescent && !core_in_reset && in_active && in_mine && !ring_in_frame;
  assign issue_read  = can_issue && !in_write && in_index == 3'd3;
  assign issue_write = can_issue && in_write && in_index == 3'd7;

  // The toggle is cleared from the second edge of a ring reset on, when the
  // core has already blocked the crossing
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_up <= 1'b0;
    end else begin
      ring_up <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    clear_armed <= !ring_up;
  end

  assign toggle_clear = clear_armed && !ring_up;
  assign request_load = issue_read || issue_write || toggle_clear;

  // One gated clock loads the request and its toggle, so both change in the
  // same edge or not at all
  clock_gate u_request_gate (
    .clk     (ring_clk),
    .en      (request_load),
    .scan_en (scan_en),
    .gclk    (request_clock)
  );

  always_ff @(posedge request_clock) begin
    req_toggle <= !toggle_clear && !req_toggle;
    req_write  <= in_write;
    if (in_write) begin
      req_addr <= {stage_data[5], stage_data[4]};
    end else begin
      req_addr <= {stage_data[1], ring_in_data};
    end
    req_wdata <= {stage_data[3], stage_data[2], stage_data[1], ring_in_data};
  end

  // Issue tags travel with the command byte from stage 3 to stage 7
  logic [STAGES-1:3] issued;
  logic              reset_seen;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      issued     <= '0;
      reset_seen <= 1'b0;
    end else begin
      issued[3] <= issue_read;
      for (int stage = 4; stage < STAGES - 1; stage++) begin
        issued[stage] <= issued[stage - 1];
      end
      issued[STAGES-1] <= issued[STAGES-2] || issue_write;
      if (issue_read || issue_write) begin
        reset_seen <= 1'b0;
      end else if (core_in_reset) begin
        reset_seen <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output side
  // --------------------------------------------------------------------------

  // out_index is the position of the byte in the last stage before the output
  logic        out_active;
  logic [2:0]  out_index;
  logic        out_mine;
  logic        out_read_done;
  logic        at_command;
  logic        done;
  logic        capture_read;
  logic        read_clock;
  logic [31:0] read_data;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      out_active    <= 1'b0;
      out_index     <= '0;
      out_mine      <= 1'b0;
      out_read_done <= 1'b0;
    end else if (stage_frame[STAGES-2]) begin
      out_active    <= 1'b1;
      out_index     <= '0;
      out_read_done <= 1'b0;
    end else if (out_active) begin
      out_index <= out_index + 3'd1;
      if (out_index == 3'd7) begin
        out_active <= 1'b0;
      end
      if (out_index == 3'd0) begin
        out_mine <= stage_data[STAGES-1] == STATION;
      end
      if (at_command) begin
        out_read_done <= capture_read;
      end
    end
  end

  // A read counts only if its acknowledge is in and no core reset was seen
  // since its issue, because a core reset acknowledges without reading
  assign at_command   = out_active && out_index == 3'd1 && out_mine;
  assign done         = issued[STAGES-1] &&
                        (stage_data[STAGES-1][WRITE_BIT] ||
                         (quiescent && !reset_seen && !core_in_reset));
  assign capture_read = at_command && done && !stage_data[STAGES-1][WRITE_BIT];

  clock_gate u_read_gate (
    .clk     (ring_clk),
    .en      (capture_read),
    .scan_en (scan_en),
    .gclk    (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= ack_rdata;
  end

  always_comb begin
    out_next = stage_data[STAGES-1];
    if (at_command && !done) begin
      out_next[NOT_DONE_BIT] = 1'b1;
    end
    if (out_active && out_read_done && out_index[2]) begin
      case (out_index[1:0])
        2'd0:    out_next = read_data[31:24];
        2'd1:    out_next = read_data[23:16];
        2'd2:    out_next = read_data[15:8];
        default: out_next = read_data[7:0];
      endcase
    end
  end

endmodule
