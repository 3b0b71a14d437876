# ----------------------------------------------------------------------------
# part125_bench.patch       Part of the testbench and kernel edge case
# ----------------------------------------------------------------------------

--- a/tb/wfp_ring_agent.sv
+++ b/tb/wfp_ring_agent.sv
@@ -9,7 +9,8 @@ module wfp_ring_agent (
   output logic [7:0] in_data,
   output logic       in_frame,
   output logic       rst_n,
-  output logic       core_rst_n
+  output logic       core_rst_n,
+  input  logic       block_rst_n
 );
 
   localparam int  DEPTH   = 8192;
@@ -26,6 +27,11 @@ module wfp_ring_agent (
   localparam logic [63:0] DATA_BYTES = 64'h0000_0000_FFFF_FFFF;
   localparam logic [63:0] NOT_DONE   = 64'h0080_0000_0000_0000;
 
+  // RANGE_SCALE of the block's own station
+  localparam logic [7:0]  STATION          = 8'h01;
+  localparam logic [15:0] ADDR_RANGE_SCALE = 16'h0009;
+  localparam int          WRITE_SETTLE     = 16;
+
   logic [31:0] script [DEPTH];
 
   // Frames by tag
@@ -36,6 +42,7 @@ module wfp_ring_agent (
   logic [3:0]  frame_mode   [FRAMES];
   logic [63:0] frame_out    [FRAMES];
   logic [3:0]  frame_judged [FRAMES];
+  logic        frame_at_reset [FRAMES];
 
   // Byte now on the input
   logic [31:0] drive_tag;
@@ -62,6 +69,11 @@ module wfp_ring_agent (
   int          bytes_checked;
   int          errors;
   logic        done;
+  int          part;
+  logic [16:0] scale_reset;
+  logic        scale_at_reset;
+  longint      scale_write_at;
+  int          scale_reads;
 
   initial begin
     in_data          = '0;
@@ -84,6 +96,11 @@ module wfp_ring_agent (
     bytes_checked    = 0;
     errors           = 0;
     done             = 1'b0;
+    part             = 0;
+    scale_reset      = '0;
+    scale_at_reset   = 1'b0;
+    scale_write_at   = -longint'(WRITE_SETTLE);
+    scale_reads      = 0;
     for (int i = 0; i < 16; i++) begin
       pipe_data[i]  = '0;
       pipe_frame[i] = 1'b0;
@@ -92,13 +109,14 @@ module wfp_ring_agent (
       pipe_cycle[i] = -1;
     end
     for (int i = 0; i < FRAMES; i++) begin
-      frame_in[i]     = '0;
-      frame_expect[i] = '0;
-      frame_alt[i]    = '0;
-      frame_mask[i]   = '0;
-      frame_mode[i]   = '0;
-      frame_out[i]    = '0;
-      frame_judged[i] = '0;
+      frame_in[i]       = '0;
+      frame_expect[i]   = '0;
+      frame_alt[i]      = '0;
+      frame_mask[i]     = '0;
+      frame_mode[i]     = '0;
+      frame_out[i]      = '0;
+      frame_judged[i]   = '0;
+      frame_at_reset[i] = 1'b0;
     end
     for (int i = 0; i < DEPTH; i++)
       script[i] = 32'hF000_0000;
@@ -112,6 +130,10 @@ module wfp_ring_agent (
     return frame_out[tag][55];
   endfunction
 
+  function automatic logic own_range_scale(input logic [63:0] frame);
+    return frame[63:56] == STATION && frame[47:32] == ADDR_RANGE_SCALE;
+  endfunction
+
   // --------------------------------------------------------------------------
   // Reset
   // --------------------------------------------------------------------------
@@ -133,6 +155,13 @@ module wfp_ring_agent (
       core_rst_n = value;
   endtask
 
+  // A read of RANGE_SCALE with no write of it since the block's last core
+  // reset must give the part's reset value. A write sent shortly before the
+  // reset may still land after it, so that reset leaves the value unknown.
+  always @(negedge block_rst_n)
+    if (cycle - scale_write_at >= longint'(WRITE_SETTLE))
+      scale_at_reset = 1'b1;
+
   logic pulse_request;
 
   initial begin
@@ -168,8 +197,9 @@ module wfp_ring_agent (
     int tag;
     tag = next_tag % FRAMES;
     next_tag++;
-    frame_in[tag]     = frame;
-    frame_judged[tag] = '0;
+    frame_in[tag]       = frame;
+    frame_judged[tag]   = '0;
+    frame_at_reset[tag] = 1'b0;
     repeat (idle) idle_cycle();
 
     // The referenced frame's command byte has left by now
@@ -182,6 +212,13 @@ module wfp_ring_agent (
       in_frame   = (b == 0);
       drive_tag  = 32'(tag);
       drive_byte = 3'(b);
+      if (b == 0 && own_range_scale(frame)) begin
+        frame_at_reset[tag] = !frame[48] && scale_at_reset;
+        if (frame[48]) begin
+          scale_at_reset = 1'b0;
+          scale_write_at = cycle;
+        end
+      end
       if (b == 0 && release_pending) begin
         assert_target(release_target, 1'b1);
         release_pending = 1'b0;
@@ -290,6 +327,14 @@ module wfp_ring_agent (
                frame_in[tag], out, want, mask,
                frame_mode[tag][MODE_EITHER] ? $sformatf(" or %h", frame_alt[tag]) : "");
     end
+    if (frame_at_reset[tag] && !out[55]) begin
+      scale_reads++;
+      if (out[31:0] != {15'd0, scale_reset}) begin
+        errors++;
+        $display("ERROR ring: RANGE_SCALE read as %0d with no write since the core reset, the %0d MHz part resets to %0d",
+                 out[31:0], part, scale_reset);
+      end
+    end
   endtask
 
   // Every byte must leave exactly LATENCY cycles after it entered. Bytes that
--- a/tb/wfp_tb.sv
+++ b/tb/wfp_tb.sv
@@ -70,6 +70,14 @@ module wfp_tb;
   // Run settings
   // --------------------------------------------------------------------------
 
+  // The part by its core clock in MHz, from the same define as the block's
+`ifdef WFP_PART
+  localparam int          PART        = `WFP_PART;
+`else
+  localparam int          PART        = 115;
+`endif
+  localparam logic [16:0] SCALE_RESET = (PART == 125) ? 17'd78589 : 17'd85423;
+
   string       test;
   string       cases_dir;
   string       case_dir;
@@ -91,7 +99,8 @@ module wfp_tb;
   localparam int CFG_LIMIT_US    = 8;
   localparam int CFG_DRAIN_US    = 9;
   localparam int CFG_FLAGS       = 10;
-  localparam int CFG_WORDS       = 11;
+  localparam int CFG_PART        = 11;   // absent for the 115 MHz part
+  localparam int CFG_WORDS       = 12;
 
   localparam logic [31:0] MAGIC       = 32'h5746_5031;
   localparam int          FLAG_FIGURE = 0;
@@ -220,13 +229,14 @@ module wfp_tb;
   );
 
   wfp_ring_agent u_ring (
-    .clk        (ring_clk),
-    .out_data   (ring_out_data),
-    .out_frame  (ring_out_frame),
-    .in_data    (ring_in_data),
-    .in_frame   (ring_in_frame),
-    .rst_n      (ring_rst_n),
-    .core_rst_n (core_rst_ring_n)
+    .clk         (ring_clk),
+    .out_data    (ring_out_data),
+    .out_frame   (ring_out_frame),
+    .in_data     (ring_in_data),
+    .in_frame    (ring_in_frame),
+    .rst_n       (ring_rst_n),
+    .core_rst_n  (core_rst_ring_n),
+    .block_rst_n (core_rst_n)
   );
 
   assign core_rst_n = core_rst_event_n & core_rst_ring_n;
@@ -359,6 +369,8 @@ module wfp_tb;
     real mean_cycles;
     $display("records %0d, ring frames %0d, ring bytes judged %0d, longest stall %0d cycles",
              u_records.records, u_ring.frames_out, u_ring.bytes_checked, u_records.longest_stall);
+    $display("part %0d MHz, %0d RANGE_SCALE reads judged against its reset value %0d",
+             PART, u_ring.scale_reads, SCALE_RESET);
     if (config_words[CFG_FLAGS][FLAG_FIGURE]) begin
       if (u_records.figure_records < 2) begin
         fail("too few records for the throughput figure");
@@ -446,6 +458,7 @@ module wfp_tb;
 
   initial begin : main
     longint drain_end_ps;
+    int     case_part;
 
     errors       = 0;
     clocks_ready = 1'b0;
@@ -476,6 +489,12 @@ module wfp_tb;
       fail($sformatf("no configuration in %s", case_dir));
       report();
     end
+    case_part = (config_words[CFG_PART] == 0) ? 115 : int'(config_words[CFG_PART]);
+    if (case_part != PART) begin
+      fail($sformatf("case %s expects the %0d MHz part, the bench and block are the %0d MHz part",
+                     test, case_part, PART));
+      report();
+    end
     // Lane and ring clocks within 200 ppm, at random phases that differ
     // from run to run
     random_state = 32'h9E37_79B9 ^ 32'(seed);
@@ -500,6 +519,8 @@ module wfp_tb;
     load_expected();
     u_records.seed_random(32'(seed) * 32'd2654435761 + 32'd1);
     u_ring.release_cycles = int'(config_words[CFG_RING_SKIP]);
+    u_ring.part           = PART;
+    u_ring.scale_reset    = SCALE_RESET;
     u_records.armed = 1'b0;
     reset_all();
     u_records.armed = 1'b1;
--- a/tests/gen_kernel_edge.py
+++ b/tests/gen_kernel_edge.py
@@ -89,7 +89,11 @@ def case_kernel_edge():
 def main():
     parser = argparse.ArgumentParser(description="Write the kernel edge case's files.")
     parser.add_argument("--out", default=os.path.join(cases.ROOT, "tests", "cases"))
+    parser.add_argument("--part", type=int, choices=sorted(cases.regs.PART_SCALES),
+                        default=cases.regs.PART_DEFAULT,
+                        help="core clock of the part in MHz, which sets the reset RANGE_SCALE")
     arguments = parser.parse_args()
+    cases.regs.select_part(arguments.part)
     case = case_kernel_edge()
     case.write(arguments.out)
     print(f"{case.name}: {len(case.results)} shots")
