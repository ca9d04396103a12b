Sign-off run 7
==============

The whole sign-off on the layout of commit 1de38ef, which adds the repair stage after routing to the layout of Sign-off run 6. It was run from a clean checkout of 1de38ef with an empty build folder, as ``make signoff THREADS=8 SIGNOFF_FLAGS="--record -j 11"``, which synthesized the RTL, built the layout, wrote the views and read them back, ran the sign-off and then the four-state check and the own checks. It took 105 minutes from the empty folder, 88 of them in the sign-off. The figures are in runs/signoff.csv.

The verdict is ``SIGNOFF PASS``: 28 checks pass and six have nothing to judge (frozen, antenna, rebuilt, levels, faults, record). ``make signoff`` exited 0, so the read-back of the views, the four-state check and every own check passed too.

Lines from the report::

    PASS  bench        16 of 16 items passed, 185 s
    PASS  equiv        6 of 6 items passed, 524 s
    PASS  rtl          7 of 7 items passed, 1496 s
            note: not a full proof: 244 of 58947 compare points rest on 20000 random cycles (u_dec0.first_syndromes[11], ...)
    PASS  mutants      2 of 2 items passed, 1734 s
            note: survivor 28 (all): rtl/lsc_switch_seq.sv:433: u_switch.g_outstanding[7].decrement[3] stuck at 0 ...
    PASS  drc          3 of 3 items passed, 1749 s
            note: the deck ran on 77 of the die's 384 windows; --seed draws others
    PASS  electrical   13 of 13 items passed, 1907 s
    PASS  slack        36 of 36 items passed, 1914 s
    PASS  ir           2 of 2 items passed, 2342 s
    PASS  clocks       16 of 16 items passed, 5268 s
    SIGNOFF PASS unakite_lsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    READBACK PASS
    XCHECK PASS 612 cycles with every control output known
    VT MIX PASS SLVT 1.7% of 109678 cells, limit 28%
    UTILIZATION PASS 51.3% within 45 to 55%
    CLOCK GATING PASS 15358 of 18613 flops gated (82.5%), 195 ungated groups explained
    CLOCK TREE PASS skew within 30 ps
    SCAN PASS 8 chains, 2325 to 2326 flops
    RING PASS 398 cycles, 118 of them in core reset, each output equal to the input 2 cycles before

.. list-table::
   :header-rows: 1

   * - figure
     - Sign-off run 6 (0185978)
     - Sign-off run 7 (1de38ef)
   * - verdict
     - ``SIGNOFF FAIL``, electrical
     - ``SIGNOFF PASS``
   * - setup at SS, ``func`` (flow)
     - +52.4 ps (+26.2)
     - +52.2 ps (+26.2)
   * - hold at FF (flow)
     - +11.4 ps (+14.3)
     - +11.4 ps (+14.3)
   * - slew and load
     - ``hold29220/Y`` 25.9 fF, 597 ps at SS
     - no pin over
   * - static drop, VDD and VSS
     - 2.38% and 2.85%
     - 2.38% (16.6 mV at ``g_macro[7]``) and 2.85% (19.9 mV at ``g_macro[2]``)
   * - port registers from their mean, clock-pin slew at TT
     - 8.7 ps, 36.9 ps
     - 8.8 ps, 36.9 ps
   * - own clock-tree check, registers of ``clk`` at SS
     - 25.1 ps
     - 25.1 ps
   * - cells placed, utilization
     - 109,678, 51.3%
     - 109,678, 51.3%
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - power at the workload
     - 83.8 mW
     - 83.8 mW

The resized delay cell changed nothing else that the sign-off reports beyond the last digit. Survivor 28 is the mutant that cannot be killed (``decrement`` is the sum of five one-bit terms, so its bit 3 is always 0).

What was not checked
--------------------

