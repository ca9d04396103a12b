diff --git a/design.json b/design.json
index 78b85cb..d3b3cba 100644
--- a/design.json
+++ b/design.json
@@ -58,7 +58,6 @@
     "plusargs": [
       "+test=workload",
       "+test=merged",
-      "+test=lone_paired",
       "+test=latency",
       "+test=switch",
       "+test=copy_stress",
@@ -66,6 +65,7 @@
       "+test=resets",
       "+test=writes",
       "+test=credits",
+      "+test=two_slot",
       "+test=regs",
       "+test=random +seed=7"
     ]
diff --git a/model/lsc_model_pkg.sv b/model/lsc_model_pkg.sv
index a0ec16f..39477b3 100644
--- a/model/lsc_model_pkg.sv
+++ b/model/lsc_model_pkg.sv
@@ -394,6 +394,7 @@ package lsc_model_pkg;
     bit       paired;
     int       dev;
     int       waited;
+    bit       merge_waited;   // oldest, buddy ready, short of the second credit
   endclass
 
   class lsc_cmd;
@@ -505,6 +506,12 @@ package lsc_model_pkg;
     longint       ready_low_cycle = -1;
     int           latency_samples;
     int           paired_wait_max;
+    int           merge_waits;
+    int           reserved_waits;
+    int           passed_pairs;
+    int           waited_merges;
+    int           top_credit_merges;
+    int           full_counter_cycles;
 
     function new();
       gf_init();
@@ -651,6 +658,30 @@ package lsc_model_pkg;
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
@@ -658,7 +689,7 @@ package lsc_model_pkg;
       bit ready [$];
       int oldest;
       int chosen;
-      bit [1:0] available;
+      int buddy;
       bit [1:0] reserved;
       predicted.delete();
       predicted_valid = 0;
@@ -672,38 +703,56 @@ package lsc_model_pkg;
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
         queue[oldest].waited++;
         if (queue[oldest].waited > paired_wait_max) paired_wait_max = queue[oldest].waited;
       end
+
+      // waits that a single credit a subchannel would not cause
+      if (chosen != oldest && merge_buddy(oldest, ready) >= 0 && credits[0] > 0 && credits[1] > 0) begin
+        bit held;
+        held = 0;
+        merge_waits++;
+        queue[oldest].merge_waited = 1;
+        for (int i = oldest + 1; i < n; i++) begin
+          if (ready[i] && !queue[i].paired && credits[queue[i].line.half] > 0) held = 1;
+        end
+        reserved_waits += held;
+      end
+
+      // A younger pair short of its second credit reserves nothing.
+      for (int i = oldest + 1; i < chosen; i++) begin
+        if (ready[i] && merge_buddy(i, ready) >= 0 && !need_met(i, ready)) begin
+          passed_pairs++;
+          break;
+        end
+      end
+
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
+        if (queue[chosen].merge_waited) waited_merges++;
       end
     endfunction
 
@@ -798,9 +847,12 @@ package lsc_model_pkg;
 
       // credits of the pick cycle
       for (int s = 0; s < 2; s++) begin
-        if (used[s] && credits_before[s] < 1) fail($sformatf("pick without a credit on subchannel %0d", s));
-        if (used[s]) credits[s]--;
+        if (used[s] && credits_before[s] < credit_cost(form))
+          fail($sformatf("%s pick with %0d credits on subchannel %0d", form == FORM_MERGED ? "merged" : "single",
+                         credits_before[s], s));
+        if (used[s]) credits[s] -= credit_cost(form);
       end
+      if (form == FORM_MERGED && (credits_before[0] >= 62 || credits_before[1] >= 62)) top_credit_merges++;
       picks++;
 
       // copy commands
@@ -1404,8 +1456,9 @@ package lsc_model_pkg;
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
@@ -1419,6 +1472,7 @@ package lsc_model_pkg;
         if (p.credit[s]) credits[s]++;
         if (credits[s] > 63) fail($sformatf("credit counter of subchannel %0d beyond 63", s));
       end
+      if (credits[0] == 63 || credits[1] == 63) full_counter_cycles++;
 
       if (!p.cpl_ready) ready_low_cycle = cycle;
 
diff --git a/tb/README.rst b/tb/README.rst
index d7c52d0..56d38a2 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -1,7 +1,7 @@
 Testbench
 =========
 
-``tb_unakite_lsc`` drives Unakite-LSC only through its ports and checks every output against the reference model in ``model/lsc_model_pkg.sv``. The model is written from the interface specification and the line and code formats of the specification. It is fed with what happens at the ports (accepted requests, credits, issue notices, DFI read data, write data returned after a pull, register writes that were answered OKAY) and never looks inside the block.
+``tb_unakite_lsc`` drives Unakite-LSC only through its ports and checks every output against the reference model in ``model/lsc_model_pkg.sv``. The model is written from the interface specification and the line and code formats of the specification. It is fed with what happens at the ports (accepted requests, credits, issue notices, DFI read data, write data returned after a pull, register writes that were answered OKAY) and never looks inside the block. In this revision the model and the scheduler follow the credit rules of the revision for the two-slot scheduler in the interface specification.
 
 The bench consists of three files, compiled in this order:
 
