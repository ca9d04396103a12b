Sign-off run 5
==============

The whole sign-off on the layout with the new grid and bump array (Static drop at the completion macros), built at commit eb0a4fe with ``make final THREADS=8`` and run as ``signoff run signoff/unakite_lsc.toml --record -j 8``. It was stopped after 67 minutes, once the DRC had failed and the drop had passed, so that the layout could be rebuilt with the fix. The timing audit and the checks after it did not run, and ``runs/signoff.csv`` was not written.

Lines from the report::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 833 s
    PASS  slack        36 of 36 items passed, 2588 s
    FAIL  drc          3 of 4 items passed, 3030 s
            fail rule/M7.W.2: 101 of 'Max. horizontal width of M7 : 640nm' at (73.52, 164.26) in unakite_lsc, (77.84, 164.26) in unakite_lsc, (71.36, 165.02) in unakite_lsc and 98 more; stock blocks have none
    PASS  mutants      2 of 2 items passed, 3042 s
    PASS  ir           2 of 2 items passed, 4023 s

The drop passed on both rails: 2.29% on VDD (16.0 mV at ``g_macro[7]``) and 2.76% on VSS (19.3 mV), where run 4 read 2.77% and 7.67%. Every group that ended before the stop passed but the DRC.

The DRC failures are the new stacks from the macros' stripes to M9. An array of eight cuts at 0.114 um spans 0.83 um, and its M7 pads lie across M7's direction, where the rule allows 0.64 um. All the failures in the drawn windows stand over the completion macros. Six cuts span 0.60 um, so the stacks now take at most six (commit 0185978). The flow's estimate at six cuts reads 2.56% on VDD and 2.70% on VSS on this layout, against 2.48% and 2.63% at eight.

Not run: the timing audit (clocks, constraints, exceptions, SDC), routing, frozen and the rest after the stop, and the own checks in this run. The own checks were run on this layout by make: all pass but the own clock-tree check, which reads 32.5 ps between ``u_errors.access_address[3]`` and ``u_dec0.second_bytes[236]`` against the project's bar of 30 ps over all registers (29.7 ps on the run-4 layout).
