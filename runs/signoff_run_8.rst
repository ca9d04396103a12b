Sign-off run 8, the release run of the base
===========================================

The whole sign-off of the base from a clean checkout of commit cdbb4b1 with an empty build folder, run as ``make signoff THREADS=8 SIGNOFF_FLAGS="--release -j 11"``: synthesis from the RTL, the layout, the views and their read-back, ``signoff run --release`` with the release bars, and then the four-state check and the own checks. It took 135 minutes from the empty folder, 110 of them in the sign-off. A release run compares its figures with runs/signoff.csv and writes none.

The layout is the one of Sign-off run 7: nothing that builds it changed between 1de38ef and cdbb4b1, and the routed DEF came out identical byte for byte to the one of that run.

The verdict is ``SIGNOFF PASS`` with the release bars: 29 checks pass, among them the record check (19 figures within their bounds of runs/signoff.csv), and five have nothing to judge (frozen, antenna, rebuilt, levels, faults). ``make signoff`` exited 0, so the read-back of the views, the four-state check and every own check passed too.

Lines from the report::

    PASS  bench        16 of 16 items passed, 269 s
    PASS  equiv        6 of 6 items passed, 725 s
    PASS  rtl          7 of 7 items passed, 1885 s
            note: not a full proof: 244 of 58947 compare points rest on 20000 random cycles (u_dec0.first_syndromes[11], ...)
    PASS  electrical   13 of 13 items passed, 2217 s
    PASS  slack        36 of 36 items passed, 2223 s
    PASS  drc          3 of 3 items passed, 2261 s
            note: the deck ran on 77 of the die's 384 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2299 s
            note: survivor 28 (all): rtl/lsc_switch_seq.sv:433: u_switch.g_outstanding[7].decrement[3] stuck at 0 ...
    PASS  ir           2 of 2 items passed, 3057 s
    PASS  clocks       16 of 16 items passed, 6592 s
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

Every figure equals that of Sign-off run 7: setup at SS +52.2 ps (``u_write.valid0[13]`` to ``u_write.dfi1_wrdata[275]``), hold at FF +11.4 ps, the static drop 2.38% on VDD (16.6 mV at ``u_completion.g_macro[7]``) and 2.85% on VSS (19.9 mV at ``g_macro[2]``), port registers 8.8 ps from their mean, clock-pin slew 36.9 ps at TT, power 83.8 mW at the workload, 29 of 30 mutants and 20 of 20 control mutants caught, 99.5% of lines and 98.7% of branches covered, 0 DRC violations, and 109,678 cells placed. The read-back printed the same views as in Sign-off run 7 (insertion of ``clk`` 241.4 to 300.6 ps in the slow view and 148.9 to 183.9 ps in the fast one).

What was not checked
--------------------

- The DRC ran on the default draw of 77 of the 384 windows; the two more draws of Sign-off run 7 were on the same layout.
- The rtl check rests 244 of 58,947 compare points on random runs, as in Sign-off run 7; the equiv check proves the layout equal to the synthesis in full.
- The SRAM macros have typical Liberty only, so every figure of a macro path is an estimate.
