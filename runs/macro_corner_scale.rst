Macro paths at the corner scale
===============================

Both SRAM macros have typical Liberty only. Up to release 1.1 the constraints derated their delay arcs by 10%, late and early, at every corner, and left their setup and hold checks at the typical values. At SS that times a macro's clock to read data at about 240 ps and its input setup at 50 ps, where the specification's scale of 1.55 gives 338 and 78, so every path out of a macro read about 100 ps too kind and every path into one 28 ps.

Scale
-----

``make corner-scale`` compares every delay table of the kit's standard cells at TT with the same table at SS and at FF, entry by entry, for the three threshold flavours that synthesis uses (R, L and SL, about 504,000 entries each):

::

    corner  flavour  entries  median  p10    p90
    SS      RVT      504259  1.448   1.314  1.558
    SS      LVT      504235  1.398   1.292  1.504
    SS      SLVT     503285  1.358   1.263  1.462
    SS      all     1511779  1.393   1.285  1.518
    FF      RVT      504259  0.727   0.683  0.769
    FF      LVT      504235  0.757   0.710  0.805
    FF      SLVT     503285  0.781   0.730  0.839
    FF      all     1511779  0.754   0.701  0.813

The specification's 1.52 is the 90th percentile of all flavours at SS, and its scale of 1.55 adds a small margin. The mirror at FF is the 10th percentile, 0.70, and the same margin gives 0.68. The constraints now apply, with the 5% OCV on top:

.. list-table::
   :header-rows: 1

   * - corner
     - macro delays, early
     - macro delays, late
     - setup check
     - hold check
   * - SS
     - 0.90
     - 1.55 x 1.05 = 1.6275
     - 1.55
     - typical
   * - TT
     - 0.90
     - 1.10
     - typical
     - typical
   * - FF
     - 0.68 x 0.95 = 0.646
     - 1.10
     - typical
     - typical

The corner comes from ``SIGNOFF_CORNER``, which the sign-off sets for each of its sessions and the flow sets for each scene. Each scene of the flow's sessions after placement now reads its mode's constraints into a mode of its own, since one reading would give both corners the same derates. A corner that the constraints do not know stops them with an error, which ``make check-selftest`` shows on the flow's own name ``typical``. The sign-off's effective constraints show the derates of each corner (1.6275 and 1.55 at SS, 0.646 at FF).

Before: the layouts of release 1.1
----------------------------------