@@ -9,7 +9,7 @@ The bench consists of three files, compiled in this order:
 - ``tb/lsc_tb_pkg.sv``: the random number generator, the command scheduler and the DRAM model of both subchannels.
 - ``tb/tb_unakite_lsc.sv``: clocks, resets, the home agent, the AXI4-Lite master, the ring driver and checker, and the runs.
 
-Sign-off builds it with Verilator (``--binary --timing``) together with the RTL and the macro models in ``tb/models/``, and runs it once for each entry of the run list with ``+period_ns`` added. All twelve runs take about 9 seconds together. The bench may not read or override the block's ``QUEUE_DEPTH``, so its own ``QUEUE_DEPTH`` constant must be kept equal to the top's (24 at present). The simulator of the team runs the same files, as ``tools/`` describes. A run prints ``BENCH PASS`` as its last line, or ``BENCH FAIL`` after its error messages. ``+trace`` prints every accepted request, every command and the model's pick of each cycle, and ``+verbose`` adds the model's notes on the switch and the copy.
+Sign-off builds it with Verilator (``--binary --timing``) together with the RTL and the macro models in ``tb/models/``, and runs it once for each entry of the run list with ``+period_ns`` added. All twelve runs take about 10 seconds together. The bench may not read or override the block's ``QUEUE_DEPTH``, so its own ``QUEUE_DEPTH`` constant must be kept equal to the top's (24 at present). The simulator of the team runs the same files, as ``tools/`` describes. A run prints ``BENCH PASS`` as its last line, or ``BENCH FAIL`` after its error messages. ``+trace`` prints every accepted request, every command and the model's pick of each cycle, and ``+verbose`` adds the model's notes on the switch and the copy.
 
 Stimulus
 --------
@@ -17,7 +17,7 @@ Stimulus
 ``clk`` has the period given by ``+period_ns``. ``axi_clk`` toggles on every rising edge of ``clk``, so it runs at twice the period with aligned rising edges. Inputs are driven and outputs sampled on the falling edge of ``clk``. The AXI4-Lite master acts on the falling edge before each rising edge of ``axi_clk``, presents address and data without waiting for a ready, and takes responses with random back-pressure in the ``regs`` run.
 
 - The home agent holds a request until it is taken, returns the pulled line exactly two cycles after each ``wd_req_valid``, keeps write tags unique among outstanding writes (read tags repeat freely) and drives ``cpl_ready`` by a per-run policy.
-- The scheduler keeps its own queue of the depth it returns as credits, issues in order on each subchannel (a held write may be passed by younger commands to other lines), keeps paired commands in lockstep, returns each credit when its command issues, and raises ``rd_issue`` and ``wr_issue`` with the command's id. Read data follows the issue by a set latency of at least 4 cycles, and write data is taken exactly ``WR_LEAD`` cycles after the notice.
+- The scheduler keeps its own queue of the depth it returns as credits, issues in order on each subchannel (a held write may be passed by younger commands to other lines), keeps paired commands in lockstep, holds a merged pair in two of its slots on each subchannel, returns the credits of a command when it issues (one pulse a cycle on each subchannel), and raises ``rd_issue`` and ``wr_issue`` with the command's id. Read data follows the issue by a set latency of at least 4 cycles, and write data is taken exactly ``WR_LEAD`` cycles after the notice.
 - The DRAM model keeps the raw DFI beats of every burst by subchannel and address. A line that was never written is filled with known contents, encoded for the mode that the run gives its rank. A failed device is modelled by corrupting its nibbles on reads, for every address or for one address and a chosen set of beats. Single-symbol errors can also be added to random reads.
 
 Runs
@@ -33,10 +33,7 @@ Runs
      - independent reads and writes (30%) on all ranks, halves balanced, a failed device on one rank and random single-symbol errors, short random ``cpl_ready`` stalls, random ring traffic. ``FIGURE independent_lines_per_kcycle`` is taken over 3,000 cycles with ``cpl_ready`` high and 16 credits a subchannel
      - cycle-exact
    * - ``+test=merged``
