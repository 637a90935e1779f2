diff -ruN a/model/fde_model.py b/model/fde_model.py
--- a/model/fde_model.py
+++ b/model/fde_model.py
@@ -60,6 +60,11 @@
     return max(-32768, min(32767, v))
 
 
+# Equalized bins only, so that the detector's -X and conj(X) of a saturated bin fit in 16 bits
+def sat16s(v):
+    return max(-32767, min(32767, v))
+
+
 def sat22(v):
     return max(-(1 << 21), min((1 << 21) - 1, v))
 
@@ -205,8 +210,8 @@
     V2 = (scale(U2[0], p), scale(U2[1], p))
     W1 = (rnd(V1[0] * R2, 16), rnd(V1[1] * R2, 16))
     W2 = (rnd(V2[0] * R2, 16), rnd(V2[1] * R2, 16))
-    X1 = (sat16(W1[0]), sat16(W1[1]))
-    X2 = (sat16(W2[0]), sat16(-W2[1]))
+    X1 = (sat16s(W1[0]), sat16s(W1[1]))
+    X2 = (sat16s(W2[0]), sat16s(-W2[1]))
 
     # Value ranges that the datapath widths rely on
     check_range("S", S, 1, 0xFFFF)
@@ -671,6 +676,29 @@
     print(f"near-singular random pairs: D >= S^2 throughout, smallest D at s2 = 1 is {smallest}")
 
 
+def test_saturation():
+    """Drives each output part from above -32767 to below -32768 on a flat channel.
+
+    A response of 32000 gives a gain of about 1.024, so W steps by one or two LSB and meets every
+    value near -32768.
+    """
+    a = (32000, 0)
+    zero = (0, 0)
+    for part in range(4):
+        reached = set()
+        for step in range(31000, 32769):
+            y = [0, 0, 0, 0]
+            y[part] = step if part == 3 else -step
+            trace = {}
+            X1, X2 = equalize(a, zero, a, zero, (y[0], y[1]), (y[2], y[3]), 1, trace)
+            W = (trace["W1"][0], trace["W1"][1], trace["W2"][0], -trace["W2"][1])[part]
+            assert (X1 + X2)[part] == max(-32767, W), (part, W)
+            reached.add(W)
+        assert {-32767, -32768, -32769} <= reached, part
+    assert sat16s(-(1 << 23)) == -32767 and sat16s((1 << 23) - 1) == 32767
+    print("saturation: W1r, W1i, W2r and -W2i at -32767, -32768 and below all give -32767")
+
+
 def float_mmse(a, b, c, e, y1, y2, S):
     """X1(i) and X2(j) in LSB from a floating-point inverse of G, saturated like the outputs, and
     the smallest eigenvalue of G."""
@@ -682,8 +710,8 @@
     x = numpy.linalg.inv(G) @ M.conj().T @ numpy.array([value(y1), value(y2)])
     outputs = []
     for z in (x[0], x[1].conjugate()):
-        outputs.append((max(-32768.0, min(32767.0, z.real * (1 << 15))),
-                        max(-32768.0, min(32767.0, z.imag * (1 << 15)))))
+        outputs.append((max(-32767.0, min(32767.0, z.real * (1 << 15))),
+                        max(-32767.0, min(32767.0, z.imag * (1 << 15)))))
     return outputs, min(numpy.linalg.eigvalsh(G))
 
 
@@ -798,6 +826,7 @@
     test_reciprocal()
     test_noise_free()
     test_determinant()
+    test_saturation()
     test_float_inverse()
     test_ports()
     print("self-test passed")
