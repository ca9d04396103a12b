Tree trim and the widened grid
==============================

Two changes to the layout after sign-off run 2: a trim of the clock tree, for the project's own 30 ps bar over all registers of ``clk``, and a wider power grid, for the drop at the completion macros. Every figure below is from the routed layout at SS, with the flow's extracted parasitics, unless it says otherwise.

Clock tree
----------

The tree builder balanced the free tree well, but the gated subtrees of the decoders and the queue ran a level deeper and arrived 10 to 20 ps late, and a few short branches of the free tree 15 to 19 ps early. We added a trim step to the clock-tree stage. It walks the tree from its roots, and each buffer whose registers arrive on average more than a window from their clock's mean takes the size that brings them nearest, as long as its output slew stays under 45 ps. A leaf that stays early gets one more buffer.

Read on the placement estimate, the trim put every branch within its window, but after routing the wide gated leaves came out up to 10 ps later than the estimate and the small free leaves up to 10 ps earlier. The trim now reads a global route of the new tree. A first version without the slew limit shrank a 32-register leaf to BUFx3 and its clock-pin slew rose to 81 ps.

.. list-table::
   :header-rows: 1

   * - layout
     - clk arrivals (ps)
     - skew (ps)
     - setup (ps)
     - hold at FF (ps)
     - worst clock-pin slew (ps)
   * - no trim (5ef70a3)
     - 279.0 to 318.6
     - 39.6
     - +18.7
     - +12.0
     - 49.9
   * - trim on the placement estimate, 8 ps window
     - 282.6 to 314.5
     - 31.8
     - +51.7
     - +12.9
     - 50.8
   * - the same, 5 ps window
     - 286.4 to 319.3
     - 32.9
     - +43.8
     - +14.5
     - 50.2
   * - trim on a global route, 8 ps window (e9e0625)
     - 283.3 to 312.0
     - 28.7
     - +33.1
     - +12.2
     - 49.5
   * - the same on the widened grid
     - 283.9 to 315.4
     - 31.4
     - +21.7
     - +15.1
     - 49.3
   * - the same, 5 ps window (a30e1a7)
     - 287.3 to 318.2
     - 30.9
     - +52.0
     - +15.9
     - 49.1

On the widened grid the builder made a different tree, and the spread after routing moved by 2 to 3 ps between trees that the trim had put equally close on the global route. The last layout misses the own bar by 0.9 ps, and the miss is listed.

Power grid
----------

Sign-off run 2 read 19.9% of drop on VSS at the completion macros. Two causes were found. The macros cut the M8 straps, and there was only one pair of M8 straps every 20 rows, so the macro columns and the channel between them were fed along their own M9 straps alone. And the check gives each 64x64 register file 6.47 mW, its Liberty power plus the 2.0 mW of ``power.macro_mw``, where the requirements give 2.0 mW.

The grid now has an M8 strap of each net in every other row, all mid-row so that the rail stacks still pass, and M9 straps of 2.2 um, 1.0 um apart as the long-wire spacing needs. The table gives the router's own analysis (the sign-off's power report for the cells, the bump file's points as 1.6 um sources, the extraction rules' resistances). On the old layout it read 17.3% where the sign-off read 19.9%, so it runs about an eighth low.

.. list-table::
   :header-rows: 1

   * - grid
     - VSS, macros as in the sign-off
     - VDD, macros as in the sign-off
     - VSS, macros at 2.0 and 0.8 mW
     - VDD, macros at 2.0 and 0.8 mW
   * - M8 pair every 20 rows, M9 1.6 um
     - 17.3%
     - 3.97%
     - 5.92%
     - 2.24%
   * - M8 in every other row, M9 1.6 um
     - 9.21%
     - 3.21%
     - 3.09%
     - 1.52%
   * - M8 in every other row, M9 2.2 um (2204ec9, a30e1a7)
     - 7.59%
     - 2.49%
     - 2.51%
     - 1.24%

Wider via arrays from the macros' stripes to M9 were tried and cut the macros off VDD, since the arrays met the other net's straps. Placing M8 straps over the macros blocked the stacks from their stripes in the same way. The last row's right-hand figures are what ``make ir-estimate`` prints on the layout of a30e1a7.
