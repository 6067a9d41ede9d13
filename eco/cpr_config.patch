--- a/rtl/cpr_config.sv
+++ b/rtl/cpr_config.sv
@@ -114,7 +114,8 @@
   // drained slice and no start at the ports, and is applied there.
   assign switch_bank = (state == READY) & ~drop & ~needs_drain;
   assign apply = ((state == READY) & ~drop & needs_drain & drained & ~start_accepted) |
-                 ((state == ARMED) & start_accepted);
+                 ((state == ARMED) & start_accepted) |
+                 ((state == ARMED) & drained & ~drop);
   assign revert = (state == ARMED) & drop & ~start_accepted;
 
   // STAGING REGISTER
