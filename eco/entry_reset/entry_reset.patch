diff --git a/rtl/cdu_hist_bank.sv b/rtl/cdu_hist_bank.sv
index 5aea934..4017f34 100644
--- a/rtl/cdu_hist_bank.sv
+++ b/rtl/cdu_hist_bank.sv
@@ -5,6 +5,7 @@ module cdu_hist_bank (
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_en,
+  input  logic        test_mode,
   input  logic        arrival_read,
   input  logic [7:0]  arrival_addr,
   input  logic        write_enable,
@@ -53,7 +54,8 @@ module cdu_hist_bank (
   );
 
   // One access per edge. The check is armed at the first core reset, since
-  // the stage registers hold any value before it, and is off in shift.
+  // the stage registers hold any value before it, and is off in shift and
+  // in test mode, whose capture cycles load the stage from the chains.
   bit armed = 1'b0;
 
   always @(posedge clk) begin
@@ -63,7 +65,7 @@ module cdu_hist_bank (
   end
 
   always @(posedge clk) begin
-    if (armed && rst_n && !scan_en) begin
+    if (armed && rst_n && !scan_en && !test_mode) begin
       one_access: assert ($onehot0({arrival_read, readback_read, write_enable}));
     end
   end
diff --git a/rtl/cdu_hit_cdc.sv b/rtl/cdu_hit_cdc.sv
index e85f7a6..fd3377a 100644
--- a/rtl/cdu_hit_cdc.sv
+++ b/rtl/cdu_hit_cdc.sv
@@ -127,12 +127,12 @@ module cdu_hit_cdc
 
     logic [WORD_BITS-1:0] stored;
 
-    always_ff @(posedge clk_entry or negedge rst_bx_n) begin
-      if (!rst_bx_n) begin
-        stored <= '0;
-      end else begin
-        stored <= write_word;
-      end
+    // The entries have no reset. A BX reset reaches them and the core
+    // side's copy of it at different times, and a cleared entry read in
+    // between would be delivered as a hit that was never sent. Kept, a word
+    // read in that window is one written before the reset.
+    always_ff @(posedge clk_entry) begin
+      stored <= write_word;
     end
 
     assign entry[i] = stored;
diff --git a/rtl/cdu_partition.sv b/rtl/cdu_partition.sv
index 6666d89..575d867 100644
--- a/rtl/cdu_partition.sv
+++ b/rtl/cdu_partition.sv
@@ -204,6 +204,7 @@ module cdu_partition #(
     .clk           (clk_core),
     .rst_n         (rst_core_sync_n),
     .scan_en       (scan_en),
+    .test_mode     (test_mode),
     .arrival_read  (bank_arrival_read[0]),
     .arrival_addr  (bank_arrival_addr),
     .write_enable  (bank_write_enable[0]),
@@ -218,6 +219,7 @@ module cdu_partition #(
     .clk           (clk_core),
     .rst_n         (rst_core_sync_n),
     .scan_en       (scan_en),
+    .test_mode     (test_mode),
     .arrival_read  (bank_arrival_read[1]),
     .arrival_addr  (bank_arrival_addr),
     .write_enable  (bank_write_enable[1]),
@@ -232,6 +234,7 @@ module cdu_partition #(
     .clk           (clk_core),
     .rst_n         (rst_core_sync_n),
     .scan_en       (scan_en),
+    .test_mode     (test_mode),
     .arrival_read  (bank_arrival_read[2]),
     .arrival_addr  (bank_arrival_addr),
     .write_enable  (bank_write_enable[2]),
@@ -246,6 +249,7 @@ module cdu_partition #(
     .clk           (clk_core),
     .rst_n         (rst_core_sync_n),
     .scan_en       (scan_en),
+    .test_mode     (test_mode),
     .arrival_read  (bank_arrival_read[3]),
     .arrival_addr  (bank_arrival_addr),
     .write_enable  (bank_write_enable[3]),
