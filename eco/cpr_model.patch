--- a/model/cpr_model.py
+++ b/model/cpr_model.py
@@ -363,6 +363,19 @@
     return new.residency != old.residency or not shares_queue(old, new)
 
 
+def application(old, new, drained, start):
+    """Cycle at which `new` is applied after `old`, given the first cycle from which the slice is drained with
+    no start at the ports and the first block start that finds `new` in the start bank.
+
+    A change of k, or a setting whose pilots cannot share the queue with the old ones, is applied only on the
+    drained slice. A same-k setting becomes the start bank at once and is applied at the start or on the
+    drained slice, whichever comes first.
+    """
+    if needs_drain(old, new):
+        return drained
+    return min(drained, start)
+
+
 # BLOCKS
 
 def well_formed(length, spacing):
