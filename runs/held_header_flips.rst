Held headers across row flips
=============================

SR-4 of the design review is a request header that waits before insertion while the copy flips two rows of its rank, and then enters in the mode of the last flip only. The RTL decides the mode at insertion from the map word and the live copy position, and a map write to the address of the header in the look-up stage sends it back to read the map again. Until now no bench run held a header across two flips on purpose. Run ``flips`` (commit 97ca20f) does, and this record gives its results on the frozen RTL and on two broken copies of it.

How the run holds a header
--------------------------

The interface holds the look-up stage only while the map RAM or the insertion port is taken, which lasts a few cycles, while two flips were 32 cycles apart or more in this run. We therefore hold the request at the port. The completion buffer is filled with 62 reads of rank 0 and ``cpl_ready`` is kept low, so ``req_ready`` stays low while the request is presented. The run gives the block one credit at a time on each subchannel and none once the copy reads of a chosen column pair have gone out, so the copy write of that pair waits in the queue and the copy stops at a known position. ``COPY_POSITION`` and the map words are read there. One completion is then taken, and the request is accepted a few cycles later.

The copy is of rank 2 with device 11, four rows and one column pair a bank, so every flip is a row flip. Four rows is the least that leaves a row in copy after two flips of one bank and one more row that the copy has not reached.

.. list-table::
   :header-rows: 1

   * - request
     - held across
     - accepted with
     - must go out
   * - write b0 row 0
     - flips of b0 rows 0 and 1
     - b0 row 2 in copy, its write waiting
     - paired (last flipped row is row 1)
   * - read b1 row 3
     - flips of b0 rows 2 and 3 and b1 row 0
     - b1 row 1 in copy, its write waiting
     - independent, before the copy reaches row 3
   * - read b2 row 3
     - six flips, b1 row 1 to b2 row 2
     - the copy write of b2 row 3 given both credits in the acceptance cycle
     - paired

The third request is accepted in the cycle before the last flip of bank 2, so it reads the map in the flip cycle and is in the look-up stage when the map write sets the bank paired. The run fails if a request saw fewer than two flips between its first cycle and the cycle before its earliest insertion, or if the third one was not accepted exactly one cycle before its flip. It also fails if a held request goes out in the other mode, besides the model's own check of every command against the copy position at its pick.

Results on the frozen RTL
-------------------------

From the log of the sign-off's bench check::

    note: write to b0 row 0 held from cycle 426, accepted in cycle 595 after 2 flips
    note: read to b1 row 3 held from cycle 598, accepted in cycle 751 after 3 flips
    note: read to b2 row 3 held from cycle 754, accepted in cycle 1003 after 7 flips
    note: run flips, 4865 cycles, 70 requests accepted, 70 completed, 454 picks (0 merged, 7 lone paired)
    BENCH PASS

The sign-off's bench check (Verilator, ``--only bench -j 4``) passed 17 of 17 items in 168 s, most of it the build. Its simulation figure for all thirteen runs is 4.8 s, and ``flips`` takes 0.26 s of wall time. In the simulator of the team ``make bench`` passed all thirteen runs in 26 s with the compiles, ``flips`` in about 2 s. The other twelve runs print exactly what they printed before.

Broken copies
-------------

Two copies of the RTL were made in the build folder, each with one line of ``lsc_req_queue.sv`` changed, and never committed:

- last row only: ``before_copy`` compares the header's row with the last flipped row alone (``stage_row + 1 == copy_row``) instead of every row below the copy row;
- no re-read: ``write_hit`` tied to 0, so a map write no longer sends the header in the look-up stage back.

.. list-table::
   :header-rows: 1

   * - run
     - frozen RTL
     - last row only
     - no re-read
   * - ``flips``
     - pass
     - fail
     - fail
   * - ``switch``
     - pass
     - pass
     - fail
   * - ``copy_stress``
     - pass
     - pass
     - pass
   * - ``credits``
     - pass
     - pass
     - pass
   * - ``resets``
     - pass
     - pass
     - pass

``flips`` fails on the first copy with::

    ERROR: cycle 603 model: independent command write r2 b0 row 0 col 0 h0 independent to a paired line
    ERROR: cycle 4731 bench: held write to b0 row 0 went out independent, expected paired

and on the second with::

    ERROR: cycle 1008 model: independent command read r2 b2 row 3 col 0 h0 independent to a paired line
    ERROR: cycle 4731 bench: held read to b2 row 3 went out independent, expected paired

Both were seen in the simulator and in Verilator. No earlier run fails on the first copy, because their copies have at most two rows a bank, so no request ever lies two rows below the copy row.

The guard against a vacuous pass was seen to work on a bench copy that filled the buffer with 50 reads instead of 62: every request was accepted at once, and the run failed with ``request to b0 row 0 was held across 0 flips, not two``.

What stays open
---------------

- The first copy breaks every request two or more rows below the copy row, held or not, so ``flips`` does not show that holding is what it catches there. With the live copy position in the RTL, a stale row pointer never reaches the mode of a header in the bank in copy, and a header cannot be held in the look-up stage across two flips.
- Only the map write of the last flip of a bank is placed on a header in the look-up stage. The row-pointer writes, the switch's 32 map updates and window writes reach it only by chance.
- Only one seed and one rank and device were run, and coverage and mutants were not run again.
- ``IRQ_STATUS[0]`` is set after the ``SWITCH`` write, while the interface names the bit for a crossing. The run leaves the bit out, and the question stays open for the interface notes.

The sign-off allows twelve bench runs at most, so run ``ring`` was folded into ``flips``: the ring alone at valid rates of 100% and 10% now opens ``flips``, and the ring check of every run covers the ring with block traffic. All twelve runs pass in the simulator after the fold.
