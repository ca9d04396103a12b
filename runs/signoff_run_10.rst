Sign-off run 10, the base with the macros scaled by corner
==========================================================

The first whole sign-off of the base on the layout that the corner-scaled constraints built (Macro paths at the corner scale), run as ``make base-signoff SIGNOFF_FLAGS="--record -j 11"`` at commit 6deb436 with the layout, views and synthesis of that commit. Synthesis and every layout stage ran at the fixed thread count of the flow's settings (8). The run took 71 minutes after the layout, most of them in the sign-off's timing audit, beside two partial timing runs on the layouts of release 1.1.

The sign-off ended ``SIGNOFF PASS``: 28 checks pass and six have nothing to judge. ``--record`` wrote the figures to runs/signoff.csv. The read-back of the views, the four-state check and every own check but one passed. The own clock tree check failed, so ``make base-signoff`` failed::

    Clock arrivals at the slow corner, build/pnr/reports/9_final_clock_arrivals.txt
    clock       sinks   min ps  mean ps   max ps  skew ps
    clk         18521    300.8    317.9    335.4     34.6
    axi_clk        94    316.2    318.5    320.3      4.1
    FAIL slow: clk skew 34.6 ps is over 30 ps (u_queue.park_entry[15][3]$_DFFE_PP_/CLK to u_write.g_stage[2].held1[7]$_DFF_P_/CLK)
    CLOCK TREE FAIL

Lines from the report::

    signoff 1.6d: unakite_lsc (block, asap7)
    PASS  bench        16 of 16 items passed, 185 s
    PASS  equiv        6 of 6 items passed, 464 s
    PASS  mutants      2 of 2 items passed, 1333 s
    PASS  slack        36 of 36 items passed, 1424 s
    PASS  ir           2 of 2 items passed, 1795 s
    PASS  clocks       16 of 16 items passed, 4033 s
    PASS  sdc          21 of 21 items passed, 4038 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS unakite_lsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - Sign-off run 9 (release 1.1)
     - Sign-off run 10
   * - setup at SS, ``func``
     - +52.2 ps
     - +39.5 ps (``u_errors.entry_rank[9]`` to ``u_errors.entry_count[27]``)
   * - hold at FF, ``func``
     - +11.4 ps
     - +13.1 ps (to an SI pin of ``u_decp.syndrome_bytes[503]``)
   * - static drop, VDD and VSS
     - 2.38%, 2.85%
     - 2.37%, 2.86%
   * - port registers from their mean at SS
     - 8.8 ps
     - 14.4 ps (bar 62.5)
   * - cells after synthesis (size check)
     - 84,762
     - 84,438
   * - mutants, coverage of lines and branches
     - 29 of 30, 99.5%, 98.7%
     - 29 of 30, 99.5%, 98.7%
   * - clk skew between any two registers at SS (own check, bar 30 ps)
     - 25.1 ps
     - 34.6 ps, failed

Clock tree skew
---------------

The sign-off's own clock check judges only the port registers against their mean, and it passed. The own check holds every register of ``clk`` within 30 ps, and found the tree 34.6 ps wide on the extracted wires. The tree trim after the clock tree sizes each branch by its arrivals on global routes. Here the branches of ``u_queue.park_entry`` (``clkbuf_leaf_144_clk`` to ``clkbuf_leaf_152_clk``), which the trim had brought within 5 ps, came out up to 17 ps early after routing, and the branches behind seven buffers that the trim had added (``tree_trim14997`` to ``tree_trim15009``, 32 registers each) up to 17 ps late. The new constraints changed the netlist and so the tree, and this tree drifts further between global and detailed routes than that of release 1.1.

Two attempts followed, each a rebuild of the repair and final stages on the same routed layout, judged by the own check on the extracted wires:

.. list-table::
   :header-rows: 1

   * - attempt
     - clk skew at SS
     - setup at SS, hold at FF (flow)
     - result
   * - none (Sign-off run 10)
     - 34.6 ps
     - +20.4, +13.7 ps
     - over the bar
   * - 1: the tree trimmed once more in the repair stage after routing, on the extracted wires, by buffer size alone, with the window (5 ps) and slew bound (45 ps) of the first trim; the nets of the resized buffers routed again with those of the repair
     - 32.7 ps (``u_switch.done_rank[1][0]`` to ``u_write.response[44]``)
     - +17.4, +11.5 ps
     - 246 buffers looked at, 233 cells changed, router DRC 0; still over the bar
   * - 2: as 1, with the clock gates sized too (ICGx1 to ICGx5, R and L)
     - 44.1 ps
     - +10.5, -4.9 ps
     - worse; taken back

After attempt 1 the latest registers sit behind the gate ``u_write.u_response_gate`` (512 registers, up to 19 ps late), whose buffers no size made earlier, and the earliest under ``clkbuf_leaf_183_clk`` (13 ps early), which no size made later within the slew bound. The trim judges a branch by the mean of its registers against a mean taken once, so it cannot narrow the spread inside a branch, and in attempt 2 the resized gates moved whole gated trees at once. Attempt 1 is kept, since it narrows the tree and keeps the timing. The own check's bar of 30 ps is not met: it stays a listed miss at 32.7 ps. The sign-off's clocks check, which holds the port registers within 62.5 ps of their mean, passes.
