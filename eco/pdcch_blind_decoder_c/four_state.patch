diff -ru a/tests/four_state/top_tb.sv b/tests/four_state/top_tb.sv
--- a/tests/four_state/top_tb.sv
+++ b/tests/four_state/top_tb.sv
@@ -172,6 +172,37 @@
         end
         clk_cycles(IDLE_CYCLES);
 
+        // C-stepping: STATUS after reset, with the search number known and 0
+        @(negedge axi_clk);
+        s_axi_araddr = 12'h008;
+        s_axi_arvalid = 1'b1;
+        waited = 0;
+        do begin
+            @(posedge axi_clk);
+            waited++;
+        end while (s_axi_arready !== 1'b1 && waited < 16);
+        #0.1;
+        s_axi_arvalid = 1'b0;
+        if (waited >= 16) begin
+            unknown_count++;
+            $error("%t: s_axi_arready never rose for STATUS", $time);
+        end
+        waited = 0;
+        while (s_axi_rvalid !== 1'b1 && waited < 16) begin
+            @(posedge axi_clk);
+            #0.1;
+            waited++;
+        end
+        if (s_axi_rdata[5:3] !== 3'd0) begin
+            unknown_count++;
+            $error("%t: STATUS search number %b after reset, expected 0", $time, s_axi_rdata[5:3]);
+        end
+        if ($isunknown(dut.u_search_control.search_number)) begin
+            unknown_count++;
+            $error("%t: unknown search number %b", $time, dut.u_search_control.search_number);
+        end
+        clk_cycles(IDLE_CYCLES);
+
         // one CORESET opener beat
         @(negedge clk);
         llr_data = {4'hf, 60'd0};
