Sign-off run 12, the base of release 1.3
========================================

Release 1.3 mends two RTL defects. An AXI reset left ``axi_bvalid`` or ``axi_rvalid`` high into its first cycles and, after a short reset, past the release (commit dae25ac). The start of a copy forgot a write of the previous rank's copy that had not yet read completion slots 62 and 63 (commit 8491472). Both mends change synthesis, so the base was laid out again from the RTL by the unchanged flow (``make final`` at the fixed thread count of the flow's settings), and the ECO revision was made again on it by the unchanged ECO scripts. No ECO or metal change was written for the mends, so every script in ``eco/`` still serves the ECO revision.

The run was ``make signoff SIGNOFF_FLAGS="--release -j 11" ECO_SIGNOFF_FLAGS="--record -j 11"`` in a clean clone of commit d1a350b, started at 02:24 UTC on 2026-12-22 with signoff 1.6d installed. The layout had been built by ``make final`` in the working checkout from the same RTL, constraints and flow, and its build folder was copied into the clone, where make found every stage's inputs unchanged and rebuilt only the picture. The base level wrote the views, read them back, ran ``signoff run --release`` and the own checks in 111 minutes, while CI and a second DRC draw ran beside it. The command was then stopped before the ECO level, for the reasons below.

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - synthesized netlist (``build/synth/unakite_lsc.v``)
     - 854e6d3cd6ab2abea6026803aff0a8cdd5bab84062bc86bbcb98be9f4c6b5fbb
   * - routed DEF (``build/pnr/9_final.def``)
     - bab8a917f40a22faa517474c4c73baf430f770c91197a4a743a2c2c0ea3575fc
   * - GDS (``build/views/unakite_lsc.gds``)
     - f7b8e31df890c8de1d68d18ce57c7eb156b2f656cb16ad748fdaece5d0a41a44

Verdict
-------

``SIGNOFF FAIL`` with the release bars, on the record check alone: 28 checks pass and five have nothing to judge. The record check compares the run's main figures with ``runs/signoff.csv``, which still held those of release 1.2's layout (Sign-off run 10). Two figures moved beyond its bounds with the new layout:

- ``setup_slack_ns`` 0.1235 against 0.0395 recorded (bound 0.025). The worst setup path of release 1.2 (``u_errors.entry_rank[9]`` to ``u_errors.entry_count[27]``, +39.6 ps) is not among the worst of the new placement, whose worst is +123.5 ps.
- ``excepted_endpoints`` 10 against 8. The AXI side's synchronizer now takes ``axi_rst_n`` on the asynchronous pins of its two flops, which the reset's bound covers.

