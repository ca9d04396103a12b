First global route
==================

The plan asks for the overflow of the first global route by layer before a floorplan is accepted. The first route ran on the 92,701-cell netlist of queue depth 32, on a die of 163.296 x 244.080 um (core 161.136 x 241.920 um), with a quarter of every layer from M2 to M7 held back for the detailed router. Placement met timing with ideal clocks (WNS +73 ps after detailed placement), and the global-route parasitics gave -13 ps. The route overflowed on 1,334 gcell edges:

.. list-table::
   :header-rows: 1

   * - layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - total
   * - overflow, 92,701 cells
     - 46
     - 24
     - 199
     - 14
     - 1,037
     - 14
     - 1,334

The overflow lay at x 0 to 40 um and y 120 to 220 um, in the west third beside the north-west completion group.

Cause
-----

Two things met there. The conversion queue (18,000 cells then, 11,500 at depth 24) placed itself next to the map RAM in the north-west (the RAM at x 34, y 201 um), between the switch sequencer above and the scheduler interface below. The write data and completion data buses (512 bits each) had their pins spread by the pin placer along the west edge from y 48 um to the top, and crossed the queue eastwards to the write path and the completion outputs. Both want horizontal tracks, and M6 is the only horizontal layer over the macros next to them.

The flat reserve then took more of M6 than intended. A gcell edge is 0.57 um long and holds about nine M6 or M7 tracks, and the router rounds the reserved capacity down, so a reserve of 0.25 left six of nine tracks and took a third of M6 and M7. On top of that, the router counts the supply via stacks and the macros as obstructions.

On the current netlist with the previous floorplan, the new hot-spot report (``6_global_route_hot_spots.rpt``, overflow summed over 20 um tiles with the nets through each tile by unit) shows the same picture::

    x    20    40  y   140   160  overflow    49  horizontal    49  nets top 657, u_queue 447, wd_rsp_data 287, u_sched 12, u_switch 7, cpl_data 4
    x    20    40  y   160   180  overflow    23  horizontal    23  nets top 543, u_queue 400, wd_rsp_data 79, cpl_data 69, u_sched 5, u_switch 1
    x    20    40  y   180   200  overflow    21  horizontal    21  nets u_queue 377, top 112, cpl_data 24

Fix
---

The outline is derived from the synthesized area at 50% utilization and 1.5:1, with the margin of 1.08 um, so it shrank with the netlist to a die of 158.112 x 237.600 um and a core of 155.952 x 235.440 um. We kept two changes:

- Write and completion data pins are placed by the flow in the corridor between the completion groups (y 66.9 to 170.6 um), bit by bit in turn, with bit 0 at the north. Bit i of both buses then enters at one height, bits 0 to 255 face the north-west group that stores them and bits 256 to 511 the south-west group, and no 512-bit bus turns across a macro. The request pins and the handshake pins of both buses take the west edge below the corridor.
- The reserve is set per layer (``routing_adjustments`` in ``flow/settings.tcl``): 0.25 on M2 and M3, which carry the cells' pin access, and 0.15 on M4 to M7, so that the obstructions and the reserve together hold back about a quarter of their tracks. Placement and global routing use the same figures.

The reserve did most of the work. Over the same three placements of the 83,838-cell revision it took the previous floorplan from 493, 592 and 589 overflowing edges to 43, 64 and 23. The ordered pins brought the 84,011-cell netlist from 1,112 to 765 with one placement. With the new reserve they gave 58, 54 and 38 against 43, 64 and 23, within the spread between placements, and kept the global-route slack positive in all three, where the previous pins missed by 10 ps in two.

The routing budget of the final die, from the router's own capacity figures against the tracks in the DEF, with the reserve as a share of the unobstructed tracks:

.. list-table::
   :header-rows: 1

   * - layer
     - obstructed (stacks, macros, rails)
     - held back before
     - held back now
     - left for global routing before
     - now
   * - M2
     - 34.7%
     - 28.8%
     - 28.8%
     - 46.5%
     - 46.5%
   * - M3
     - 13.1%
     - 25.9%
     - 25.9%
     - 64.3%
     - 64.3%
   * - M4
     - 11.0%
     - 26.2%
     - 17.4%
     - 65.7%
     - 73.5%
   * - M5
     - 9.1%
     - 26.1%
     - 17.5%
     - 67.2%
     - 75.0%
   * - M6
     - 10.2%
     - 33.2%
     - 22.0%
     - 59.9%
     - 70.0%
   * - M7
     - 9.6%
     - 32.2%
     - 22.6%
     - 61.3%
     - 70.0%

The macros block M2 to M4 over 6.9% of the die, so the via stacks take about a twentieth of M3 and M4 and a tenth of M5 to M7. The ring's 577 wires take about a third of the M5 and M7 tracks in its 55 um column, a tenth of those layers over the die. They are routed nets, which the router counts as demand, so they need no reserve of their own.

Results
-------

Both rows are the current netlist (84,186 cells, after two RTL revisions that landed during this work), run with ``make global_route`` at 4 threads. Slack is with ideal clocks, after detailed placement and on global-route parasitics.