- The DRC ran on the default draw of 77 of the 384 windows. Two more draws on this layout (``--seed 2`` and ``--seed 3``, each with its own ``--out``, at ``-j 3``, beside ECO sign-off run 3) passed with 0 violations, and 97,834 and 101,509 markers of rules that stock blocks break too, in 42 minutes each. Which windows the draws share was not worked out.
- The sign-off's rtl check rests 244 of 58,947 compare points on 64 random runs of 20,000 cycles rather than on a proof: 96 syndrome registers of ``u_decp``, 128 bits of DFI write data of ``u_write``, 16 of ``u_errors.lost_count`` and 4 syndrome registers of ``u_dec0``. Its equiv check proves the layout equal to the synthesized netlist in full.
- The SRAM macros have typical Liberty only, so every figure of a macro path is an estimate.

Pictures
--------

``runs/placed.png`` is the placement after detailed placement (``make picture PICTURE_DEF=build/pnr/5_detail_place.def UNITS="u_queue u_sched u_completion u_write u_decp u_switch"``), with the queue in orange, the scheduler interface purple, the completion buffer teal, the write path yellow, the paired decoder brown, the switch sequencer blue and the other cells grey. The eight completion macros stand in two columns of two pairs, one group north and one south of the middle, and the map RAM and the counter RAM in the north-west and north-east corners. The queue fills the north-west quarter beside the map RAM, the scheduler interface the south-west corner at the scheduler pins, and the write path and the paired decoder the east half, towards the DFI pins.

``runs/routed.png`` is the routed layout with every layer, and ``runs/routed_signals.png`` the same layout without the supply nets, with the horizontal layers (M2 pale blue, M4 red, M6 purple) on the left and the vertical ones (M3 pale green, M5 gold, M7 teal) on the right. M6 carries the long east-west buses across the whole middle band, from the request and completion pins on the west edge between the two macro groups to the DFI pins on the east edge, and M4 takes the shorter horizontal runs near both edges and in the south. M7 runs north to south over the middle third, where the ring crosses the block and the macro columns stand, and M5 takes the vertical wiring of the east and west thirds. Wires cross the macros on M5 to M7 only. The north-east corner beside the counter RAM and the south-west corner carry the least wiring. Both pictures are from ``make final`` in the clean checkout of this run.

Read-back of the views
----------------------

``make views-readback``, run by ``make signoff``, read every view of this layout in fresh sessions: the LEF with the kit's technology LEF, each Liberty view alone in the timer, the netlist with each corner's SPEF and the ``func`` SDC (and the shift SDC at FF), and the GDS. It printed::

    LEF: BLOCK 158.112 x 237.600 um, 3773 signal pins, 2 supply pins, 15 obstructions on LVTN,LVTP,M1,M2,M3,M4,M5,M6,M7,M8,M9,RVTN,RVTP,SLVTN,SLVTP
    Liberty slow: library unakite_lsc_slow, clock pins axi_clk clk, 7528 arcs
      insertion of clk: 241.4 ps (shortest) to 300.6 ps (longest)
    Liberty fast: library unakite_lsc_fast, clock pins axi_clk clk, 7528 arcs
      insertion of clk: 148.9 ps (shortest) to 183.9 ps (longest)
    netlist_slow_func: 109688 instances, 115887 nets, 3773 ports; drivers without parasitics: 3590 without loads, 0 with loads, 0 partly; worst setup 34.6 ps, worst hold 28.4 ps
    netlist_fast_func: 109688 instances, 115887 nets, 3773 ports; drivers without parasitics: 3590 without loads, 0 with loads, 0 partly; worst setup 368.6 ps, worst hold 14.3 ps
    GDS: top cell unakite_lsc, 158.112 x 237.600 um, 280 cells, empty: fakeram7_256x32 fakeregfile_64x64
    sessions: lef 1 s, 0 warnings, liberty_slow 1 s, 0 warnings, ... netlist_slow_func 97 s, 30 warnings, ... gds 12 s, 0 warnings
    READBACK PASS

The 30 warnings of each netlist session are the timer's notes on timing groups from output ports in the kit's cell libraries. They name no view, so the read-back lets them pass. The port timing and clock insertion that the views carry are in the integration notes.