Every other check passed with the release bars, among them bench (the two new cases), equiv, rtl, crossings, gatesim, mutants, drc, lvs, slack (45 items, now with recovery and removal at the synchronizer's asynchronous pins), clocks, ir and sdc. A release run compares its figures with the record and cannot write it, so the record must be renewed by a run of its own first (Sign-off runs 13 and 14, below).

Lines from the report::

    signoff 1.6d: unakite_lsc (block, asap7)
    PASS  crossings    4 of 4 items passed, 333 s
    PASS  equiv        6 of 6 items passed, 677 s
    PASS  rtl          7 of 7 items passed, 2098 s
            note: not a full proof: 241 of 58947 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed, 2254 s
            note: survivor 28 (all): rtl/lsc_switch_seq.sv:433: u_switch.g_outstanding[7].decrement[3] stuck at 0 ...
    PASS  drc          3 of 3 items passed, 2294 s
            note: the deck ran on 77 of the die's 384 windows; --seed draws others
    PASS  slack        45 of 45 items passed, 2506 s
    PASS  ir           2 of 2 items passed, 3458 s
    PASS  sdc          21 of 21 items passed, 6397 s
    FAIL  record       17 of 19 items passed, 0 s
            fail excepted_endpoints: 10, recorded as 8 (within 0.02)
            fail setup_slack_ns: 0.12353, recorded as 0.039459 (within 0.025)
    SIGNOFF FAIL unakite_lsc (not signed off): 28 passed; failed: record

.. list-table::
   :header-rows: 1

   * - figure
     - Sign-off run 11 (release 1.2)
     - Sign-off run 12
   * - setup at SS, ``func``
     - +39.6 ps
     - +123.5 ps (``u_sched.g_return[0].data_q[158]`` to ``u_decp.syndrome_values[52]``)
   * - hold at FF, ``func``
     - +11.1 ps
     - +12.2 ps (to an SI pin of ``u_sched.g_slot[10].entry[2]``)
   * - recovery at SS, ``func``
     - none
     - +989 ps (``axi_rst_n`` to ``u_axi_reset.g_async.u_stage1/SETN``)
   * - static drop, VDD and VSS
     - 2.37%, 2.86%
     - 2.37%, 2.86%
   * - port registers from their mean, clock-pin slew at TT
     - 16.8 ps, 36.9 ps
     - 13.7 ps (bar 62.5), 37.6 ps
   * - power at the workload
     - 83.9 mW
     - 83.6 mW
   * - cells after synthesis, placed with fill and taps
     - 84,438, 109,832
     - 84,295, 108,966
   * - mutants, control mutants, lines, branches
     - 29 of 30, 20 of 20, 99.5%, 98.7%
     - 29 of 30, 20 of 20, 99.5%, 98.9%
   * - DRC violations (default draw)
     - 0
     - 0 (90,193 markers of rules that stock blocks break too)

Sign-off runs 13 and 14
-----------------------

Sign-off run 13, ``signoff run signoff/unakite_lsc.toml --only slack,sdc --record -j 4`` in a clean clone of 70be0b9 on the same layout, ran beside ECO sign-off run 7 and wrote three figures to ``runs/signoff.csv``: ``period_ns`` 1.25, ``setup_slack_ns`` 0.12353 and ``hold_slack_ns`` 0.012154. The excepted endpoints belong to the exceptions check, which the run left out, so that figure still held release 1.2's value of 8.

Sign-off run 14, ``signoff run signoff/unakite_lsc.toml --record -j 12`` in a clean clone of 70be0b9 on the same layout and views, started at 05:48 UTC, ended ``SIGNOFF PASS`` in 90 minutes: 28 checks pass, and the record check wrote the figures instead of comparing them. Setup at SS is +123.5 ps and hold at FF +12.2 ps, as in Sign-off run 12. ECO sign-off run 7 overlapped its first 26 minutes. The record file now holds this run's base figures.

Own checks
----------

The read-back of the views passed (worst setup 124.3 ps and worst hold 33.4 ps on the slow view, worst hold 12.9 ps on the fast one), as did the four-state check, the Vt mix (SLVT 3.8%), the utilization (51.1%), the scan shift (8 chains of 2,325 to 2,326 flops) and the ring check. Two failed:

- The clock gating check found two ungated groups without a reason, ``u_regs.read_pending`` and ``u_regs.write_pending``: the AXI reset mend renamed the registers behind ``axi_rvalid`` and ``axi_bvalid``, so the ``u_regs.axi_*`` line no longer covers them. Commit 70be0b9 lists them, and the check then passes on the same netlist (15,358 of 18,613 flops gated, 195 ungated groups explained).
- The clock tree check fails at 30.4 ps between two registers of ``clk`` (``u_ring_south.out_data[122]`` and ``u_write.g_stage[15].held1[1]``) against its bar of 30 ps. It failed at 32.7 ps on release 1.2.

Clock pins of the two clocks
----------------------------

``make clock-pairs`` timed the same layout with the extraction of this run (``build/signoff/unakite_lsc/parasitics/SS.spef``, which equals the FF one) and gave the worst path of each crossing between ``clk`` and ``axi_clk``:

.. list-table::
   :header-rows: 1

   * - launch
     - capture
     - check
     - slack
     - path
   * - ``clk``
     - ``axi_clk``
     - setup at SS
     - +438.0 ps
     - ``scan_lockup_7_1`` to an SI pin of ``u_regs.access_data[13]``
   * - ``clk``
     - ``axi_clk``
     - hold at FF
     - +30.2 ps
     - ``u_regs.core_rdata[17]`` to ``u_regs.axi_rdata[17]``
   * - ``axi_clk``
     - ``clk``
     - setup at SS
     - +240.5 ps
     - ``u_regs.access_address[3]`` to ``u_regs.cfg_copy_columns[7]``
   * - ``axi_clk``
     - ``clk``
     - hold at FF
     - +35.1 ps
     - ``u_regs.access_data[20]`` to ``u_regs.cfg_threshold[20]``

The sign-off's own list of endpoint slacks at FF gives the first hold path +30.1 ps, the same path within the rounding. So ``axi_clk`` may reach its pin up to 30 ps after ``clk`` or 35 ps before it, as the integration notes give.

DRC windows
-----------

Two more draws of the sign-off's DRC (``signoff run --only drc --seed 2`` and ``--seed 3``, each with its own ``--out``, at ``-j 2``) ran on the identical routed base in the working checkout. Both passed with 0 violations (96,233 and 99,218 markers of rules that stock blocks break too). The draw follows the seed and the die, which is unchanged, so the three draws cover the same 175 of the 384 windows as in release 1.2.

What was not checked
--------------------

- The DRC ran on 175 of the 384 windows over three draws; the other 209 were not checked by the deck.
- The rtl check rests 241 of 58,947 compare points on random runs; the equiv check proves the layout equal to the synthesis in full.
- The macro scale is derived, so every figure of a macro path is an estimate.
- The own clock tree check failed (30.4 ps over 30 ps).
