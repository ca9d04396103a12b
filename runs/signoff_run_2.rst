Sign-off run 2
==============

The first ``make signoff`` from a clean checkout. The repository was cloned at commit c367430, which holds the layout scripts of 5ef70a3, and ``make signoff THREADS=8 SIGNOFF_FLAGS="--record -j 6"`` built everything from the RTL: synthesis, the physical stages to GDS, the hand-off views, the sign-off in both modes at SS, TT and FF, the four-state check and the own checks. The rebuilt layout matched the one that ``make final`` had made from 5ef70a3 to the picosecond (+18.7 ps of setup at SS, clock arrivals 279.0 to 318.6 ps), so the stages repeat at a fixed thread count.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, structure, crossings, bench, placement, coverage, lvs, grid, parasitics, slack (36 items), corners, macros, power, equiv, gatesim, rtl, routing, drc, mutants, goals
     - pass
   * - electrical
     - fail on the pending row for port buffers alone, since no port lacks a buffer any more
   * - ir
     - fail: 19.9% on VSS (139 mV at the completion macros) and 4.2% on VDD, against 3%
   * - sdc, exceptions, constrained, clocks
     - error: the timing audit had not finished after its 60-minute time-out
   * - four-state check on the RTL
     - pass, 612 cycles with every control output known
   * - own checks
     - SLVT 5.0% and utilization 51.2% pass; the clock-gating check failed on one register group with no written reason (``u_completion.completed``), and make stopped there, so the clock-tree, scan-shift, ring and netlist four-state checks did not run

Lines from the report::

    PASS  drc          3 of 3 items passed, 3932 s
            note: the deck ran on 77 of the die's 384 windows; --seed draws others
            note: 63611 markers lie in 15 rules that stock blocks break too, and are not judged
    FAIL  ir           0 of 2 items passed, 2998 s
            fail drop/VDD: 4.2367 % (at most 3), 29.7 mV at u_completion.g_macro[2].u_ram.u_macro (55.156, 184.56)
            fail drop/VSS: 19.886 % (at most 3), 139 mV at u_completion.g_macro[0].u_ram.u_macro (55.156, 214.8)
    ERROR clocks       0 of 1 items passed, 5807 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
    SIGNOFF FAIL unakite_lsc (not signed off): 22 passed; failed: ir, clocks, electrical, sdc, constrained, exceptions

The DRC markers that the windows of sign-off run 1 showed outside the stock rules (GCUT.AUX.1, M2.A.1, M4.W.5 and a few others) all lay in the margin around a window, outside the window itself, and this run counts none of them.

Cause and fix
-------------

- IR drop: the power that the check gives each 64x64 register file is 6.47 mW, its Liberty power at the workload's activity (4.47 mW) plus the 2.0 mW of ``power.macro_mw``, and 3.09 mW for each 256x32 macro. The macros also cut the M8 straps, so the macro columns and the channel between them were fed along their M9 straps alone. The grid now has an M8 strap of each net in every other row and 2.2 um M9 straps (commit 2204ec9). The check's macro power is listed in ``signoff/pending`` as a limit that cannot state the requirements' 2.0 mW, and ``make ir-estimate`` gives the drop at that power.
- Timing audit: it traces each of the 3,700 ports on its own and had done about 60% of them in the hour. The configuration now sets ``patience = 3``.
- Electrical: the pending row is removed.
- Own checks: the register is a one-bit flag loaded every cycle, and it is listed with that reason. ``make signoff`` now runs the own checks with ``-k``.
