Sign-off run 1
==============

The first whole sign-off run on the routed layout, to see every class of violation once. The layout was built by ``make final`` at commit 95eeab0 (RTL of the freeze, 4f7d3ce), and the run was ``signoff run signoff/unakite_lsc.toml --record -j 4`` in both modes and at SS, TT and FF. Before it, the router reported no DRC violation, and the flow's own timing read +47.5 ps of setup at SS and +13.3 ps of hold at FF.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, placement, crossings, grid, lvs, parasitics, corners, macros
     - pass
   * - slack
     - pass, 36 of 36 items (setup, hold, recovery, removal, gating and pulse width in both modes at three corners)
   * - bench, equiv, coverage
     - pass (the final netlist is equivalent to the synthesized one; scan outputs are not compared)
   * - power
     - pass, 4 of 4 items (the macros' power is only what their Liberty and the limits state, so power and IR drop are estimates)
   * - structure
     - fail: the two scan lockup latches were not listed under allow
   * - electrical
     - fail: 35 AXI ports meet a register with no buffer between
   * - antenna
     - not applicable, the kit has no antenna rules

Lines from the report::

    FAIL  structure    5 of 6 items passed, 84 s
            fail latch: 2 latches not listed under [[allow]] what = "latch": scan_lockup_7_1, scan_lockup_7_2
    FAIL  electrical   12 of 13 items passed, 1950 s
            fail port_buffers: 35 ports meet logic with no buffer or pad between: axi_araddr[0], axi_araddr[10], ...
    PASS  slack        36 of 36 items passed, 1957 s
            note: paths that touch fakeram7_256x32, fakeregfile_64x64 are estimates: the timing views are typical only

Cause and fix
-------------

- Structure: the lockup latches are there by design, where chain 7 passes from ``clk`` to ``axi_clk`` registers. They are now listed under allow with that reason.
- Electrical: the AXI inputs drive the first register of the slave straight from the pin. Every port now gets its own buffer at detailed placement (commit 5ef70a3). With that change the flow reads +18.7 ps of setup at SS, +12.0 ps of hold at FF and no router DRC violation, and it has not been through the sign-off yet.
- An earlier attempt of this run stopped the equivalence, netlist and power checks because the spare tie cell and its net had one name. That was fixed in 95eeab0, before this run.

What was not judged
-------------------

The run was still in its DRC windows, routing, clock, gate simulation, mutation and IR checks when this record was written, so those results are not in it. The DRC windows finished by then held markers, and the most frequent rules were V5.M6.AUX.2, M8.W.2, V7.M8.AUX.2, V2.M3.AUX.2 and M4.S.5. Whether each is a rule that stock blocks also break, which the sign-off does not count, is for its verdict to say.
