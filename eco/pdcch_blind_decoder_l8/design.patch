--- a/designs/pdcch_blind_decoder_l8.json
+++ b/designs/pdcch_blind_decoder_l8.json
@@ -43,13 +43,13 @@
   "clocks": [
     {
       "port": "clk",
-      "period_ns": 1.299,
-      "target_ns": 1.299
+      "period_ns": 1.25,
+      "target_ns": 1.25
     },
     {
       "port": "axi_clk",
-      "period_ns": 2.598,
-      "target_ns": 2.598
+      "period_ns": 2.5,
+      "target_ns": 2.5
     }
   ],
   "reset": {
@@ -108,7 +108,7 @@
   "flow": {
     "config": "flow/pdcch_blind_decoder_l8/config.mk",
     "sdc": [
-      "constraints/pdcch_blind_decoder.sdc"
+      "build/eco/constraints/pdcch_blind_decoder_l8.sdc"
     ]
   },
   "goal": null,
