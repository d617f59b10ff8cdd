diff -ruN a/rtl/bonaire_pkg.sv b/rtl/bonaire_pkg.sv
--- a/rtl/bonaire_pkg.sv
+++ b/rtl/bonaire_pkg.sv
@@ -81,6 +81,7 @@
   localparam logic [11:0] CSR_STATUS       = 12'h00C;
   localparam logic [11:0] CSR_COMMITS      = 12'h010;
   localparam logic [11:0] CSR_EARLY        = 12'h014;
+  localparam logic [11:0] CSR_COMMIT       = 12'h018;
   localparam logic [11:0] CSR_SHADOW_READS = 12'h100;
   localparam logic [11:0] CSR_ALLOCATIONS  = 12'h140;
   localparam logic [11:0] CSR_FULL_STALLS  = 12'h180;
diff -ruN a/rtl/spine_commit_sequencer.sv b/rtl/spine_commit_sequencer.sv
--- a/rtl/spine_commit_sequencer.sv
+++ b/rtl/spine_commit_sequencer.sv
@@ -13,6 +13,9 @@
   input  logic              commit_req,
   output logic              commit_done,
 
+  // Software commit from the register file
+  input  logic              soft_commit,
+
   // Slices
   input  logic [SLICES-1:0] slice_done,
   input  logic [SLICES-1:0] slice_early,
@@ -29,7 +32,8 @@
   output logic              early_start,
   output logic              running,
   output logic              host_held,
