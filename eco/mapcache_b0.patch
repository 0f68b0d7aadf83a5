diff -ru a/rtl/mapcache.sv b/rtl/mapcache.sv
--- a/rtl/mapcache.sv	2026-12-21 11:24:56.595985057 +0000
+++ b/rtl/mapcache.sv	2026-12-21 11:25:03.817673381 +0000
@@ -468,6 +468,8 @@
   logic [3:0]   ent_p1_enable;
   logic [8:0]   ent_p1_addr;
   logic [127:0] ent_p1_rdata;
+  logic [3:0]   ent_p0_clock_enable;
+  logic [3:0]   ent_p1_clock_enable;
 
   mc_sram_256x32 u_tag0 (
     .clk       (clk),
@@ -531,7 +533,10 @@
 
   // entry bank b holds way[2] = b[1] and LPN[0] = b[0]
   mc_sram_512x32 u_ent0 (
-    .clk       (clk),
+    .clk             (clk),
+    .scan_en         (scan_en),
+    .p0_clock_enable (ent_p0_clock_enable[0]),
+    .p1_clock_enable (ent_p1_clock_enable[0]),
     .p0_enable (ent_p0_enable[0]),
     .p0_write  (ent_p0_enable[0]),
     .p0_addr   (ent_p0_addr),
@@ -543,7 +548,10 @@
   );
 
   mc_sram_512x32 u_ent1 (
-    .clk       (clk),
+    .clk             (clk),
+    .scan_en         (scan_en),
+    .p0_clock_enable (ent_p0_clock_enable[1]),
+    .p1_clock_enable (ent_p1_clock_enable[1]),
     .p0_enable (ent_p0_enable[1]),
     .p0_write  (ent_p0_enable[1]),
     .p0_addr   (ent_p0_addr),
@@ -555,7 +563,10 @@
   );
 
   mc_sram_512x32 u_ent2 (
-    .clk       (clk),
+    .clk             (clk),
+    .scan_en         (scan_en),
+    .p0_clock_enable (ent_p0_clock_enable[2]),
+    .p1_clock_enable (ent_p1_clock_enable[2]),
     .p0_enable (ent_p0_enable[2]),
     .p0_write  (ent_p0_enable[2]),
     .p0_addr   (ent_p0_addr),
@@ -567,7 +578,10 @@
   );
 
   mc_sram_512x32 u_ent3 (
-    .clk       (clk),
+    .clk             (clk),
+    .scan_en         (scan_en),
+    .p0_clock_enable (ent_p0_clock_enable[3]),
+    .p1_clock_enable (ent_p1_clock_enable[3]),
     .p0_enable (ent_p0_enable[3]),
     .p0_write  (ent_p0_enable[3]),
     .p0_addr   (ent_p0_addr),
@@ -680,6 +694,8 @@
     .ent_p1_enable       (ent_p1_enable),
     .ent_p1_addr         (ent_p1_addr),
     .ent_p1_rdata        (ent_p1_rdata),
+    .ent_p0_clock_enable (ent_p0_clock_enable),
+    .ent_p1_clock_enable (ent_p1_clock_enable),
     .mshr_r_function     (mshr_r_function),
     .mshr_r_line         (mshr_r_line),
     .mshr_r_match        (mshr_r_match),
diff -ru a/rtl/mc_lookup.sv b/rtl/mc_lookup.sv
--- a/rtl/mc_lookup.sv	2026-12-21 11:24:56.596347858 +0000
+++ b/rtl/mc_lookup.sv	2026-12-21 11:25:03.818003750 +0000
@@ -59,6 +59,8 @@
   output logic [3:0]              ent_p1_enable,
   output logic [8:0]              ent_p1_addr,
   input  logic [127:0]            ent_p1_rdata,
+  output logic [3:0]              ent_p0_clock_enable,
+  output logic [3:0]              ent_p1_clock_enable,
 
   // miss tracking
   output logic [3:0]              mshr_r_function,
@@ -974,6 +976,40 @@
   assign ent_p0_wdata_odd  = o_write_data_odd;
 
   // ==========================================================================
+  // Clock enables of the entry banks' ports (Map Cache Specification,
+  // section 16.4)
+  // ==========================================================================
+
+  // Each port's gate opens for every cycle that selects the port, from an
+  // early superset of the select that the gate's latch takes while the
+  // clock is low: for a write, the select itself, which stage O's registers
+  // give; for a read, stage C's registered kind and LPN parity, ahead of the
+  // tag compare that picks the way. It also opens for the edge after each
+  // selected cycle, so that the macro registers the deselect before its
+  // clock stops, and throughout reset and the first edge after it, so that
+  // every macro holds a registered deselect from the start.
+  logic [3:0] c_read_early;
+  logic [3:0] ent_p0_selected;
+  logic [3:0] ent_p1_selected;
+
+  always_comb
+    for (int b = 0; b < 4; b++)
+      c_read_early[b] = c_install || c_flush || c_evict || (c_request && c_lpn[0] == b[0]);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      ent_p0_selected <= 4'hF;
+      ent_p1_selected <= 4'hF;
+    end else begin
+      ent_p0_selected <= ent_p0_enable;
+      ent_p1_selected <= ent_p1_enable;
+    end
+  end
+
+  assign ent_p0_clock_enable = ent_p0_enable | ent_p0_selected;
+  assign ent_p1_clock_enable = c_read_early | ent_p1_selected;
+
+  // ==========================================================================
   // Write history behind stage O
   // ==========================================================================
 
diff -ru a/rtl/mc_sram_512x32.sv b/rtl/mc_sram_512x32.sv
--- a/rtl/mc_sram_512x32.sv	2026-12-21 11:24:56.597269326 +0000
+++ b/rtl/mc_sram_512x32.sv	2026-12-21 11:25:03.817144328 +0000
@@ -1,10 +1,14 @@
 // ============================================================================
 // mc_sram_512x32.sv
-// Wrapper of the 512x32 dual-port SRAM macro
+// Wrapper of the 512x32 dual-port SRAM macro, each port clocked through its
+// own clock gate (Map Cache Specification, section 16.4)
 // ============================================================================
 
 module mc_sram_512x32 (
   input  logic        clk,
+  input  logic        scan_en,
+  input  logic        p0_clock_enable,
+  input  logic        p1_clock_enable,
   input  logic        p0_enable,
   input  logic        p0_write,
   input  logic [8:0]  p0_addr,
@@ -15,15 +19,32 @@
   output logic [31:0] p1_rdata
 );
 
+  logic clk0;
+  logic clk1;
+
+  mc_clock_gate u_clk0_gate (
+    .clk       (clk),
+    .enable    (p0_clock_enable),
+    .scan_en   (scan_en),
+    .gated_clk (clk0)
+  );
+
+  mc_clock_gate u_clk1_gate (
+    .clk       (clk),
+    .enable    (p1_clock_enable),
+    .scan_en   (scan_en),
+    .gated_clk (clk1)
+  );
+
   sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
-    .clk0   (clk),
+    .clk0   (clk0),
     .csb0   (~p0_enable),
     .web0   (~p0_write),
     .wmask0 (4'hF),
     .addr0  (p0_addr),
     .din0   (p0_wdata),
     .dout0  (p0_rdata),
-    .clk1   (clk),
+    .clk1   (clk1),
     .csb1   (~p1_enable),
     .addr1  (p1_addr),
     .dout1  (p1_rdata)
