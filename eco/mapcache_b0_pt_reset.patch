diff -ru a/rtl/mapcache.sv b/rtl/mapcache.sv
--- a/rtl/mapcache.sv	2026-12-22 06:31:02.687406430 +0000
+++ b/rtl/mapcache.sv	2026-12-22 06:31:02.693581479 +0000
@@ -92,6 +92,7 @@
   input  logic         s_axil_rready,
 
   // pass-through
+  input  logic         pt_rst_n,
   input  logic         pt_in_valid,
   input  logic [143:0] pt_in_data,
   output logic         pt_out_valid,
@@ -113,6 +114,7 @@
     .pclk       (pclk),
     .dclk       (dclk),
     .rst_n      (rst_n),
+    .pt_rst_n   (pt_rst_n),
     .scan_mode  (scan_mode),
     .clk_rst_n  (clk_rst_n),
     .pclk_rst_n (pclk_rst_n),
diff -ru a/rtl/mc_reset.sv b/rtl/mc_reset.sv
--- a/rtl/mc_reset.sv	2026-12-22 06:31:02.687763139 +0000
+++ b/rtl/mc_reset.sv	2026-12-22 06:31:02.846803891 +0000
@@ -8,6 +8,7 @@
   input  logic pclk,
   input  logic dclk,
   input  logic rst_n,
+  input  logic pt_rst_n,
   input  logic scan_mode,
   output logic clk_rst_n,
   output logic pclk_rst_n,
@@ -17,6 +18,7 @@
   mc_sync_reset u_clk_sync (
     .clk        (clk),
     .rst_n      (rst_n),
+    .test_rst_n (rst_n),
     .scan_mode  (scan_mode),
     .rst_n_sync (clk_rst_n)
   );
@@ -24,13 +26,18 @@
   mc_sync_reset u_pclk_sync (
     .clk        (pclk),
     .rst_n      (rst_n),
+    .test_rst_n (rst_n),
     .scan_mode  (scan_mode),
     .rst_n_sync (pclk_rst_n)
   );
 
+  // The pass-through has its own reset from the front end, so that a reset
+  // of the map cache never drops a beat. In scan mode rst_n resets every
+  // domain and pt_rst_n reaches no flop.
   mc_sync_reset u_dclk_sync (
     .clk        (dclk),
-    .rst_n      (rst_n),
+    .rst_n      (pt_rst_n),
+    .test_rst_n (rst_n),
     .scan_mode  (scan_mode),
     .rst_n_sync (dclk_rst_n)
   );
diff -ru a/rtl/mc_sync_reset.sv b/rtl/mc_sync_reset.sv
--- a/rtl/mc_sync_reset.sv	2026-12-22 06:31:02.687656168 +0000
+++ b/rtl/mc_sync_reset.sv	2026-12-22 06:31:02.846650193 +0000
@@ -6,15 +6,20 @@
 module mc_sync_reset (
   input  logic clk,
   input  logic rst_n,
+  input  logic test_rst_n,
   input  logic scan_mode,
   output logic rst_n_sync
 );
 
   logic first_stage;
   logic second_stage;
+  logic flop_rst_n;
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  // The tester drives reset directly in scan mode, these two flops included
+  assign flop_rst_n = scan_mode ? test_rst_n : rst_n;
+
+  always_ff @(posedge clk or negedge flop_rst_n) begin
+    if (!flop_rst_n) begin
       first_stage  <= 1'b0;
       second_stage <= 1'b0;
     end else begin
@@ -23,7 +28,6 @@
     end
   end
 
-  // The tester drives reset directly in scan mode
-  assign rst_n_sync = scan_mode ? rst_n : second_stage;
+  assign rst_n_sync = scan_mode ? test_rst_n : second_stage;
 
 endmodule