Both released routed layouts of release 1.1 (base DEF 512064ce..., ECO DEF adc8efbd...) were timed on their extracted wires by ``make macro-paths`` (the flow's timer, both modes at SS and FF), once with the constraints of release 1.1 and once with the new ones. Worst slack of each class, in ps:

.. list-table::
   :header-rows: 1

   * - class
     - base, 1.1 constraints
     - base, new
     - ECO, 1.1 constraints
     - ECO, new
   * - into a macro, setup at SS
     - +115.5
     - +88.0
     - +115.5
     - +88.0
   * - out of a macro, setup at SS
     - +138.8
     - +23.8
     - +138.6
     - +23.6
   * - into a macro, hold at FF
     - +25.6
     - +25.6
     - +25.6
     - +25.6
   * - into a macro, hold at SS
     - +117.2
     - +117.2
     - +117.2
     - +117.2
   * - out of a macro, hold at FF
     - +168.5
     - +113.1
     - +168.5
     - +113.1
   * - out of a macro, hold at SS
     - +152.3
     - +152.3
     - +152.3
     - +152.3

The paths out of a macro lost 115 ps at SS (218 ps x (1.6275 - 1.10)) and the paths into one 27.5 ps (50 ps x 0.55), as the scale predicts. The worst path out of a macro, the map RAM's read data to the queue's ``has_buddy`` bits, still met with +23.8 ps, and no macro path of either layout failed. Shift mode gives the same hold figures as ``func``.

The sign-off's timing group (``signoff run --only timing``, each with its own ``--out``) then ran on both layouts of release 1.1 with the new constraints, in a checkout of release 1.1 with only the constraints changed. Both ended ``SIGNOFF PARTIAL`` with all eight timing checks passing. With the scale, the worst setup path at SS of each layout became a macro path, on the sign-off's own extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - base, 1.1 constraints (Sign-off run 9)
     - base, new
     - ECO, 1.1 constraints (ECO sign-off run 5)
     - ECO, new
   * - setup at SS, ``func``
     - +52.2 ps
     - +46.1 ps, map RAM ``rd_out[9]`` to ``u_queue.has_buddy[16]``
     - +52.1 ps
     - +44.3 ps, the same path
   * - hold at SS, ``func``
     - +27.5 ps
     - +27.5 ps
     - +26.7 ps
     - +26.7 ps
   * - hold at FF, ``func``
     - +11.4 ps
     - +11.4 ps
     - +11.4 ps
     - +11.4 ps

The sign-off's extraction gives the macro path 22 ps more than the flow's (+46.1 against +23.8 ps).

After: the layout of release 1.2
--------------------------------

The flow reads the constraints in every stage, so synthesis and the layout were rebuilt on them (commit 6deb436). The netlist changed (84,448 cells after synthesis against 84,772), and the repair stages now see the scaled macro arcs. The base then took a second trim of its clock tree after routing (Sign-off run 10, Clock tree skew), which moved no macro path by more than 13 ps. Worst slack of each class on the routed base of release 1.2 and on the ECO layout built on it, in ps, by ``make macro-paths`` and ``make eco-macro-paths``:

.. list-table::
   :header-rows: 1

   * - class
     - base
     - ECO
     - worst path of the base
   * - into a macro, setup at SS
     - +76.3
     - +76.3
     - ``u_queue.park_head[3]`` to ``addr_in[1]`` of the map RAM
   * - out of a macro, setup at SS
     - +71.2
     - +70.6
     - map RAM ``rd_out[7]`` to ``u_queue.has_buddy[21]``
   * - into a macro, hold at FF
     - +16.4
     - +16.4
     - ``u_switch.flip_write_data[18]`` to ``wd_in[18]`` of the map RAM
   * - into a macro, hold at SS
     - +96.6
     - +96.6
     - ``u_errors.access_wdata[29]`` to ``wd_in[29]`` of the counter RAM
   * - out of a macro, hold at FF
     - +106.6
     - +106.6
     - counter RAM ``rd_out[13]`` to ``u_errors.read_held[13]``
   * - out of a macro, hold at SS
     - +140.1
     - +140.1
     - counter RAM ``rd_out[29]`` to ``u_errors.read_held[29]``

No macro path failed, so no class needed a fix of its own. With the scaled arcs in view, the repair stages gave the paths out of the map RAM 47 ps more than the layout of release 1.1 had under the new constraints. The whole design meets on the flow's extraction with setup +17.4 ps at SS and hold +11.5 ps at FF, and the pick loop with +17.4 ps (base) and +15.1 ps (ECO), against +26.2 and +16.9 in release 1.1. No target, uncertainty or exception changed.

The ECO script needed one change for the new base. Its hold repair put a delay cell (``hold24316``) after ``credit_nonzero[0]`` on the scan path to the next flop's SI pin, and the script stopped on it as a reader of the credit register that does not read the credit return. The script now passes over a buffer or delay cell whose loads are only scan inputs, as it did an SI pin. The ECO layout then added 152 cells on the base and removed 4, and the own proof ``make eco-equivalence`` passed in both steps.

The release run timed the same layouts in the sign-off: setup +39.6 ps at SS and hold +11.1 ps at FF on the base (Sign-off run 11, ``SIGNOFF PASS`` with the release bars), and +38.9 and +11.1 ps on the ECO revision (ECO sign-off run 6), with every timing check passing on both.

Not checked
-----------

- The scale is derived from the standard cells, not characterised for the macros, so every macro-path figure is an estimate.
- The macros' minimum period and pulse width checks are not scaled.
