--- a/model/adapt.py
+++ b/model/adapt.py
@@ -13,6 +13,7 @@
 W_FRAC = 14
 POWER_BOUND = 15
 C_U = 288
+LEAK_MAX = 17
 
 probe = None
 
@@ -28,6 +29,12 @@
     return high if value > high else low if value < low else value
 
 
+def leak(value, shift):
+    if shift == 0:
+        return 0
+    return value >> shift if value >= 0 else -(-value >> shift)
+
+
 def sat_store(value):
     return max(min(value, STORE_MAX), -STORE_MAX)
 
@@ -178,6 +185,7 @@
     forget = params['forget']
     mu_shift = params['mu_shift']
     delta = params['delta']
+    leak_shift = params.get('leak', 0)
     rows = [input_row(tap) for tap in taps]
 
     diag, upper = givens_update(state['diag'], state['upper'], rows[0], forget, delta)
@@ -199,7 +207,8 @@
         observe('step_product', *[v for pair in products for v in pair])
         s = [(sat(round_shift(p_re, shift), 18), sat(round_shift(p_im, shift), 18)) for p_re, p_im in products]
         d = back_substitution(upper, scale, s)
-        w.append([(sat(state['w'][m][k][0] + d[k][0], 18), sat(state['w'][m][k][1] + d[k][1], 18))
+        old = state['w'][m]
+        w.append([tuple(sat(old[k][c] - leak(old[k][c], leak_shift) + d[k][c], 18) for c in range(2))
                   for k in range(4)])
 
     return {
@@ -246,5 +255,8 @@
         shift_n = step_shift(int(power * 2 ** (2 * Z_FRAC)), params['mu_shift'])
     mu = 2.0 ** -(params['mu_shift'] + shift_n)
     step = 2.0 ** (BACK_SHIFT + S_FRAC - W_FRAC)
-    w = state['w'] + np.array([np.linalg.solve(rc, mu * step * err * t) for t in z])
+    w = state['w']
+    if params.get('leak', 0):
+        w = w * (1 - 2.0 ** -params['leak'])
+    w = w + np.array([np.linalg.solve(rc, mu * step * err * t) for t in z])
     return {'r': r, 'w': w, 'shift_n': shift_n}
--- a/model/pimc_model.py
+++ b/model/pimc_model.py
@@ -55,6 +55,7 @@
         self.forget = 6
         self.mu_shift = 4
         self.delta = 64
+        self.leak = 0
         self.memory = [((0, 0),) * 4] * DEPTH
         self.wptr = 0
         self.fill = 0
@@ -83,6 +84,8 @@
             self.mu_shift = (data >> 8) & 0xF
         elif offset == 0x00C:
             self.delta = min(max(data & 0x7FFF, 16), 16383)
+        elif offset == 0x014:
+            self.leak = min(data & 0x1F, adapt.LEAK_MAX)
 
     def frame(self, n, rx, word):
         cycle = 9 * n
@@ -106,7 +109,7 @@
 
         if self.captured is not None:
             taps, err = self.captured
-            params = {'forget': self.forget, 'mu_shift': self.mu_shift, 'delta': self.delta}
+            params = {'forget': self.forget, 'mu_shift': self.mu_shift, 'delta': self.delta, 'leak': self.leak}
             self.engine = adapt.adapt_update(self.engine, taps, err, params)
             self.flight.append((cycle + 2 + adapt.C_U, self.engine))
             self.captured = None
