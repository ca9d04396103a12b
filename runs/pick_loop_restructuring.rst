Pick loop restructuring
=======================

The pick is one cycle by architecture: credit check, buddy merge and the queue and credit update, so that back-to-back picks see each other. We wrote the straightforward loop first (commit 280ff57) and timed ``lsc_req_queue`` alone, then restructured it cycle-exactly (commit bccd385).

Both versions were synthesized alone at the ASAP7 SS corner with ``QUEUE_DEPTH`` = 32, a 1,250 ps clock with 40 ps of uncertainty and a 500 ps budget on every input and output, with the synthesis wire estimate. No layout, hold or second corner was run for this comparison.

Cause
-----

The straightforward loop computes readiness from the entry state every cycle, finds the oldest ready entry by a tree of age compares, checks its credits, searches again for a younger entry that uses no reserved subchannel, and then compares the picked entry's address with every entry to find the buddy. The leaving entries renumber the ages, so the worst path runs from the same-line bits through the whole chain back into the age registers::

    depends[19][25] -> entry_age[119]    2775.8 ps    slack -1587.8 ps

Fix
---

Age and column-pair relations are now matrices written at insertion (one flop per pair of entries), from which the same-line and buddy relations follow. Readiness, the oldest ready entry, the oldest ready independent entry of each half and "has a ready buddy" are registers, one-hot, computed for the next cycle together with this cycle's pick. The pick only chooses among three one-hot candidates by the credits, and the outputs are AND-OR selected with the credits choosing last. The worst path of the loop is now::

    oldest[22] -> has_buddy[4]    994.2 ps    slack +180.7 ps (948 ps of logic, 28 cells)

.. list-table::
   :header-rows: 1

   * - figure
     - straightforward
     - restructured
   * - register to register, worst
     - -1587.8 ps
     - +98.2 ps (allocation encoder)
   * - pick loop, register to register
     - -1587.8 ps
     - +180.7 ps
   * - credit return to register
     - -1603.7 ps
     - -58.2 ps
   * - WNS / TNS
     - -1603.7 / -2,065,062 ps
     - -65.2 / -5,100 ps
   * - cells / registers / area
     - 19,447 / 3,296 / 2,353 um2
     - 23,517 / 3,253 / 2,664 um2

The remaining misses start or end at the unit's ports (credit return, copy position, look-up address). In the block these are register outputs of the neighbouring units, so they become register-to-register paths with about 400 ps more than the 40% budget gives. Their figures in the placed block are in the runs table.

On the routed layout
--------------------

The exit criteria ask that the loop meet setup at SS with the derates on the routed layout. ``make pick-loop-path`` times the routed database in ``func`` at SS with the wires extracted by the flow (``9_final.spef``), the function mode's 40 ps of uncertainty and 5% derates, and reports the worst register-to-register path of the loop (credit check, buddy merge and the queue and credit update) and the worst path from and to each group of its registers. On the routed layout of commit 1de38ef (``make final THREADS=8`` in the clean checkout of Sign-off run 7), with the same figures as on the layout of 0185978::

    pick_loop_slack_ps 26.2
    pick_loop_startpoint u_queue.g_request_entry[17].half$_DFF_P_
    pick_loop_endpoint u_queue.oldest_half0[22]$_SDFF_PP0_
    pick_loop_cells 26
    pick_loop_data_delay_ps 1124.9

.. list-table::
   :header-rows: 1

   * - registers of the loop
     - worst slack from them (ps)
     - worst slack into them (ps)
   * - oldest ready entry (``oldest``)
     - 55.4
     - 29.5
   * - oldest ready independent entry of each half (``oldest_half*``)
     - 143.6
     - 26.2
   * - readiness (``ready``)
     - 280.5
     - 99.9
   * - ready buddy (``has_buddy``)
     - no timed path
     - 27.5
   * - entry state (``entry_paired`` and the rest)
     - 52.3
     - 256.9
   * - credit counters
     - 646.7
     - 289.0
   * - credit flags (``credit_nonzero``)
     - 110.4
     - 350.3
   * - age and pair matrices
     - 58.9
     - not an endpoint of the loop
   * - entry fields (address, half)
     - 26.2
     - not an endpoint of the loop

The loop meets setup with 26.2 ps to spare. Its worst path runs 26 cells from the half bit of entry 17 through the buddy and half selection into the next cycle's oldest independent entry of half 0. In the base, ``has_buddy`` decides only the form and the id of the pick that goes to the scheduler interface, so no path from it ends in a register of the loop. In the base the ``credit_two`` flops are spares with a tied input, so they have no timed path. The figures are the flow's timer on the flow's extraction, not the sign-off's. The sign-off's setup audit of the same layout is in Sign-off run 7.

Trace comparison
----------------

The unit bench (``tests/unit/lsc_req_queue_tb.sv``) drives random requests over few ranks, banks, rows and columns so that lines collide and buddies occur, random credits from a six-slot scheduler model, a paired rank and a copying bank preset through the map window, map rewrites in mid-traffic, a crossing-started switch with a short copy over all 32 banks and uncorrectable copy lines. It prints one trace line per cycle with a pick or a credit return (cycle, ids, merge, subchannels, copy, address, form, device, both credit counters after).

