// ----------------------------------------------------------------------------
// deconv.sv                 24-tap deconvolution of both green waveforms
// ----------------------------------------------------------------------------

module deconv #(
  parameter int MAC_COLUMNS = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic         in_set,
  input  logic         out_set,
  output logic         done,
  input  logic [383:0] kernel,
  input  logic [4:0]   ref_tap,
  output logic         raw_en,
  output logic         raw_set,
  output logic [8:0]   raw_addr,
  input  logic [63:0]  raw_q,
  output logic         dcv_en,
  output logic         dcv_set,
  output logic [8:0]   dcv_addr,
  output logic [31:0]  dcv_din,
  output logic [31:0]  dcv_bm
);

  localparam int                     BLOCKS        = (512 + MAC_COLUMNS - 1) / MAC_COLUMNS;
  localparam int                     COLUMN_BITS   = $clog2(MAC_COLUMNS);
  localparam logic [5:0]             LAST_BLOCK    = 6'(BLOCKS - 1);
  localparam logic [4:0]             PREAMBLE_STEP = 5'(24 - MAC_COLUMNS);
  localparam logic [4:0]             COPY_STEP     = 5'(MAC_COLUMNS - 1);
  localparam logic [COLUMN_BITS-1:0] LAST_COLUMN   = COLUMN_BITS'(MAC_COLUMNS - 1);
  localparam logic signed [10:0]     BLOCK_JUMP    = 11'(MAC_COLUMNS - 23);

  // --------------------------------------------------------------------------
  // Shot state and read slots
  // --------------------------------------------------------------------------

  logic               busy;
  logic               issuing;
  logic               channel;
  logic               preamble;
  logic [4:0]         step;
  logic [5:0]         block;
  logic signed [10:0] address;
  logic               read_set;
  logic               write_set;
  logic               shot_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      issuing   <= 1'b0;
      channel   <= 1'b0;
      preamble  <= 1'b0;
      step      <= 5'd0;
      block     <= 6'd0;
      address   <= 11'sd0;
      read_set  <= 1'b0;
      write_set <= 1'b0;
    end else if (start && !busy) begin
      busy      <= 1'b1;
      issuing   <= 1'b1;
      channel   <= 1'b0;
      preamble  <= 1'b1;
      step      <= PREAMBLE_STEP;
      block     <= 6'd0;
      address   <= $signed({6'd0, ref_tap}) - 11'sd23;
      read_set  <= in_set;
      write_set <= out_set;
    end else begin
      if (shot_end) begin
        busy <= 1'b0;
      end

      // Next slot. A block turn steps the read index back by 23 - N, to the
      // first sample that the copied chain does not hold.
      if (issuing) begin
        if (step != 5'd23) begin
          step    <= step + 5'd1;
          address <= address + 11'sd1;
        end else if (preamble) begin
          preamble <= 1'b0;
          step     <= 5'd0;
          address  <= address + 11'sd1;
        end else if (block != LAST_BLOCK) begin
          block   <= block + 6'd1;
          step    <= 5'd0;
          address <= address + BLOCK_JUMP;
        end else if (!channel) begin
          channel  <= 1'b1;
          preamble <= 1'b1;
          step     <= PREAMBLE_STEP;
          block    <= 6'd0;
          address  <= $signed({6'd0, ref_tap}) - 11'sd23;
        end else begin
          issuing <= 1'b0;
          step    <= 5'd0;
        end
      end
    end
  end

  // Raw read request
  logic read_slot;

  assign read_slot = issuing & (preamble | (step != 5'd23));
  assign raw_en    = read_slot & (address[10:9] == 2'b00);
  assign raw_set   = raw_en & read_set;
  assign raw_addr  = address[8:0] & {9{raw_en}};

  // --------------------------------------------------------------------------
  // Slot pipeline to the chain and the columns
  // --------------------------------------------------------------------------

  logic       read_d1;
  logic       read_d2;
  logic       channel_d1;
  logic       preamble_d1;
  logic       preamble_d2;
  logic [4:0] step_d1;
  logic [4:0] step_d2;
  logic       reload;
  logic       copy_enable;
  logic       first;
  logic       finish_d1;
  logic       finish_d2;
  logic       result_enable;

  // Outside the channel turns, step_d2 is the step that the columns multiply
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_d1       <= 1'b0;
      read_d2       <= 1'b0;
      channel_d1    <= 1'b0;
      preamble_d1   <= 1'b0;
      preamble_d2   <= 1'b0;
      step_d1       <= 5'd0;
      step_d2       <= 5'd0;
      reload        <= 1'b0;
      copy_enable   <= 1'b0;
      first         <= 1'b0;
      finish_d1     <= 1'b0;
      finish_d2     <= 1'b0;
      result_enable <= 1'b0;
    end else begin
      read_d1       <= raw_en;
      read_d2       <= read_d1;
      channel_d1    <= channel;
      preamble_d1   <= preamble;
      preamble_d2   <= preamble_d1;
      step_d1       <= step;
      step_d2       <= step_d1;
      reload        <= (step_d1 == 5'd23) & !preamble_d1;
      copy_enable   <= (step_d2 == COPY_STEP);
      first         <= (step_d2 == 5'd0);
      finish_d1     <= (step_d2 == 5'd22) & !preamble_d2;
      finish_d2     <= finish_d1;
      result_enable <= finish_d2;
    end
  end

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  logic datapath_clk;
  logic copy_clk;
  logic result_clk;

  clock_gate u_datapath_gate (
    .clk     (clk),
    .en      (busy),
    .scan_en (scan_en),
    .gclk    (datapath_clk)
  );

  clock_gate u_copy_gate (
    .clk     (clk),
    .en      (copy_enable),
    .scan_en (scan_en),
    .gclk    (copy_clk)
  );

  clock_gate u_result_gate (
    .clk     (clk),
    .en      (result_enable),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  // --------------------------------------------------------------------------
  // Coefficient broadcast
  // --------------------------------------------------------------------------

  logic [4:0]         tap_index;
  logic signed [15:0] coefficient;

  // Taps run from 23 down to 0, one step ahead of the columns
  assign tap_index = (step_d2 == 5'd23) ? 5'd23 : 5'd22 - step_d2;

  always_ff @(posedge datapath_clk) begin
    coefficient <= kernel[16 * tap_index +: 16];
  end

  // --------------------------------------------------------------------------
  // Sample chain and columns
  // --------------------------------------------------------------------------

  logic [11:0] raw_sample;
  logic [11:0] chain [MAC_COLUMNS + 1];
  logic [18:0] results [MAC_COLUMNS];

  // The slot before the first read of channel 1 never reads, so a channel
  // delayed by one cycle already selects the right half of every read.
  assign raw_sample         = raw_q[16 * {read_set, channel_d1} +: 12];
  assign chain[MAC_COLUMNS] = read_d2 ? raw_sample : 12'd0;

  for (genvar j = 0; j < MAC_COLUMNS; j++) begin : g_column
    mac_column u_column (
      .clk         (datapath_clk),
      .copy_clk    (copy_clk),
      .result_clk  (result_clk),
      .reload      (reload),
      .sample_in   (chain[j + 1]),
      .sample      (chain[j]),
      .coefficient (coefficient),
      .first       (first),
      .result      (results[j])
    );
  end

  // --------------------------------------------------------------------------
  // Result drain and writes
  // --------------------------------------------------------------------------

  logic                   draining;
  logic [COLUMN_BITS-1:0] column;
  logic [18:0]            finished;
  logic [15:0]            saturated;
  logic                   fits;
  logic                   write_en;
  logic [8:0]             write_address;
  logic                   write_channel;
  logic [15:0]            write_value;
  logic                   channel_end;

  assign finished  = results[column];
  assign fits      = (finished[18:15] == 4'b0000) | (finished[18:15] == 4'b1111);
  assign saturated = fits ? finished[15:0] : {finished[18], {15{!finished[18]}}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining <= 1'b0;
      column   <= '0;
    end else if (result_enable) begin
      draining <= 1'b1;
      column   <= '0;
    end else if (draining) begin
      column <= column + 1'b1;
      if (column == LAST_COLUMN || write_address == 9'd510) begin
        draining <= 1'b0;
      end
    end
  end

  // Address 511 is the idle value, so the first write of a channel wraps to 0
  assign channel_end = write_en & (write_address == 9'd511);
  assign shot_end    = channel_end & write_channel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en      <= 1'b0;
      write_address <= 9'd511;
      write_channel <= 1'b0;
      write_value   <= 16'd0;
      done          <= 1'b0;
    end else begin
      write_en    <= draining;
      write_value <= draining ? saturated : 16'd0;
      done        <= shot_end;
      if (draining) begin
        write_address <= write_address + 9'd1;
      end
      if (channel_end) begin
        write_channel <= !write_channel;
      end
    end
  end

  assign dcv_en   = write_en;
  assign dcv_set  = write_en & write_set;
  assign dcv_addr = write_address & {9{write_en}};
  assign dcv_din  = {write_value, write_value};
  assign dcv_bm   = {{16{write_en & write_channel}}, {16{write_en & !write_channel}}};

endmodule