.. list-table::
   :header-rows: 1

   * - floorplan
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - total
     - placed WNS / TNS
     - global-route WNS / TNS
   * - previous
     - 17
     - 18
     - 31
     - 8
     - 279
     - 4
     - 357
     - +74.8 / 0 ps
     - +36.4 / 0 ps
   * - this one
     - 2
     - 2
     - 4
     - 0
     - 18
     - 1
     - 27
     - +40.8 / 0 ps
     - +21.7 / 0 ps

Placement is not stable between draws, so we also placed the final floorplan with seeds 2 and 3: 88 and 98 overflowing edges, WNS +73.4 and +27.1 ps placed, +30.4 and +12.1 ps at global route, TNS 0 throughout. In the first placement no 20 um tile holds more than 5. Utilization is 0.494 as planned, 0.423 for the netlist at the floorplan and 48% (17,528 um2 with macros) after detailed placement. The stages took 8 s (floorplan), 2 s (scan swap), 32 s (global placement), 2 s (scan stitch), 9 s (detailed placement) and 8 s (global route), after 31 s of synthesis. ``scripts/check_floorplan.py``, both supply checks of the floorplan and the stage report checks pass on the stitched design, with eight chains of 2,325 to 2,326 flops and the 24 spares beside the queue.

The queue now sits in the north of the west third, beside the map RAM and above most of the data pins, with the scheduler interface in the south-west (``6_global_route_units.rpt``)::

    unit            cells       x       y   middle 80% box               west   mid  east   south   mid north
    u_queue         12129    27.3   171.4      8.5  139.5   46.5  204.8   94%    6%    0%      0%   35%   65%
    u_sched          9270    36.4    52.0     12.6   11.5   49.1  144.6   92%    1%    7%     82%   14%    4%

``runs/placed.png`` shows this placement: the queue in orange, the scheduler interface purple, the completion buffer teal, the write path yellow, the paired decoder brown and the switch sequencer blue.

Macros stand as before: the completion groups at x 50.976 (MY) and 70.416 um (R0), at y 200.880 and 170.640 um in the north-west and 38.880 and 8.640 um in the south-west, the map RAM at (31.536, 194.400) R0 and the counter RAM at (109.296, 194.400) MY.

Ideas judged and not kept
-------------------------

Each idea was judged at global route. The first four rows ran on the 84,011-cell netlist with one placement and the reserve of 0.25. The last three ran on an 83,838-cell revision with three placements each (seeds 1 to 3) and the reserve of 0.15. Figures are overflowing edges and placed / global-route WNS.

.. list-table::
   :header-rows: 1

   * - change
     - result
     - without the change
   * - map RAM flush with the south edge, one channel west of the south-west group
     - 1,350 (+27.7 / +42.1 ps)
     - 1,112 (+60.5 / +49.2 ps)
   * - the same with the ordered data pins
     - 977 (+44.3 / +14.8 ps)
     - 765 with the pins alone
   * - queue held in a south-west region (its cells alone, with its top-level gates, with the switch sequencer, filling half to four fifths of the region)
     - 190 to 14,178 (-41 to -443 ps placed)
     - 977, or 35 with a reserve of 0.10
   * - rows west of the corridor held at 35% density during placement
     - 2,922
     - 749
   * - AXI pins east of the counter RAM, with the map RAM in the south-west
     - 180, 104, 189
     - 70, 153, 188
   * - map RAM in the south-west with the scheduler pins west of it
     - 78, 79, 92
     - 43, 64, 23
   * - the same with the ordered data pins
     - 70, 153, 188
     - 58, 54, 38

The queue did not follow the map RAM to the south-west. It shares about 1,100 nets with the scheduler interface's slot table and command registers and 190 with the switch sequencer, and it stayed between them, so the look-up wires only grew longer. Holding it in a region moved it, but the region spread its pick loop and the map look-up over the whole box and left the slot table outside, and slack fell by 150 to 440 ps. We left the map RAM in the north-west, where the plan puts it, and left the queue unfenced.

Soft blockages were not tried in the macro channels. The channels between facing pairs keep their 50% blockage for global placement, because they must hold the staging and the hold cells, and their mouths overflow by at most 5 edges.

Not run
-------

- Detailed routing. The lower reserve on M4 to M7 moves the measure, not only the wires: one placement routed with 0.25 and then with 0.15 went from 749 to 119 overflowing edges, while the router's own estimate of the share of the die that detailed routing cannot fill with ease rose from 0.3% to 0.8%. On the final placement that share is 0.8%, against 0.2% for the previous floorplan, and the tightest spot (112% of that capacity) is at the south mouth of the corridor by the south-west completion group. The first detailed route decides whether 0.15 holds, and M6 should be watched there.
- The clock tree and later stages, the equivalence check of the stitched netlist and ``signoff run --early`` were not run on this floorplan.
- The differences between floorplans are of the order of the spread between placement draws and netlist revisions. The previous floorplan gave 357 to 1,112 overflowing edges on three revisions of the 84,000-cell netlist, and 493 to 592 over three placements of one of them, so every comparison above with one placement is weak.
