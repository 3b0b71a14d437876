// ----------------------------------------------------------------------------
// sram_512x16.sv            Single-port SRAM with registered read data
// ----------------------------------------------------------------------------

module sram_512x16 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [15:0] din,
  output logic [15:0] q
);

  logic [15:0] dout;
  logic        read_issued;
  logic        q_clk;

  // Memory held off during shift so that scan patterns never write it
  RM_IHPSG13_1P_512x16_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (en & ~scan_en),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0)
  );

  // Read data register
  always_ff @(posedge clk) begin
    read_issued <= en & ~we;
  end

  clock_gate u_q_gate (
    .clk     (clk),
    .en      (read_issued),
    .scan_en (scan_en),
    .gclk    (q_clk)
  );

  always_ff @(posedge q_clk) begin
    q <= dout;
  end

endmodule
