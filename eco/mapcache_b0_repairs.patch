diff -ru a/rtl/mapcache.sv b/rtl/mapcache.sv
--- a/rtl/mapcache.sv	2026-12-22 00:59:10.400904335 +0000
+++ b/rtl/mapcache.sv	2026-12-22 00:59:42.481477134 +0000
@@ -610,6 +610,8 @@
   logic [3:0]   mshr_c_slot_valid;
   logic [63:0]  mshr_c_fill_data;
   logic         mshr_c_waiting;
+  logic [2:0]   mshr_c_entry_way;
+  logic         mshr_c_entry_way_valid;
   logic         mshr_allocate;
   logic [3:0]   mshr_alloc_function;
   logic [30:0]  mshr_alloc_line;
@@ -710,6 +712,8 @@
     .mshr_c_slot_valid   (mshr_c_slot_valid),
     .mshr_c_fill_data    (mshr_c_fill_data),
     .mshr_c_waiting      (mshr_c_waiting),
+    .mshr_c_entry_way    (mshr_c_entry_way),
+    .mshr_c_entry_way_valid (mshr_c_entry_way_valid),
     .mshr_allocate       (mshr_allocate),
     .mshr_alloc_function (mshr_alloc_function),
     .mshr_alloc_line     (mshr_alloc_line),
@@ -835,6 +839,8 @@
     .c_slot_valid      (mshr_c_slot_valid),
     .c_fill_data       (mshr_c_fill_data),
     .c_waiting         (mshr_c_waiting),
+    .c_entry_way       (mshr_c_entry_way),
+    .c_entry_way_valid (mshr_c_entry_way_valid),
     .c_allocate        (mshr_allocate),
     .c_alloc_function  (mshr_alloc_function),
     .c_alloc_line      (mshr_alloc_line),
diff -ru a/rtl/mc_fill.sv b/rtl/mc_fill.sv
--- a/rtl/mc_fill.sv	2026-12-22 00:59:10.400567213 +0000
+++ b/rtl/mc_fill.sv	2026-12-22 00:59:59.750476279 +0000
@@ -125,10 +125,16 @@
   // Flush walker
   // ==========================================================================
 
+  // Every write of a line dirty at the start, by the walk or by an install
+  // that evicted it first, is in the writeback buffer when the last step
+  // has passed stage C. Busy waits for those entries alone, so that
+  // writebacks started later under traffic do not hold it.
   logic       flush_walking;
   logic [9:0] flush_position;
   logic [3:0] flush_in_pipe;
-  logic       wb_empty;
+  logic       flush_draining;
+  logic [3:0] flush_writes;
+  logic [3:0] wb_open;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -136,6 +142,8 @@
       flush_walking  <= 1'b0;
       flush_position <= 10'd0;
       flush_in_pipe  <= 4'd0;
+      flush_draining <= 1'b0;
+      flush_writes   <= 4'd0;
     end else begin
       flush_in_pipe <= {flush_in_pipe[2:0], step_grant && step_flush};
       if (flush_start && !flush_busy && init_done) begin
