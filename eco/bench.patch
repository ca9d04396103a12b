diff --git a/model/lsc_model_pkg.sv b/model/lsc_model_pkg.sv
index 35d26a3..f67f7c0 100644
--- a/model/lsc_model_pkg.sv
+++ b/model/lsc_model_pkg.sv
@@ -649,6 +649,30 @@ package lsc_model_pkg;
       return e.line.half ? 2'b10 : 2'b01;
     endfunction
 
+    // Queue index of the ready buddy that a paired entry merges with, or -1.
+    function int merge_buddy(int index, ref bit ready [$]);
+      if (!queue[index].paired) return -1;
+      for (int i = 0; i < queue.size(); i++) begin
+        if (i != index && ready[i] && queue[i].paired && queue[i].line.write == queue[index].line.write &&
+            buddies(queue[i].line, queue[index].line)) return i;
+      end
+      return -1;
+    endfunction
+
+    // Credits a pick takes on each subchannel it uses: two for a merged pair.
+    function int credit_cost(form_t form);
+      return (form == FORM_MERGED) ? 2 : 1;
+    endfunction
+
+    function bit need_met(int index, ref bit ready [$]);
+      int cost;
+      cost = (merge_buddy(index, ready) >= 0) ? 2 : 1;
+      for (int s = 0; s < 2; s++) begin
+        if (need(queue[index])[s] && credits[s] < cost) return 0;
+      end
+      return 1;
+    endfunction
+
     // PICK PREDICTION
 
     function void predict_pick();
@@ -656,7 +680,7 @@ package lsc_model_pkg;
       bit ready [$];
       int oldest;
       int chosen;
-      bit [1:0] available;
+      int buddy;
       bit [1:0] reserved;
       predicted.delete();
       predicted_valid = 0;
@@ -670,19 +694,21 @@ package lsc_model_pkg;
         end
         ready.push_back(r);
       end
-      available = {credits[1] > 0, credits[0] > 0};
       oldest = -1;
       for (int i = 0; i < n; i++) begin
         if (ready[i] && oldest < 0) oldest = i;
       end
       if (oldest < 0) return;
+
+      // A paired entry with a buddy to merge waits for two credits on each
+      // subchannel and does not go as a lone line meanwhile.
       chosen = -1;
-      if ((need(queue[oldest]) & ~available) == 0) begin
+      if (need_met(oldest, ready)) begin
         chosen = oldest;
       end else begin
         reserved = need(queue[oldest]);
         for (int i = oldest + 1; i < n; i++) begin
-          if (chosen < 0 && ready[i] && (need(queue[i]) & ~available) == 0 && (need(queue[i]) & reserved) == 0) chosen = i;
+          if (chosen < 0 && ready[i] && need_met(i, ready) && (need(queue[i]) & reserved) == 0) chosen = i;
         end
       end
       if (chosen != oldest && queue[oldest].paired) begin
@@ -692,16 +718,10 @@ package lsc_model_pkg;
       if (chosen < 0) return;
       predicted_valid = 1;
       predicted.push_back(queue[chosen]);
-      if (queue[chosen].paired) begin
-        for (int i = 0; i < n; i++) begin
-          if (i != chosen && ready[i] && queue[i].paired && queue[i].line.write == queue[chosen].line.write &&
-              buddies(queue[i].line, queue[chosen].line)) begin
-            if (!predicted_merge) begin
-              predicted.push_back(queue[i]);
-              predicted_merge = 1;
-            end
-          end
-        end
+      buddy = merge_buddy(chosen, ready);
+      if (buddy >= 0) begin
+        predicted.push_back(queue[buddy]);
+        predicted_merge = 1;
       end
     endfunction
 
@@ -796,8 +816,10 @@ package lsc_model_pkg;
 
       // credits of the pick cycle
       for (int s = 0; s < 2; s++) begin
-        if (used[s] && credits_before[s] < 1) fail($sformatf("pick without a credit on subchannel %0d", s));
-        if (used[s]) credits[s]--;
+        if (used[s] && credits_before[s] < credit_cost(form))
+          fail($sformatf("%s pick with %0d credits on subchannel %0d", form == FORM_MERGED ? "merged" : "single",
+                         credits_before[s], s));
+        if (used[s]) credits[s] -= credit_cost(form);
       end
       picks++;
 
@@ -1384,8 +1406,9 @@ package lsc_model_pkg;
       credits_before[1] = credits[1];
       if (exact) predict_pick();
       if (trace && predicted_valid)
-        $display("trace: cycle %0d pick %s credits %0d %0d", cycle, predicted_text(), credits[0] - need(predicted[0])[0],
-                 credits[1] - need(predicted[0])[1]);
+        $display("trace: cycle %0d pick %s credits %0d %0d", cycle, predicted_text(),
+                 credits[0] - need(predicted[0])[0] * (predicted_merge ? 2 : 1),
+                 credits[1] - need(predicted[0])[1] * (predicted_merge ? 2 : 1));
 
       // data paths
       observe_read_data(p);
diff --git a/tb/README.rst b/tb/README.rst
index b3be6e8..65a86ec 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -1,7 +1,7 @@
 Testbench
 =========
 
