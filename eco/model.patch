diff -ruN a/model/dmr_model.py b/model/dmr_model.py
--- a/model/dmr_model.py
+++ b/model/dmr_model.py
@@ -110,6 +110,10 @@
         return any(self.route_enable[j] and self.route_out[j] == out
                    for j in range(5) if j != in_port)
 
+    def route_into_local(self):
+        return any(self.route_enable[port] and self.route_out[port] == PORT_LOCAL
+                   for port in range(PORT_LOCAL))
+
     # registers
 
     def ring_pointer(self):
@@ -154,9 +158,13 @@
         raise AssertionError(hex(addr))
 
     def apb_write(self, addr, value):
-        """Applies a write and returns pslverr. Pushes return their flits through push()."""
+        """Applies a write with no frame in flight and returns pslverr. Pushes return their flits
+        through push()."""
         addr &= 0xFFC
         value &= 0xFFFFFFFF
+        # from release 1.3, no ring move while a route into the local port is enabled
+        if addr in (REG_RING_BASE, REG_RING_SIZE) and self.route_into_local():
+            return True
         if addr not in MAPPED or addr in READ_ONLY:
             return True
         if addr == REG_CTRL:
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -136,6 +136,14 @@
         rng = self.rng
         for port in range(5):
             self.write(model.REG_PROUTE + 4 * port, 0)
+
+        # the ring moves while no route leads into the local port, and a second try after the
+        # routes is refused whenever one does
+        size = 8 * rng.randrange(1, 33)
+        base = RING_AREA + rng.randrange(0, (512 - size) // 8 + 1) * 8
+        self.write(model.REG_RING_BASE, base)
+        self.write(model.REG_RING_SIZE, size)
+
         free = [out for out in range(5) if not self.node.faces_off(out)]
         for port in rng.sample(range(5), 5):
             choices = [out for out in free if out != port]
@@ -145,10 +153,10 @@
                     free.remove(out)
             elif rng.random() < 0.3:
                 self.write(model.REG_PROUTE + 4 * port, 1 | rng.randrange(8) << 1)
-        size = 8 * rng.randrange(1, 33)
-        base = RING_AREA + rng.randrange(0, (512 - size) // 8 + 1) * 8
-        self.write(model.REG_RING_BASE, base)
-        self.write(model.REG_RING_SIZE, size)
+        if rng.random() < 0.5:
+            self.write(model.REG_RING_BASE, base)
+        if rng.random() < 0.5:
+            self.write(model.REG_RING_SIZE, size)
 
     def traffic(self):
         rng = self.rng
