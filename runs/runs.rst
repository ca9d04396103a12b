Runs
====

One row a run that decided something. ``runs/signoff.csv`` holds the figures that the sign-off command wrote with ``--record``: the base's from Sign-off run 14 and the ECO revision's from ECO sign-off run 7. Slack is setup at SS in ``func`` with 40 ps of uncertainty and 5% derates; before the clock tree the clocks are ideal.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow (edges)
     - DRC
     - cell area (um2)
     - record
   * - queue alone, straightforward pick
     - 280ff57
     - synthesis
     - -1,604
     - -2,065,062
     - not run
     -
     -
     - 2,353
     - Pick loop restructuring
   * - queue alone, restructured pick
     - bccd385
     - synthesis
     - -65 (ports), +181 (pick loop)
     - -5,100
     - not run
     -
     -
     - 2,664
     - Pick loop restructuring
   * - whole design, depth 32, first global route
     - bccd385
     - global route
     - +73 placed, -13 routed
     - 0 placed
     - not run
     - 1,334
     - not run
     - 16,338 synthesized with macros
     - First global route
   * - whole design, depth 24
     - 9e3817c
     - synthesis
     - not timed
     -
     -
     -
     -
     - 15,270 synthesized with macros
     - First synthesis and queue depth
   * - ordered data pins, per-layer reserve
     - a438cb1
     - global route
     - +40.8 placed, +21.7 routed
     - 0
     - not run
     - 27
     - not run
     - 17,528 placed
     - First global route
   * - routed, grid straps off-centre
     - 61b0978 with the tree and route scripts of 8b2a387
     - GDS
     - +43.4 routed
     - 0
     - +12.4 at FF
     - 59 tracks, no edge short
     - 3,682 (all in the grid)
     - 18,540 routed
     - Centre the M8 straps (commit ec44325)
   * - routed, straps mid-row, sign-off run 1
     - 95eeab0
     - GDS, whole sign-off
     - +47.5 routed; sign-off slack passes
     - 0
     - +13.3 at FF
     - 148 tracks, no edge short
     - 0
     - 18,557 routed
     - Sign-off run 1
   * - every port buffered
     - 5ef70a3
     - GDS
     - +18.7 routed
     - 0
     - +12.0 at FF
     - 156 tracks, no edge short
     - 0
     - 18,788 routed
     - Sign-off run 1
   * - make signoff from a clean checkout, sign-off run 2
     - c367430 (layout of 5ef70a3)
     - GDS, whole sign-off
     - +18.7 routed; sign-off +47.6
     - 0
     - +12.0 at FF; sign-off +10.9
     - 156 tracks, no edge short
     - 0
     - 18,788 routed
     - Sign-off run 2
   * - tree trim on a global route
     - e9e0625
     - GDS
     - +33.1 routed
     - 0
     - +12.2 at FF
     - 151 tracks, no edge short
     - 0
     - 18,779 routed
     - Tree trim and the widened grid
   * - widened grid, 5 ps trim window
     - a30e1a7
     - GDS, whole sign-off
     - +52.0 routed
     - 0
     - +15.9 at FF
     - 162 tracks, no edge short
     - 0
     - 18,859 routed
     - Tree trim and the widened grid; Sign-off run 3
   * - scan outputs gated with ``scan_en``, sign-off run 4
     - b143e62
     - GDS, whole sign-off
     - +27.2 routed; sign-off +43.7
     - 0
     - +7.1 at FF; sign-off +7.8
     - 132 tracks, no edge short
     - 0
     - 18,848 routed
     - Sign-off run 4
   * - ECO for the two-slot scheduler on the routed base
     - e16668b (base b143e62)
     - ECO routed, GDS
     - +21.1 routed
     - 0
     - +7.8 at FF
     - incremental, 255 nets
     - 0
     - 18,869 routed
     - ECO for the two-slot scheduler
   * - ECO sign-off runs 1 and 2
     - e16668b and 00064e6 (ECO layout of e16668b)
     - ECO whole sign-off
     - sign-off +43.7
     - 0
     - sign-off +8.3 at FF
     - incremental, 255 nets
     - 0
     - 18,869 routed
     - ECO sign-off runs
   * - new grid and bump array, eight-cut macro stacks, sign-off run 5
     - eb0a4fe
     - GDS, whole sign-off stopped after 67 min
     - +28.7 routed
     - 0
     - +15.5 at FF
     - 287 and 377 tracks, no edge short
     - 0; sign-off 101 (M7.W.2)
     - 18,783 routed
     - Static drop at the completion macros; Sign-off run 5
   * - six-cut macro stacks, sign-off run 6 from a clean checkout
     - 0185978
     - GDS, whole sign-off
     - +26.2 routed; sign-off +52.4
     - 0
     - +14.3 at FF; sign-off +11.4
     - 295 and 299 tracks, no edge short
     - 0
     - 18,824 routed
     - Static drop at the completion macros; Sign-off run 6
   * - repair stage after routing, sign-off run 7 from a clean checkout
     - 1de38ef
     - GDS, whole sign-off, ``SIGNOFF PASS``
     - +26.2 routed; sign-off +52.2
     - 0
     - +14.3 at FF; sign-off +11.4
     - 295 and 299 tracks, no edge short
     - 0
     - 18,824 routed
     - Sign-off run 7
   * - ECO on the final base, ECO sign-off run 3 from the same checkout
     - 62a26aa (ECO layout built at 1de38ef)
     - ECO whole sign-off, ``SIGNOFF FAIL``
     - +16.1 routed; sign-off +41.7
     - 0
     - +14.3 at FF; sign-off +11.4
     - incremental, 255 nets
     - 0
     - 18,845 routed
     - ECO sign-off runs; ECO for the two-slot scheduler
   * - ECO with the credit return buffered
     - 68dfea7
     - ECO routed, partial sign-off (electrical, frozen)
     - +18.1 routed
     - 0
     - +14.3 at FF
     - incremental, 257 nets
     - 0
     - 18,845 routed
     - ECO sign-off runs
   * - ECO with the credit registers paired by name and the half picks' availability terms
     - 671ba71
     - ECO routed, partial sign-off (frozen, equiv, rtl)
     - +16.9 routed
     - 0
     - +14.3 at FF
     - incremental, 258 nets
     - 0
     - 18,845 routed
     - ECO for the two-slot scheduler, The credit registers paired by name
   * - release run of the base, sign-off run 8 from a clean checkout with ``--release``
     - cdbb4b1
     - GDS, whole sign-off, ``SIGNOFF PASS`` with the release bars
     - +26.2 routed; sign-off +52.2
     - 0
     - +14.3 at FF; sign-off +11.4
     - 295 and 299 tracks, no edge short
     - 0
     - 18,824 routed
     - Sign-off run 8, the release run of the base
   * - ECO sign-off run 4, in the checkout of sign-off run 8
     - 4487d7d (ECO layout as at 671ba71)
     - ECO whole sign-off, ``SIGNOFF OPEN`` (equivalence, ``tool:``)
     - +16.9 routed; sign-off +52.1
     - 0
     - +14.3 at FF; sign-off +11.4
     - incremental, 258 nets
     - 0
     - 18,845 routed
     - ECO sign-off runs
   * - bench with the simulator's switch for its fault 1357
     - 272af30
     - RTL simulation, twelve runs of each revision
     -
     -
     -
     -
     -
     -
     - Simulator fault 1357 on the insertion vector
   * - release run of release 1.1, sign-off run 9: ``make signoff`` from a clean checkout, base with ``--release``
     - 3e69d32 (base layout as at 1de38ef)
     - GDS, whole sign-off, ``SIGNOFF PASS`` with the release bars
     - +26.2 routed; sign-off +52.2
     - 0
     - +14.3 at FF; sign-off +11.4
     - 295 and 299 tracks, no edge short
     - 0
     - 18,824 routed
     - Sign-off run 9, the release run of release 1.1
   * - ECO sign-off run 5, the ECO level of the same command, with ``--record``
     - 3e69d32 (ECO layout as at 671ba71)
     - ECO whole sign-off, ``SIGNOFF OPEN`` (equivalence, ``tool:``, 26 registers)
     - +16.9 routed; sign-off +52.1
     - 0
     - +14.3 at FF; sign-off +11.4
     - incremental, 258 nets
     - 0
     - 18,845 routed
     - ECO sign-off runs, ECO sign-off run 5
   * - release 1.1 layouts timed with the corner-scaled constraints (flow's timer and ``signoff run --only timing``)
     - 3e69d32 with the constraints of 6deb436
     - timing only, ``SIGNOFF PARTIAL``, 8 of 8 timing checks pass
     - macro paths +23.8 routed (+138.8 before); sign-off +46.1 base, +44.3 ECO
     - 0
     - sign-off +11.4 at FF
     -
     -
     -
     - Macro paths at the corner scale
   * - Sign-off run 10, the base on the corner-scaled constraints, ``--record``
     - 6deb436
     - GDS, whole sign-off, ``SIGNOFF PASS``; own clock tree check failed (34.6 ps over 30)
     - +20.4 routed; sign-off +39.5
     - 0
     - +13.7 at FF; sign-off +13.1
     -
     - 0
     - 18,834 routed
     - Sign-off run 10, the base with the macros scaled by corner
   * - release run of release 1.2, Sign-off run 11: ``make signoff`` from a clean checkout, base with ``--release``
     - ea3d6a1
     - GDS, whole sign-off, ``SIGNOFF PASS`` with the release bars; own clock tree check failed (32.7 ps over 30)
     - +17.4 routed; sign-off +39.6
     - 0
     - +11.5 at FF; sign-off +11.1
     -
     - 0
     - 18,839 routed
     - Sign-off run 11, the release run of release 1.2
   * - ECO sign-off run 6, the ECO level of the same command, with ``--record``
     - ea3d6a1
     - ECO whole sign-off, ``SIGNOFF FAIL`` (frozen list of release 1.1; equivalence open, ``tool:``, 14 registers)
     - +15.1 pick loop routed; sign-off +38.9
     - 0
     - sign-off +11.1
     -
     - 0
     -
     - ECO sign-off runs, ECO sign-off run 6
   * - Sign-off run 12, the base of release 1.3 (new RTL, new layout), ``make signoff`` with ``--release`` from a clean clone
     - d1a350b
     - GDS, whole sign-off, ``SIGNOFF FAIL`` on the record check alone (figures of release 1.2); own clock gating (names) and clock tree (30.4 ps over 30) checks failed
     - +121.6 pick loop routed; sign-off +123.5
     - 0
     - +12.9 at FF; sign-off +12.2
     -
     - 0
     - 18,773 routed
     - Sign-off run 12, the base of release 1.3
   * - Sign-off run 13, ``--only slack,sdc --record`` on the same layout
     - 70be0b9
     - partial sign-off, record renewed
     - sign-off +123.5
     -
     - sign-off +12.2 at FF
     -
     -
     -
     - Sign-off run 12, Sign-off runs 13 and 14
   * - Sign-off run 14, the base with ``--release`` on the renewed record
     - 70be0b9
     - GDS, whole sign-off with ``--record``, ``SIGNOFF PASS``
     - sign-off +123.5
     - 0
     - sign-off +12.2 at FF
     -
     - 0
     -
     - Sign-off run 12, Sign-off runs 13 and 14
   * - ECO sign-off run 7, the ECO revision of release 1.3, ``make eco-signoff`` with ``--record``
     - 70be0b9
     - ECO whole sign-off, ``SIGNOFF OPEN`` (equivalence, ``tool:``, 11 registers); frozen passes, 154 added or moved; own clock tree check failed (30.4 ps over 30)
     - +27.6 pick loop routed; sign-off +51.1
     - 0
     - sign-off +12.2
     -
     - 0
     -
     - ECO sign-off runs, ECO sign-off run 7