-  output logic              early_held
+  output logic              early_held,
+  output logic              soft_held
 );
 
   typedef enum logic [1:0] {
@@ -44,12 +48,15 @@
   logic              commit_done_q;
   logic              host_held_q;
   logic              early_held_q;
+  logic              soft_commit_q;
+  logic              soft_held_q;
   logic              host_sequence_q;
   logic [SLICES-1:0] pending_q;
   logic [SLICES-1:0] done_seen_q;
 
   logic              host_now;
   logic              early_now;
+  logic              soft_now;
   logic              start;
   logic              finish;
   logic [SLICES-1:0] pending_left;
@@ -60,7 +67,8 @@
   // --------------------------------------------------------------------------
   assign host_now     = commit_req_q | host_held_q;
   assign early_now    = |slice_early | early_held_q;
-  assign start        = (state_q == IDLE) & (host_now | early_now);
+  assign soft_now     = soft_commit_q | soft_held_q;
+  assign start        = (state_q == IDLE) & (host_now | early_now | soft_now);
   assign pending_left = pending_q & ~marker_sent;
   assign done_next    = done_seen_q | slice_done;
   assign finish       = (state_q == WAIT) & &done_next;
@@ -75,11 +83,14 @@
       commit_done_q   <= 1'b0;
       host_held_q     <= 1'b0;
       early_held_q    <= 1'b0;
+      soft_commit_q   <= 1'b0;
+      soft_held_q     <= 1'b0;
       host_sequence_q <= 1'b0;
       pending_q       <= '0;
       done_seen_q     <= '0;
     end else begin
       commit_req_q  <= commit_req;
+      soft_commit_q <= soft_commit;
       commit_done_q <= finish & host_sequence_q;
 
       case (state_q)
@@ -111,11 +122,13 @@
       if (start) begin
         host_held_q     <= 1'b0;
         early_held_q    <= 1'b0;
+        soft_held_q     <= 1'b0;
         host_sequence_q <= host_now;
         done_seen_q     <= '0;
       end else begin
         host_held_q     <= host_held_q | commit_req_q;
         early_held_q    <= early_held_q | |slice_early;
+        soft_held_q     <= soft_held_q | soft_commit_q;
         done_seen_q     <= done_next;
       end
     end
@@ -129,9 +142,11 @@
   assign fence_capture  = start;
   assign marker_pending = pending_q;
   assign sequence_end   = finish;
-  assign early_start    = start & ~host_now;
+  // A sequence is an early one only when cmt_early alone started it
+  assign early_start    = start & ~host_now & ~soft_now;
   assign running        = state_q != IDLE;
   assign host_held      = host_held_q;
   assign early_held     = early_held_q;
+  assign soft_held      = soft_held_q;
 
 endmodule
diff -ruN a/rtl/spine_csr_file.sv b/rtl/spine_csr_file.sv
--- a/rtl/spine_csr_file.sv
+++ b/rtl/spine_csr_file.sv
@@ -22,6 +22,7 @@
   input  logic                host_held,
   input  logic                early_held,
   input  logic                slices_ready,
+  input  logic                soft_held,
 
   // Events
   input  logic                sequence_end,
@@ -30,6 +31,9 @@
   input  logic [SLICES-1:0]   stat_alloc,
   input  logic [SLICES-1:0]   stat_full,
 
+  // Software commit request, one cycle, in the cycle of the write access
+  output logic                soft_commit,
+
   // Configuration
   output logic                cfg_enable,
   output logic [THRESH_W-1:0] cfg_threshold,
@@ -56,6 +60,7 @@
   logic                    select_status_q;
   logic                    select_commits_q;
   logic                    select_early_q;
+  logic                    select_commit_q;
   logic [SLICES-1:0]       select_shadow_reads_q;
   logic [SLICES-1:0]       select_allocations_q;
   logic [SLICES-1:0]       select_full_stalls_q;
@@ -97,6 +102,7 @@
     select_status_q       <= csr_addr == CSR_STATUS;
     select_commits_q      <= csr_addr == CSR_COMMITS;
     select_early_q        <= csr_addr == CSR_EARLY;
+    select_commit_q       <= csr_addr == CSR_COMMIT;
     select_shadow_reads_q <= {SLICES{table_base == CSR_SHADOW_READS}} & index_hit;
     select_allocations_q  <= {SLICES{table_base == CSR_ALLOCATIONS}} & index_hit;
     select_full_stalls_q  <= {SLICES{table_base == CSR_FULL_STALLS}} & index_hit;
@@ -165,6 +171,13 @@
   assign cfg_shadow_base = shadow_base_q;
 
   // --------------------------------------------------------------------------
+  // Software commit
+  // --------------------------------------------------------------------------
+  // COMMIT is write-only: a write with byte 0 enabled and START set requests
+  // a commit sequence, any other write has no effect, and a read returns 0.
+  assign soft_commit = write_access & select_commit_q & csr_wstrb[0] & csr_wdata[0];
+
+  // --------------------------------------------------------------------------
   // Counters
   // --------------------------------------------------------------------------
   assign clear_commits      = write_access & select_commits_q;
@@ -201,7 +214,7 @@
     read_value |= {32{select_ctrl_q}} & 32'(enable_q);
     read_value |= {32{select_threshold_q}} & 32'(threshold_q);
     read_value |= {32{select_shadow_base_q}} & 32'(shadow_base_q);
-    read_value |= {32{select_status_q}} & {28'd0, slices_ready, early_held, host_held, running};
+    read_value |= {32{select_status_q}} & {27'd0, soft_held, slices_ready, early_held, host_held, running};
     read_value |= {32{select_commits_q}} & commit_count_q;
     read_value |= {32{select_early_q}} & early_count_q;
     for (int s = 0; s < SLICES; s++) begin
diff -ruN a/rtl/spine_north.sv b/rtl/spine_north.sv
--- a/rtl/spine_north.sv
+++ b/rtl/spine_north.sv
@@ -75,6 +75,8 @@
   logic                        running;
   logic                        host_held;
   logic                        early_held;
+  logic                        soft_commit;
+  logic                        soft_held;
   logic [1:0][1:0]             unused_slot;
 
   assign in_valid   = {req1_valid, req0_valid};
@@ -152,6 +154,7 @@
     .gate_n         (gate_n),
     .commit_req     (commit_req),
     .commit_done    (commit_done),
+    .soft_commit    (soft_commit),
     .slice_done     (up_done),
     .slice_early    (up_early),
     .drained        (drained),
@@ -163,7 +166,8 @@
     .early_start    (early_start),
     .running        (running),
     .host_held      (host_held),
-    .early_held     (early_held)
+    .early_held     (early_held),
+    .soft_held      (soft_held)
   );
 
   // --------------------------------------------------------------------------
@@ -183,6 +187,8 @@
     .host_held        (host_held),
     .early_held       (early_held),
     .slices_ready     (slices_ready),
+    .soft_held        (soft_held),
+    .soft_commit      (soft_commit),
     .sequence_end     (sequence_end),
     .early_start      (early_start),
     .stat_shadow_read (up_shadow_read),
