--- a/constraints/polar_list_decoder.sdc
+++ b/constraints/polar_list_decoder.sdc
@@ -6,7 +6,7 @@
 }
 
 # clock
-set period 1299
+set period 1250
 if {$mode eq "scan_shift"} {
     set period 10000
 }
