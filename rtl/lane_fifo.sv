// ----------------------------------------------------------------------------
// lane_fifo.sv              Lane to core elastic buffer, Gray pointer
// ----------------------------------------------------------------------------

module lane_fifo (
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic        lane_wptr_rst_n,
  input  logic [15:0] lane_data,
  input  logic        lane_valid,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lane_in_reset,
  input  logic        pop,
  output logic [15:0] head,
  output logic        head_valid,
  output logic [4:0]  fill,
  output logic        overflow
);

  localparam int         WORDS         = 24;
  localparam logic [5:0] COUNT_FIRST   = 6'd8;
  localparam logic [5:0] COUNT_LAST    = 6'd55;
  localparam logic [5:0] COUNTS        = 6'd48;
  localparam logic [5:0] OVERFLOW_FILL = 6'd21;

  function automatic logic [5:0] to_gray(input logic [5:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [5:0] to_binary(input logic [5:0] code);
    logic [5:0] value;
    value[5] = code[5];
    for (int position = 4; position >= 0; position--) begin
      value[position] = value[position + 1] ^ code[position];
    end
    return value;
  endfunction

  function automatic logic [5:0] next_count(input logic [5:0] count);
    return (count == COUNT_LAST) ? COUNT_FIRST : count + 6'd1;
  endfunction

  // Counts 8 to 31 and 32 to 55 are the two passes over the storage
  function automatic logic [4:0] address_of(input logic [5:0] count);
    return count[5] ? count[4:0] : count[4:0] - 5'd8;
  endfunction

  // --------------------------------------------------------------------------
  // Lane end
  // --------------------------------------------------------------------------

  logic [15:0]            in_data;
  logic                   in_valid;
  logic [5:0]             write_gray;
  logic [5:0]             write_count;
  logic [4:0]             write_address;
  logic [WORDS-1:0]       word_enable;
  logic [WORDS-1:0]       word_clk;
  logic [WORDS-1:0][15:0] storage;

  always_ff @(posedge lane_clk) begin
    in_data <= lane_data;
  end

  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= lane_valid;
    end
  end

  assign write_count   = to_binary(write_gray);
  assign write_address = address_of(write_count);

  // The pointer is kept in Gray form alone. A lane reset clears in_valid
  // asynchronously, and only the one bit about to toggle can then be disturbed.
  always_ff @(posedge lane_clk or negedge lane_wptr_rst_n) begin
    if (!lane_wptr_rst_n) begin
      write_gray <= to_gray(COUNT_FIRST);
    end else if (in_valid) begin
      write_gray <= to_gray(next_count(write_count));
    end
  end

  // One clock gate per storage word
  for (genvar word = 0; word < WORDS; word++) begin : g_word
    assign word_enable[word] = in_valid && (write_address == word);

    clock_gate u_gate (
      .clk     (lane_clk),
      .en      (word_enable[word]),
      .scan_en (scan_en),
      .gclk    (word_clk[word])
    );

    logic [15:0] word_data;

    always_ff @(posedge word_clk[word]) begin
      word_data <= in_data;
    end

    assign storage[word] = word_data;
  end

  // --------------------------------------------------------------------------
  // Pointer crossing
  // --------------------------------------------------------------------------

  logic [5:0] sync_gray;

  for (genvar position = 0; position < 6; position++) begin : g_sync
    sync_2ff u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (write_gray[position]),
      .q     (sync_gray[position])
    );
  end

  // --------------------------------------------------------------------------
  // Core end
  // --------------------------------------------------------------------------

  logic             code_valid;
  logic [5:0]       seen_count;
  logic [5:0]       read_count;
  logic [WORDS-1:0] read_select;
  logic [WORDS-1:0] read_select_next;
  logic [6:0]       difference;
  logic [5:0]       fill_now;
  logic [5:0]       fill_next;
  logic             flush;
  logic [15:0]      head_next;

  // The synchronizers reset to zero, which is no pointer code. Until the first
  // code arrives the write count is taken to equal the read count.
  assign code_valid = sync_gray[4] | sync_gray[3];
  assign seen_count = code_valid ? to_binary(sync_gray) : read_count;

  assign difference = {1'b0, seen_count} - {1'b0, read_count};
  assign fill_now   = difference[6] ? difference[5:0] + COUNTS : difference[5:0];
  assign fill_next  = pop ? fill_now - 6'd1 : fill_now;
  assign flush      = lane_in_reset || overflow;

  // The read position is kept one-hot, so that a pop only rotates the select
  // lines of the head multiplexer and no decoder follows the late pop
  always_comb begin
    if (flush) begin
      read_select_next = WORDS'(1) << address_of(seen_count);
    end else if (pop) begin
      read_select_next = {read_select[WORDS-2:0], read_select[WORDS-1]};
    end else begin
      read_select_next = read_select;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count  <= COUNT_FIRST;
      read_select <= WORDS'(1);
      fill        <= '0;
      head_valid  <= 1'b0;
      overflow    <= 1'b0;
    end else begin
      read_select <= read_select_next;
      if (flush) begin
        read_count <= seen_count;
        fill       <= '0;
        head_valid <= 1'b0;
        overflow   <= 1'b0;
      end else begin
        if (pop) begin
          read_count <= next_count(read_count);
        end
        fill       <= fill_next[4:0];
        head_valid <= (fill_next != 6'd0);
        overflow   <= (fill_next > OVERFLOW_FILL);
      end
    end
  end

  // Head register
  always_comb begin
    head_next = '0;
    for (int word = 0; word < WORDS; word++) begin
      head_next = head_next | (storage[word] & {16{read_select_next[word]}});
    end
  end

  // The head is loaded from the next read position, so the crossing from the
  // storage ends in this register and the deskew reads a core-clock word
  always_ff @(posedge clk) begin
    head <= head_next;
  end

endmodule
