--- a/rtl/fde_chan_eq.sv
+++ b/rtl/fde_chan_eq.sv
@@ -836,13 +836,15 @@
                 : (u_shifted < -53'sd2097152) ? -22'sd2097152
                 : 22'(u_shifted);
 
+  // Release 1.1: both equalized bins saturate symmetrically to [-32767, 32767]
+  // (sat16s), so that the detector's conj(X) and -X of a saturated bin do not wrap
   assign w_value = 25'((scale_product + 41'sd32768) >>> 16);
   assign w_negated = -w_value;
   assign x_sat = (w_value > 25'sd32767) ? 16'sd32767
-               : (w_value < -25'sd32768) ? -16'sd32768
+               : (w_value < -25'sd32767) ? -16'sd32767
                : 16'(w_value);
   assign x_sat_negated = (w_negated > 25'sd32767) ? 16'sd32767
-                       : (w_negated < -25'sd32768) ? -16'sd32768
+                       : (w_negated < -25'sd32767) ? -16'sd32767
                        : 16'(w_negated);
 
   fde_clock_gate u_gate_scale (
