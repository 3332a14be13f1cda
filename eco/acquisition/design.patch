--- a/design.json
+++ b/design.json
@@ -1,21 +1,21 @@
 {
   "top": "recanati_tr",
   "files": [
-    "rtl/rtr_interp_pkg.sv",
-    "rtl/rtr_sync.sv",
-    "rtl/rtr_reset_sync.sv",
-    "rtl/rtr_clock_gate.sv",
-    "rtl/rtr_sram.sv",
-    "rtl/rtr_clock_ctrl.sv",
-    "rtl/rtr_read_ctrl.sv",
-    "rtl/rtr_reader.sv",
-    "rtl/rtr_joint.sv",
-    "rtl/rtr_detector.sv",
-    "rtl/rtr_loop.sv",
-    "rtl/rtr_store.sv",
-    "rtl/rtr_regport_cfg.sv",
-    "rtl/rtr_regport_core.sv",
-    "rtl/recanati_tr.sv"
+    "build/recanati_tr_acquisition/src/rtl/rtr_interp_pkg.sv",
+    "build/recanati_tr_acquisition/src/rtl/rtr_sync.sv",
+    "build/recanati_tr_acquisition/src/rtl/rtr_reset_sync.sv",
+    "build/recanati_tr_acquisition/src/rtl/rtr_clock_gate.sv",
+    "build/recanati_tr_acquisition/src/rtl/rtr_sram.sv",
+    "build/recanati_tr_acquisition/src/rtl/rtr_clock_ctrl.sv",
+    "build/recanati_tr_acquisition/src/rtl/rtr_read_ctrl.sv",
+    "build/recanati_tr_acquisition/src/rtl/rtr_reader.sv",
+    "build/recanati_tr_acquisition/src/rtl/rtr_joint.sv",
+    "build/recanati_tr_acquisition/src/rtl/rtr_detector.sv",
+    "build/recanati_tr_acquisition/src/rtl/rtr_loop.sv",
+    "build/recanati_tr_acquisition/src/rtl/rtr_store.sv",
+    "build/recanati_tr_acquisition/src/rtl/rtr_regport_cfg.sv",
+    "build/recanati_tr_acquisition/src/rtl/rtr_regport_core.sv",
+    "build/recanati_tr_acquisition/src/rtl/recanati_tr.sv"
   ],
   "inc": [],
   "clocks": [
@@ -45,9 +45,9 @@
   "bench": {
     "top": "recanati_tr_tb",
     "files": [
-      "model/rtr_model.sv",
-      "tb/rtr_readback_pkg.sv",
-      "tb/recanati_tr_tb.sv"
+      "build/recanati_tr_acquisition/src/model/rtr_model.sv",
+      "build/recanati_tr_acquisition/src/tb/rtr_readback_pkg.sv",
+      "build/recanati_tr_acquisition/src/tb/recanati_tr_tb.sv"
     ],
     "inc": [],
     "data": [],
@@ -68,7 +68,7 @@
     ]
   },
   "spec": "doc/spec.rst",
-  "model": "model/rtr_model.sv",
+  "model": "build/recanati_tr_acquisition/src/model/rtr_model.sv",
   "macros": [
     "fakeram_256x64"
   ],
--- a/design_1200.json
+++ b/design_1200.json
@@ -1,21 +1,21 @@
 {
   "top": "recanati_tr",
   "files": [
-    "rtl/rtr_interp_pkg.sv",
-    "rtl/rtr_sync.sv",
-    "rtl/rtr_reset_sync.sv",
-    "rtl/rtr_clock_gate.sv",
-    "rtl/rtr_sram.sv",
-    "rtl/rtr_clock_ctrl.sv",
-    "rtl/rtr_read_ctrl.sv",
-    "rtl/rtr_reader.sv",
-    "rtl/rtr_joint.sv",
-    "rtl/rtr_detector.sv",
-    "rtl/rtr_loop.sv",
-    "rtl/rtr_store.sv",
-    "rtl/rtr_regport_cfg.sv",
-    "rtl/rtr_regport_core.sv",
-    "rtl/recanati_tr.sv"
+    "build/recanati_tr_acquisition/src/rtl/rtr_interp_pkg.sv",
+    "build/recanati_tr_acquisition/src/rtl/rtr_sync.sv",
+    "build/recanati_tr_acquisition/src/rtl/rtr_reset_sync.sv",
+    "build/recanati_tr_acquisition/src/rtl/rtr_clock_gate.sv",
+    "build/recanati_tr_acquisition/src/rtl/rtr_sram.sv",
+    "build/recanati_tr_acquisition/src/rtl/rtr_clock_ctrl.sv",
+    "build/recanati_tr_acquisition/src/rtl/rtr_read_ctrl.sv",
+    "build/recanati_tr_acquisition/src/rtl/rtr_reader.sv",
+    "build/recanati_tr_acquisition/src/rtl/rtr_joint.sv",
+    "build/recanati_tr_acquisition/src/rtl/rtr_detector.sv",
+    "build/recanati_tr_acquisition/src/rtl/rtr_loop.sv",
+    "build/recanati_tr_acquisition/src/rtl/rtr_store.sv",
+    "build/recanati_tr_acquisition/src/rtl/rtr_regport_cfg.sv",
+    "build/recanati_tr_acquisition/src/rtl/rtr_regport_core.sv",
+    "build/recanati_tr_acquisition/src/rtl/recanati_tr.sv"
   ],
   "inc": [],
   "clocks": [
@@ -45,9 +45,9 @@
   "bench": {
     "top": "recanati_tr_tb",
     "files": [
-      "model/rtr_model.sv",
-      "tb/rtr_readback_pkg.sv",
-      "tb/recanati_tr_tb.sv"
+      "build/recanati_tr_acquisition/src/model/rtr_model.sv",
+      "build/recanati_tr_acquisition/src/tb/rtr_readback_pkg.sv",
+      "build/recanati_tr_acquisition/src/tb/recanati_tr_tb.sv"
     ],
     "inc": [],
     "data": [],
@@ -68,7 +68,7 @@
     ]
   },
   "spec": "doc/spec.rst",
-  "model": "model/rtr_model.sv",
+  "model": "build/recanati_tr_acquisition/src/model/rtr_model.sv",
   "macros": [
     "fakeram_256x64"
   ],
