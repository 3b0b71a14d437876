// ----------------------------------------------------------------------------
// record_out.sv             Four-entry record FIFO and north port
// ----------------------------------------------------------------------------

module record_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [63:0] word,
  output logic        full,
  output logic [63:0] rec_data,
  output logic        rec_valid,
  input  logic        rec_ready
);

  localparam int ENTRIES = 4;

  logic [63:0] entry [ENTRIES];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic [2:0]  count_next;
  logic        pop;

  assign pop = rec_valid && rec_ready;

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 3'd1;
    end else if (pop && !push) begin
      count_next = count - 3'd1;
    end
  end

  // The entries share one gate and are written by index, as one array on one
  // clock, since a synthesis that keeps the array as a memory cannot map
  // writes on several clocks to flip-flops
  logic entry_clk;

  clock_gate u_entry_gate (
    .clk     (clk),
    .en      (push),
    .scan_en (scan_en),
    .gclk    (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry[write_pointer] <= word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      rec_valid     <= 1'b0;
      full          <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count     <= count_next;
      rec_valid <= count_next != 3'd0;
      full      <= count_next == 3'(ENTRIES);
    end
  end

  assign rec_data = entry[read_pointer];

endmodule
