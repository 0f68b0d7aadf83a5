--- a/rtl/mapcache.sv
+++ b/rtl/mapcache.sv
@@ -160,6 +160,7 @@
   logic         event_read_error;
   logic         event_write_error;
   logic         event_way_wait;
+  logic         event_quota_evict;
   logic         count_hit;
   logic         count_miss;
   logic         count_evict;
@@ -211,6 +212,7 @@
     .event_read_error  (event_read_error),
     .event_write_error (event_write_error),
     .event_way_wait    (event_way_wait),
+    .event_quota_evict (event_quota_evict),
     .count_hit         (count_hit),
     .count_miss        (count_miss),
     .count_evict       (count_evict),
@@ -773,7 +775,8 @@
     .quota_evict    (victim_quota_evict),
     .evict          (count_evict),
     .occupancy      (occupancy),
-    .at_quota_flags (at_quota)
+    .at_quota_flags      (at_quota),
+    .quota_evict_install (event_quota_evict)
   );
 
   // ==========================================================================
--- a/rtl/mc_regs.sv
+++ b/rtl/mc_regs.sv
@@ -60,6 +60,7 @@
   input  logic         event_read_error,
   input  logic         event_write_error,
   input  logic         event_way_wait,
+  input  logic         event_quota_evict,
   input  logic         count_hit,
   input  logic         count_miss,
   input  logic         count_evict,
@@ -282,16 +283,16 @@
   logic [2:0] event_set;
   logic [2:0] event_clear;
 
-  // Bit 3 is reserved for the A1 event and reads 0. It is driven from a tie
-  // cell, because synthesis drops the name of a kept wire that is a constant.
-  (* keep *) wire event_reserved;
-
-  /* verilator lint_off PINCONNECTEMPTY */
-  sky130_fd_sc_hd__conb_1 u_event_reserved_tie (
-    .HI (),
-    .LO (event_reserved)
-  );
-  /* verilator lint_on PINCONNECTEMPTY */
+  // Bit 3, QUOTA_EVICT, is a write-1-to-clear sticky bit. A set in the cycle
+  // of the clear wins.
+  (* keep *) logic event_reserved;
+
+  always_ff @(posedge clk or negedge clk_rst_n) begin
+    if (!clk_rst_n)
+      event_reserved <= 1'b0;
+    else
+      event_reserved <= event_quota_evict | (event_reserved & ~(event_clear_pulse & write_data[3]));
+  end
 
   assign event_set   = {event_way_wait, event_write_error, event_read_error};
   assign event_clear = {3{event_clear_pulse}} & write_data[2:0];
--- a/rtl/mc_victim.sv
+++ b/rtl/mc_victim.sv
@@ -28,7 +28,8 @@
   output logic         quota_evict,
   output logic         evict,
   output logic [175:0] occupancy,
-  output logic [15:0]  at_quota_flags
+  output logic [15:0]  at_quota_flags,
+  output logic         quota_evict_install
 );
 
   // --------------------------------------------------------------------------
@@ -42,10 +43,7 @@
   (* keep *) logic [15:0] at_quota;
   (* keep *) logic [3:0]  victim_owner;
   (* keep *) logic        evict_strobe;
-  // read only by the respin's event flop
-  /* verilator lint_off UNUSEDSIGNAL */
   (* keep *) logic        install_quota_evict;
-  /* verilator lint_on UNUSEDSIGNAL */
 
   logic [10:0] count    [16];
   logic [15:0] over_q;
@@ -101,8 +99,18 @@
   logic [7:0] oldest_own;
   logic [7:0] oldest_valid;
 
-  assign candidate_invalid = eligible_way & ~way_valid;
-  assign candidate_valid   = eligible_way & way_valid;
+  // A miss from functions 1 to 15 never evicts a valid line of function 0
+  logic [7:0] protected_way;
+  logic [7:0] eligible_masked;
+
+  always_comb
+    for (int w = 0; w < 8; w++)
+      protected_way[w] = request_function != 4'd0 && way_valid[w] && way_owner[4*w +: 4] == 4'd0;
+
+  assign eligible_masked = eligible_way & ~protected_way;
+
+  assign candidate_invalid = eligible_masked & ~way_valid;
+  assign candidate_valid   = eligible_masked & way_valid;
   assign candidate_over    = candidate_valid & over_way;
   assign candidate_own     = candidate_valid & own_way;
 
@@ -142,6 +150,8 @@
   assign evict_strobe = c_install & victim_valid;
   assign evict        = evict_strobe;
 
+  assign quota_evict_install = evict_strobe & install_quota_evict;
+
   // --------------------------------------------------------------------------
   // Quota state at victim choice
   // --------------------------------------------------------------------------
@@ -257,7 +267,7 @@
   assert property (@(posedge clk) disable iff (!rst_n) occupancy_sum <= 15'd1024);
 
   // a chosen way is one-hot and eligible
-  assert property (@(posedge clk) disable iff (!rst_n) c_allocate |-> (chosen_way & (chosen_way - 8'd1)) == 8'd0 && (chosen_way & ~eligible_way) == 8'd0);
+  assert property (@(posedge clk) disable iff (!rst_n) c_allocate |-> (chosen_way & (chosen_way - 8'd1)) == 8'd0 && (chosen_way & ~eligible_masked) == 8'd0);
 
   // only one kind of counter step per cycle
   assert property (@(posedge clk) disable iff (!rst_n) 2'(c_allocate) + 2'(c_restore) + 2'(c_release) <= 2'd1);
