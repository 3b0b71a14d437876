// ----------------------------------------------------------------------------
// lane_deskew.sv            Marker alignment of the four lanes
// ----------------------------------------------------------------------------

module lane_deskew (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        starting,
  input  logic [63:0] head,
  input  logic [3:0]  head_valid,
  input  logic [19:0] fill,
  input  logic [3:0]  overflow,
  input  logic [3:0]  lane_in_reset,
  output logic [3:0]  pop,
  output logic        al_valid,
  output logic        al_first,
  output logic [9:0]  al_index,
  output logic [63:0] al_data,
  output logic        al_last,
  output logic        al_abort,
  output logic        drop,
  output logic [3:0]  lane_error
);

  localparam int         MARKER_BIT   = 12;
  localparam logic [3:0] CYCLE_LAST   = 4'd15;
  localparam logic [9:0] WIDE_LAST    = 10'd256;
  localparam logic [9:0] INDEX_LAST   = 10'd512;
  localparam logic [2:0] HEADER_WORDS = 3'd4;
  localparam logic [3:0] ALL_LANES    = 4'b1111;
  localparam logic [3:0] GREEN_LANES  = 4'b0011;

  typedef enum logic [1:0] {
    SEEK,
    WINDOW,
    SHOT,
    GUARD
  } state_t;

  state_t     state;
  logic [3:0] cycle;
  logic [9:0] index;
  logic       green_only;
  logic       in_header;
  logic       last;
  logic [3:0] held;
  logic [2:0] header_skip;

  // --------------------------------------------------------------------------
  // Head decode
  // --------------------------------------------------------------------------

  logic       skipping;
  logic [3:0] marker_at_head;
  logic [3:0] other_at_head;
  logic [3:0] needed;

  assign skipping = (header_skip != 3'd0);
  assign needed   = green_only ? GREEN_LANES : ALL_LANES;

  for (genvar lane = 0; lane < 4; lane++) begin : g_head
    if (lane == 3) begin : g_transmit
      assign marker_at_head[lane] = head_valid[lane] && head[16*lane+MARKER_BIT] && !skipping;
    end else begin : g_other
      assign marker_at_head[lane] = head_valid[lane] && head[16*lane+MARKER_BIT];
    end
    assign other_at_head[lane] = head_valid[lane] && !marker_at_head[lane];
  end

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------

  logic       align;
  logic       deliver;
  logic       window_drop;
  logic       shot_drop;
  logic [3:0] marker_inside;
  logic [3:0] stalled;
  logic [3:0] overflow_fault;
  logic [3:0] fault;

  assign marker_inside  = needed & marker_at_head & {~in_header, 3'b111};
  assign stalled        = needed & ~head_valid;
  assign overflow_fault = (|overflow) ? ((|stalled) ? stalled : overflow) : 4'b0000;

  always_comb begin
    pop         = 4'b0000;
    align       = 1'b0;
    deliver     = 1'b0;
    window_drop = 1'b0;
    shot_drop   = 1'b0;
    fault       = 4'b0000;

    case (state)
      SEEK, WINDOW: begin
        if (&marker_at_head) begin
          align = 1'b1;
          pop   = ALL_LANES;
        end else if (state == WINDOW && cycle == CYCLE_LAST) begin
          window_drop = 1'b1;
          fault       = ~marker_at_head;
          pop         = head_valid;
        end else begin
          pop = other_at_head;
        end
      end

      SHOT: begin
        if ((|marker_inside) || (|lane_in_reset) || (|overflow)) begin
          shot_drop = 1'b1;
          fault     = marker_inside | lane_in_reset | overflow_fault;
          pop       = marker_inside;
        end else begin
          // Lanes that the shot no longer reads discard every word but a
          // marker, as between shots, so that words sent beyond their shot
          // cannot fill their FIFO
          pop = other_at_head & ~needed;
          if (&(head_valid | ~needed)) begin
            deliver = 1'b1;
            pop     = pop | needed;
          end
        end
      end

      default: begin
        pop = head_valid & (held | ~marker_at_head);
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  logic word_clk;
  logic wide_clk;

  clock_gate u_word_gate (
    .clk     (clk),
    .en      (align || deliver),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  clock_gate u_wide_gate (
    .clk     (clk),
    .en      (align || (deliver && !green_only)),
    .scan_en (scan_en),
    .gclk    (wide_clk)
  );

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  // green_only and in_header are kept as flags beside the index, so that the
  // pop decision starts from flip-flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= SEEK;
      cycle      <= '0;
      green_only <= 1'b0;
      held       <= '0;
    end else begin
      case (state)
        SEEK: begin
          if (align) begin
            state <= SHOT;
          end else if (|marker_at_head) begin
            state <= WINDOW;
          end
          cycle <= 4'd1;
        end

        WINDOW: begin
          if (align) begin
            state <= SHOT;
          end else if (window_drop) begin
            state <= GUARD;
            held  <= fault;
          end
          cycle <= cycle + 4'd1;
        end

        SHOT: begin
          if (shot_drop || (deliver && last)) begin
            state <= SEEK;
          end
        end

        default: begin
          if (cycle == CYCLE_LAST) begin
            state <= SEEK;
            held  <= '0;
          end
          cycle <= cycle + 4'd1;
        end
      endcase

      if (align) begin
        green_only <= 1'b0;
      end else if (deliver) begin
        green_only <= (index >= WIDE_LAST) && !last;
      end else if (shot_drop) begin
        green_only <= 1'b0;
      end
    end
  end

  // Word position, loaded at the marker and at every delivered word. Its
  // gate also opens from a core reset to the first edge after it, which holds
  // it, so that it is reset in simulation even when the reset has no falling
  // edge.
  logic position_clk;

  clock_gate u_position_gate (
    .clk     (clk),
    .en      (align || deliver || starting),
    .scan_en (scan_en),
    .gclk    (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      index     <= '0;
      in_header <= 1'b0;
      last      <= 1'b0;
    end else if (align) begin
      index     <= 10'd1;
      in_header <= 1'b1;
      last      <= 1'b0;
    end else if (deliver) begin
      index     <= index + 10'd1;
      in_header <= (index < 10'(HEADER_WORDS));
      last      <= (index == INDEX_LAST - 10'd1);
    end
  end

  // A discarded transmit marker takes its four header words with it, because
  // header words carry all 16 bits and bit 12 may be set in them. A marker
  // inside a shot is a corrupted sample and takes none. A shot dropped inside
  // its header leaves the words from index on still due, and a flush of lane 3
  // discards every word that the count stands for.
  logic transmit_flush;

  assign transmit_flush = overflow[3] || lane_in_reset[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_skip <= '0;
    end else if (transmit_flush) begin
      header_skip <= '0;
    end else if (pop[3] && marker_at_head[3] && !align && !deliver && !shot_drop) begin
      header_skip <= HEADER_WORDS;
    end else if (shot_drop && in_header) begin
      header_skip <= HEADER_WORDS + 3'd1 - index[2:0];
    end else if (pop[3] && skipping) begin
      header_skip <= header_skip - 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Aligned stream
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      al_valid   <= 1'b0;
      al_first   <= 1'b0;
      al_last    <= 1'b0;
      al_abort   <= 1'b0;
      drop       <= 1'b0;
      lane_error <= '0;
    end else begin
      al_valid   <= align || deliver;
      al_first   <= align;
      al_last    <= deliver && last;
      al_abort   <= shot_drop;
      drop       <= window_drop || shot_drop;
      lane_error <= fault;
    end
  end

  always_ff @(posedge word_clk) begin
    al_index      <= align ? 10'd0 : index;
    al_data[31:0] <= head[31:0];
  end

  // Lanes 2 and 3 hold their last word through the green-only part of a shot
  always_ff @(posedge wide_clk) begin
    al_data[63:32] <= head[63:32];
  end

endmodule
