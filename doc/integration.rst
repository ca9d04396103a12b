Integration notes
=================

Unakite-LSC is placed once for each DDR5 channel, between the home agent's request queue and the channel's command scheduler, on the path of the mesh's data ring. It is one hard block with no levels inside. These notes list what the chip around it must provide and what it gets. The ports are specified in Unakite-LSC Interface, and the sizes and budgets of the block in the specification (Main sizes and margins).

The block is delivered in two revisions, one for each revision of the scheduler. They have the same outline, pins, clock tree and port budgets, and differ only in the credit rules of the scheduler link. The revision of the block must match the revision of the scheduler.

.. list-table::
   :header-rows: 1

   * - revision
     - scheduler
     - layout
     - sign-off
   * - base
     - holds a merged BL16 pair in one queue slot a subchannel
     - routed layout of release 1.3, built from d1a350b, with the macros scaled by corner
     - Sign-off run 14, ``SIGNOFF PASS`` (with ``--record``); the release bars passed every check but the record in Sign-off run 12
   * - ECO
     - holds a merged pair in two queue slots a subchannel
     - the routed base above changed by the ECO (152 cells added and 4 removed by the script, 154 added or moved by the frozen check), built from d1a350b and judged at 70be0b9 (release 1.3)
     - ECO sign-off run 7, ``SIGNOFF OPEN`` (equivalence under a ``tool:`` row)

The base is signed off, by a run that renewed the record; a run with the release bars on the renewed record has not been made. The ECO revision is not signed off, and what stays open is listed under What is not signed off.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - source
   * - ``clk``
     - 800 MHz (1.25 ns)
     - the DRAM clock of the channel at 1:4
   * - ``axi_clk``
     - 400 MHz (2.5 ns)
     - divided from ``clk`` outside the block, rising edges aligned with ``clk``

The two clocks are related, and the block times the paths between them as ordinary paths. They must therefore reach the block as one skew group, with the rising edges at the two pins no further apart than the paths between the clocks allow beyond the block's own uncertainty:

.. list-table::
   :header-rows: 1

   * - revision
     - ``axi_clk`` later than ``clk`` by at most
     - ``axi_clk`` earlier than ``clk`` by at most
   * - base
     - 30 ps (hold at FF into ``axi_clk``)
     - 35 ps (hold at FF into ``clk``)
   * - ECO
     - 30 ps (hold at FF into ``axi_clk``)
     - 35 ps (hold at FF into ``clk``)

A later ``axi_clk`` takes from the setup slack at SS into ``clk`` and from the hold slack at FF into ``axi_clk``, and an earlier one from the other two. The figures are the smaller slack of each pair, from ``make clock-pairs`` and ``make eco-clock-pairs`` on the layouts of release 1.3 with the extraction of Sign-off run 12 and ECO sign-off run 7. The AXI4-Lite port is timed on ``axi_clk`` at the boundary, so the chip drives it from logic on the same divided clock. In scan shift both clocks run at 100 MHz.

Resets
------

``rst_n`` and ``axi_rst_n`` are asynchronous, active low, and released inside the block through two synchronizer stages on their own clocks. Each can be asserted alone, and what the block does then is given in Unakite-LSC Interface (Clocks and resets). A core reset must last at least 4 ``clk`` cycles. The rules are the same in both revisions.

The block restarts its credit counters at zero, so its neighbours on the core side must be reset with it:

- The home agent's request and completion ports and the scheduler link are reset with ``rst_n`` on both sides.
- The scheduler returns its queue slots as credits after reset, and its first credit pulse comes at least 16 cycles after its own reset ends.
- The reset releases of the scheduler and the block differ by less than 14 cycles.

With these the first credit reaches the block after its counters have left reset. Issue notices and DFI read data for ids that are not in the block's slot table are ignored, which covers commands in flight at the reset. After a core reset ``req_ready`` stays low until the map and counter RAMs are cleared, 256 cycles after the reset ends. A core reset also clears the failed-device map, so software must write back the map words of paired ranks before traffic reaches them. An AXI reset alone leaves the core running and ends only the AXI transfer in progress.

Scheduler link
--------------

The scheduler serves the two subchannels of the channel. For a paired command it must keep them in lockstep:

- Both subchannels send the command to DRAM in the same cycle, and both notices (``schN_rd_issue`` or ``schN_wr_issue``) come in that cycle.
- DRAM returns read data, and takes write data, in the same cycles on both subchannels.

