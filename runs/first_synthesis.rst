First synthesis and queue depth
===============================

The plan sizes the block at about 50,000 cells with a 32-entry queue, and lets the first synthesis choose the depth between 24 and 48 that comes nearest 50,000. We synthesized the whole RTL at the ASAP7 SS corner (RVT, LVT and SLVT Liberty, registers kept, instantiated clock gates kept, every flop with a scan twin) with ``make synth``, first at depth 32 and then at depth 24.

.. list-table::
   :header-rows: 1

   * - unit
     - depth 32
     - depth 24
   * - ``u_queue``
     - 18,459
     - 11,534
   * - ``u_write``
     - 15,483
     - 15,579
   * - ``u_decp``
     - 13,411
     - 13,562
   * - ``u_completion``
     - 11,772
     - 11,712
   * - ``u_sched``
     - 9,852
     - 9,240
   * - ``u_dec0`` + ``u_dec1``
     - 7,425
     - 7,419
   * - ``u_errors``
     - 3,606
     - 3,584
   * - ``u_switch``
     - 1,992
     - 1,968
   * - ``u_ring_north`` + ``u_ring_south``
     - 1,733
     - 1,733
   * - ``u_regs``
     - 693
     - 698
   * - top level (buffers between units)
     - 8,269
     - 6,976
   * - total cells
     - 92,701
     - 84,011
   * - area with macros
     - 16,338 um2
     - 15,270 um2

Both are far above the plan's 50,000, so depth 24, the smallest that the requirements accept, is the one nearest it. Peak throughput does not depend on the depth: a line is picked in the third cycle after its acceptance, and 22 request entries cover that pipeline and the credit round trip many times over. The bench's throughput runs give the figures.

The estimate missed mainly in the codecs and the write path. The kit has only two-input XOR gates, so the syndrome and check trees of the RS(20,16) decoder and of the two encoders in the write path take about three times the plan's gate count. The scheduler interface keeps a 64-deep read-return FIFO a subchannel, since nothing in the link bounds the outstanding read notices. The restructured pick loop costs about 4,000 cells more than the straightforward one at depth 32.

The cell count stays within the locked ceiling of 100,000 with room for scan, hold buffers and the clock tree. The outline is set from the depth-24 area at 50% utilization.