-     - two ranks preset to paired through the map window, each with its mapped device failing, buddy pairs back to back, 8 credits a subchannel. ``FIGURE merged_lines_per_kcycle`` over 3,000 cycles
-     - cycle-exact
-   * - ``+test=lone_paired``
-     - the same ranks with lone lines only. ``FIGURE lone_paired_lines_per_kcycle`` over 3,000 cycles
+     - two ranks preset to paired through the map window, each with its mapped device failing, buddy pairs back to back, 8 credits a subchannel. ``FIGURE merged_lines_per_kcycle`` over 3,000 cycles. Then, on the same ranks and credits, lone lines only, and ``FIGURE lone_paired_lines_per_kcycle`` over 3,000 cycles. In this revision the two measurements share a run, so that the bench keeps the twelve runs that the sign-off allows
      - cycle-exact
    * - ``+test=latency``
      - one read at a time on an independent rank and on a paired rank, each with a failed device. ``FIGURE uncontended_read_latency_cycles`` is the longest latency from the first DFI cycle of a line to ``cpl_valid``
@@ -48,7 +45,7 @@ Runs
      - a switch started by a ``SWITCH`` write with ``cpl_ready`` held low until the completion buffer is full and the queue holds requests to the column pair in copy. The copy must go on, then every completion is checked. A second copy, of two rows of rank 5, then starts soon after the first with ``COPY_INTERVAL`` at 0xFFFF. Its first reads must come within 400 cycles of the ``SWITCH`` write, and no copy write may be picked in the 600 cycles after them
      - transaction level
    * - ``+test=flips``
-     - the ring alone at valid rates of 100% and 10%, then a copy of four rows and one column pair a bank on rank 2, with the completion buffer full and ``cpl_ready`` low so that a request is held at the port, and credits given one at a time by the run so that a chosen copy write waits in the queue. A write to b0 row 0 is held across the flips of rows 0 and 1 and must go out paired. A read to b1 row 3 is held across three flips and must go out independent, before the copy reaches it. A read to b2 row 3 is accepted in the cycle before that row, the last of the bank, flips, so that it is in the look-up stage at the map write that sets the bank paired, and must go out paired. Each request must see at least two flips between its first cycle and its earliest insertion. ``COPY_POSITION`` and the map words are read while the copy write waits, and the lines are read back after the copy
+     - the ring alone at valid rates of 100% and 10%, then a copy of four rows and one column pair a bank on rank 2, with the completion buffer full and ``cpl_ready`` low so that a request is held at the port. The run keeps two credits on each subchannel, and only one after the copy reads of a chosen column pair, so that the pair's copy write waits in the queue for its second credit on each subchannel. It fails if that write waits with other than one credit on each subchannel. A write to b0 row 0 is held across the flips of rows 0 and 1 and must go out paired. A read to b1 row 3 is held across three flips and must go out independent, before the copy reaches it. A read to b2 row 3 is accepted in the cycle before that row, the last of the bank, flips, so that it is in the look-up stage at the map write that sets the bank paired, and must go out paired. Each request must see at least two flips between its first cycle and its earliest insertion. ``COPY_POSITION`` and the map words are read while the copy write waits, and the lines are read back after the copy
      - transaction level
    * - ``+test=resets``
      - first, a write and then a read of a counter-window storage word whose response is held with ``axi_bready`` or ``axi_rready`` low, each ended by an AXI reset asserted right after a rising edge of ``axi_clk`` and released right after the next, and the same again with a reset of three ``axi_clk`` cycles. No response may come in the 40 ``axi_clk`` cycles after the reset with both ready signals high, and the word is then read back. Then a core reset alone in mid-traffic with an AXI access in progress, accesses during the reset and the RAM clear, a request presented from the first cycle after the reset, and the scheduler released before the block. Then an AXI reset alone in mid-traffic with an access in its first cycle after, and a second core reset with the scheduler released after the block and a register write accepted during it (SLVERR). Last, a rank that had picked commands waiting at the scheduler when the second reset came is switched, and its copy must finish. The ring is checked throughout
@@ -57,8 +54,11 @@ Runs
      - sustained writes on both subchannels at ``WR_LEAD`` 8 and 15 with ``cpl_ready`` back-pressure, merged and lone paired writes, then reads of the written lines. Last, writes to both lines of row 0, column 0 of every bank of ranks 3 and 5, then a ``SWITCH`` write for each rank, so that rank 5 is pending while rank 3 is served, with one row and one column pair a bank. The scheduler gives the notice of every copy write 150 cycles after the write arrives, so the last copy write of rank 3 still waits for it when the copy of rank 5 could start. ``STATUS`` is read with rank 5 pending, and the 128 lines are read back after both copies and compared with the data written
      - cycle-exact up to the two copies at the end
    * - ``+test=credits``
