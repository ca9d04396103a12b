Static drop at the completion macros
====================================

Sign-off run 4 (layout of b143e62) read 7.67% of static drop on VSS, 53.7 mV at ``u_completion.g_macro[1]``, against 3% on each rail, while VDD read 2.77%. The load is the sign-off's: each macro at its Liberty power at the workload's activity plus the specification's figure (6.5 mW a 64x64 register file, 3.1 mW a 256x32 RAM), and the cells at the workload's activity. The specification's figures are added, never substituted, so this load is stricter than the specification and the check stands as the limit. The miss was in the grid.

How the drop accrued
--------------------

We split the drop with the flow's grid estimate (``flow/grid_estimate.tcl``, the sign-off's power report of run 4 for the cells) and ``scripts/drop_split.py``, which solves the grid's SPICE deck and walks from the macro's worst pin towards the feed along the neighbour that takes the most current. On the run-4 layout the estimate reads 7.57% on VSS and 2.48% on VDD (sign-off: 7.67% and 2.77%), with 53.0 mV and 15.4 mV at the worst pin of ``g_macro[1]``.

.. list-table::
   :header-rows: 1

   * - part of the path at ``g_macro[1]``
     - VSS (mV)
     - VDD (mV)
   * - along the macro's M4 stripes
     - 3.2
     - 1.9
   * - stacks from the stripes to M9 (V4 to V8)
     - 14.9
     - 9.2
   * - along M9
     - 6.7
     - 4.3
   * - M9 to M8 and back (V8)
     - 3.1
     - 0
   * - along M8
     - 25.2
     - 0
   * - feed point to M9
     - 0
     - 0
   * - total
     - 53.0
     - 15.4

The estimate feeds each bump as points on its M9 straps, so the spreading under a pad is counted along M9. The VSS path runs from the stack at x = 75.1 um down the one VSS strap over the macro to the 2.2 um gap between ``g_macro[1]`` and ``g_macro[3]``, sideways through the 0.08 um M8 straps of that gap to x = 81.6 um, and down to the VSS bump at (91.6, 193.8). The macros cut the M8 straps, so current that has to move sideways leaves by the few straps in the gaps. The VDD bump column stood over the middle of the pairs (x = 66.6 um), so VDD entered the macro's own strap at x = 71.9 um and never used M8.

Three causes follow from the table:

- The feed pattern. VDD bumps stood over the completion pairs and VSS bumps 25 um to either side, so only VDD was fed without crossing M8.
- The share of the straps over the macros. With one strap a net every 6.48 um, each macro had two VDD straps and one VSS strap over its stripes, so VSS had half the stacks.
- The stack density. A stack from a 0.096 um stripe took two cuts, and the stacks alone were 15 mV on VSS.

No bump phase alone was enough. With the run-4 grid the best VSS column phase read 6.5% in the estimate, and even with a feed point on every strap over every macro the completion macros read 20 to 22 mV on VSS, since one strap of 2-cut stacks sets that floor.

Change
------

One run took every change that the split supports (commits 14a0a40 and 5d16b7f):

- M9 straps of 1.16 um, one a net every 4.32 um, so that each macro has two whole straps of each net over its stripes.
- Stacks from the macros' stripes to M9 of up to eight cuts. The rails' stacks stay at two cuts, so M3 to M7 keep their tracks.
- The completion pairs four M9 pitches apart (channel 8.9 um, from 11.1 um), centred on the gap between two straps, so the two straps nearest the channel, one of each net, lie under a bump column. Each group is centred on a VSS bump row, with a VDD row over each of its rows of macros. The RAMs stand under the columns 50 um to either side.
- The bump array keeps its 50 um pitch for each net and its 15 VDD and 12 VSS bumps. Its columns now carry both nets, VDD and VSS alternating every 25 um down each column, and one column stands over the middle of the pairs. The specification's power-grid section derives it, and the integration notes give it as what the chip must provide.

The macros moved by up to 2.2 um in x and 6.5 um in y, and the RAMs by 19.4 um (map RAM) and 2.2 um (counter RAM). The outline, the pins and the rest of the flow are unchanged. We judged the change on the placed database with the flow's estimate before routing, and the routed layout confirmed it.

Before and after
----------------

The first layout with the new grid (commit eb0a4fe) had stacks of eight cuts on the macros. Sign-off run 5 passed the drop on it but failed the DRC on those stacks, whose M7 pads were wider than M7 may be across its direction, so the stacks now take six cuts (commit 0185978). The flow's estimates use the cell power of sign-off run 4 or 5.

.. list-table::
   :header-rows: 1

   * - figure
     - run 4 grid (b143e62)
     - new grid, 8-cut stacks (eb0a4fe)
     - new grid, 6-cut stacks (0185978)
   * - VSS drop, flow estimate, placed
     - 7.62%
     - 2.59%
     - 2.65%
   * - VSS drop, flow estimate, routed
     - 7.57%, 53.0 mV
     - 2.63%, 18.4 mV
     - 2.69%, 18.8 mV
   * - VDD drop, flow estimate, routed
     - 2.48%, 17.4 mV
     - 2.48%, 17.3 mV
     - 2.56%, 17.9 mV
   * - VSS and VDD drop in sign-off
     - 7.67% and 2.77% (run 4)
     - 2.76% and 2.29% (run 5)
     - 2.85% and 2.38% (run 6)
   * - setup at SS, ``func``, global route and routed (flow)
     - +36.6 and +27.2 ps
     - +3.9 and +28.7 ps
     - -8.6 and +26.2 ps
   * - hold at FF, routed (flow)
     - +7.1 ps
     - +15.5 ps
     - +14.3 ps
   * - global route overflow, before and after the tree
     - 133 and 132 tracks
     - 287 and 377 tracks
     - 295 and 299 tracks
   * - router DRC, antennas
     - 0, 0
     - 0, 0
     - 0, 0
   * - M5 and M7 routing resources (tracks)
     - 1,245,772 and 931,985
     - 1,178,552 and 869,032
     - 1,183,432 and 873,412

No edge of any global route was short of tracks. The denser M9 straps take 5% of M5 and 7% of M7 for their stacks, and the overflow after the tree rose from 132 to about 300 tracks, all with free tracks left. Setup on the global routes fell, by 45 ps with six-cut stacks, but recovered after the tree and routing to within 1 ps of the run-4 layout. At ``g_macro[1]`` the VSS path now climbs the stack to the strap over the macro at x = 73.5 um and runs down it 24 um to the VSS bump row at y = 193.8 um, 10.9 mV along M9, with no M8 on the way (eight-cut layout).

Sign-off run 6, on the six-cut layout, read 2.85% on VSS (19.9 mV at ``g_macro[2]``) and 2.38% on VDD (16.6 mV at ``g_macro[7]``), within 3% on both rails, and its DRC passed on the default draw of windows and on two more. The flow's estimate read 2.69% and 2.56% on the same layout, so it came within 6% of the sign-off on VSS and 8% on VDD. Neither drop row is left in the pending list.
