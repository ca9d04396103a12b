Protocol models
===============

The ordering and replay rules between the home agent, the block, the command scheduler and DRAM are checked in two Murphi models under ``model/murphi/``, before the queue, scheduler interface and switch RTL is trusted. Both are explicit-state models checked with Rumur, at the smallest size at which requests collide. ``make model`` runs them outside CI.

- ``messages.m`` is the message protocol. Each agent takes one step at a time, and every message that arrives in a state that does not expect it is an error.
- ``pipeline.m`` is the pick and switch pipeline cycle by cycle. One rule is one clock edge, and the inputs of that cycle (request, scheduler issues, crossing, map window access) are chosen freely.

Both models check ownership, data, order and deadlock freedom. The rules they implement are those of the specification (Interface, sections Pick rules and Mode switch and background copy) together with the decisions listed further down.

Message model
-------------

The model contains the home agent with its write data and its own record of outstanding requests, the block (queue in age order, slot table, completion buffer, credit counters, read-return and write-notice queues, switch sequencer and copy engine), a scheduler that may reorder commands to different lines, and DRAM with the data value and the layout of every line.

.. list-table::
   :header-rows: 1

   * - item
     - size in the model
   * - address space
     - one rank, one bank, one row of two column pairs, requests to the second column pair (two buddy lines)
   * - completion slots
     - two for requests, plus the two kept for the copy
   * - queue entries
     - two for requests, plus the two kept for the copy
   * - scheduler
     - two queue slots (credits) a subchannel
   * - data
     - one bit a line, toggled by every write, so that a lost or stale write is seen
   * - faults
     - the first request line starts uncorrectable, or no line does
   * - switch
     - one crossing starts the switch, later crossings leave it alone

Messages: requests, credits, commands (independent, merged pair, lone paired line), read and write issue notices, read data per subchannel, write pulls and write data, completions, the crossing, the map update and the copy's reads and merged write through the kept slots and entries.

Pipeline model
--------------

The model follows one request from the port through the header skid register and the map look-up stage into the queue, with the age, buddy and same-line tables written at insertion, and through the pick into a scheduler that keeps one in-order queue a subchannel. It holds the credit counters with the reservation of the oldest ready entry, the stop and drain, the map word with its row pointer, the live copy position, the flip of a column pair, the re-read of the look-up header on a map write, the port owner of the map RAM in each cycle, and ``req_ready`` as a register. It starts at the release of ``rst_n``, with the two synchronizer stages, the scheduler's first credit and a shortened RAM clear.

.. list-table::
   :header-rows: 1

   * - item
     - size in the model
   * - address space
     - one rank, one bank, two rows of two column pairs, requests to the second row (four lines)
   * - completion slots and queue
     - as in the message model
   * - scheduler
     - one credit a subchannel, so that credits are scarce and the reservation matters
   * - reset
     - scheduler released 13 cycles before the block, first credit 16 cycles after its own release, RAM clear cut to 2 cycles
   * - map window
     - at most one forced access a run, in any cycle

Left out
--------

- Data values, poisoning and tags in the pipeline model. It checks data through the layout at each DRAM access, the same-line order and a copy window instead.
- Read latency, write pulls and decoding in the pipeline model. The scheduler moves a command's data in its issue cycle.
- Cycle timing, resets and the skid and look-up stages in the message model.
- A second rank, so a crossing on another rank during a copy (DR-7, first case) is not modelled.
- Requests to the first column pair (message model) and the first row (pipeline model). Copies of those pass without request traffic.
- The 32 map words of a rank (one word), ``COPY_INTERVAL`` above zero, ``cpl_ready`` low in the pipeline model, a core reset in mid-traffic, register accesses other than the forced window access, error counting and the second-device record.

Properties
----------

.. list-table::
   :header-rows: 1

   * - property
     - message model
     - pipeline model
   * - ownership
     - credits are conserved, every slot has exactly one holder in its state, request slots are used in acceptance order
     - same, plus the age, buddy and same-line tables agree with the entries
   * - data
     - a read returns the last write accepted before it, across the conversion, and an error only for a line that failed
     - every DRAM access finds the line in the layout of its command, and no request reaches DRAM between the copy read and the copy write of its column pair
   * - order
     - completions in acceptance order, commands to one line reach DRAM in acceptance order
     - commands to one line reach DRAM in acceptance order
   * - deadlock
     - from every state, a state with nothing outstanding and the switch idle or done can be reached
     - same, so the copy can always finish
   * - starvation
     -
     - the reserving oldest entry is picked in the cycle after the last credit it reserved has come
   * - messages
     - an issue notice, read data, write data, write pull or completion that its slot does not expect fails
     - a header accepted into a full skid, a pick without credits or a command without a scheduler slot fails