-     - credits returned to the two subchannels in alternate cycles with a paired rank and younger independent traffic (the wait of an oldest ready paired entry is bounded at 12 cycles), a held write at the head of the completion order with merged and independent reads behind it, a buddy queued between two requests to one line, a buddy that becomes ready when an older lone write to its line is picked, and random credit returns. Then, with every credit held, a buddy that takes queue entry 16 behind its partner and 15 younger reads, with the credits released after a delay swept over eight rounds so that one round picks the pair in the cycle right after the buddy entered. Last, two rounds in which buddies in entries 3 and 9 enter behind the first copy reads of a rank and must merge with their partners in entries 0 and 1 when the credits come back
+     - credits returned to the two subchannels in alternate cycles with a paired rank and younger independent traffic (the wait of an oldest ready paired entry is bounded at 12 cycles), a held write at the head of the completion order with merged and independent reads behind it, a buddy queued between two requests to one line, a buddy that becomes ready when an older lone write to its line is picked, and random credit returns. Then, with every credit held, a buddy that takes queue entry 16 behind its partner and 15 younger reads, with the credits released after a delay swept over eight rounds. In this revision no round can pick the pair in the cycle right after the buddy entered, because the merge needs a second credit on each subchannel and credits come back one a cycle. So that entry 16 is still checked in its first cycle, a read of each half then takes entry 16 behind 16 reads of the other half that wait for credits, and must be picked at once. Last, two rounds in which buddies in entries 3 and 9 enter behind the first copy reads of a rank and must merge with their partners in entries 0 and 1 when the credits come back
      - cycle-exact up to the two copies at the end
+   * - ``+test=two_slot``
+     - a scheduler of 63 slots on each subchannel. Merged pairs on a paired rank while one subchannel gets a credit every fourth cycle, so that the other counter stays near 63. Then, with every credit held, eight rounds in which an oldest merged pair ahead of independent reads to both subchannels is given single credits on one or both subchannels, with gaps or in alternate cycles. The pair and the reads must wait, and the pair must go in the first cycle that it can use its second credit on each subchannel. A read then passes a younger pair that is short of credits behind an oldest read that waits. Four rounds follow in which a lone paired read waits as the oldest entry for credits on one subchannel, with an independent read to the other subchannel, a paired read and 13 more reads behind it, so that the paired read's buddy takes queue entry 16. The first of three credits comes in the cycle that the buddy is accepted, so the paired read becomes the oldest entry in the cycle right after the buddy entered, and it must merge with the buddy in that cycle. Then credits in alternate cycles under merged and independent traffic. Last, a copy of rank 6 in which the copy writes of the first four column pairs wait with single credits, and each must reach the port two cycles after its second credit. The run fails if fewer than 20 merged picks had 62 or 63 credits, if a round's pair did not wait, if a pair of the entry 16 rounds did not merge in that cycle, or if fewer than 10 merged picks waited for credits in alternate cycles or fewer than four copy writes for their second credit
+     - cycle-exact up to the copy at the end
    * - ``+test=regs``
      - reset values, read and write, W1C, SLVERR cases, unmapped addresses, writes to read-only registers, a read and a write in the same cycle, the map and counter windows, a paired rank whose every line brings four new error keys at once (the mapped device and three devices in separate codewords) with exact counters, sixteen devices failing at once until events are lost, ``LOST_COUNT``, ``IRQ_STATUS[4]``, ``IRQ_ENABLE`` and ``irq``
      - cycle-exact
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
index b2376c5..87e81ff 100644
--- a/tb/lsc_tb_pkg.sv
+++ b/tb/lsc_tb_pkg.sv
@@ -111,6 +111,8 @@ package lsc_tb_pkg;
     int            wr_lead = 8;
     int            credit_policy;      // 0 at once, 1 alternate cycles, 2 random, 3 held, 4 given by the run
     bit            give [0:1];         // credit wanted this cycle under policy 4
+    int            allowance [0:1];    // credits let through while held
+    longint        credit_cycle [0:1]; // last credit pulse
     int            credit_delay = 16;  // from own reset release to the first credit
     int            stall_percent;
     longint        hold_writes_until = -1;
@@ -159,6 +161,8 @@ package lsc_tb_pkg;
       for (int s = 0; s < 2; s++) begin
         count[s] = 0;
         owed[s] = 0;
+        allowance[s] = 0;
+        credit_cycle[s] = -1;
         next_free[s] = 0;
       end
       in_reset = 1;
@@ -267,8 +271,9 @@ package lsc_tb_pkg;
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
@@ -299,6 +304,11 @@ package lsc_tb_pkg;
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
@@ -332,8 +342,8 @@ package lsc_tb_pkg;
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
@@ -386,13 +396,15 @@ package lsc_tb_pkg;
         case (credit_policy)
           1: allowed = (cycle % 2) == s;
           2: allowed = drawn;
-          3: allowed = 0;
+          3: allowed = allowance[s] > 0;
           4: allowed = give[s];
           default: allowed = 1;
         endcase
         if (cycle >= credit_start && owed[s] > 0 && allowed) begin
           p.credit[s] = 1;
           owed[s]--;
