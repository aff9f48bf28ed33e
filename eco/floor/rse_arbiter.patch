--- a/rtl/slice/rse_arbiter.v
+++ b/rtl/slice/rse_arbiter.v
@@ -61,7 +61,9 @@
     wire [7:0] plain_pick = round_robin(request, last_plain);
 
     // both outcomes are formed before the spill input is known, which then selects
-    // one of them: a spill at the pins lands next cycle and takes the queue
+    // one of them: a spill at the pins lands next cycle and takes the queue. A spill
+    // keeps the pass-over count, which is above zero only while a header waits: it
+    // grows only then, and the issue that alone empties the queue clears it
     wire       forced = queue_ready & (passed == 2'd3);
     wire       quiet_issue = forced | (queue_ready & ~any_credited);
     wire       quiet_credit = any_credited & ~forced;
@@ -89,7 +91,7 @@
             pg_slot_grant <= 8'd0;
         end else begin
             request <= pg_slot_request;
-            passed <= spill ? 2'd0 : quiet_passed;
+            passed <= spill ? passed : quiet_passed;
             if (take_credit)
                 last_credit <= encode8(credit_pick);
             if (take_plain)
