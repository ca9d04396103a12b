Sign-off run 9, the release run of release 1.1
==============================================

The whole sign-off of both revisions from a clean clone of commit 3e69d32 with an empty build folder, run as ``make signoff SIGNOFF_FLAGS="--release -j 11" ECO_SIGNOFF_FLAGS="--record -j 11"``, with no other argument, so that synthesis and every layout stage ran at the fixed thread count of the flow's settings (8) and the simulations at the default ``THREADS`` (4). ``make signoff`` signs off the base and then the ECO revision. This record gives the base; the ECO revision's part of the same command is ECO sign-off run 5 (ECO sign-off runs), which ended ``SIGNOFF OPEN`` on its ``tool:`` row. The whole command took 150 minutes and ended with both levels passing, since ``SIGNOFF OPEN`` exits 0. The command was started at 11:10 UTC on 2026-12-21 with signoff 1.6d installed.

The base level built synthesis from the RTL, the layout, the views and their read-back, ran ``signoff run --release`` with the release bars, and then the four-state check and the own checks, in 75 minutes from the empty folder: 6 minutes to the routed layout, 3 for the views and their read-back, 64 in the sign-off and 1 in the own checks. Sign-off run 8 took 135 minutes for the same steps on the same layout; every stage ran faster on this machine, and no setting changed. A release run compares its figures with runs/signoff.csv and writes none.

The layout is the one of Sign-off run 8, byte for byte, rebuilt at the pinned thread count with no argument:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - synthesized netlist (``build/synth/unakite_lsc.v``)
     - 6f550c7cfdef6c80511f06121f2b92e76d9380753a3a3d6de0070ad467eba620
   * - routed DEF (``build/pnr/9_final.def``)
     - 512064ce7e00a0eb72c05bfbfe87192bb800f942b3d3ff1a51b9b63aa9348624
   * - GDS (``build/views/unakite_lsc.gds``)
     - fb9f325642b05b9532ea11395f981c034df1fe3a0703b1a4aa2d554489def61e

The GDS has no time stamps since commit 8e1fee3, so its bytes follow from the DEF alone. The GDS of Sign-off run 8 had them, so its bytes differ from this one in the date records only.

The verdict is ``SIGNOFF PASS`` with the release bars: 29 checks pass, among them the record check (19 figures within their bounds of runs/signoff.csv), and five have nothing to judge (frozen, antenna, rebuilt, levels, faults). The read-back of the views, the four-state check and every own check passed, and the base level's part of ``make signoff`` ended without a failure.

Lines from the report::

    signoff 1.6d: unakite_lsc (block, asap7)
    PASS  bench        16 of 16 items passed, 144 s
    PASS  equiv        6 of 6 items passed, 376 s
    PASS  gatesim      24 of 24 items passed, 922 s
    PASS  rtl          7 of 7 items passed, 942 s
            note: not a full proof: 244 of 58947 compare points rest on 20000 random cycles (u_dec0.first_syndromes[11], ...)
    PASS  mutants      2 of 2 items passed, 1109 s
            note: survivor 28 (all): rtl/lsc_switch_seq.sv:433: u_switch.g_outstanding[7].decrement[3] stuck at 0 ...
    PASS  drc          3 of 3 items passed, 1129 s
            note: the deck ran on 77 of the die's 384 windows; --seed draws others
            note: 91824 markers lie in 20 rules that stock blocks break too, and are not judged
    PASS  electrical   13 of 13 items passed, 1184 s
    PASS  slack        36 of 36 items passed, 1188 s
    PASS  ir           2 of 2 items passed, 1882 s
    PASS  routing      6 of 6 items passed, 2309 s
    PASS  clocks       16 of 16 items passed, 3848 s
    PASS  sdc          21 of 21 items passed, 3852 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS unakite_lsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    READBACK PASS
    XCHECK PASS 612 cycles with every control output known
    VT MIX PASS SLVT 1.7% of 109678 cells, limit 28%
    UTILIZATION PASS 51.3% within 45 to 55%
    CLOCK GATING PASS 15358 of 18613 flops gated (82.5%), 195 ungated groups explained
    CLOCK TREE PASS skew within 30 ps
    SCAN PASS 8 chains, 2325 to 2326 flops
    RING PASS 398 cycles, 118 of them in core reset, each output equal to the input 2 cycles before

Every figure equals that of Sign-off run 8: setup at SS +52.2 ps, hold at FF +11.4 ps, the static drop 2.38% on VDD (16.6 mV at ``u_completion.g_macro[7]``) and 2.85% on VSS (19.9 mV at ``g_macro[2]``), port registers 8.8 ps from their mean at SS, clock-pin slew 36.9 ps at TT, power 83.8 mW at the workload, 29 of 30 mutants and 20 of 20 control mutants caught, 99.5% of lines and 98.7% of branches covered, 84,762 cells after synthesis, 0 DRC violations, and 109,678 cells placed. The read-back printed worst setup 34.6 ps and worst hold 28.4 ps on the slow view, and worst hold 14.3 ps on the fast one.

DRC windows
-----------

The sign-off's DRC draws 77 of the die's 384 windows, by its seed. On this layout the default draw and the draws ``--seed 2`` and ``--seed 3`` all passed (0 violations; 97,834 and 101,509 markers of rules that stock blocks break too for the two extra draws, in Sign-off run 7 and again with the same counts on the identical routed DEF at ``-j 2`` before this run). Together the three draws cover 175 different windows of the 384. The count comes from the window clips that each draw wrote on the identical DEF before this run, as the position of the centre of each clip's outline on the grid of 16 by 24 windows of 9.882 by 9.9 um; this run's default draw again wrote 77 clips at 77 different positions. The same count on the ECO layout's three draws gave the same 175 windows, since the draw follows the seed and the die, not the layout.

What was not checked
--------------------

- The DRC ran on 175 of the 384 windows over three draws; the other 209 were not checked by the deck.
- The rtl check rests 244 of 58,947 compare points on random runs, as in Sign-off run 8; the equiv check proves the layout equal to the synthesis in full.
- The SRAM macros have typical Liberty only, so every figure of a macro path is an estimate.
