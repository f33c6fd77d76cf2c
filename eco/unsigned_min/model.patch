diff -ru a/model/ruo_model.py b/model/ruo_model.py
--- a/model/ruo_model.py
+++ b/model/ruo_model.py
@@ -51,7 +51,7 @@
 RED_FP_ADD   = 4
 RED_FP_MIN   = 5
 RED_FP_MAX   = 6
-RED_RESERVED = 7
+RED_UINT_MIN = 7
 
 REDUCTION_NAMES = {
     "int_add":  RED_INT_ADD,
@@ -61,7 +61,7 @@
     "fp_add":   RED_FP_ADD,
     "fp_min":   RED_FP_MIN,
     "fp_max":   RED_FP_MAX,
-    "reserved": RED_RESERVED,
+    "uint_min": RED_UINT_MIN,
 }
 
 FP_REDUCTIONS = (RED_FP_ADD, RED_FP_MIN, RED_FP_MAX)
@@ -130,7 +130,7 @@
     """
 
     def __init__(self, reduction, operand):
-        self.reduction = RED_INT_ADD if reduction == RED_RESERVED else reduction
+        self.reduction = reduction
         self.hits = 0
         self.partial = [self._enter(operand), None]
 
@@ -154,6 +154,8 @@
             self.partial[0] = max(current, operand, key=_signed)
         elif reduction == RED_INT_OR:
             self.partial[0] = current | operand
+        elif reduction == RED_UINT_MIN:
+            self.partial[0] = min(current, operand)
         elif reduction == RED_FP_MIN:
             self.partial[0] = fp32.minimum_number(current, operand)
         elif reduction == RED_FP_MAX:
diff -ru a/tests/cases/reduction_corners.txt b/tests/cases/reduction_corners.txt
--- a/tests/cases/reduction_corners.txt
+++ b/tests/cases/reduction_corners.txt
@@ -9,7 +9,7 @@
 kernel 4 int_or   3 0x14 0x0000000000040000
 kernel 5 fp_min   2 0x15 0x0000000000050000
 kernel 6 fp_max   2 0x16 0x0000000000060000
-kernel 7 reserved 2 0x17 0x0000000000070000
+kernel 7 uint_min 2 0x17 0x0000000000070000
 kernel 8 fp_add   2 0x18 0xfffffffffffffff0
 
 # integer
@@ -25,13 +25,16 @@
 4_000000f0_0000001
 4_00000100_0000001
 7_ffffffff_0000001
-7_00000002_0000001 last
+7_00000002_0000001
+7_80000000_0000002
+7_7fffffff_0000002 last
 
 expect 0000000000000080 80000000 10
 expect 0000000000020001 fffffffe 12
 expect 0000000000030002 00000000 13
 expect 0000000000040008 000001ff 14
-expect 0000000000070004 00000001 17
+expect 0000000000070004 00000002 17
+expect 0000000000070008 7fffffff 17
 
 # FP32 minimum and maximum
 5_00000000_0000001
diff -ru a/tests/test_checker.py b/tests/test_checker.py
--- a/tests/test_checker.py
+++ b/tests/test_checker.py
@@ -96,7 +96,7 @@
 # -----------------------------------------------------------------------------
 
 REDUCTIONS = [ruo.RED_INT_ADD, ruo.RED_INT_MIN, ruo.RED_INT_MAX, ruo.RED_INT_OR,
-              ruo.RED_FP_ADD, ruo.RED_FP_MIN, ruo.RED_FP_MAX, ruo.RED_RESERVED]
+              ruo.RED_FP_ADD, ruo.RED_FP_MIN, ruo.RED_FP_MAX, ruo.RED_UINT_MIN]
 
 
 def test_window_output_passes():
diff -ru a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -224,7 +224,9 @@
     (ruo.RED_INT_MAX,  [0x8000_0000, 0xFFFF_FFFF, 0],       0x0000_0000),
     (ruo.RED_INT_MAX,  [0xFFFF_FFFF, 0x8000_0000],          0xFFFF_FFFF),
     (ruo.RED_INT_OR,   [0x0F, 0xF0, 0x100],                 0x0000_01FF),
-    (ruo.RED_RESERVED, [0xFFFF_FFFF, 2],                    0x0000_0001),
+    (ruo.RED_UINT_MIN, [0xFFFF_FFFF, 2],                    0x0000_0002),
+    (ruo.RED_UINT_MIN, [0x8000_0000, 0x7FFF_FFFF],          0x7FFF_FFFF),
+    (ruo.RED_UINT_MIN, [5, 0xFFFF_FFFE, 0x7FFF_FFFF],       0x0000_0005),
     (ruo.RED_INT_ADD,  [0x7F80_0001],                       0x7F80_0001),
     (ruo.RED_FP_ADD,   [0x8000_0001],                       0x8000_0000),
     (ruo.RED_FP_MIN,   [0xFFFF_FFFF],                       0x7FC0_0000),
@@ -241,6 +243,51 @@
     assert ruo.reduce_run(reduction, operands) == value
 
 
+UINT_CORNERS = [0x0000_0000, 0x0000_0001, 0x7FFF_FFFF, 0x8000_0000, 0xFFFF_FFFE, 0xFFFF_FFFF]
+
+
+def test_uint_min_pairs():
+    for first in UINT_CORNERS:
+        for second in UINT_CORNERS:
+            expected = first if first <= second else second
+            assert ruo.reduce_run(ruo.RED_UINT_MIN, [first, second]) == expected, \
+                (hex(first), hex(second))
+
+
+def test_uint_min_associative_and_commutative():
+    for a in UINT_CORNERS:
+        for b in UINT_CORNERS:
+            assert ruo.reduce_run(ruo.RED_UINT_MIN, [a, b]) == \
+                ruo.reduce_run(ruo.RED_UINT_MIN, [b, a])
+            for c in UINT_CORNERS:
+                left = ruo.reduce_run(ruo.RED_UINT_MIN, [ruo.reduce_run(ruo.RED_UINT_MIN, [a, b]), c])
+                right = ruo.reduce_run(ruo.RED_UINT_MIN, [a, ruo.reduce_run(ruo.RED_UINT_MIN, [b, c])])
+                assert left == right == ruo.reduce_run(ruo.RED_UINT_MIN, [a, b, c])
+
+
+def test_uint_min_operands_stay_raw():
+    """Code 7 operands are integers, so NaN and subnormal patterns pass unchanged."""
+    assert ruo.reduce_run(ruo.RED_UINT_MIN, [0x0000_0001]) == 0x0000_0001
+    assert ruo.reduce_run(ruo.RED_UINT_MIN, [0xFFFF_FFFF]) == 0xFFFF_FFFF
+    assert ruo.reduce_run(ruo.RED_UINT_MIN, [0xFFC0_0001, 0x7F80_0001]) == 0x7F80_0001
+    assert ruo.reduce_run(ruo.RED_UINT_MIN, [0x807F_FFFF, 0x8000_0001]) == 0x8000_0001
+
+
+def test_uint_min_any_grouping():
+    """Every split of a run into atomics gives the same memory value."""
+    generator = random.Random(12)
+    for _ in range(500):
+        operands = [generator.choice(UINT_CORNERS + [generator.getrandbits(32)])
+                    for _ in range(generator.randrange(1, 17))]
+        whole = ruo.reduce_run(ruo.RED_UINT_MIN, operands)
+        assert whole == min(operands)
+        cut = generator.randrange(1, len(operands) + 1)
+        parts = [ruo.reduce_run(ruo.RED_UINT_MIN, operands[:cut])]
+        if cut < len(operands):
+            parts.append(ruo.reduce_run(ruo.RED_UINT_MIN, operands[cut:]))
+        assert ruo.reduce_run(ruo.RED_UINT_MIN, parts[::-1]) == whole
+
+
 def test_fp_add_partial_sum_order():
     """P0 takes x0 and the even hits, P1 the odd hits, and the value is P0 + P1."""
     generator = random.Random(9)
@@ -334,6 +381,18 @@
     assert (atomics[0].value, atomics[0].address, atomics[0].opcode) == (6, 0x4, 0x40)
 
 
+def test_window_uint_min_hits_evicts_and_flushes():
+    window = ruo.Window(table((7, ruo.RED_UINT_MIN)))
+    operands = [0xFFFF_FFFF, 0x8000_0000, 0x7FFF_FFFF, 0xFFFF_FFFE]
+    atomics = push_all(window, [Update(vid=1, operand=x, kid=7) for x in operands])
+    atomics += push_all(window, keys(range(2, 10), 0xFFFF_FFFE, 7))
+    assert values_of(atomics) == [(1, 0x7FFF_FFFF)]
+    assert atomics[0].updates == 4
+    atomics = window.push(Update(vid=9, operand=1, kid=7), last=True)
+    assert values_of(atomics) == [(vid, 0xFFFF_FFFE) for vid in range(2, 9)] + [(9, 1)]
+    assert atomics[0].address == (7 << 16) + 8 and atomics[0].opcode == 0x47
+
+
 def test_window_needs_descriptor():
     window = ruo.Window(table())
     with pytest.raises(ValueError):
