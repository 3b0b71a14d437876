# ----------------------------------------------------------------------------
# rtl.patch                 Refused shots counted once, RTL change
# ----------------------------------------------------------------------------

--- a/rtl/shot_sequencer.sv
+++ b/rtl/shot_sequencer.sv
@@ -9,6 +9,7 @@
   input  logic        rx_nobuf,
   input  logic        rx_done,
   input  logic        rx_abort,
+  input  logic        rx_refused_abort,
   input  logic        deskew_drop,
   input  logic [15:0] hdr_shot,
   input  logic [15:0] hdr_angle,
@@ -95,7 +96,7 @@
   logic [7:0] drops_next;
   logic [16:0] total_sum;
 
-  assign drop_events = 2'(rx_nobuf) + 2'(deskew_drop);
+  assign drop_events = 2'(rx_nobuf) + 2'(deskew_drop && !rx_refused_abort);
   assign drops_sum   = 9'(drops_since) + 9'(drop_events);
   assign drops_next  = drops_sum[8] ? DROPS_MAX : drops_sum[7:0];
   assign total_sum   = 17'(drop_total) + 17'(drop_events);
--- a/rtl/shot_writer.sv
+++ b/rtl/shot_writer.sv
@@ -17,6 +17,7 @@
   output logic        rx_nobuf,
   output logic        rx_done,
   output logic        rx_abort,
+  output logic        rx_refused_abort,
   output logic [15:0] hdr_shot,
   output logic [15:0] hdr_angle,
   output logic [15:0] hdr_range,
@@ -50,6 +51,10 @@
   assign write_irtx = write && (al_index <= IRTX_LAST);
   assign address    = al_index - 10'd1;
 
+  // A refused shot was counted at its refusal, so an alignment drop later in
+  // the same shot is marked for the drop counters to skip
+  assign rx_refused_abort = al_abort && !active;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       active       <= 1'b0;
--- a/rtl/wfp.sv
+++ b/rtl/wfp.sv
@@ -217,6 +217,7 @@
   logic        rx_nobuf;
   logic        rx_done;
   logic        rx_abort;
+  logic        rx_refused_abort;
   logic [15:0] hdr_shot;
   logic [15:0] hdr_angle;
   logic [15:0] hdr_range;
@@ -247,6 +248,7 @@
     .rx_nobuf     (rx_nobuf),
     .rx_done      (rx_done),
     .rx_abort     (rx_abort),
+    .rx_refused_abort (rx_refused_abort),
     .hdr_shot     (hdr_shot),
     .hdr_angle    (hdr_angle),
     .hdr_range    (hdr_range),
@@ -393,6 +395,7 @@
     .rx_nobuf       (rx_nobuf),
     .rx_done        (rx_done),
     .rx_abort       (rx_abort),
+    .rx_refused_abort (rx_refused_abort),
     .deskew_drop    (deskew_drop),
     .hdr_shot       (hdr_shot),
     .hdr_angle      (hdr_angle),
