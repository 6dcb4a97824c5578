diff -ru a/rtl/top/axi_lite_registers.sv b/rtl/top/axi_lite_registers.sv
--- a/rtl/top/axi_lite_registers.sv
+++ b/rtl/top/axi_lite_registers.sv
@@ -29,6 +29,7 @@
     input  logic [9:0]       stat_dcis,
     input  logic [31:0]      stat_search_cycles,
     input  logic [11:0]      stat_decode_max,
+    input  logic [2:0]       search_number,
     output logic             start_toggle,
 
     output logic [8:0]       n_rb,
@@ -326,7 +327,9 @@
     // read data
     // BUSY, CORESET_READY and STAT_* are clk registers, read directly because the clocks share
     // their edges
-    assign status = {29'd0, done, coreset_ready & clk_domain_rst_n, search_busy & clk_domain_rst_n};
+    // C-stepping: bits 5:3 give the search number, a clk register read like BUSY
+    assign status = {26'd0, search_number & {3{clk_domain_rst_n}}, done, coreset_ready & clk_domain_rst_n,
+                     search_busy & clk_domain_rst_n};
 
     always_comb begin
         read_value = '0;
diff -ru a/rtl/top/pdcch_blind_decoder.sv b/rtl/top/pdcch_blind_decoder.sv
--- a/rtl/top/pdcch_blind_decoder.sv
+++ b/rtl/top/pdcch_blind_decoder.sv
@@ -72,6 +72,7 @@
     logic [9:0]              stat_dcis;
     logic [31:0]             stat_search_cycles;
     logic [11:0]             stat_decode_max;
+    logic [2:0]              search_number;
 
     logic                    coreset_complete;
     logic [8:0]              coreset_n_rb;
@@ -157,6 +158,7 @@
         .stat_dcis          (stat_dcis),
         .stat_search_cycles (stat_search_cycles),
         .stat_decode_max    (stat_decode_max),
+        .search_number      (search_number),
         .start_toggle       (start_toggle),
         .n_rb               (geometry_n_rb),
         .symbols            (geometry_symbols),
@@ -204,6 +206,7 @@
         .done_toggle        (done_toggle),
         .searching          (searching),
         .search_end         (search_end),
+        .search_number      (search_number),
         .stat_candidates    (stat_candidates),
         .stat_dcis          (stat_dcis),
         .stat_search_cycles (stat_search_cycles),
@@ -494,6 +497,7 @@
         .dci_data      (queue_data),
         .dci_last      (queue_last),
         .clear_counts  (clear_counts),
+        .search_number (search_number),
         .result_count  (result_count),
         .dci_count     (dci_count),
         .decode_max    (decode_max)
diff -ru a/rtl/top/result_queue.sv b/rtl/top/result_queue.sv
--- a/rtl/top/result_queue.sv
+++ b/rtl/top/result_queue.sv
@@ -14,6 +14,7 @@
     output logic             dci_last,
 
     input  logic             clear_counts,
+    input  logic [2:0]       search_number,
     output logic [9:0]       result_count,
     output logic [9:0]       dci_count,
     output logic [11:0]      decode_max
@@ -96,7 +97,9 @@
     // result header to dci header
     assign pass = beat_data[24];
     assign decode_cycles = beat_data[63:52];
-    assign dci_header = {11'd0, source, beat_data[51:44], beat_data[27:25], beat_data[43:28], beat_data[23:0]};
+    // C-stepping: the search number goes into bits 55:53 as the header enters the queue
+    assign dci_header = {8'd0, search_number, source, beat_data[51:44], beat_data[27:25], beat_data[43:28],
+                         beat_data[23:0]};
 
     // failed results are dropped
     assign fifo_write = take & (header_next ? pass : passing);
diff -ru a/rtl/top/search_control.sv b/rtl/top/search_control.sv
--- a/rtl/top/search_control.sv
+++ b/rtl/top/search_control.sv
@@ -36,6 +36,7 @@
     output logic             done_toggle,
     output logic             searching,
     output logic             search_end,
+    output logic [2:0]       search_number,
 
     output logic [9:0]       stat_candidates,
     output logic [9:0]       stat_dcis,
@@ -83,6 +84,18 @@
         search_ss_sizes <= ss_sizes;
     end
 
+    // C-stepping: the number of the search that the last copy began, 1 to 7 and 0 only before
+    // the first copy after a reset; the copy gate opens on the copy and in reset
+    always_ff @(posedge copy_clk) begin
+        if (!rst_n) begin
+            search_number <= 3'd0;
+        end else if (search_number == 3'd7) begin
+            search_number <= 3'd1;
+        end else begin
+            search_number <= search_number + 3'd1;
+        end
+    end
+
     // search sequence
     assign launch = busy & ~searching & coreset_complete;
     assign search_end = searching & total_known & (result_count == total);