- 30 seeds at depth 32 in the simulator, 123,925 trace lines and 86,945 picks: identical bit for bit.
- Depths 24 and 48 (seeds 3 and 8) and Verilator (seeds 2, 7, 11, 23): identical.
- The comparison was seen to fail: a version whose paired oldest entry does not reserve subchannel 1 differs from cycle 386 of seed 3. The bench's own checks do not catch that fault, so the reservation rule rests on the trace comparison and on the top-level bench's reference model.

The unit bench compares the RTL with itself. The comparison against the reference model of the top-level bench, for the restructured loop, for the straightforward loop and for the ECO revision, is now run as well and is recorded in the next section.

Trace comparison against the reference model
--------------------------------------------

The top-level bench is now run with a trace module beside it as a second top (``make trace-compare``, outside CI). The bench and its build are unchanged. For every cycle with a pick or a credit return, the module writes one line for the RTL and one for the reference model of the same simulation, with the cycle, the requests by acceptance number (copy lines by their slots 62 and 63), the form (independent, merged, lone paired), the subchannels, the copy flag, read or write, the address and half, the device of a paired pick, the credit returns counted in that cycle and both credit counters after it::

    1051 pick 4 lone sub 11 copy 0 write r1 b23 row 15 col 37 h0 dev 14 return 11 credits 4 4

The RTL's line takes the command from the scheduler ports one cycle later. The buddy's slot and the device are taken from the queue's pick outputs and the counters from the queue's registers, by hierarchical reference. Slots are translated to acceptance numbers from the insertions, in acceptance order. The model's line comes from the model's own pick. The two files of a run must be identical, and a run fails on any difference, on an empty or missing trace, or on a log whose last line is not ``BENCH PASS``.

In the cycle-exact runs the model predicts every pick itself. In the transaction-level runs (``switch``, ``copy_stress``, ``flips``, and the copies at the ends of ``credits`` and ``resets``) it predicts no pick, so its line is its own account of the command that it saw: the queued requests that left, the device it holds for them, the copy position and its credit counters. There the comparison holds these, but not the cycle of the pick. The model takes credits for the commands that it sees at the ports, so a pick that it did not predict still shows in its counters. Cycles in which the bench has the model off (a core reset and the RAM clear) are left out of both traces.

All runs of the bench are compared except ``two_slot``, which only the ECO revision has, with seven more seeds of ``random``. They take about a minute in the simulator. The RTL, model and bench are those of commit 2d99a71, with the trace module and the comparison of commit e7dfa6a.

.. list-table::
   :header-rows: 1

   * - run
     - trace lines
     - picks
     - result
   * - ``workload``
     - 4,175
     - 4,107
     - identical
   * - ``merged``
     - 1,773
     - 1,757
     - identical
   * - ``lone_paired``
     - 1,817
     - 1,785
     - identical
   * - ``latency``
     - 112
     - 48
     - identical
   * - ``switch``
     - 7,136
     - 6,561
     - identical
   * - ``copy_stress``
     - 655
     - 347
     - identical
   * - ``flips``
     - 851
     - 454
     - identical
   * - ``resets``
     - 2,058
     - 1,874
     - identical
   * - ``writes``
     - 3,026
     - 2,580
     - identical
   * - ``credits``
     - 3,342
     - 2,515
     - identical
   * - ``regs``
     - 407
     - 365
     - identical
   * - ``random``, seeds 1 to 8
     - 13,866
     - 11,018
     - identical
   * - total, 19 runs
     - 39,218
     - 33,411
     - identical

The straightforward loop of commit 280ff57, put back into a copy of the same sources (``make trace-compare-before``), gives the same 39,218 lines, identical to the model's in all 19 runs, and its RTL traces are identical to those of the restructured loop file by file. So the model's trace now matches bit for bit before and after the restructuring.

We planted a fault to see the comparison fail (``make trace-compare-fault``, ``tests/cases/trace/credit_return_lost.patch``). The queue then loses a credit return that comes in a cycle in which it picks on the same subchannel. The traces differ in 18 of the 19 runs, each time first at the credit counter of such a pick, and the target passes only when the traces differ. In ``merged``::

    model: 1051 pick 4 lone sub 11 copy 0 write r1 b23 row 15 col 37 h0 dev 14 return 11 credits 4 4
    rtl:   1051 pick 4 lone sub 11 copy 0 write r1 b23 row 15 col 37 h0 dev 14 return 11 credits 3 3

The bench failed the same 18 runs, from 3 cycles (``random`` seed 7) to 1,646 cycles (``copy_stress``) after the first difference, when the short counter first changed a pick. Where the lost return was the only credit, the counter wraps to 63 (``flips``: ``credits 63 0`` against ``0 0``). Run ``latency`` never gets a return in a pick cycle, and passes both.

In Verilator (``make trace-compare-verilator``, a build of about three minutes at 4 threads, then 15 s of runs) all 19 runs pass with the same 39,218 lines, and both traces of every run are identical to the simulator's file for file. The first Verilator run failed all 19 runs, because the comparison took Verilator's closing report line for the last line of the log. The comparison now skips those lines (commit 69f9edb), and the Verilator figures are from that commit.

Not checked: the cycle of a pick during a switch or a copy, as said above, and the cycles of a core reset and the RAM clear. The simulator prints its note on the queue's insertion vector in every run (Tools, Simulation). Each of the three runs of the whole list gave the same counts.
