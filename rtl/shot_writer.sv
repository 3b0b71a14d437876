// ----------------------------------------------------------------------------
// shot_writer.sv            Aligned words into the input buffer set
// ----------------------------------------------------------------------------

module shot_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        al_valid,
  input  logic        al_first,
  input  logic        al_last,
  input  logic        al_abort,
  input  logic [9:0]  al_index,
  input  logic [63:0] al_data,
  input  logic        rx_set_ready,
  input  logic        rx_set,
  output logic        rx_claim,
  output logic        rx_nobuf,
  output logic        rx_done,
  output logic        rx_abort,
  output logic        rx_refused_abort,
  output logic [15:0] hdr_shot,
  output logic [15:0] hdr_angle,
  output logic [15:0] hdr_range,
  output logic [15:0] hdr_flags,
  output logic        raw_en,
  output logic        raw_set,
  output logic [8:0]  raw_addr,
  output logic [15:0] raw_din_g0,
  output logic [15:0] raw_din_g1,
  output logic        irtx_en,
  output logic        irtx_set,
  output logic [7:0]  irtx_addr,
  output logic [31:0] irtx_din
);

  localparam logic [9:0] IRTX_LAST = 10'd256;

  logic active;
  logic set;
  logic last_written;

  // --------------------------------------------------------------------------
  // Buffer claim
  // --------------------------------------------------------------------------

  logic write;
  logic write_irtx;
  logic [9:0] address;

  assign write      = active && al_valid && !al_first;
  assign write_irtx = write && (al_index <= IRTX_LAST);
  assign address    = al_index - 10'd1;

  // A refused shot was counted at its refusal, so an alignment drop later in
  // the same shot is marked for the drop counters to skip
  assign rx_refused_abort = al_abort && !active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active       <= 1'b0;
      set          <= 1'b0;
      rx_claim     <= 1'b0;
      rx_nobuf     <= 1'b0;
      rx_abort     <= 1'b0;
      last_written <= 1'b0;
      rx_done      <= 1'b0;
    end else begin
      rx_claim     <= al_first && rx_set_ready;
      rx_nobuf     <= al_first && !rx_set_ready;
      rx_abort     <= al_abort && active;
      last_written <= write && al_last;
      rx_done      <= last_written;

      if (al_first) begin
        active <= rx_set_ready;
        set    <= rx_set;
      end else if (al_abort || (write && al_last)) begin
        active <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Transmit header
  // --------------------------------------------------------------------------

  // One gate per header word. Only bit 0 of the flags word is read, so it
  // is one flip-flop after synthesis and keeps the free clock.
  logic shot_clk;
  logic angle_clk;
  logic range_clk;

  clock_gate u_shot_gate (
    .clk     (clk),
    .en      (write && al_index == 10'd1),
    .scan_en (scan_en),
    .gclk    (shot_clk)
  );

  clock_gate u_angle_gate (
    .clk     (clk),
    .en      (write && al_index == 10'd2),
    .scan_en (scan_en),
    .gclk    (angle_clk)
  );

  clock_gate u_range_gate (
    .clk     (clk),
    .en      (write && al_index == 10'd3),
    .scan_en (scan_en),
    .gclk    (range_clk)
  );

  always_ff @(posedge shot_clk) begin
    hdr_shot <= al_data[63:48];
  end

  always_ff @(posedge angle_clk) begin
    hdr_angle <= al_data[63:48];
  end

  always_ff @(posedge range_clk) begin
    hdr_range <= al_data[63:48];
  end

  always_ff @(posedge clk) begin
    if (write && al_index == 10'd4) begin
      hdr_flags <= al_data[63:48];
    end
  end

  // --------------------------------------------------------------------------
  // Memory writes
  // --------------------------------------------------------------------------

  // Every bundle output is zero while its enable is low
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_en     <= 1'b0;
      raw_set    <= 1'b0;
      raw_addr   <= '0;
      raw_din_g0 <= '0;
      raw_din_g1 <= '0;
      irtx_en    <= 1'b0;
      irtx_set   <= 1'b0;
      irtx_addr  <= '0;
      irtx_din   <= '0;
    end else begin
      raw_en     <= write;
      raw_set    <= write && set;
      raw_addr   <= write ? address[8:0] : 9'd0;
      raw_din_g0 <= write ? {4'd0, al_data[11:0]} : 16'd0;
      raw_din_g1 <= write ? {4'd0, al_data[27:16]} : 16'd0;
      irtx_en    <= write_irtx;
      irtx_set   <= write_irtx && set;
      irtx_addr  <= write_irtx ? address[7:0] : 8'd0;
      irtx_din   <= write_irtx ? {al_data[63:48], 4'd0, al_data[43:32]} : 32'd0;
    end
  end

endmodule
