Sign-off run 3
==============

The whole sign-off on the layout of commit a30e1a7, with the tree trim and the widened grid (Tree trim and the widened grid). It was run as ``make signoff THREADS=8 SIGNOFF_FLAGS="--record -j 8"``, which found every stage up to date, wrote the hand-off views, ran the sign-off in both modes at SS, TT and FF, and then the four-state check and the own checks. It took 105 minutes, most of them in the timing audit, which traces each of the 3,700 ports on its own. The figures are in runs/signoff.csv.

The verdict is ``SIGNOFF OPEN``: 27 checks pass, and the only miss, the drop on VSS, stands in the pending list.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, structure, bench, placement, crossings, grid, coverage, lvs, macros, parasitics, electrical, corners, power, gatesim, equiv, rtl, drc, mutants, routing, exceptions, constrained, clocks, sdc, goals
     - pass
   * - slack
     - pass, 36 items; setup +68.6 ps at SS in ``func``, hold +13.9 ps at FF
   * - clocks
     - pass; port registers within 16.5 ps of the mean (bar 30 ps), clock-pin slew 38.7 ps at TT (bar 60 ps)
   * - ir
     - open: VSS 7.67% (53.7 mV at a completion macro), VDD within 3%
   * - four-state check on the RTL
     - pass
   * - own checks
     - SLVT 5.8%, utilization 51.4%, clock gating (82.5% of flops gated, 195 ungated groups with reasons), scan shift through eight chains and the ring's two-cycle crossing pass; the clock tree (30.9 ps against 30) and the four-state check on the netlist fail, and both are listed

Lines from the report::

    PASS  slack        36 of 36 items passed, 2020 s
    OPEN  ir           1 of 2 items passed, 2737 s
            fail drop/VSS: 7.6671 % (at most 3), 53.7 mV at u_completion.g_macro[1].u_ram.u_macro (74.596, 214.8) [open: limit: ...]
    PASS  drc          3 of 3 items passed, 2786 s
    PASS  clocks       16 of 16 items passed, 6159 s
    PASS  sdc          21 of 21 items passed, 6166 s
    SIGNOFF OPEN unakite_lsc (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

    CLOCK TREE FAIL   (slow: clk skew 30.9 ps is over 30 ps)
    XCHECK FAIL scan_out is unknown in 612 cycles, from cycle 8

What stays open
---------------

- IR drop on VSS: the check gives each 64x64 register file 6.47 mW (4.47 mW of Liberty power plus ``power.macro_mw``), where the requirements give 2.0 mW. ``make ir-estimate`` on this layout, with the macros at 2.0 and 0.8 mW, reads 2.51% on VSS and 1.24% on VDD; that analysis read about an eighth lower than the sign-off's on the old layout. The drop at the sign-off's macro power would need bumps over the macro columns or M8 over the macros, which the macros' own via stacks block.
- Clock tree: 0.9 ps over the project's own bar, which is tighter than the sign-off's.
- Scan outputs in function mode: each chain ends on a flop without reset, so ``scan_out`` is unknown after reset on the netlist. The RTL ties it low and passes. Gating the outputs with ``scan_en`` at the scan stitch would close it, and needs a new layout.
- The DRC ran on 77 of the die's 384 windows, as the sign-off draws them.
