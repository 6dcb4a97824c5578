--- a/constraints/pdcch_blind_decoder.sdc
+++ b/constraints/pdcch_blind_decoder.sdc
@@ -8,8 +8,8 @@
 # clocks
 # axi_clk is clk divided by two outside the block, so both are given from the same rising edge and
 # every path between them is timed as an ordinary single-cycle path of clk
-set period 1299
-set axi_period 2598
+set period 1250
+set axi_period 2500
 if {$mode eq "scan_shift"} {
     set period 10000
     set axi_period 10000