The scheduler must not reorder two commands to one line, and DRAM returns read data on each subchannel in command order. The first DFI data cycle of a read comes at least 4 cycles after its notice, and a write notice comes exactly ``WR_LEAD`` cycles (8 to 15) before the first DFI data cycle of the write.

The block holds one credit counter a subchannel (6 bits, zero at reset), so the scheduler must never hold more than 63 credits with it. A credit pulse in cycle c can be used by a pick in cycle c + 1. The revisions count credits as follows:

.. list-table::
   :header-rows: 1

   * - command
     - base: credits needed and consumed
     - ECO: credits needed and consumed
     - ECO: credits returned
   * - independent line
     - one on its subchannel
     - one on its subchannel
     - one
   * - lone paired line (BC8)
     - one on each subchannel
     - one on each subchannel
     - one on each subchannel
   * - merged paired pair (BL16), copy writes included
     - one on each subchannel
     - two on each subchannel
     - two on each subchannel, one pulse a cycle, once the pair has issued

In the ECO revision a paired entry whose buddy is ready to merge is not picked with fewer than two credits on each subchannel, neither as a pair nor as a lone line. The copy's write is always merged, so it waits for two credits too. In the base revision the scheduler returns one credit for each command on each subchannel that the command used.

Home agent
----------

The block stores no write data. It pulls each write line by its request tag shortly before the line goes out on DFI, and the home agent answers every pull two cycles later, in pull order. The home agent must therefore hold the data of a write until the write completes, and the tag of a pull must identify one outstanding write. Completions return in acceptance order with the request tags.

Mesh ring
---------

The ring crosses the block north to south through two pipeline stages on ``clk``, in two cycles whatever the block is doing. The stages have no reset, so a reset of the block alone does not drop mesh traffic. The ring pins are spread over about 50 um in the middle of the north and south edges, in the same bit order and at the same x positions on both, so the ring wires of the mesh continue straight through. Stage 1 is placed in the rows within 15 um of the north edge and stage 2 within 15 um of the south edge. The mesh budgets 600 ps of each cycle outside the block at either edge.

DFI data
--------

Both subchannels' DFI data buses are on the east edge, subchannel 0 on the north half and subchannel 1 on the south half, with write and read data interleaved by device lane. Every DFI data port meets a register in the block. The chip side gets 625 ps of the 1.25 ns cycle, between the PHY register and the block pin for read data and between the block pin and the PHY register for write data. The block has no DFI command or control ports, because commands go to the scheduler.

Power
-----

The chip must feed VDD and VSS from a bump array onto the M9 straps of the block, and the block is signed off with exactly these feed points. Each net has a bump every 50 um in both directions. The columns are 50 um apart and each carries both nets, and the rows are 25 um apart, VDD and VSS alternating. Each bump is a 16 um pad. In the block's coordinates:

.. list-table::
   :header-rows: 1

   * - net
     - columns (x, um)
     - rows (y, um)
     - bumps
   * - VDD
     - 15.956, 65.956, 115.956
     - 18.8, 68.8, 118.8, 168.8, 218.8
     - 15
   * - VSS
     - 15.956, 65.956, 115.956
     - 43.8, 93.8, 143.8, 193.8
     - 12

The completion macros stand under the middle column and the two RAMs under the outer ones, so a bump array of another phase moves the drop by tens of millivolts. The block keeps its static IR drop within 3% of the 0.7 V supply on each rail (21 mV), measured from the feed points at the sign-off's load: each 64x64 macro at its Liberty power plus 2.0 mW and each 256x32 macro at its Liberty power plus 0.8 mW. Because the drops of the levels add, this 3% is our share of the chip limit, and the grid above M9 has to be budgeted with it.

Pins
----

The outline is 158.112 x 237.600 um. Signal pins stand on the edges, split between two layers on each edge. The supplies are the M9 straps, 1.16 um wide and running the height of the block, one a net every 4.32 um (36 of each net). The abstract blocks every layer from M1 to M9 over the whole outline, so the chip routes no wire across the block and reaches the supplies only at the straps.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layers
     - pins
   * - north
     - ``ring_in_*``, ``axi_*``, ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, ``irq``, ``scan_*``, ``test_mode``
     - M5, M7
     - 706
   * - south
     - ``ring_out_*``, ``sch0_*``, ``sch1_*``
     - M5, M7
     - 693
   * - west
     - ``req_*``, ``wd_*``, ``cpl_*``
     - M4, M6
     - 1,090
   * - east
     - ``dfi0_*`` on the north half, ``dfi1_*`` on the south half
     - M4, M6
     - 1,284