+          credit_cycle[s] = cycle;
+          if (credit_policy == 3) allowance[s]--;
         end
       end
 
diff --git a/tb/tb_unakite_lsc.sv b/tb/tb_unakite_lsc.sv
index 3c09121..538e299 100644
--- a/tb/tb_unakite_lsc.sv
+++ b/tb/tb_unakite_lsc.sv
@@ -182,7 +182,7 @@ module tb_unakite_lsc;
 
   int           flips_rank = 2;
   int           flips_device = 11;
-  int           held_pair = -1;       // copy column pair whose write gets no credits
+  int           held_pair = -1;       // copy column pair whose write gets one credit a subchannel
   bit           release_at_accept;
   longint       release_cycle = -1;
 
@@ -626,15 +626,16 @@ module tb_unakite_lsc;
     foreach (ha_q[i]) if (ha_q[i].write) golden_bad[ha_q[i].key] = 1;
   endfunction
 
-  // One credit at a time on each subchannel, and none after the copy reads of
-  // the held column pair, so that its copy write waits in the queue. With
-  // release_at_accept set, the write gets both credits in the cycle that the
-  // presented request is accepted and is picked while the request is in the skid.
+  // Two credits on each subchannel, as a merged copy write needs, and one after
+  // the copy reads of the held column pair, so that its copy write waits in the
+  // queue. With release_at_accept set, the write gets its second credit on each
+  // subchannel in the cycle that the presented request is accepted and is
+  // picked while the request is in the skid.
   function automatic void steer_credits(ref lsc_ports_t p);
     for (int s = 0; s < 2; s++) begin
       bit held;
       held = held_pair >= 0 && model.copy_index == held_pair && model.copy_read_seen[s];
