Sign-off run 11, the release run of release 1.2
===============================================

The whole sign-off of both revisions from a clean clone of commit ea3d6a1 with an empty build folder, run as ``make signoff SIGNOFF_FLAGS="--release -j 11" ECO_SIGNOFF_FLAGS="--record -j 11"`` with no other argument, so that synthesis and every layout stage ran at the fixed thread count of the flow's settings (8) and the simulations at the default ``THREADS`` (4). This record gives the base; the ECO revision's part of the same command is ECO sign-off run 6 (ECO sign-off runs). The command was started at 16:36 UTC on 2026-12-21 with signoff 1.6d installed. The whole command took 178 minutes and ended with ``levels failed: base ECO`` (exit 2): both levels failed the own clock tree check, and the ECO level also failed its sign-off (ECO sign-off run 6).

The base level built synthesis from the RTL, the layout, the views and their read-back, ran ``signoff run --release`` with the release bars, and then the four-state check and the own checks, in 104 minutes: 22 minutes to the routed layout and its views, 78 in the sign-off and 4 in the own checks. Two partial sign-off runs of DRC windows ran beside it on the identical layout in another checkout, which slowed the sign-off's timing audit.

The layout is the one of the flow at commit a48fab1, and is byte for byte the one that the DRC draws below and the figures of Macro paths at the corner scale were taken on:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - synthesized netlist (``build/synth/unakite_lsc.v``)
     - c9c37107a8622330d80f8172f0e47fac930a45b9d9a8d87e03be0b66e5203974
   * - routed DEF (``build/pnr/9_final.def``)
     - 1690409134c392d1b3eca42857a969cb6710f3342b8cea6f6384e546e24f23e0
   * - GDS (``build/views/unakite_lsc.gds``)
     - b7cc0700cdf333748502278a078b88af6ca3ea8ea48c4541b06d0b0e97c49b45

The verdict is ``SIGNOFF PASS`` with the release bars: 29 checks pass, among them the record check (19 figures within their bounds of runs/signoff.csv, which Sign-off run 10 wrote on the layout before the second tree trim), and five have nothing to judge. The read-back of the views and the four-state check passed. Of the own checks, every one passed but the clock tree check, which failed at 32.7 ps against its bar of 30 ps (Sign-off run 10, Clock tree skew), so the base level of ``make signoff`` ended with ``failed: own-checks``.

Lines from the report::

    signoff 1.6d: unakite_lsc (block, asap7)
    PASS  equiv        6 of 6 items passed, 435 s
    PASS  rtl          7 of 7 items passed, 1141 s
            note: not a full proof: 244 of 58947 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed, 1396 s
            note: survivor 28 (all): rtl/lsc_switch_seq.sv:433: u_switch.g_outstanding[7].decrement[3] stuck at 0 ...
    PASS  drc          3 of 3 items passed, 1402 s
            note: the deck ran on 77 of the die's 384 windows; --seed draws others
    PASS  slack        36 of 36 items passed, 1511 s
            note: paths that touch fakeram7_256x32, fakeregfile_64x64 are estimates: the timing views are typical only
    PASS  ir           2 of 2 items passed, 2277 s
    PASS  sdc          21 of 21 items passed, 4636 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS unakite_lsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    READBACK PASS
    XCHECK PASS 612 cycles with every control output known
    VT MIX PASS SLVT 1.9% of 109832 cells, limit 28%
    UTILIZATION PASS 51.3% within 45 to 55%
    CLOCK GATING PASS 15358 of 18613 flops gated (82.5%), 195 ungated groups explained
    FAIL slow: clk skew 32.7 ps is over 30 ps (u_switch.done_rank[1][0]$_DFF_P_/CLK to u_write.response[44]$_DFF_P_/CLK)
    CLOCK TREE FAIL
    SCAN PASS 8 chains, 2325 to 2326 flops
    RING PASS 398 cycles, 118 of them in core reset, each output equal to the input 2 cycles before

.. list-table::
   :header-rows: 1

   * - figure
     - Sign-off run 9 (release 1.1)
     - Sign-off run 11 (release 1.2)
   * - setup at SS, ``func``
     - +52.2 ps
     - +39.6 ps (``u_errors.entry_rank[9]`` to ``u_errors.entry_count[27]``)
   * - hold at FF, ``func``
     - +11.4 ps
     - +11.1 ps (to an SI pin of ``u_sched.g_slot[62].entry[14]``)
   * - static drop, VDD and VSS
     - 2.38%, 2.85%
     - 2.37%, 2.86%
   * - port registers from their mean at SS, clock-pin slew at TT
     - 8.8 ps, 36.9 ps
     - 16.8 ps (bar 62.5), 36.9 ps
   * - power at the workload
     - 83.8 mW
     - 83.9 mW
   * - cells after synthesis, placed with fill and taps
     - 84,762, 109,678
     - 84,438, 109,832
   * - mutants, control mutants, lines, branches
     - 29 of 30, 20 of 20, 99.5%, 98.7%
     - the same
   * - DRC violations (default draw)
     - 0
     - 0 (89,601 markers of rules that stock blocks break too)

The read-back printed worst setup 19.9 ps and worst hold 35.0 ps on the slow view, and worst hold 11.5 ps on the fast one.

DRC windows
-----------

Two more draws of the sign-off's DRC (``signoff run --only drc --seed 2`` and ``--seed 3``, each with its own ``--out``, at ``-j 2``) ran on the identical routed base in the working checkout during this run, and both passed with 0 violations (98,490 and 100,979 markers of rules that stock blocks break too). The draw follows the seed and the die, which is unchanged, so the three draws cover the same 175 of the 384 windows as in release 1.1 (Sign-off run 9, DRC windows).

What was not checked
--------------------

- The DRC ran on 175 of the 384 windows over three draws; the other 209 were not checked by the deck.
- The rtl check rests 244 of 58,947 compare points on random runs; the equiv check proves the layout equal to the synthesis in full.
- The macro scale is derived, so every figure of a macro path is an estimate.
- The own clock tree check failed (32.7 ps over 30 ps).
