--- a/designs/pdcch_blind_decoder.json
+++ b/designs/pdcch_blind_decoder.json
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
     "config": "flow/pdcch_blind_decoder/config.mk",
     "sdc": [
-      "constraints/pdcch_blind_decoder.sdc"
+      "build/eco/constraints/pdcch_blind_decoder.sdc"
     ]
   },
   "goal": null,