The deadlock property says that completion can always be reached, not that every path reaches it. Progress on every path rests on oldest-first picking and on the reservation bound, which the pipeline model checks.

Runs
----

Both models finish without an error. The figures were taken with four verifier threads on the shared machine. The deadlock proof runs on one thread after the search and takes most of the time.

.. list-table::
   :header-rows: 1

   * - model
     - configuration
     - states
     - rules fired
     - time
   * - messages
     - base
     - 2,572,252
     - 14,691,600
     - 128 to 157 s
   * - messages
     - ECO merge rule (two credits a subchannel for a merged pair)
     - 2,261,936
     - 12,883,560
     - 129 to 135 s
   * - pipeline
     - base
     - 403,178
     - 1,793,910
     - 61 to 84 s
   * - pipeline
     - ECO merge rule, two credits a subchannel
     - 243,163
     - 1,041,177
     - 43 s

The ECO rows were run by setting the merge credit count to two (and the pipeline's scheduler to two slots) in a copy of the model. ``make model`` runs the base configurations only.

Seeded faults
-------------

To see that each check can fail, we ran a copy of a model with one rule of the specification removed or changed, one fault a copy. Each copy failed as listed. The committed models keep the rules.

.. list-table::
   :header-rows: 1

   * - model
     - fault seeded
     - result
     - states
   * - messages
     - copy entries wait for older requests blocked by the copy
     - deadlock
     - 921,211
   * - messages
     - no kept queue entries
     - deadlock
     - 590,771
   * - messages
     - no kept completion slots (DR-6)
     - deadlock
     - 178,198
   * - messages
     - uncorrectable copy line written back with fresh check symbols (DR-4)
     - read returned wrong data without an error
     - 2,082,519
   * - messages
     - a crossing on a paired rank restarts the switch (DR-7)
     - independent command to a paired line
     - 2,055,747
   * - pipeline
     - no credit reservation (DR-3)
     - reserving entry not picked once its credits came
     - 142,050
   * - pipeline
     - copy entries wait for blocked requests
     - deadlock
     - 230,744
   * - pipeline
     - no kept queue entries
     - no free entry for the copy
     - 14,238
   * - pipeline
     - scheduler's first credit 1 cycle after the block's release (skew 15)
     - credit lost
     - 3
   * - pipeline
     - entry inserted in the flip cycle is not flipped (DR-5)
     - independent command to a paired line
     - 320,074
   * - pipeline
     - flip by row while blocking by column pair
     - independent command to a paired line
     - 319,522
   * - pipeline
     - no re-read of the look-up header on a map write (DR-5)
     - header entered with a copying map word after the copy had ended
     - 394,222

Findings
--------

Four counterexamples came from the specification's own text, before the decisions below were added. We reproduced each in a copy of the committed model with the decision taken out.

.. list-table::
   :header-rows: 1

   * - model
     - text as written
     - result
     - states
   * - messages
     - copy write halves picked as they come
     - copy write picked without its buddy
     - 133,033
   * - messages
     - write tags need not be unique
     - write pull names two outstanding writes
     - 1,370
   * - pipeline
     - ``req_ready`` blind to the holds of the next cycle
     - request accepted into a full skid
     - 172
   * - pipeline
     - mode from the row pointer in the header's map word
     - independent command to a paired line
     - 399,456

Lone copy write
   The copy write's two halves are inserted in consecutive cycles. Half 0 can be picked in the cycle before half 1 enters, and with credits on both subchannels it goes out as a lone paired (BC8) write into a column pair that is still independent. Its buddy's independent data is then half overwritten, and the flip, which the specification ties to the merged write, has no defined cycle. We made a copy write half ready only when its buddy copy write is ready too, so the copy write always merges. Under the ECO merge rule it then waits for two credits on each subchannel, as DR-17 expects.

Write tags
   Tags need not be unique, but a write's data is pulled by its tag alone. With two outstanding writes under one tag the home agent cannot tell which line to return, and the model reached a pull that named two writes. The home agent must keep the tag of every outstanding write unique. Reads may share tags.

Registered ready and stage holds
   ``req_ready`` is a register, but the look-up stage holds in the cycles of a copy insertion or a sequencer map write. The model needs every hold cause decided one cycle ahead (the copy engine's insertions and the sequencer's map writes are scheduled by registers) and a skid that always moves on. In the RTL a header takes its queue entry in the skid cycle and waits there while the look-up holds, so ``req_ready`` does not fall for a hold. A map window access that takes the RAM port also stops the skid from reading the map, which the specification does not list as a hold.

Row pointer behind the copy position
   The pointer write follows the flip that ends a row, and a forced window access can delay it by a further cycle. In that gap a header that read the old map word is past the re-read and enters with the old pointer. By the rule "rows below the row pointer are paired, the row in copy by column, rows above independent" it was placed independent and sent as a BL16 to a converted pair. We take the mode of a header in a copying bank from the live copy position alone. Column pairs before the position are paired, the one at it is blocked and the ones after it are independent. The row pointer then serves the map's other readers.

Decisions
---------

Each decision is a candidate rule for the specification.

.. list-table::
   :header-rows: 1

   * - decision
     - in the specification
   * - a copy entry does not wait for older request entries blocked by the copy
     - yes (Pick rules, rule 2)
   * - two queue entries and two completion slots are kept for the copy, and ``req_ready`` counts only the request ones
     - yes
   * - the oldest ready entry reserves every subchannel it needs
     - yes
   * - an entry inserted in the cycle of a flip is flipped too, and blocking and flipping are per column pair
     - yes
   * - a map write to the bank of the look-up header holds that header for the cycle and gives it the written word
     - yes, the cycle of the re-read is new
   * - a crossing on a copying or paired rank, or of the rank's mapped device, leaves the switch alone
     - yes
   * - an uncorrectable copy line is written back poisoned
     - yes
   * - the counters leave reset two cycles after ``rst_n``, and with a skew below 14 cycles the first credit comes at least one cycle later
     - yes, the one-cycle margin is new
   * - a copy write half is ready only together with its buddy, so the copy write always merges
     - new
   * - the tag of an outstanding write is unique
     - new
   * - copy insertions and sequencer map writes are decided one cycle ahead, and a held header waits in its queue entry, so the skid always moves on and ``req_ready`` does not fall for a hold
     - yes (Pick rules)
   * - a map window access holds the skid stage
     - new
   * - the mode of a header in a copying bank comes from the live copy position, not from the row pointer in its map word
     - new
   * - an entry freed by a pick is reused from the next cycle, and its age, buddy and same-line bits are cleared when it leaves
     - new, an RTL rule
   * - the scheduler sends no command to a line while an earlier write to it waits for its data cycle, and returns one credit a cycle (two for a merged pair under the ECO)
     - assumed of the scheduler, not stated

Bench cases
-----------

Every counterexample above should have its own case in the testbench. The specification (Verification plan) lists the run that covers each and what it leaves out.

.. list-table::
   :header-rows: 1

   * - counterexample
     - bench case
   * - lone copy write
     - copy with ``COPY_INTERVAL`` at zero and free credits on both subchannels when the first write half enters, each copy write seen at the scheduler port as one merged command (``cmd_paired`` high, ``cmd_bc8`` low), and the pair read back
   * - write tags
     - the bench's home agent asserts unique write tags, with read tags reused across outstanding reads and writes
   * - registered ready and stage holds
     - ``req_valid`` held high through the switch's map update, the copy insertions and a map window access forced after eight waiting cycles, every accepted request completed exactly once
   * - row pointer behind the copy position
     - requests to the row just copied, accepted in the cycles around the flip of a row's last column pair, with a map window access forced in the cycle after the flip
   * - no kept slots or entries, copy waiting on blocked requests (DR-6)
     - a read to the column pair in copy queued before the copy reached it, then the completion buffer and the request entries filled with requests to that column pair
   * - no reservation (DR-3)
     - paired oldest entry with credits returned to the two subchannels in alternate cycles and younger independent traffic, its wait asserted
   * - flip misses the inserted entry, no re-read, flip by row (DR-5)
     - a request to the column pair in copy accepted in the cycle of its copy write's pick, and one in the cycle of the pointer write, with two column pairs a row
   * - reset skew
     - scheduler released 13 cycles before the block, its first credit at 16 cycles, all credits counted
   * - poisoning and restart (DR-4, DR-7)
     - an uncorrectable line inside a copied column pair read back with ``cpl_error`` high, and a crossing of another device and of the mapped device during and after the copy
