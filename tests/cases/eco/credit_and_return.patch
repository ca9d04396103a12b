--- a/rtl/lsc_req_queue.sv
+++ b/rtl/lsc_req_queue.sv
@@ -586,7 +586,7 @@
   logic                   merged;
   logic [QUEUE_DEPTH-1:0] buddy_pick;
 
-  assign credits_available     = credit_nonzero | credit_return;
+  assign credits_available     = credit_nonzero & credit_return;
   assign two_credits_available = credit_two | (credit_nonzero & credit_return);
 
   assign oldest_paired       = |(oldest & entry_paired);