The pin counts are those of the LEF abstract of both revisions (3,773 signal pins), as the read-back of the views reports them.

Hand-off views
--------------

``make views`` and ``make eco-views`` write the views of a revision into one folder, each from the final layout of that revision. Every file of a revision comes from the same layout and the same run.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - base
     - ECO
   * - ``unakite_lsc.gds``
     - the routed block with the cells merged in; the macros are empty cells named after their LEF
     - d1a350b, final layout, Sign-off run 12
     - 70be0b9, ECO layout, ECO sign-off run 7
   * - ``unakite_lsc.lef``
     - abstract with signal pins, supply straps and obstructions
     - d1a350b, final layout, Sign-off run 12
     - 70be0b9, ECO layout, ECO sign-off run 7
   * - ``unakite_lsc_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model of the block in ``func`` mode, one corner a file
     - d1a350b, final layout, Sign-off run 12
     - 70be0b9, ECO layout, ECO sign-off run 7
   * - ``unakite_lsc.v``
     - the routed gate-level netlist without fill and tap cells
     - d1a350b, final layout, Sign-off run 12
     - 70be0b9, ECO layout, ECO sign-off run 7
   * - ``unakite_lsc_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics extracted from the routed block
     - d1a350b, final layout, Sign-off run 12
     - 70be0b9, ECO layout, ECO sign-off run 7
   * - ``unakite_lsc_func.sdc``, ``unakite_lsc_shift.sdc``
     - constraints of the block by mode, with the port budgets resolved against its registers
     - d1a350b, final layout, Sign-off run 12
     - 70be0b9, ECO layout, ECO sign-off run 7

To tell which layout a view came from, the GDS and the routed DEF of each released layout have these SHA-256 (the release note, Release 1.3, Released files):

.. list-table::
   :header-rows: 1

   * - file
     - base
     - ECO
   * - ``unakite_lsc.gds`` (no time stamps)
     - b7cc0700cdf333748502278a078b88af6ca3ea8ea48c4541b06d0b0e97c49b45
     - 746e58eb25a4a4a98545af3d3c4983f18d41e35c351ff88e18bbe6ba8dedeb10
   * - routed DEF, from which every view is written
     - 1690409134c392d1b3eca42857a969cb6710f3342b8cea6f6384e546e24f23e0
     - a7f74fdcbf0a6981561901efd580ab7439c6e6122976bab0620f91a8c458f9c9

Each Liberty view is written in a session that has only its own corner's cell libraries loaded, besides the macros' typical views, with the constraints of that corner, so each view carries the macros scaled to its corner (Specification, Memories). With several corners loaded, the fast view would take the slow clock-to-output and hide hold misses at the chip level. The views are written from the ``func`` constraints without their driving cells, so the chip's own drivers are not counted twice. The SDC views keep the block's driving cell (``BUFx4_ASAP7_75t_R``) and its 5 fF output load.

.. list-table::
   :header-rows: 1

   * - corner
     - cells
     - supply, temperature
   * - slow
     - SS
     - 0.63 V, 100 C
   * - typical
     - TT
     - 0.70 V, 25 C
   * - fast
     - FF
     - 0.77 V, 0 C

The sign-off times both modes at all three corners, and the targets are setup at SS and hold at FF. The SRAM macros have a typical view only, which stands in at every corner with the scale of the constraints, so the figures of macro paths are estimates. ASAP7 has one set of extraction rules, so the three SPEF files hold the same extraction.

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``, ``axi_clk``
     - held
     - views
   * - ``func``
     - 1.25 ns, 2.5 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
     - Liberty, ``unakite_lsc_func.sdc``
   * - ``shift``
     - 10 ns, 10 ns
     - ``scan_en`` = 1, ``test_mode`` = 1
     - ``unakite_lsc_shift.sdc``

The Liberty views model ``func`` mode only. Scan shift at the chip level is timed with the netlist, the SPEF and the shift SDC.

``make views-readback`` (``make eco-views-readback`` for the ECO revision) reads every view back in fresh sessions of open tools, as the chip's flow reads them, and writes a short summary. It fails on a missing file, an error in any session, a warning that names a view, a port that the LEF, the Liberty views and the netlist do not all have, a driver with loads and no parasitics, negative slack in the SDC views, or a clock-to-output that is not ordered fast, typical, slow. ``make views-readback READBACK_VIEWS=folder`` reads another folder of views.

Clock latency and port timing
-----------------------------

