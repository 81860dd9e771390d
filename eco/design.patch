--- a/design.json
+++ b/design.json
@@ -1,23 +1,23 @@
 {
   "top": "outflow_dec",
   "files": [
-    "rtl/capture.sv",
-    "rtl/clock_buffer.sv",
-    "rtl/clock_mux.sv",
-    "rtl/clock_reset.sv",
-    "rtl/coef_ram.sv",
-    "rtl/decim_poly.sv",
-    "rtl/halfband_d2.sv",
-    "rtl/halfband_d4.sv",
-    "rtl/lag_array.sv",
-    "rtl/lag_unit.sv",
-    "rtl/ntf_accum.sv",
-    "rtl/outflow_dec.sv",
-    "rtl/post_filter.sv",
-    "rtl/reg_port.sv",
-    "rtl/regfile_64x64.sv",
-    "rtl/retune.sv",
-    "rtl/sync_2ff.sv"
+    "build/eco/src/rtl/capture.sv",
+    "build/eco/src/rtl/clock_buffer.sv",
+    "build/eco/src/rtl/clock_mux.sv",
+    "build/eco/src/rtl/clock_reset.sv",
+    "build/eco/src/rtl/coef_ram.sv",
+    "build/eco/src/rtl/decim_poly.sv",
+    "build/eco/src/rtl/halfband_d2.sv",
+    "build/eco/src/rtl/halfband_d4.sv",
+    "build/eco/src/rtl/lag_array.sv",
+    "build/eco/src/rtl/lag_unit.sv",
+    "build/eco/src/rtl/ntf_accum.sv",
+    "build/eco/src/rtl/outflow_dec.sv",
+    "build/eco/src/rtl/post_filter.sv",
+    "build/eco/src/rtl/reg_port.sv",
+    "build/eco/src/rtl/regfile_64x64.sv",
+    "build/eco/src/rtl/retune.sv",
+    "build/eco/src/rtl/sync_2ff.sv"
   ],
   "inc": [],
   "clocks": [
@@ -47,7 +47,7 @@
   "bench": {
     "top": "outflow_dec_tb",
     "files": [
-      "tb/outflow_dec_tb.sv"
+      "build/eco/src/tb/outflow_dec_tb.sv"
     ],
     "inc": [],
     "data": [
@@ -63,11 +63,12 @@
       "+test=tracking",
       "+test=dump_phase",
       "+test=saturation",
-      "+test=resets"
+      "+test=resets",
+      "+test=limits"
     ]
   },
   "spec": "doc/spec.rst",
-  "model": "model/outflow_model.py",
+  "model": "build/eco/src/model/outflow_model.py",
   "macros": [
     "fakeregfile_64x64",
     "fakeram7_256x32"
