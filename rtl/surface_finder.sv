// ----------------------------------------------------------------------------
// surface_finder.sv         Transmit and infrared edges, surface model
// ----------------------------------------------------------------------------

module surface_finder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        set,
  output logic        done,
  input  logic [15:0] hdr_angle,
  input  logic [15:0] hdr_range,
  input  logic [15:0] hdr_flags,
  input  logic [11:0] cfg_ir_threshold,
  input  logic [11:0] cfg_tx_threshold,
  output logic [12:0] surface,
  output logic        from_model,
  output logic        none,
  output logic        irtx_en,
  output logic        irtx_set,
  output logic [7:0]  irtx_addr,
  input  logic [63:0] irtx_q,
  output logic        surf_en,
  output logic        surf_we,
  output logic [8:0]  surf_addr,
  output logic [31:0] surf_din,
  input  logic [31:0] surf_q,
  output logic        clearing
);

  typedef enum logic [3:0] {
    CLEAR_ALL,
    IDLE,
    SETUP,
    CLEAR_LINE,
    READ,
    DRAIN,
    DIVIDE,
    DECIDE,
    SEARCH,
    FINISH
  } state_t;

  localparam logic [8:0] LAST_CANDIDATE = 9'd257;

  state_t state;

  // --------------------------------------------------------------------------
  // Shot header
  // --------------------------------------------------------------------------

  // The header and thresholds are registered at the start because they come
  // from the far end of the block, and so that a register write during a shot
  // waits for the next one.
  logic        buffer_set;
  logic [8:0]  angle_coarse;
  logic [15:0] gate_delay;
  logic        line_start;
  logic [11:0] ir_threshold;
  logic [11:0] tx_threshold;

  logic header_clk;

  clock_gate u_header_gate (
    .clk     (clk),
    .en      (start && state == IDLE),
    .scan_en (scan_en),
    .gclk    (header_clk)
  );

  always_ff @(posedge header_clk) begin
    angle_coarse <= hdr_angle[15:7];
    gate_delay   <= hdr_range;
    line_start   <= hdr_flags[0];
    buffer_set   <= set;
    ir_threshold <= cfg_ir_threshold;
    tx_threshold <= cfg_tx_threshold;
  end

  // --------------------------------------------------------------------------
  // Read tags
  // --------------------------------------------------------------------------

  // Each request carries a tag two cycles down the pipe, to meet its data
  logic       request_valid;
  logic       request_read;
  logic       request_last;
  logic [7:0] request_address;
  logic [1:0] tag_valid;
  logic [1:0] tag_read;
  logic [1:0] tag_last;
  logic [7:0] tag_address [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 2'b00;
    end else begin
      tag_valid <= {tag_valid[0], request_valid};
    end
  end

  always_ff @(posedge clk) begin
    tag_read       <= {tag_read[0], request_read};
    tag_last       <= {tag_last[0], request_last};
    tag_address[0] <= request_address;
    tag_address[1] <= tag_address[0];
  end

  // --------------------------------------------------------------------------
  // Edge detectors
  // --------------------------------------------------------------------------

  logic [31:0] irtx_word;
  logic        sample_valid;
  logic        divide;
  logic        ir_found;
  logic        tx_found;
  logic [11:0] ir_time;
  logic [11:0] tx_time;

  assign irtx_word    = buffer_set ? irtx_q[63:32] : irtx_q[31:0];
  assign sample_valid = tag_valid[1] & (state == DRAIN || state == READ);
  assign divide       = (state == DIVIDE);

  surface_edge #(
    .FIRST_ADDRESS (8'd1)
  ) u_ir_edge (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clear        (state == SETUP),
    .sample_valid (sample_valid),
    .address      (tag_address[1]),
    .sample       (irtx_word[11:0]),
    .threshold    (ir_threshold),
    .divide       (divide),
    .found        (ir_found),
    .time_q4      (ir_time)
  );

  surface_edge #(
    .FIRST_ADDRESS (8'd5)
  ) u_tx_edge (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clear        (state == SETUP),
    .sample_valid (sample_valid),
    .address      (tag_address[1]),
    .sample       (irtx_word[27:16]),
    .threshold    (tx_threshold),
    .divide       (divide),
    .found        (tx_found),
    .time_q4      (tx_time)
  );

  // --------------------------------------------------------------------------
  // Range arithmetic
  // --------------------------------------------------------------------------

  logic [6:0]         bin;
  logic [1:0]         line;
  logic signed [23:0] range_base;
  logic signed [23:0] base;
  logic signed [23:0] measured_range;
  logic signed [23:0] predicted;
  logic signed [9:0]  angle_step;
  logic signed [9:0]  bin_unclamped;

  assign angle_step     = 10'($signed(angle_coarse));
  assign bin_unclamped  = angle_step + 10'sd64;
  assign base           = $signed({12'd0, tx_time}) - $signed({4'd0, gate_delay, 4'd0});
  assign measured_range = $signed({12'd0, ir_time}) - base;
  assign predicted      = $signed(surf_q[23:0]) + range_base;

  // --------------------------------------------------------------------------
  // Search candidates
  // --------------------------------------------------------------------------

  // Candidates 0 to 3 are the bin in the four slots, newest first. From 4 on
  // they alternate below and above the bin, one more step every second one.
  logic [8:0]        candidate;
  logic [8:0]        distance;
  logic signed [8:0] neighbour;
  logic              neighbour_inside;
  logic [8:0]        candidate_address;
  logic              candidate_read;

  assign distance         = (candidate - 9'd2) >> 1;
  assign neighbour        = candidate[0] ? $signed({2'b00, bin}) + $signed(distance)
                                         : $signed({2'b00, bin}) - $signed(distance);
  assign neighbour_inside = (neighbour >= 9'sd0) && (neighbour <= 9'sd127);

  always_comb begin
    if (candidate < 9'd4) begin
      candidate_address = {line - candidate[1:0], bin};
      candidate_read    = 1'b1;
    end else begin
      candidate_address = {line, neighbour[6:0]};
      candidate_read    = neighbour_inside;
    end
  end

  // --------------------------------------------------------------------------
  // Requests of this cycle
  // --------------------------------------------------------------------------

  always_comb begin
    request_valid   = 1'b0;
    request_read    = 1'b0;
    request_last    = 1'b0;
    request_address = 8'd0;
    if (irtx_en) begin
      request_valid   = 1'b1;
      request_read    = 1'b1;
      request_last    = (irtx_addr == 8'd255);
      request_address = irtx_addr;
    end else if (state == SEARCH && candidate <= LAST_CANDIDATE + 9'd1) begin
      request_valid   = 1'b1;
      request_read    = surf_en;
      request_last    = (candidate == LAST_CANDIDATE + 9'd1);
    end
  end

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  logic [2:0] divide_count;
  logic       hit;

  assign hit = tag_valid[1] & tag_read[1] & surf_q[31];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= CLEAR_ALL;
      clearing     <= 1'b1;
      done         <= 1'b0;
      divide_count <= 3'd0;
    end else begin
      done <= 1'b0;

      case (state)

        // Empty all 512 words, one per cycle
        CLEAR_ALL: begin
          if (surf_en && surf_addr == 9'd511) begin
            clearing <= 1'b0;
            state    <= IDLE;
          end
        end

        IDLE: begin
          if (start) begin
            state <= SETUP;
          end
        end

        SETUP: begin
          if (line_start) begin
            state <= CLEAR_LINE;
          end else begin
            state <= READ;
          end
        end

        // Expire the slot being reused before the line's first access
        CLEAR_LINE: begin
          if (surf_addr[6:0] == 7'd127) begin
            state <= READ;
          end
        end

        READ: begin
          if (irtx_addr == 8'd255) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (tag_valid[1] && tag_last[1]) begin
            divide_count <= 3'd0;
            state        <= DIVIDE;
          end
        end

        DIVIDE: begin
          divide_count <= divide_count + 3'd1;
          if (divide_count == 3'd4) begin
            state <= DECIDE;
          end
        end

        DECIDE: begin
          if (ir_found) begin
            state <= FINISH;
          end else if (tx_found) begin
            state <= SEARCH;
          end else begin
            state <= FINISH;
          end
        end

        // One candidate per cycle until a filled word returns
        SEARCH: begin
          if (hit || (tag_valid[1] && tag_last[1])) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          done  <= 1'b1;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end

      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  // A gate opens in the states that load its group, and a group loaded in
  // only some cycles of those states keeps that condition in its data path.
  // Gates of registers with a reset also open while clearing, so that these
  // see a clock edge in reset: a simulation from a random start state may give
  // the reset no falling edge.
  logic setup_clk;
  logic read_clk;
  logic address_clk;
  logic range_clk;
  logic model_data_clk;
  logic result_clk;

  clock_gate u_setup_gate (
    .clk     (clk),
    .en      (clearing || state == SETUP),
    .scan_en (scan_en),
    .gclk    (setup_clk)
  );

  clock_gate u_read_gate (
    .clk     (clk),
    .en      (clearing || state == SETUP || state == CLEAR_LINE || state == READ),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  clock_gate u_address_gate (
    .clk     (clk),
    .en      (state == CLEAR_ALL || state == SETUP || state == CLEAR_LINE
              || state == DECIDE || state == SEARCH || state == FINISH),
    .scan_en (scan_en),
    .gclk    (address_clk)
  );

  clock_gate u_range_gate (
    .clk     (clk),
    .en      (clearing || state == DECIDE),
    .scan_en (scan_en),
    .gclk    (range_clk)
  );

  clock_gate u_model_data_gate (
    .clk     (clk),
    .en      (clearing || state == DECIDE || state == FINISH),
    .scan_en (scan_en),
    .gclk    (model_data_clk)
  );

  clock_gate u_result_gate (
    .clk     (clk),
    .en      (clearing || state == DECIDE || state == SEARCH || state == FINISH),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  // --------------------------------------------------------------------------
  // Bin and line
  // --------------------------------------------------------------------------

  always_ff @(posedge setup_clk or negedge rst_n) begin
    if (!rst_n) begin
      line <= 2'd0;
      bin  <= 7'd0;
    end else if (state == SETUP) begin
      if (bin_unclamped < 10'sd0) begin
        bin <= 7'd0;
      end else if (bin_unclamped > 10'sd127) begin
        bin <= 7'd127;
      end else begin
        bin <= bin_unclamped[6:0];
      end
      if (line_start) begin
        line <= line + 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Waveform reads
  // --------------------------------------------------------------------------

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      irtx_en   <= 1'b0;
      irtx_set  <= 1'b0;
      irtx_addr <= 8'd0;
    end else begin
      case (state)
        SETUP: begin
          if (!line_start) begin
            irtx_en   <= 1'b1;
            irtx_set  <= buffer_set;
            irtx_addr <= 8'd0;
          end
        end

        CLEAR_LINE: begin
          if (surf_addr[6:0] == 7'd127) begin
            irtx_en   <= 1'b1;
            irtx_set  <= buffer_set;
            irtx_addr <= 8'd0;
          end
        end

        READ: begin
          irtx_addr <= irtx_addr + 8'd1;
          if (irtx_addr == 8'd255) begin
            irtx_en   <= 1'b0;
            irtx_set  <= 1'b0;
            irtx_addr <= 8'd0;
          end
        end

        default: ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Model accesses
  // --------------------------------------------------------------------------

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      surf_en   <= 1'b0;
      surf_we   <= 1'b0;
      surf_addr <= 9'd0;
    end else begin
      case (state)
        CLEAR_ALL: begin
          surf_en <= 1'b1;
          surf_we <= 1'b1;
          if (surf_en) begin
            surf_addr <= surf_addr + 9'd1;
          end
          if (surf_en && surf_addr == 9'd511) begin
            surf_en   <= 1'b0;
            surf_we   <= 1'b0;
            surf_addr <= 9'd0;
          end
        end

        SETUP: begin
          if (line_start) begin
            surf_en   <= 1'b1;
            surf_we   <= 1'b1;
            surf_addr <= {line + 2'd1, 7'd0};
          end
        end

        CLEAR_LINE: begin
          surf_addr <= surf_addr + 9'd1;
          if (surf_addr[6:0] == 7'd127) begin
            surf_en   <= 1'b0;
            surf_we   <= 1'b0;
            surf_addr <= 9'd0;
          end
        end

        DECIDE: begin
          if (ir_found) begin
            if (tx_found) begin
              surf_en   <= 1'b1;
              surf_we   <= 1'b1;
              surf_addr <= {line, bin};
            end
          end else if (tx_found) begin
            surf_en   <= 1'b1;
            surf_addr <= {line, bin};
          end
        end

        SEARCH: begin
          if (candidate_read && candidate <= LAST_CANDIDATE) begin
            surf_en   <= 1'b1;
            surf_addr <= candidate_address;
          end else begin
            surf_en   <= 1'b0;
            surf_addr <= 9'd0;
          end
          if (hit || (tag_valid[1] && tag_last[1])) begin
            surf_en   <= 1'b0;
            surf_addr <= 9'd0;
          end
        end

        FINISH: begin
          surf_en   <= 1'b0;
          surf_we   <= 1'b0;
          surf_addr <= 9'd0;
        end

        default: ;
      endcase
    end
  end

  always_ff @(posedge model_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      surf_din <= 32'd0;
    end else if (state == FINISH) begin
      surf_din <= 32'd0;
    end else if (state == DECIDE && ir_found && tx_found) begin
      surf_din <= {8'h80, measured_range};
    end
  end

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------

  always_ff @(posedge range_clk or negedge rst_n) begin
    if (!rst_n) begin
      range_base <= 24'sd0;
    end else if (state == DECIDE) begin
      range_base <= base;
    end
  end

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate  <= 9'd0;
      surface    <= 13'd0;
      from_model <= 1'b0;
      none       <= 1'b0;
    end else begin
      case (state)
        DECIDE: begin
          from_model <= 1'b0;
          if (ir_found) begin
            surface <= {1'b0, ir_time};
            none    <= 1'b0;
          end else if (tx_found) begin
            candidate <= 9'd1;
          end else begin
            surface <= 13'd0;
            none    <= 1'b1;
          end
        end

        SEARCH: begin
          candidate <= candidate + 9'd1;
          if (hit) begin
            if (predicted >= 24'sd0 && predicted <= 24'sd8191) begin
              surface    <= predicted[12:0];
              from_model <= 1'b1;
              none       <= 1'b0;
            end else begin
              surface <= 13'd0;
              none    <= 1'b1;
            end
          end else if (tag_valid[1] && tag_last[1]) begin
            surface <= 13'd0;
            none    <= 1'b1;
          end
        end

        FINISH: begin
          candidate <= 9'd0;
        end

        default: ;
      endcase
    end
  end

endmodule
