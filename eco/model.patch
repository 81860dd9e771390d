--- a/model/outflow_model.py
+++ b/model/outflow_model.py
@@ -208,6 +208,11 @@
     return clamp(code + direction, 0, 255)
 
 
+def step_held(code, direction):
+    # a step that the range holds back, which sets the code's limit flag
+    return (code == 255 and direction > 0) or (code == 0 and direction < 0)
+
+
 class TrackedCode:
     def __init__(self, lag=0, low=-1024, high=1023, polarity=0):
         self.lag = lag
@@ -265,6 +270,39 @@
     return set_loop_code(loop, 1, step_code(loop_code(loop, 1), resonator_direction))
 
 
+def held_steps(loop, eld_direction, resonator_direction):
+    return step_held(loop_code(loop, 0), eld_direction), step_held(loop_code(loop, 1), resonator_direction)
+
+
+# tracking limit flags, STATUS bits 20 to 23
+
+LIMIT_SHIFT = 20
+
+
+def limit_bit(stream, index):
+    # eld_limit_i, res_limit_i, eld_limit_q, res_limit_q
+    return 1 << (LIMIT_SHIFT + 2 * stream + index)
+
+
+class LimitFlags:
+    def __init__(self):
+        self.status = 0
+
+    def reset(self):
+        # sample reset only, rst_reg_n and loads keep the flags
+        self.status = 0
+
+    def edge(self, held, clear=0):
+        # one clk_d4 edge, with the held-back marks of the step one edge before and the data of a
+        # STATUS write in this cycle, which a set outlasts
+        events = 0
+        for stream, marks in enumerate(held):
+            for index, mark in enumerate(marks):
+                if mark:
+                    events |= limit_bit(stream, index)
+        self.status = events | (self.status & ~clear & (0xF << LIMIT_SHIFT))
+
+
 def pack_loop_words(loop):
     return [loop & 0xFFFFFFFF, (loop >> 32) & 0xFFFF]
 
