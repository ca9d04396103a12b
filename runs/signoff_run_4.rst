Sign-off run 4
==============

The whole sign-off on the layout of commit b143e62, in which each scan chain reaches its ``scan_out`` port through an AND gate with ``scan_en``. The layout was rebuilt from the RTL on a new machine with ``make final views THREADS=8``, and the run was ``make signoff THREADS=8 SIGNOFF_FLAGS="--record -j 8"``, which found every stage up to date, ran the sign-off in both modes at SS, TT and FF, and then the four-state check and the own checks. The sign-off took 95 minutes, most of them in the timing audit. The figures are in runs/signoff.csv.

The verdict is ``SIGNOFF OPEN``: 27 checks pass, and the only miss, the drop on VSS, stands in the pending list as before. Every own check passes.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - sign-off run 3 (a30e1a7)
     - sign-off run 4 (b143e62)
   * - setup at SS, ``func``
     - +68.6 ps (flow +52.0)
     - +43.7 ps (flow +27.2)
   * - hold at FF
     - +13.9 ps (flow +15.9)
     - +7.8 ps (flow +7.1)
   * - port registers from their mean, clock-pin slew at TT
     - 16.5 ps, 38.7 ps
     - 16.1 ps, 33.5 ps
   * - DRC, LVS, routing, equivalence, bench, gate simulation, coverage, mutants
     - pass
     - pass
   * - IR drop
     - VSS 7.67% (open), VDD within 3%
     - VSS 7.67% (open), VDD within 3%
   * - own clock-tree check, all registers of ``clk`` at SS
     - 30.9 ps, fails (bar 30)
     - 29.7 ps, passes
   * - four-state check on the routed netlist
     - fails, ``scan_out`` unknown from cycle 8
     - passes, 612 cycles
   * - SLVT share, utilization, clock gating, scan shift, ring at gate level
     - pass
     - pass: 4.8%, 51.3%, 82.5% of flops gated, eight chains of 2,325 to 2,326 flops, two-cycle crossing

Lines from the report::

    PASS  slack        36 of 36 items passed, 1792 s
    OPEN  ir           1 of 2 items passed, 2864 s
            fail drop/VSS: 7.6673 % (at most 3), 53.7 mV at u_completion.g_macro[1].u_ram.u_macro (74.596, 214.8) [open: limit: ...]
    PASS  drc          3 of 3 items passed, 2725 s
            note: the deck ran on 77 of the die's 384 windows; --seed draws others
    PASS  clocks       16 of 16 items passed, 5671 s
    SIGNOFF OPEN unakite_lsc (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

    XCHECK PASS 612 cycles with every control output known
    CLOCK TREE PASS skew within 30 ps

The eight AND gates moved the placement a little, and the tree builder made a different tree. Setup and hold at the ports read less than on the last layout, but both pass in sign-off, and the spread of the ``clk`` registers fell under the own bar. The flow's hold margin at the ports is thin: the worst hold path at FF runs from ``req_row[5]`` to its skid register, whose clock arrives 24.5 ps after the mean of the port registers.

What stays open
---------------

- IR drop on VSS at the sign-off's macro power, unchanged from run 3 and listed in the pending list. The own estimate at the requirements' macro power (``make ir-estimate``) is in the README.
- The DRC ran on 77 of the die's 384 windows, as the sign-off draws them.
