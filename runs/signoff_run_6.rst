Sign-off run 6
==============

The whole sign-off on the layout of commit 0185978, with the new grid and six-cut stacks on the macros (Static drop at the completion macros). It was run from a clean checkout of that commit with an empty build folder, as ``make signoff THREADS=8 SIGNOFF_FLAGS="--record -j 11"``, which synthesized the RTL, built the layout, wrote the views and read them back, ran the sign-off and then the four-state check and the own checks. It took 99 minutes from the empty folder, 81 of them in the sign-off.

The verdict is ``SIGNOFF FAIL``: 27 checks pass and the electrical check fails on one pin. The drop now passes on both rails. Every own check passes, and the read-back of the views passes.

Lines from the report::

    PASS  equiv        6 of 6 items passed, 527 s
    PASS  mutants      2 of 2 items passed, 1494 s
            note: survivor 28 (all): rtl/lsc_switch_seq.sv:433: u_switch.g_outstanding[7].decrement[3] stuck at 0 ...
    PASS  drc          3 of 3 items passed, 1518 s
            note: the deck ran on 77 of the die's 384 windows; --seed draws others
    FAIL  electrical   3 of 13 items passed, 1826 s
            fail slew/func/SS: 1 pins over; worst hold29220/Y 0.5973 ns (at most 0.32)
            fail capacitance/func/SS: 1 pins over; worst hold29220/Y 25.87 fF (at most 23.04)
    PASS  ir           2 of 2 items passed, 1830 s
    PASS  slack        36 of 36 items passed, 1832 s
    PASS  clocks       16 of 16 items passed, 4869 s
    SIGNOFF FAIL unakite_lsc (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

    VT MIX PASS SLVT 1.7% of 109678 cells, limit 28%
    UTILIZATION PASS 51.3% within 45 to 55%
    CLOCK GATING PASS 15358 of 18613 flops gated (82.5%), 195 ungated groups explained
    CLOCK TREE PASS skew within 30 ps
    SCAN PASS 8 chains, 2325 to 2326 flops
    XCHECK PASS 612 cycles with every control output known

.. list-table::
   :header-rows: 1

   * - figure
     - Sign-off run 4 (b143e62)
     - Sign-off run 6 (0185978)
   * - setup at SS, ``func``
     - +43.7 ps
     - +52.4 ps
   * - hold at FF
     - +7.8 ps
     - +11.4 ps
   * - static drop, VDD and VSS
     - 2.77% and 7.67%
     - 2.38% (16.6 mV at ``g_macro[7]``) and 2.85% (19.9 mV at ``g_macro[2]``)
   * - port registers from their mean, clock-pin slew at TT
     - 16.1 ps, 33.5 ps
     - 8.7 ps, 36.9 ps
   * - electrical (slew and load)
     - pass
     - one pin over, ``hold29220/Y``
   * - own clock-tree check, registers of ``clk`` at SS
     - 29.7 ps
     - 25.1 ps
   * - power
     - 84.0 mW
     - 83.8 mW

Cause
-----

``hold29220`` is a delay cell (``HB1xp67``) that hold repair put on ``wdata_in[37]`` of ``u_completion.g_macro[4]``. It stands at (80.1, 122.9) um, next to the cell that drives it, and its one load, the macro pin, is at (61, 56) um, so it drives about 86 um of wire. The repair after the tree and on the global routes judged that wire by its estimate. On the routed and extracted wires the flow's own timer reads 26.5 fF and 611 ps at SS, against 23.04 fF and 320 ps for the cell, and the sign-off reads 25.9 fF and 597 ps. The flow had no check of slew and load after detailed routing, so the layout went to sign-off with the miss.

Fix
---

A repair stage now follows routing (``flow/8_repair.tcl``, commit 1de38ef). It extracts the routed wires, runs the repair of slew and load on them, legalizes only the cells that the repair changed, removes the wires of their nets and routes those nets again. It extracts again and stops the flow if any violation of slew or load is left. On the routed database of 0185978 it counted 2 violations (slew and load on ``hold29220/Y``), resized that one cell, routed 2 nets again with no router DRC, and left none. Setup at SS stays +26.2 ps and hold at FF +14.3 ps in the flow. The layout of 1de38ef is judged in Sign-off run 7.

DRC on other windows
--------------------

On the same layout the sign-off's drc group was run twice more, with other draws of windows (``signoff run signoff/unakite_lsc.toml --only drc --seed 2`` and ``--seed 3``, each with its own ``--out``, at ``-j 4``). Each drew 77 of the 384 windows, and both passed:

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - violations
     - markers of rules that stock blocks break too
     - time
   * - whole run (default draw)
     - 77
     - 0
     - 91,833
     - in the run
   * - seed 2
     - 77
     - 0
     - 97,839
     - 29 min
   * - seed 3
     - 77
     - 0
     - 101,505
     - 29 min

Which windows the three draws share was not worked out, so the number of distinct windows checked is between 77 and 231. The layout of 1de38ef differs from this one by one resized cell and two routed nets, and the extra draws were not repeated on it.