@@ -146,8 +154,17 @@
         flush_position <= flush_position + 10'd1;
         if (flush_position == 10'd1023)
           flush_walking <= 1'b0;
-      end else if (!flush_walking && flush_in_pipe == 4'd0 && wb_empty)
-        flush_busy <= 1'b0;
+      end else if (flush_busy && !flush_walking && flush_in_pipe == 4'd0) begin
+        if (!flush_draining) begin
+          flush_draining <= 1'b1;
+          flush_writes   <= wb_open;
+        end else if ((flush_writes & wb_open) == 4'd0) begin
+          flush_busy     <= 1'b0;
+          flush_draining <= 1'b0;
+          flush_writes   <= 4'd0;
+        end else
+          flush_writes <= flush_writes & wb_open;
+      end
     end
   end
 
@@ -305,7 +322,6 @@
       end
   end
 
-  assign wb_empty = wb_valid == 4'd0;
 
   always_comb begin
     inval_writing = 1'b0;
@@ -331,6 +347,8 @@
                          && wb_entry_line[e] == wb_line;
   end
 
+  assign wb_open = wb_valid & ~wb_completing;
+
   for (genvar e = 0; e < 4; e++) begin : g_wb
     logic        allocate;
     logic        data_load;
diff -ru a/rtl/mc_issue.sv b/rtl/mc_issue.sv
--- a/rtl/mc_issue.sv	2026-12-22 00:59:10.400589084 +0000
+++ b/rtl/mc_issue.sv	2026-12-22 00:59:51.743562176 +0000
@@ -131,8 +131,14 @@
   logic       install_busy;
   logic       reserve;
   logic       wb_available;
+  logic       step_waits;
+  logic       install_wb_available;
 
-  assign wb_available = wb_free_count > reserved;
+  // A write step that found no free writeback entry takes the next one
+  // freed. Installs then need a second free entry, or under a steady
+  // supply of misses they would take every entry and the walk none.
+  assign wb_available         = wb_free_count > reserved;
+  assign install_wb_available = wb_free_count > reserved + 3'(step_waits);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -183,7 +189,7 @@
     retry_choice   = 1'b0;
     step_choice    = 1'b0;
     if (!init_busy && !blocked[0]) begin
-      if (install_request && !install_busy && !staging_busy && (install_error || wb_available))
+      if (install_request && !install_busy && !staging_busy && (install_error || install_wb_available))
         install_choice = 1'b1;
       else if (replay_armed && !replay_busy && order_count != 4'd0)
         replay_choice = 1'b1;
@@ -201,6 +207,13 @@
   assign retry_grant      = retry_choice;
   assign step_grant       = step_choice;
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      step_waits <= 1'b0;
+    else
+      step_waits <= step_request && step_writes && !step_choice && (step_waits || !wb_available);
+  end
+
   // round-robin over the ports
   logic [1:0] last_port;
   logic [3:0] port_choice;
diff -ru a/rtl/mc_lookup.sv b/rtl/mc_lookup.sv
--- a/rtl/mc_lookup.sv	2026-12-22 00:59:10.400762359 +0000
+++ b/rtl/mc_lookup.sv	2026-12-22 00:59:42.481203221 +0000
@@ -77,6 +77,8 @@
   input  logic [3:0]              mshr_c_slot_valid,
   input  logic [63:0]             mshr_c_fill_data,
   input  logic                    mshr_c_waiting,
+  input  logic [2:0]              mshr_c_entry_way,
+  input  logic                    mshr_c_entry_way_valid,
   output logic                    mshr_allocate,
   output logic [3:0]              mshr_alloc_function,
   output logic [30:0]             mshr_alloc_line,
@@ -513,7 +515,9 @@
 
   assign c_retry_live = c_retry && mshr_c_waiting;
 
-  // line held by the operation's own way (install, error, flush, invalidation)
+  // Line held by the operation's own way. A read-error completion takes its
+  // entry's way as it stands in stage C, since a retry issued before the
+  // completion's slot can give the entry a way after that slot was filled.
   logic [7:0]  c_held;
   logic [28:0] c_held_tag;
   logic        c_held_valid;
@@ -678,8 +682,8 @@
   assign victim_function    = c_function;
   assign victim_allocate    = c_alloc || c_retry_live;
   assign victim_install     = c_install;
-  assign victim_restore     = c_error && c_way_valid;
-  assign victim_held_way    = c_held;
+  assign victim_restore     = c_error && mshr_c_entry_way_valid;
+  assign victim_held_way    = c_error ? 8'd1 << mshr_c_entry_way : c_held;
   assign victim_release     = (c_inval_line && !mshr_c_pending[c_way]) || c_evict_line;
 
   assign wb_c_function = c_function;
diff -ru a/rtl/mc_mshr.sv b/rtl/mc_mshr.sv
--- a/rtl/mc_mshr.sv	2026-12-22 00:59:10.400452648 +0000
+++ b/rtl/mc_mshr.sv	2026-12-22 00:59:37.496751266 +0000
@@ -27,6 +27,8 @@
   output logic [3:0]              c_slot_valid,
   output logic [63:0]             c_fill_data,
   output logic                    c_waiting,
+  output logic [2:0]              c_entry_way,
+  output logic                    c_entry_way_valid,
 
   // stage C updates
   input  logic                    c_allocate,
@@ -309,13 +311,17 @@
     c_count       = 3'd0;
     c_waiting     = 1'b0;
     c_quota_evict = 1'b0;
+    c_entry_way       = 3'd0;
+    c_entry_way_valid = 1'b0;
     for (int m = 0; m < N; m++)
       if (c_index == 5'(m)) begin
-        c_slot_data   = slots_q[m];
-        c_fill_data   = fill_q[m];
-        c_count       = slot_count_q[m];
-        c_waiting     = valid_q[m] && !way_valid_q[m];
-        c_quota_evict = quota_evict_q[m];
+        c_slot_data       = slots_q[m];
+        c_fill_data       = fill_q[m];
+        c_count           = slot_count_q[m];
+        c_waiting         = valid_q[m] && !way_valid_q[m];
+        c_quota_evict     = quota_evict_q[m];
+        c_entry_way       = way_q[m];
+        c_entry_way_valid = way_valid_q[m];
       end
   end
 
@@ -325,17 +331,47 @@
   // Install and retry candidates
   // --------------------------------------------------------------------------
 
+  // Both choices rotate from the entry after the last one granted, so that
+  // entries whose data came early are not held behind lower ones that keep
+  // refilling under sustained misses.
+  function automatic logic [N-1:0] rotate_pick(input logic [N-1:0] candidates, input logic [4:0] last);
+    logic [N-1:0] later;
+    logic [N-1:0] pool;
+    for (int m = 0; m < N; m++)
+      later[m] = 5'(m) > last;
+    pool = |(candidates & later) ? candidates & later : candidates;
+    return pool & ~(pool - 1'b1);
+  endfunction
+
+  logic [N-1:0] install_ready;
+  logic [N-1:0] install_pick;
+  logic [4:0]   install_last;
+  logic [N-1:0] retry_ready;
+  logic [N-1:0] retry_pick;
+  logic [4:0]   retry_last;
+
+  // A retry is not issued once the entry's completion has its slot, since
+  // the entry may be free or taken by a new miss when the retry reaches
+  // stage C.
+  always_comb
+    for (int m = 0; m < N; m++) begin
+      install_ready[m] = valid_q[m] && data_valid_q[m] && !issued_q[m] && (error_q[m] || way_valid_q[m]);
+      retry_ready[m]   = valid_q[m] && !way_valid_q[m] && retry_q[m] && !issued_q[m];
+    end
+
+  assign install_pick = rotate_pick(install_ready, install_last);
+  assign retry_pick   = rotate_pick(retry_ready, retry_last);
+
   always_comb begin
-    install_request   = 1'b0;
+    install_request   = |install_ready;
     install_index     = 5'd0;
     install_error     = 1'b0;
     install_function  = 4'd0;
     install_line      = 31'd0;
     install_way       = 3'd0;
     install_way_valid = 1'b0;
-    for (int m = N - 1; m >= 0; m--)
-      if (valid_q[m] && data_valid_q[m] && !issued_q[m] && (error_q[m] || way_valid_q[m])) begin
-        install_request   = 1'b1;
+    for (int m = 0; m < N; m++)
+      if (install_pick[m]) begin
         install_index     = 5'(m);
         install_error     = error_q[m];
         install_function  = function_q[m];
@@ -346,19 +382,30 @@
   end
 
   always_comb begin
-    retry_request  = 1'b0;
+    retry_request  = |retry_ready;
     retry_index    = 5'd0;
     retry_function = 4'd0;
     retry_line     = 31'd0;
-    for (int m = N - 1; m >= 0; m--)
-      if (valid_q[m] && !way_valid_q[m] && retry_q[m]) begin
-        retry_request  = 1'b1;
+    for (int m = 0; m < N; m++)
+      if (retry_pick[m]) begin
         retry_index    = 5'(m);
         retry_function = function_q[m];
         retry_line     = line_q[m];
       end
   end
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      install_last <= 5'(N - 1);
+      retry_last   <= 5'(N - 1);
+    end else begin
+      if (install_grant)
+        install_last <= install_index;
+      if (retry_grant)
+        retry_last <= retry_index;
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Fill address source
   // --------------------------------------------------------------------------
