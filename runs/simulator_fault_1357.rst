Simulator fault 1357 on the insertion vector
============================================

The queue's insertion vector is a loop in ``rtl/lsc_req_queue.sv`` (line 475) that decodes ``insert_entry`` into one bit an entry. In every run of the top bench, on the frozen RTL and on the ECO RTL alike, the simulator printed a note that it knows a fault of its own, number 1357, at that line. The note says that a block outside its compiled code waits on a net made by this loop together with a late result of a table cell, so that values may differ from run to run, and it names a switch as the way around it. The exact text is in the tools notes (Tools, Simulation).

Cause and workaround
--------------------

The simulator has no help command and no manual on this machine, so the note is the only account of the fault. It puts the cause in the simulator's own linking of compiled code and table cells (the kit's cell models), not in the RTL, which is frozen and was left alone. We tried the switch that the note names, in the bench runner alone, since the four-state check and the gate-level simulations never printed the note. The bench itself is unchanged, so the Verilator build of the sign-off sees the same files as before.

Result
------

From ``make bench`` with the switch (commit 272af30)::

    PASS test=flips (exit 0, log build/bench/test_flips.log)
    PASS test=random,seed=7 (exit 0, log build/bench/test_random_seed_7.log)
    12 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - without the switch (2d99a71)
     - with the switch (272af30)
   * - ``make bench``, runs passing
     - 12 of 12
     - 12 of 12
   * - runs that print the fault note
     - 12
     - 0
   * - log lines other than the note
     -
     - the same in all twelve runs
   * - ``make bench`` wall time
     - 51 s
     - 42 to 45 s
   * - ``make eco-bench``, runs passing
     -
     - 12 of 12, no note
   * - sign-off bench check (Verilator, ``--only bench``)
     -
     - 16 of 16 items, 230 s; the figures 998, 1000, 500 and 7

Not checked
-----------

- Each run was made once without the switch and once with it, so a change of values from run to run was never seen, and the switch is not shown to cure one.
- The ECO bench was not run without the switch on this commit, and the Verilator check was not run on the ECO revision.
- The unit benches (``make unit``) were not run.