-      sched.give[s] = !held && model.credits[s] == 0;
+      sched.give[s] = model.credits[s] < (held ? 1 : 2);
     end
     if (release_at_accept && pend_valid && p.req_ready === 1'b1) begin
       sched.give[0] = 1;
@@ -1108,8 +1109,11 @@ module tb_unakite_lsc;
     gen_ranks = 8'h03;
   endtask
 
+  // The ECO revision's bench has one more run, and the sign-off allows twelve,
+  // so this run measures the lone lines after the merged pairs.
   task automatic run_merged();
-    max_cycles = 9000;
+    int merges_before;
+    max_cycles = 18000;
     sched.depth[0] = 8;
     sched.depth[1] = 8;
     paired_setup();
@@ -1120,18 +1124,15 @@ module tb_unakite_lsc;
     measure("merged_lines_per_kcycle", 3000);
     drain();
     if (model.lone_picks * 20 > model.merges) fail($sformatf("%0d lone picks against %0d merges with buddies back to back", model.lone_picks, model.merges));
-  endtask
 
-  task automatic run_lone_paired();
-    max_cycles = 9000;
-    paired_setup();
+    // lone lines on the same ranks
+    merges_before = model.merges;
     gen_style = 2;
-    gen_write_percent = 30;
     gen_on = 1;
     wait_cycles(500);
     measure("lone_paired_lines_per_kcycle", 3000);
     drain();
-    if (model.merges != 0) fail($sformatf("%0d merges with lone lines only", model.merges));
+    if (model.merges != merges_before) fail($sformatf("%0d merges with lone lines only", model.merges - merges_before));
   endtask
 
   task automatic run_latency();
@@ -1364,6 +1365,9 @@ module tb_unakite_lsc;
     while (!(model.copy_index == pair && model.copy_read_seen[0] && model.copy_read_seen[1]) && cyc < deadline) @(posedge clk);
     if (cyc >= deadline) fail($sformatf("copy reads of column pair %0d not seen", pair));
     wait_cycles(40);
+    if (model.credits[0] != 1 || model.credits[1] != 1)
+      fail($sformatf("copy write of column pair %0d waits with %0d and %0d credits, not one on each subchannel", pair,
+                     model.credits[0], model.credits[1]));
     model.walk_address(pair, pair_bank, pair_row, pair_col);
     read_expect(REG_COPY_POSITION, {pair_col, pair_row, pair_bank, 3'(flips_rank)}, 32'hFFFF_FFFF, "with the copy write held");
     read_expect(MAP_BASE + 12'(4 * (flips_rank * 32 + pair_bank)), {7'd0, 18'(pair_row), 5'(flips_device), 2'd1},
@@ -1784,9 +1788,11 @@ module tb_unakite_lsc;
     wait_cycles(1200);
     drain();
 
-    // The buddy takes entry 16 behind its partner and 15 younger reads. The
-    // credits come back after a delay that is swept, so that in one of the
-    // rounds the pair is picked in the cycle right after the buddy entered.
+    // The buddy takes entry 16 behind its partner and 15 younger reads, and
+    // the credits come back after a delay that is swept. A merge needs two
+    // credits on each subchannel in this revision, and they come back one a
+    // cycle, so no round picks the pair in the cycle right after the buddy
+    // entered.
     for (int delay = 0; delay < 8; delay++) begin
       use_up_credits(4, 30);
       send_request(0, 0, 7, 3, 40 + delay, 0);
@@ -1797,6 +1803,23 @@ module tb_unakite_lsc;
       wait_idle();
     end
 
+    // An independent read takes entry 16 behind 16 reads of the other half,
+    // which wait for credits, and must be picked in its first cycle there.
+    for (int half = 0; half < 2; half++) begin
+      int picks;
+      use_up_credits(4, 30);
+      for (int i = 0; i < 16; i++) send_request(0, 4, 7, 5, i, half);
+      release_credits(half, 1 - half);
+      wait_cycles(4);
+      picks = model.picks;
+      send_request(0, 4, 7, 5, 16, 1 - half);
+      wait_cycles(8);
+      if (model.picks != picks + 1)
+        fail($sformatf("%0d picks with the read to half %0d in entry 16, not one", model.picks - picks, 1 - half));
+      sched.credit_policy = 0;
+      wait_idle();
+    end
+
     // Buddies in entries 3 and 9 enter behind the first copy reads of a
     // rank, which wait for credits as well, and must still merge with their
     // partners in entries 0 and 1. The second round picks one cycle later.
@@ -1823,6 +1846,257 @@ module tb_unakite_lsc;
     end
   endtask
 
+  // Lets credits through while the scheduler holds them, and returns once they have gone.
+  task automatic release_credits(int first, int second);
+    longint deadline;
+    sched.allowance[0] += first;
+    sched.allowance[1] += second;
+    deadline = cyc + 100;
+    while ((sched.allowance[0] > 0 || sched.allowance[1] > 0) && cyc < deadline) @(posedge clk);
+    if (cyc >= deadline) fail("credits to release were not owed by the scheduler");
+  endtask
+
+  // One merged pair, oldest in the queue, and independent reads behind it on
+  // both subchannels. Every credit is held at the start. The steps release
+  // credits until the pair has two on each subchannel, with a gap of cycles
+  // between them (0 for back to back).
+  task automatic pair_behind_credits(int round, int steps [$], int gap);
+    int waits;
+    int merges;
+    int bank;
+    bit write;
+    bit first;
+    waits = model.merge_waits;
+    merges = model.waited_merges;
+    bank = round % 8;
+    write = round % 2;
+    first = (round / 2) % 2;
+    send_request(write, 0, bank, 5, round, first);
+    send_request(write, 0, bank, 5, round, !first);
+    for (int i = 0; i < 4; i++) send_request(0, 4, bank, 6, 4 * round + i, i % 2);
+    wait_cycles(6);
+    for (int i = 0; i < steps.size(); i += 2) begin
+      release_credits(steps[i], steps[i + 1]);
+      wait_cycles(gap);
+    end
+
+    // the reads take the rest
+    release_credits(2, 2);
+    wait_idle();
+    if (model.credits[0] != 0 || model.credits[1] != 0)
+      fail($sformatf("round %0d left %0d and %0d credits", round, model.credits[0], model.credits[1]));
+    if (model.waited_merges != merges + 1)
+      fail($sformatf("round %0d: the pair did not wait for its second credit", round));
+    $display("note: round %0d, the pair waited %0d cycles with a credit on each subchannel", round, model.merge_waits - waits);
+  endtask
+
+  // A lone paired read waits as the oldest entry for credits on one
+  // subchannel, and an independent read to the other subchannel, a paired
+  // read and 13 more reads queue behind it, so that the paired read's buddy
+  // takes queue entry 16. The first of three credits comes in the cycle that
+  // the buddy is accepted, so the two reads go in the next two cycles and the
+  // pair must merge in the cycle right after the buddy entered the queue.
+  task automatic buddy_in_entry_16(int round, output bit merged);
+    int stalled;
+    int other;
+    bit half;
+    int bank;
+    int picks;
+    int merges;
+    longint accepted_at;
+    stalled = round % 2;
+    other = 1 - stalled;
+    half = (round / 2) % 2;
+    bank = 16 + round;
+    merged = 0;
+    if (!model.idle() || model.credits[0] != 0 || model.credits[1] != 0)
+      fail($sformatf("entry 16 round %0d started with requests or credits left", round));
+    release_credits(4 * stalled, 4 * other);
+    picks = model.picks;
+    merges = model.merges;
+    send_request(0, 0, bank, 8, 0, half);
+    send_request(0, 4, bank, 8, 0, other);
+    send_request(0, 0, bank, 8, 1, half);
+    for (int i = 0; i < 13; i++) send_request(0, 4, bank, 9, i, i % 2);
+
+    // buddy and first credit in one cycle
+    sched.allowance[stalled] += 3;
+    send_request(0, 0, bank, 8, 1, !half);
+    accepted_at = accept_cycle;
+    if (sched.credit_cycle[stalled] != accepted_at)
+      fail($sformatf("entry 16 round %0d: first credit in cycle %0d, buddy accepted in cycle %0d", round,
+                     sched.credit_cycle[stalled], accepted_at));
+
+    // no entry may leave before the buddy's skid cycle
+    wait_cycles(1);
+    if (model.picks != picks) fail($sformatf("entry 16 round %0d: a pick before the buddy took its entry", round));
+    wait_cycles(2);
+    if (model.picks != picks + 2 || model.merges != merges)
+      fail($sformatf("entry 16 round %0d: %0d picks and %0d merges before the pair", round, model.picks - picks,
+                     model.merges - merges));
+    wait_cycles(1);
+    if (model.picks != picks + 3 || model.merges != merges + 1)
+      fail($sformatf("entry 16 round %0d: the pair did not merge in the cycle after its buddy entered", round));
+    else
+      merged = 1;
+
+    // The 13 reads leave one credit on each subchannel, which a buddy still
+    // in entry 16 would take, and two more reads then take it.
+    release_credits(8, 7);
+    wait_idle();
+    send_request(0, 4, bank, 10, 0, 0);
+    send_request(0, 4, bank, 10, 0, 1);
+    wait_idle();
+    if (model.credits[0] != 0 || model.credits[1] != 0)
+      fail($sformatf("entry 16 round %0d left %0d and %0d credits", round, model.credits[0], model.credits[1]));
+  endtask
+
+  task automatic run_two_slot();
+    int waits;
+    int merges;
+    int entry_16_merges;
+    int flips;
+    int copy_waits;
+    int steps [$];
+    longint deadline;
+    max_cycles = 12000;
+    sched.depth[0] = 63;
+    sched.depth[1] = 63;
+    sched.credit_policy = 3;
+    sched.allowance[1] = 1000000;
+    void'(sched.add_fault(1, 0, 6, 16'hFFFF));
+    power_up();
+    set_threshold(32'hFFFF_FFFF);
+    preset_paired(0, 16);
+
+    // Merged pairs with one counter near 63. The other subchannel gets a
+    // credit every fourth cycle, so that buddies meet in the queue.
+    gen_ranks = 8'b0000_0001;
+    gen_style = 1;
+    gen_write_percent = 30;
+    gen_on = 1;
+    for (int s = 0; s < 2; s++) begin
+      sched.allowance[1 - s] = 1000000;
+      sched.allowance[s] = 0;
+      for (int i = 0; i < 60; i++) begin
+        wait_cycles(4);
+        sched.allowance[s]++;
+      end
+    end
+    sched.allowance[0] = 0;
+    sched.allowance[1] = 0;
+    sched.credit_policy = 0;
+    drain();
+    $display("note: %0d merged picks with 62 or 63 credits, %0d cycles with a counter at 63", model.top_credit_merges,
+             model.full_counter_cycles);
+    if (model.top_credit_merges < 20) fail($sformatf("only %0d merged picks with 62 or 63 credits", model.top_credit_merges));
+    gen_ranks = 8'b0001_0001;
+
+    // single credits released step by step to an oldest merged pair
+    use_up_credits(4, 30);
+    for (int round = 0; round < 8; round++) begin
+      case (round % 4)
+        0: steps = '{1, 0, 0, 1, 1, 0, 0, 1};
+        1: steps = '{0, 1, 1, 0, 0, 1, 1, 0};
+        2: steps = '{1, 1, 1, 1};
+        default: steps = '{1, 0, 1, 0, 0, 1, 0, 1};
+      endcase
+      pair_behind_credits(round, steps, (round < 4) ? 6 : 0);
+    end
+    if (model.reserved_waits < 8) fail($sformatf("younger reads held by a waiting pair in only %0d cycles", model.reserved_waits));
+
+    // Only the oldest ready entry reserves. A read to subchannel 1 passes
+    // an older pair that is short of credits, behind the oldest read, which
+    // waits for subchannel 0.
+    send_request(0, 4, 9, 7, 0, 0);
+    send_request(0, 0, 9, 7, 1, 0);
+    send_request(0, 0, 9, 7, 1, 1);
+    send_request(0, 4, 9, 7, 2, 1);
+    wait_cycles(6);
+    release_credits(0, 1);
+    wait_cycles(6);
+    release_credits(1, 0);
+    wait_cycles(6);
+    release_credits(2, 2);
+    wait_idle();
+    if (model.passed_pairs == 0) fail("no pick passed a younger pair that waits for credits");
+
+    // pairs whose buddy takes entry 16 and merges in its first cycle there
+    entry_16_merges = 0;
+    for (int round = 0; round < 4; round++) begin
+      bit merged;
+      buddy_in_entry_16(round, merged);
+      entry_16_merges += merged;
+    end
+    $display("note: %0d pairs merged in the first cycle of their buddy in queue entry 16", entry_16_merges);
+    if (entry_16_merges < 4) fail($sformatf("only %0d of 4 pairs merged in the first cycle of their buddy in entry 16", entry_16_merges));
+
+    // credits in alternate cycles under merged and independent traffic
+    waits = model.merge_waits;
+    merges = model.waited_merges;
+    sched.credit_policy = 1;
+    gen_on = 1;
+    wait_cycles(600);
+    sched.credit_policy = 0;
+    drain();
+    $display("note: %0d merged picks waited for a second credit in alternate cycles", model.waited_merges - merges);
+    if (model.waited_merges - merges < 10 || model.merge_waits == waits)
+      fail($sformatf("only %0d merged picks waited for credits returned in alternate cycles", model.waited_merges - merges));
+
+    // The copy write of each of the first column pairs waits with a single
+    // credit on one or both subchannels, and must be sent two cycles after
+    // its second credit.
+    use_up_credits(4, 31);
+    model.exact = 0;
+    write_ok(REG_COPY_ROWS, 1);
+    write_ok(REG_COPY_COLUMNS, 1);
+    write_ok(REG_SWITCH, {1'b1, 20'd0, 3'd6, 3'd0, 5'd3});
+    copy_waits = 0;
+    for (int pair = 0; pair < 4; pair++) begin
+      release_credits(1, 1);
+      deadline = cyc + 400;
+      while (!(model.copy_rank == 6 && model.copy_read_seen[0] && model.copy_read_seen[1] && model.copy_line[0].done &&
+               model.copy_line[1].done) && cyc < deadline) @(posedge clk);
+      if (cyc >= deadline) begin
+        fail($sformatf("copy reads of column pair %0d not decoded", pair));
+        break;
+      end
+      wait_cycles(16);
+      flips = model.flips;
+      case (pair)
+        0: steps = '{1, 1, 1, 0, 0, 1};
+        1: steps = '{1, 0, 0, 1, 0, 1, 1, 0};
+        2: steps = '{1, 1, 1, 1};
+        default: steps = '{0, 1, 1, 0, 0, 1, 1, 0};
+      endcase
+      for (int i = 0; i < steps.size() - 2; i += 2) begin
+        release_credits(steps[i], steps[i + 1]);
+        wait_cycles((pair == 3) ? 0 : 12);
+      end
+      if (model.flips != flips) begin
+        fail($sformatf("copy write of column pair %0d sent before its second credit on each subchannel", pair));
+        continue;
+      end
+      copy_waits++;
+      release_credits(steps[steps.size() - 2], steps[steps.size() - 1]);
+      wait_cycles(3);
+      if (model.flips != flips + 1 || model.copy_last_cycle != cyc - 1)
+        fail($sformatf("copy write of column pair %0d not at the port two cycles after its second credit", pair));
+    end
+    if (copy_waits < 4) fail($sformatf("only %0d copy writes waited for their second credit", copy_waits));
+
+    // the rest of the copy with credits in alternate cycles
+    sched.credit_policy = 1;
+    deadline = cyc + 4000;
+    while (model.switches_done == 0 && cyc < deadline) @(posedge clk);
+    if (model.switches_done == 0) fail("copy of rank 6 did not finish");
+    sched.credit_policy = 0;
+    drain();
+    read_expect(REG_IRQ_STATUS, 32'h2, 32'h0000_0002, "after the copy");
+    $display("note: %0d cycles of merge waits with a credit on each subchannel, %0d with younger reads held, %0d copy writes held",
+             model.merge_waits, model.reserved_waits, copy_waits);
+  endtask
+
   task automatic run_regs();
     bit [31:0] data;
     bit [1:0] resp;
@@ -2068,7 +2342,6 @@ module tb_unakite_lsc;
     case (test_name)
       "workload":    run_workload();
       "merged":      run_merged();
-      "lone_paired": run_lone_paired();
       "latency":     run_latency();
       "switch":      run_switch();
       "copy_stress": run_copy_stress();
@@ -2076,6 +2349,7 @@ module tb_unakite_lsc;
       "resets":      run_resets();
       "writes":      run_writes();
       "credits":     run_credits();
+      "two_slot":    run_two_slot();
       "regs":        run_regs();
       "random":      run_random();
       default:       fail($sformatf("unknown run %s", test_name));
