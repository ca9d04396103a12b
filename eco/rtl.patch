diff --git a/rtl/lsc_req_queue.sv b/rtl/lsc_req_queue.sv
index 6729ad8..805a64b 100644
--- a/rtl/lsc_req_queue.sv
+++ b/rtl/lsc_req_queue.sv
@@ -571,29 +571,41 @@ module lsc_req_queue #(
   logic [QUEUE_DEPTH-1:0] has_buddy;
   logic [5:0]             credit_count [2];
   logic [1:0]             credit_nonzero;
+  logic [1:0]             credit_two;
   logic [1:0]             credits_available;
+  logic [1:0]             two_credits_available;
+  logic [1:0]             pick_credits;
   logic                   oldest_paired;
   logic                   oldest_independent0;
   logic                   oldest_independent1;
+  logic                   oldest_merges;
+  logic                   merge_takes_two;
   logic                   take_oldest;
   logic                   take_half0;
   logic                   take_half1;
   logic                   merged;
   logic [QUEUE_DEPTH-1:0] buddy_pick;
 
-  assign credits_available = credit_nonzero | credit_return;
+  assign credits_available     = credit_nonzero | credit_return;
+  assign two_credits_available = credit_two | (credit_nonzero & credit_return);
 
   assign oldest_paired       = |(oldest & entry_paired);
   assign oldest_independent0 = |(oldest & ~entry_paired & ~entry_half);
   assign oldest_independent1 = |(oldest & ~entry_paired & entry_half);
+  assign oldest_merges       = |(oldest & entry_paired & has_buddy);
+
+  // A merged pair takes two slots of the scheduler on each subchannel, so
+  // an oldest entry that merges sees only the subchannels with two credits.
+  assign pick_credits    = credits_available & (oldest_merges ? two_credits_available : 2'b11);
+  assign merge_takes_two = oldest_merges & two_credits_available[0] & two_credits_available[1];
 
   // The oldest ready entry reserves the subchannels it lacks credits on, so
   // the only other pick is an independent entry of the other half.
-  assign take_oldest = (oldest_paired & credits_available[0] & credits_available[1])
-                     | (oldest_independent0 & credits_available[0])
-                     | (oldest_independent1 & credits_available[1]);
-  assign take_half1  = oldest_independent0 & ~credits_available[0] & credits_available[1] & (|oldest_half1);
-  assign take_half0  = oldest_independent1 & ~credits_available[1] & credits_available[0] & (|oldest_half0);
+  assign take_oldest = (oldest_paired & pick_credits[0] & pick_credits[1])
+                     | (oldest_independent0 & pick_credits[0])
+                     | (oldest_independent1 & pick_credits[1]);
+  assign take_half1  = oldest_independent0 & ~pick_credits[0] & pick_credits[1] & (|oldest_half1);
+  assign take_half0  = oldest_independent1 & ~pick_credits[1] & pick_credits[0] & (|oldest_half0);
   assign merged      = take_oldest & oldest_paired & (|(oldest & has_buddy));
 
   always_comb begin
@@ -829,6 +841,7 @@ module lsc_req_queue #(
 
   // CREDITS
   logic [1:0] used;
+  logic [5:0] used_count [2];
   logic [5:0] credit_next [2];
 
   assign used[0] = (take_oldest & (oldest_paired | oldest_independent0)) | take_half0;
@@ -836,7 +849,8 @@ module lsc_req_queue #(
 
   always_comb begin
     for (int n = 0; n < 2; n++) begin
-      credit_next[n] = credit_count[n] + 6'(credit_return[n]) - 6'(used[n]);
+      used_count[n]  = merge_takes_two ? 6'd2 : 6'(used[n]);
+      credit_next[n] = credit_count[n] + 6'(credit_return[n]) - used_count[n];
     end
   end
 
@@ -845,10 +859,12 @@ module lsc_req_queue #(
       credit_count[0] <= 6'd0;
       credit_count[1] <= 6'd0;
       credit_nonzero  <= 2'b00;
+      credit_two      <= 2'b00;
     end else begin
       for (int n = 0; n < 2; n++) begin
         credit_count[n]   <= credit_next[n];
         credit_nonzero[n] <= (credit_next[n] != 6'd0);
+        credit_two[n]     <= (credit_next[n] > 6'd1);
       end
     end
   end
