Integration notes
=================

Unakite-LSC is placed once for each DDR5 channel, between the home agent's request queue and the channel's command scheduler, on the path of the mesh's data ring. It is one hard block with no levels inside. These notes list what the chip around it must provide and what it gets. The ports are specified in Unakite-LSC Interface, and the sizes and budgets of the block in the specification (Main sizes and margins).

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

The two clocks are related, and the block times the paths between them as ordinary paths. They must therefore reach the block as one skew group. The AXI4-Lite port is timed on ``axi_clk`` at the boundary, so the chip drives it from logic on the same divided clock. In scan shift both clocks run at 100 MHz.

Resets
------

``rst_n`` and ``axi_rst_n`` are asynchronous, active low, and synchronized inside the block in two stages on their own clocks. Each can be asserted alone, and what the block does then is given in Unakite-LSC Interface (Clocks and resets).

The block restarts its credit counters at zero, so its neighbours on the core side must be reset with it:

- The request and completion ports of the home agent and the scheduler link are reset with ``rst_n`` on both sides.
- The scheduler returns its queue slots as credits after reset, and its first credit comes at least 16 cycles after its own reset ends.
- The reset releases of the scheduler and the block differ by less than 14 cycles.

With these the first credit reaches the block after its counters have left reset. A core reset also clears the failed-device map, so software must write back the map words of paired ranks before traffic reaches them.

Scheduler link
--------------

The scheduler serves the two subchannels of the channel. For a paired command it must keep them in lockstep:

- Both subchannels send the command to DRAM in the same cycle, and both notices (``schN_rd_issue`` or ``schN_wr_issue``) come in that cycle.
- DRAM returns read data, and takes write data, in the same cycles on both subchannels.

The scheduler must not reorder two commands to one line, and DRAM returns read data on each subchannel in command order. The first DFI data cycle of a read comes at least 4 cycles after its notice, and a write notice comes exactly ``WR_LEAD`` cycles (8 to 15) before the first DFI data cycle of the write.

The current scheduler holds a merged BL16 pair in one queue slot a subchannel. Its next revision holds it in two, and the block is delivered in both revisions. The ECO revision picks a merged pair only with two credits on each subchannel and takes two. The revision of the block must match the revision of the scheduler.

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

We assume that the chip feeds VDD and VSS from a bump array at a 50 um pitch onto the M9 straps of the block, and the block is signed off with those feed points. The block keeps its static IR drop within 3% of the supply on each rail (about 19 mV at 0.63 V), measured from the feed points. Because the drops of the levels add, this 3% is our share of the chip limit, and the grid above M9 has to be budgeted with it. The SRAM macros are counted at 2.0 mW for each 64x64 and 0.8 mW for each 256x32.

Views delivered
---------------

The Makefile builds the following views for the base revision and for the ECO revision. None has been built yet.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the routed block with the macros merged in
   * - LEF
     - abstract with signal pins, power pins and blockages
   * - Liberty
     - timing model of the block at the slow and fast corners
   * - netlist
     - the routed gate-level netlist
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - constraints of the block for the ``func`` and ``shift`` modes
