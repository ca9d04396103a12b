--- a/rtl/lsc_req_queue.sv
+++ b/rtl/lsc_req_queue.sv
@@ -864,7 +864,7 @@
       for (int n = 0; n < 2; n++) begin
         credit_count[n]   <= credit_next[n];
         credit_nonzero[n] <= (credit_next[n] != 6'd0);
-        credit_two[n]     <= (credit_next[n] > 6'd1);
+        credit_two[n]     <= (credit_next[n] > 6'd0);
       end
     end
   end
