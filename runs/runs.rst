Runs
====

One row a run that decided something. Slack is setup at SS in ``func`` with 40 ps of uncertainty and 5% derates; before the clock tree the clocks are ideal.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow (edges)
     - DRC
     - cell area (um2)
     - record
   * - queue alone, straightforward pick
     - 280ff57
     - synthesis
     - -1,604
     - -2,065,062
     - not run
     -
     -
     - 2,353
     - Pick loop restructuring
   * - queue alone, restructured pick
     - bccd385
     - synthesis
     - -65 (ports), +181 (pick loop)
     - -5,100
     - not run
     -
     -
     - 2,664
     - Pick loop restructuring
   * - whole design, depth 32, first global route
     - bccd385
     - global route
     - +73 placed, -13 routed
     - 0 placed
     - not run
     - 1,334
     - not run
     - 16,338 synthesized with macros
     - First global route
   * - whole design, depth 24
     - 9e3817c
     - synthesis
     - not timed
     -
     -
     -
     -
     - 15,270 synthesized with macros
     - First synthesis and queue depth
   * - ordered data pins, per-layer reserve
     - a438cb1
     - global route
     - +40.8 placed, +21.7 routed
     - 0
     - not run
     - 27
     - not run
     - 17,528 placed
     - First global route
