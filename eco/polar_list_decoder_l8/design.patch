--- a/designs/polar_list_decoder_l8.json
+++ b/designs/polar_list_decoder_l8.json
@@ -18,8 +18,8 @@
   "clocks": [
     {
       "port": "clk",
-      "period_ns": 1.299,
-      "target_ns": 1.299
+      "period_ns": 1.25,
+      "target_ns": 1.25
     }
   ],
   "reset": {
@@ -58,7 +58,7 @@
   "flow": {
     "config": "flow/polar_list_decoder_l8/config.mk",
     "sdc": [
-      "constraints/polar_list_decoder.sdc"
+      "build/eco/constraints/polar_list_decoder_l8.sdc"
     ]
   },
   "goal": null,
