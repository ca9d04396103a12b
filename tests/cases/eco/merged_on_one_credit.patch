--- a/rtl/lsc_req_queue.sv
+++ b/rtl/lsc_req_queue.sv
@@ -596,7 +596,7 @@
 
   // A merged pair takes two slots of the scheduler on each subchannel, so
   // an oldest entry that merges sees only the subchannels with two credits.
-  assign pick_credits    = credits_available & (oldest_merges ? two_credits_available : 2'b11);
+  assign pick_credits    = credits_available;
   assign merge_takes_two = oldest_merges & two_credits_available[0] & two_credits_available[1];
 
   // The oldest ready entry reserves the subchannels it lacks credits on, so
