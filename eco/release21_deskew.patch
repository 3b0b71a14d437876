The lane deskew mend of release 2.6 on release 2.1's RTL, for the proofs against release 2.1

diff --git a/rtl/lane_deskew.sv b/rtl/lane_deskew.sv
index 6273fce..debfaf4 100644
--- a/rtl/lane_deskew.sv
+++ b/rtl/lane_deskew.sv
@@ -112,9 +112,15 @@ module lane_deskew (
           shot_drop = 1'b1;
           fault     = marker_inside | lane_in_reset | overflow_fault;
           pop       = marker_inside;
-        end else if (&(head_valid | ~needed)) begin
-          deliver = 1'b1;
-          pop     = needed;
+        end else begin
+          // Lanes that the shot no longer reads discard every word but a
+          // marker, as between shots, so that words sent beyond their shot
+          // cannot fill their FIFO
+          pop = other_at_head & ~needed;
+          if (&(head_valid | ~needed)) begin
+            deliver = 1'b1;
+            pop     = pop | needed;
+          end
         end
       end
 
@@ -233,9 +239,10 @@ module lane_deskew (
   end
 
   // A discarded transmit marker takes its four header words with it, because
-  // header words carry all 16 bits and bit 12 may be set in them. A shot
-  // dropped inside its header leaves the words from index on still due, and
-  // a flush of lane 3 discards every word that the count stands for.
+  // header words carry all 16 bits and bit 12 may be set in them. A marker
+  // inside a shot is a corrupted sample and takes none. A shot dropped inside
+  // its header leaves the words from index on still due, and a flush of lane 3
+  // discards every word that the count stands for.
   logic transmit_flush;
 
   assign transmit_flush = overflow[3] || lane_in_reset[3];
@@ -245,7 +252,7 @@ module lane_deskew (
       header_skip <= '0;
     end else if (transmit_flush) begin
       header_skip <= '0;
-    end else if (pop[3] && marker_at_head[3] && !align && !deliver) begin
+    end else if (pop[3] && marker_at_head[3] && !align && !deliver && !shot_drop) begin
       header_skip <= HEADER_WORDS;
     end else if (shot_drop && in_header) begin
       header_skip <= HEADER_WORDS + 3'd1 - index[2:0];
