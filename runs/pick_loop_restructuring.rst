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

Trace comparison
----------------

The unit bench (``tests/unit/lsc_req_queue_tb.sv``) drives random requests over few ranks, banks, rows and columns so that lines collide and buddies occur, random credits from a six-slot scheduler model, a paired rank and a copying bank preset through the map window, map rewrites in mid-traffic, a crossing-started switch with a short copy over all 32 banks and uncorrectable copy lines. It prints one trace line per cycle with a pick or a credit return (cycle, ids, merge, subchannels, copy, address, form, device, both credit counters after).

- 30 seeds at depth 32 in the simulator, 123,925 trace lines and 86,945 picks: identical bit for bit.
- Depths 24 and 48 (seeds 3 and 8) and Verilator (seeds 2, 7, 11, 23): identical.
- The comparison was seen to fail: a version whose paired oldest entry does not reserve subchannel 1 differs from cycle 386 of seed 3. The bench's own checks do not catch that fault, so the reservation rule rests on the trace comparison and on the top-level bench's reference model.

Not run: the comparison against the reference model of the top-level bench is part of that bench, not of this record.
