// ----------------------------------------------------------------------------
// wfp_record_monitor.sv     Record port sink, matcher and protocol checks
// ----------------------------------------------------------------------------

module wfp_record_monitor (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic [63:0] rec_data,
  input  logic        rec_valid,
  output logic        rec_ready
);

  localparam int  DEPTH = 4096;
  localparam real DRIVE = 1.0;

  // Entry kinds of the expected list
  localparam logic [3:0] KIND_MUST     = 4'h1;
  localparam logic [3:0] KIND_OPTIONAL = 4'h2;
  localparam logic [3:0] KIND_DROPPED  = 4'h3;
  localparam logic [3:0] KIND_LOST     = 4'h4;
  localparam logic [3:0] KIND_END      = 4'hF;

  // Ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;

  logic [31:0] expect_words [5*DEPTH];
  int          entries;
  int          next_entry;
  int          missing;
  int          records;
  int          errors;
  longint      cycle;
  int          figure_records;
  longint      first_cycle;
  longint      last_cycle;
  int          ready_mode;
  int          ready_percent;
  logic        armed;
  logic        verbose;
  logic [31:0] random_state;
  longint      stall_cycles;
  longint      longest_stall;

  initial begin
    rec_ready     = 1'b1;
    entries       = 0;
    next_entry    = 0;
    missing       = 0;
    records       = 0;
    errors        = 0;
    cycle         = 0;
    figure_records = 0;
    first_cycle    = -1;
    last_cycle    = -1;
    ready_mode    = READY_ALWAYS;
    ready_percent = 100;
    armed         = 1'b0;
    verbose       = $test$plusargs("verbose");
    random_state  = 32'h1234_5678;
    stall_cycles  = 0;
    longest_stall = 0;
    for (int i = 0; i < 5*DEPTH; i++)
      expect_words[i] = 32'hF000_0000;
  end

  function automatic logic [3:0] kind(input int entry);
    return expect_words[5*entry][31:28];
  endfunction

  function automatic logic [15:0] shot(input int entry);
    return expect_words[5*entry][15:0];
  endfunction

  task automatic load(input string path);
    $readmemh(path, expect_words);
    entries    = 0;
    next_entry = 0;
    missing    = 0;
    while (entries < DEPTH && kind(entries) != KIND_END)
      entries++;
  endtask

  task automatic seed_random(input logic [31:0] value);
    random_state = (value == 0) ? 32'h1234_5678 : value;
  endtask

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic set_ready(input int mode, input int percent);
    ready_mode    = mode;
    ready_percent = percent;
  endtask

  // --------------------------------------------------------------------------
  // Ready patterns
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    #(DRIVE);
    case (ready_mode)
      READY_ALWAYS: rec_ready = 1'b1;
      READY_RANDOM: rec_ready = (int'(next_random() % 100) < ready_percent);
      default:      rec_ready = 1'b0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Matching
  // --------------------------------------------------------------------------

  // Records come in shot order. Every shot skipped since the last record must
  // be one that may be dropped, and the record's drop field counts them. A
  // shot lost to a core reset clears the count, because the reset clears the
  // block's own counter.
  task automatic accept(input logic [63:0] word);
    int          found;
    logic [63:0] want;
    logic [63:0] mask;
    int          dropped;

    records++;
    if (verbose)
      $display("%0t record %h", $realtime, word);
    found = -1;
    for (int i = next_entry; i < entries; i++)
      if (shot(i) == word[63:48]) begin
        found = i;
        break;
      end
    if (found < 0) begin
      errors++;
      $display("ERROR record: shot %0d not expected here (record %h)", word[63:48], word);
      return;
    end

    for (int i = next_entry; i < found; i++) begin
      case (kind(i))
        KIND_MUST: begin
          errors++;
          $display("ERROR record: shot %0d missing before shot %0d", shot(i), word[63:48]);
          missing++;
        end
        KIND_LOST: missing = 0;
        default:   missing++;
      endcase
    end

    want = {expect_words[5*found+1], expect_words[5*found+2]};
    mask = {expect_words[5*found+3], expect_words[5*found+4]};
    if (kind(found) == KIND_DROPPED) begin
      errors++;
      $display("ERROR record: shot %0d must be dropped, record %h", word[63:48], word);
    end
    dropped = (missing > 255) ? 255 : missing;
    if (kind(found) != KIND_LOST && word[15:8] != 8'(dropped)) begin
      errors++;
      $display("ERROR record: shot %0d drop field %0d, expected %0d", word[63:48], word[15:8], dropped);
    end
    if (((word ^ want) & mask & ~64'h0000_0000_0000_FF00) != 64'd0 || $isunknown(word)) begin
      errors++;
      $display("ERROR record: shot %0d got %h expected %h mask %h", word[63:48], word, want, mask);
      $display("       depth %0d/%0d offset %0d/%0d flags %b/%b", word[47:32], want[47:32],
               $signed(word[31:16]), $signed(want[31:16]), word[7:0], want[7:0]);
    end
    // Cycles between records count only over the entries marked for it
    if (expect_words[5*found][27]) begin
      if (figure_records == 0)
        first_cycle = cycle;
      last_cycle = cycle;
      figure_records++;
    end
    missing    = 0;
    next_entry = found + 1;
  endtask

  task automatic finish_check();
    for (int i = next_entry; i < entries; i++)
      if (kind(i) == KIND_MUST) begin
        errors++;
        $display("ERROR record: shot %0d never arrived", shot(i));
      end
  endtask

  function automatic int musts_left();
    int count;
    count = 0;
    for (int i = next_entry; i < entries; i++)
      if (kind(i) == KIND_MUST)
        count++;
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Port sampling and protocol
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    cycle++;
    if (!armed || !core_rst_n) begin
      stall_cycles = 0;
    end else if (rec_valid && rec_ready) begin
      accept(rec_data);
      stall_cycles = 0;
    end else if (rec_valid) begin
      stall_cycles++;
      if (stall_cycles > longest_stall)
        longest_stall = stall_cycles;
    end
  end

  // Protocol rules, judged once the first reset has acted
  property p_quiet_in_reset;
    @(posedge clk) disable iff (!armed)
      !core_rst_n |-> !rec_valid;
  endproperty

  property p_held_while_stalled;
    @(posedge clk) disable iff (!armed || !core_rst_n)
      rec_valid && !rec_ready |=> rec_valid && $stable(rec_data);
  endproperty

  a_quiet_in_reset: assert property (p_quiet_in_reset)
    else begin
      errors++;
      $display("ERROR record: rec_valid high during core reset");
    end

  a_held_while_stalled: assert property (p_held_while_stalled)
    else begin
      errors++;
      $display("ERROR record: rec_data changed or rec_valid fell while not ready");
    end

endmodule
