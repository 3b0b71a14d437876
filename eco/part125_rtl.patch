# ----------------------------------------------------------------------------
# part125_rtl.patch         Reset RANGE_SCALE of the 125 MHz part, RTL
# ----------------------------------------------------------------------------

--- a/rtl/reg_bank.sv
+++ b/rtl/reg_bank.sv
@@ -2,7 +2,9 @@
 // reg_bank.sv               Configuration and status registers, core side
 // ----------------------------------------------------------------------------
 
-module reg_bank (
+module reg_bank #(
+  parameter int PART = 115
+) (
   input  logic         clk,
   input  logic         rst_n,
   input  logic         scan_en,
@@ -58,7 +60,7 @@ module reg_bank (
   localparam logic [8:0]   LENGTH_RESET      = 9'd100;
   localparam logic [3:0]   GUARD_RESET       = 4'd4;
   localparam logic [15:0]  MIN_ECHO_RESET    = 16'd50;
-  localparam logic [16:0]  RANGE_SCALE_RESET = 17'd85423;
+  localparam logic [16:0]  RANGE_SCALE_RESET = (PART == 125) ? 17'd78589 : 17'd85423;
 
   // --------------------------------------------------------------------------
   // Crossing from the ring
--- a/rtl/wfp.sv
+++ b/rtl/wfp.sv
@@ -4,7 +4,14 @@
 
 module wfp #(
   parameter logic [7:0] STATION     = 8'h01,
-  parameter int         MAC_COLUMNS = 8
+  parameter int         MAC_COLUMNS = 8,
+  // The part by its core clock in MHz. The 125 MHz part, selected by the
+  // define WFP_PART, resets RANGE_SCALE to the 2.0 GS/s digitizer's value.
+`ifdef WFP_PART
+  parameter int         PART        = `WFP_PART
+`else
+  parameter int         PART        = 115
+`endif
 ) (
   // Lanes, south edge
   input  logic        lane_clk0,
@@ -331,7 +338,7 @@ module wfp #(
   logic [15:0]  drop_total;
   logic         srf_clearing;
 
-  reg_bank u_reg_bank (
+  reg_bank #(.PART(PART)) u_reg_bank (
     .clk             (clk_core),
     .rst_n           (rst_core_n),
     .scan_en         (scan_en),