The Liberty views carry the clock insertion of the block from its clock pins to its registers. The chip's tree should clock the neighbours' registers at about the block's mean insertion, because the port budgets count from the mean clock arrival at the block's registers. The figures below are from ``make views-readback`` on the base views of Sign-off run 12 (release 1.3), with a 20 ps transition at every input and 5 fF on every output. The ECO views of ECO sign-off run 7 give the same clock insertion within 0.1 ps and each port's setup, hold and clock-to-output times within 0.1 ps of the base views' in the same run.

.. list-table::
   :header-rows: 1

   * - clock
     - insertion at SS
     - insertion at TT
     - insertion at FF
   * - ``clk``
     - 238.4 to 318.6 ps
     - 185.5 to 245.7 ps
     - 155.2 to 203.9 ps
   * - ``axi_clk``
     - 291.3 to 310.7 ps
     - 214.6 to 227.2 ps
     - 168.6 to 177.4 ps

The lower figure is the shortest path, which the timer uses in setup, and the higher the longest, used in hold.

Port timing is given at the pins, against the rising edge at the block's clock pin, so it includes the insertion. A setup time below zero means that the data may arrive after the clock edge at the pin.

.. list-table::
   :header-rows: 1

   * - port
     - clock, budget
     - SS setup, hold
     - FF setup, hold
   * - ``req_valid``
     - ``clk``, 500 ps
     - 180.1, 158.0 ps
     - 59.9, 117.4 ps
   * - ``sch0_rd_issue``
     - ``clk``, 450 ps
     - -24.3, 125.6 ps
     - -56.1, 110.6 ps
   * - ``dfi0_rddata[0]``
     - ``clk``, 625 ps
     - -24.8, 127.1 ps
     - -50.6, 106.5 ps
   * - ``ring_in_valid``
     - ``clk``, 600 ps
     - -16.7, 128.3 ps
     - -28.7, 105.1 ps
   * - ``axi_awvalid``
     - ``axi_clk``, 1000 ps
     - -62.5, 174.2 ps
     - -52.3, 110.8 ps

.. list-table::
   :header-rows: 1

   * - port
     - clock, budget
     - SS clock-to-output, late and early
     - FF clock-to-output, late and early
   * - ``cpl_valid``
     - ``clk``, 500 ps
     - 531.9, 488.1 ps
     - 294.6, 279.3 ps
   * - ``sch0_cmd_valid``
     - ``clk``, 450 ps
     - 596.0, 559.2 ps
     - 319.8, 306.7 ps
   * - ``dfi0_wrdata[0]``
     - ``clk``, 625 ps
     - 525.5, 488.4 ps
     - 288.2, 275.6 ps
   * - ``ring_out_valid``
     - ``clk``, 600 ps
     - 460.0, 433.7 ps
     - 264.7, 253.3 ps
   * - ``axi_rdata[0]``
     - ``axi_clk``, 1000 ps
     - 473.0, 448.9 ps
     - 251.2, 242.3 ps

With ideal clocks at the chip level the timer takes the insertion off these figures, and every port above then meets its budget with at least 58 ps of hold slack and 291 ps of setup slack at every corner, in the base views of Sign-off run 12 and in the ECO views of ECO sign-off run 7.

Read with the netlist and the SPEF in OpenSTA, the ``func`` SDC view gives these worst slacks. The sign-off's own timing reads less hold slack on the same layouts, and a setup slack within 1 ps of the read-back's on the base and 23 ps above it on the ECO revision.

.. list-table::
   :header-rows: 1

   * - revision
     - setup at SS, read-back
     - hold at FF, read-back
     - setup at SS and hold at FF, sign-off
   * - base
     - +124.3 ps
     - +12.9 ps
     - +123.5 and +12.2 ps (Sign-off run 12)
   * - ECO
     - +27.9 ps
     - +12.9 ps
     - +51.1 and +12.2 ps (ECO sign-off run 7)

What is not signed off
----------------------

The base is signed off (Sign-off run 14, ``SIGNOFF PASS``, with ``--record``; Sign-off run 12 with the release bars failed only its record check). The ECO revision is not:

- ECO sign-off run 7 ended ``SIGNOFF OPEN``: the sign-off's equivalence check leaves 11 of 18,613 registers undecided against the synthesis of the patched RTL built like the base's (bits of ``u_decp.syndrome_values`` and ``u_write.dfi0_wrdata``), and finds no difference. The project's own proof, ``make eco-equivalence``, proves the ECO layout's netlist equal to that synthesis register by register and the synthesis equal to the patched RTL; it holds ``test_mode`` at 0, so test mode rests on the scan shift check. Every other check of the run passes.
