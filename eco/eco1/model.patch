ECO 1: the model's PACE_RATE reset value is 64, with a test of the pacer at that rate.

--- a/model/dta_model.py
+++ b/model/dta_model.py
@@ -139,7 +139,7 @@
     aging: bool = False
     age_limit: int = 1024
     tick_shift: int = 10
-    pace_rate: int = 256
+    pace_rate: int = 64
     pace_depth: int = 16
 
 
--- a/model/test_dta_model.py
+++ b/model/test_dta_model.py
@@ -149,7 +149,7 @@
 
 def test_register_reset_and_clamps():
     dta = Dta()
-    assert [dta.read(a) for a in (0x0, 0x4, 0x8, 0xC, 0x10, 0x14, 0x18)] == [1, 0, 1024, 10, 256, 16, 1]
+    assert [dta.read(a) for a in (0x0, 0x4, 0x8, 0xC, 0x10, 0x14, 0x18)] == [1, 0, 1024, 10, 64, 16, 1]
     dta.write(TICK_SHIFT, 3)
     dta.write(PACE_DEPTH, 0)
     assert (dta.read(TICK_SHIFT), dta.read(PACE_DEPTH)) == (6, 1)
@@ -176,3 +176,16 @@
     sent = [dta.pace() is not None for _ in range(12)]
     assert sum(sent) <= 2 + 12 * 64 // 256 + 1
     assert sent[:2] == [True, True]
+
+
+def test_pacer_reset_rate():
+    dta = Dta()
+    fill_set(dta, range(1, 201))
+    dta.write(0x0004, 1)
+    cycles = [n for n in range(400) if dta.pace() is not None]
+    assert cycles[:16] == list(range(16))
+    assert len(cycles) >= 400 * 64 // 256
+    for first in range(len(cycles)):
+        for last in range(first, len(cycles)):
+            window = cycles[last] - cycles[first] + 1
+            assert last - first + 1 <= 16 + window * 64 / 256 + 1