-``tb_unakite_lsc`` drives Unakite-LSC only through its ports and checks every output against the reference model in ``model/lsc_model_pkg.sv``. The model is written from the interface specification and the line and code formats of the specification. It is fed with what happens at the ports (accepted requests, credits, issue notices, DFI read data, write data returned after a pull, register writes that were answered OKAY) and never looks inside the block.
+``tb_unakite_lsc`` drives Unakite-LSC only through its ports and checks every output against the reference model in ``model/lsc_model_pkg.sv``. The model is written from the interface specification and the line and code formats of the specification. It is fed with what happens at the ports (accepted requests, credits, issue notices, DFI read data, write data returned after a pull, register writes that were answered OKAY) and never looks inside the block. In this revision the model and the scheduler follow the credit rules of the revision for the two-slot scheduler in the interface specification.
 
 The bench consists of three files, compiled in this order:
 
@@ -17,7 +17,7 @@ Stimulus
 ``clk`` has the period given by ``+period_ns``. ``axi_clk`` toggles on every rising edge of ``clk``, so it runs at twice the period with aligned rising edges. Inputs are driven and outputs sampled on the falling edge of ``clk``. The AXI4-Lite master acts on the falling edge before each rising edge of ``axi_clk``, presents address and data without waiting for a ready, and takes responses with random back-pressure in the ``regs`` run.
 
 - The home agent holds a request until it is taken, returns the pulled line exactly two cycles after each ``wd_req_valid``, keeps write tags unique among outstanding writes (read tags repeat freely) and drives ``cpl_ready`` by a per-run policy.
-- The scheduler keeps its own queue of the depth it returns as credits, issues in order on each subchannel (a held write may be passed by younger commands to other lines), keeps paired commands in lockstep, returns each credit when its command issues, and raises ``rd_issue`` and ``wr_issue`` with the command's id. Read data follows the issue by a set latency of at least 4 cycles, and write data is taken exactly ``WR_LEAD`` cycles after the notice.
+- The scheduler keeps its own queue of the depth it returns as credits, issues in order on each subchannel (a held write may be passed by younger commands to other lines), keeps paired commands in lockstep, holds a merged pair in two of its slots on each subchannel, returns the credits of a command when it issues (one pulse a cycle on each subchannel), and raises ``rd_issue`` and ``wr_issue`` with the command's id. Read data follows the issue by a set latency of at least 4 cycles, and write data is taken exactly ``WR_LEAD`` cycles after the notice.
 - The DRAM model keeps the raw DFI beats of every burst by subchannel and address. A line that was never written is filled with known contents, encoded for the mode that the run gives its rank. A failed device is modelled by corrupting its nibbles on reads, for every address or for one address and a chosen set of beats. Single-symbol errors can also be added to random reads.
 
 Runs
@@ -76,7 +76,7 @@ In every run the bench checks the following.
 - Command ids against the slots of outstanding requests, 62 and 63 for the copy only.
 - ``wd_req_valid`` and ``wd_req_tag`` in every cycle: the line due in D is pulled in D - 5, a merged pair's second line in D - 4, and the later of two lines due in one cycle one cycle later.
 - ``dfiN_wrdata_en`` in every cycle, and every write beat symbol by symbol in its data cycle.
-- Credits: no command beyond the credits returned, and a credit counter never above 63.
+- Credits: no command beyond the credits returned, two on each subchannel for a merged pair, and a credit counter never above 63.
 - ``req_ready`` low through the core reset and the 256-cycle RAM clear, and high in every cycle where the queue entries plus headers in flight are at most ``QUEUE_DEPTH`` - 6 and the outstanding requests plus headers in flight at most 58.
 - The read latency bound of 9 cycles for every line that is the oldest outstanding request at its first DFI cycle with ``cpl_ready`` high.
 - The ring in every cycle: ``ring_out_valid`` equal to ``ring_in_valid`` two cycles before, and the data with it.
diff --git a/tb/lsc_tb_pkg.sv b/tb/lsc_tb_pkg.sv
index d0805bd..ff6aaaf 100644
--- a/tb/lsc_tb_pkg.sv
+++ b/tb/lsc_tb_pkg.sv
@@ -265,8 +265,9 @@ package lsc_tb_pkg;
       end
       for (int s = 0; s < 2; s++) begin
         if (c.subs[s]) begin
-          if (count[s] >= depth[s]) fail($sformatf("command on subchannel %0d beyond the %0d queue slots returned as credits", s, depth[s]));
-          count[s]++;
+          if (count[s] + slots(c) > depth[s])
+            fail($sformatf("command on subchannel %0d beyond the %0d queue slots returned as credits", s, depth[s]));
+          count[s] += slots(c);
         end
       end
       q.push_back(c);
@@ -297,6 +298,11 @@ package lsc_tb_pkg;
       end
     endfunction
 
+    // A merged pair takes two slots on each subchannel.
+    function int slots(lsc_sched_cmd c);
+      return (c.form == FORM_MERGED) ? 2 : 1;
+    endfunction
+
     function bit blocked_by_older(int index);
       for (int i = 0; i < index; i++) begin
         if ((q[i].subs & q[index].subs) != 0 && q[i].rank == q[index].rank && q[i].bank == q[index].bank &&
@@ -328,8 +334,8 @@ package lsc_tb_pkg;
             p.rd_id[s] = 6'(c.id);
           end
           next_free[s] = start + 2;
-          count[s]--;
-          owed[s]++;
+          count[s] -= slots(c);
+          owed[s] += slots(c);
           for (int k = 0; k < cycles; k++) begin
             lsc_beat_ref b;
             b = new();
