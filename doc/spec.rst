Specification
=============

The design
----------

Unakite-LSC is the lockstep controller of one DDR5-6400 channel. It takes 64-byte line requests from the home agent's request queue, turns them into commands for the channel's command scheduler, adds Reed-Solomon check symbols to write data, corrects read data over the x4 devices and returns completions in acceptance order with the request tags. The processor carries twelve of them, one a channel.

Each subchannel has ten x4 devices. In independent mode a subchannel corrects one failed device per line. When the error count of a device reaches ``THRESHOLD``, the block stops picking for that rank, lets its commands drain, marks the rank in the failed-device map and pairs the two subchannels for it. In paired mode the mapped device is decoded as an erasure, so a second failed device is still corrected. Data already stored is converted to the paired code by a background copy while traffic goes on.

The block is built flat as one level, ``unakite_lsc``, in ASAP7 at 800 MHz (SS, 0.63 V, 100 C). It synthesizes to 84,762 standard cells and has ten SRAM macros. The requirements estimated about 50,000 cells, and the count by unit is under Main sizes and margins (Cell count). The clock is the DRAM clock at 1:4, so a DFI cycle carries eight beats of a subchannel. The home agent is on the west edge, the DFI data buses on the east edge, the scheduler link on the south edge and the AXI4-Lite slave on the north edge. The mesh's 576-bit data ring crosses the block north to south through two pipeline stages that are part of our netlist. What each port does is given in Unakite-LSC Interface, and this note does not repeat it.

.. list-table::
   :header-rows: 1

   * - traffic
     - throughput
     - read latency (cycles)
   * - independent lines
     - 1 line a cycle
     - 6
   * - merged paired pairs
     - 1 line a cycle
     - 7
   * - lone paired lines
     - 0.5 line a cycle
     - 7

Read latency is counted from the first DFI cycle that carries the line to ``cpl_valid``, for the oldest outstanding line with ``cpl_ready`` high. The requirement is at most 9 cycles. One line a cycle at 800 MHz is 51.2 GB/s, which is the peak data rate of the channel (two subchannels of 32 data bits at 6,400 MT/s).

Line formats and codes
----------------------

These formats are fixed for the RTL, the reference model and the testbench.

DFI beats and devices
   A DFI cycle carries eight beats of one subchannel, 40 bits a beat. Beat b is ``dfiN_*data[40*b+39 : 40*b]``. Device d (0 to 9) of a subchannel is bits ``4*d+3 : 4*d`` of a beat. Devices 0 to 7 carry data, and devices 8 and 9 carry check symbols.

Symbols
   A symbol is one device over two beats of one DFI cycle. Codeword k (k = 0 to 3 within a DFI cycle) uses beats 2k and 2k+1. The symbol of device d is ``{nibble in beat 2k+1, nibble in beat 2k}``, so beat 2k gives the low nibble.

Line bytes
   Line byte n is bits ``[8n+7 : 8n]`` of each 512-bit line bus (``wd_rsp_data``, ``cpl_data`` and the internal line buses).

Device numbers
   Across the channel the devices are numbered 0 to 19. Devices 10 to 19 are devices 0 to 9 of subchannel 1. The same numbers are used for the mapped device, the error counters and the ``SWITCH`` register.

.. list-table::
   :header-rows: 1

   * - mode
     - burst
     - code
     - codeword k holds
     - check devices
   * - independent
     - BL16 on one subchannel, two DFI cycles
     - 8 x RS(10,8)
     - line bytes 8k to 8k+7, where byte 8k+j is the symbol of device j (j = 0 to 7)
     - 8, 9
   * - paired
     - one DFI cycle on both subchannels
     - 4 x RS(20,16)
     - line bytes 16k to 16k+15, where byte 16k+j is the symbol of device j for j = 0 to 7 and of device j+2 for j = 8 to 15
     - 8, 9, 18, 19

In independent mode the first DFI cycle holds codewords 0 to 3 (line bytes 0 to 31) and the second holds codewords 4 to 7 (bytes 32 to 63). Codeword 4+k of the second cycle uses its beats 2k and 2k+1. The line with half h lives on subchannel h.

In paired mode the packed 640-bit form used inside the block has subchannel 0 in bits ``[319:0]`` and subchannel 1 in ``[639:320]``. Two buddy lines share one BL16 on both subchannels, with half 0 in the first DFI cycle. A lone paired line goes as BC8 on both subchannels with C3 equal to its half. A buddy pair takes the same 160 bytes of DRAM in both modes (128 data bytes and 32 check bytes), so the copy rewrites each column pair in place.

Field and syndromes
   GF(2^8) uses the polynomial x^8+x^4+x^3+x^2+1 (0x11D) and alpha = 0x02. Device d has locator alpha^d. The syndromes are ``S_i = sum over d of r_d * alpha^(i*d)``, for i = 0, 1 in independent mode (d = 0 to 9) and i = 0 to 3 in paired mode (d = 0 to 19).

Encoding
   The encoder solves the check devices so that all syndromes are zero. For a fixed set of check devices this is a constant XOR matrix.

Independent decode
   All-zero syndromes mean no error. Otherwise the device d in 0 to 9 with S0 != 0 and S1 = S0 * alpha^d has the error value E_d = S0. Nonzero syndromes with no such d are uncorrectable.

Paired decode
   The mapped device f (0 to 19) is erased and one more symbol is corrected. With T_i = S_(i+1) + alpha^f * S_i for i = 0 to 2, all T zero means that only f can be wrong, and E_f = S0 (possibly zero). Otherwise the device j (j != f, j in 0 to 19) with T0 != 0, T1 = T0 * alpha^j and T2 = T1 * alpha^j has E_j = T0 / (alpha^j + alpha^f), and E_f = S0 + E_j. No such j means uncorrectable. The search must skip j = f, because with three errors besides f the T values can pass both ratio tests at j = f, where the divisor is zero.

Uncorrectable lines
   An uncorrectable line completes with ``cpl_error`` set, and its data is passed on uncorrected.

Poison
   A line that the background copy read as uncorrectable is written back poisoned. After normal RS(20,16) encoding, in each of its four codewords the two lowest-numbered check devices of {8, 9, 18, 19} other than f are inverted (symbol XOR 0xFF). Later paired reads of it are then uncorrectable. A correction would need a nonzero codeword of weight 4 or less (f, one more device and the two inverted ones), and the code has distance 5.

Units
-----

Each unit is one module in a file of its name, with the prefix ``lsc_``. Sizes are at ``QUEUE_DEPTH`` = 24, the sizing parameter (24 to 48 allowed). The first synthesis took 24, the smallest depth allowed, because even that depth came out far above 50,000 cells (run record First synthesis and queue depth). Cells and registers by unit are under Main sizes and margins (Cell count).

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - main state
   * - ``lsc_req_queue``
     - conversion queue: header skid, map look-up, insertion, one-cycle pick with credit check, merge and credit update
     - 24 entries (two kept for the copy), age matrix, buddy matrix, same-line bits, credit counters, reservation
   * - ``lsc_sched_if``
     - command registers, credit return, read and write notices, read-return order, DFI read input registers
     - slot table (id to tag, buddy slot, mode, erased device), read-return FIFO a subchannel
   * - ``lsc_wr_path``
     - write notice delay, write-data pull, staging, copy-data mux, both encoders, DFI write registers
     - notice delay line, two staged lines, response register
   * - ``lsc_dec_ind`` (x2)
     - RS(10,8) decoder, four codewords a cycle, one a subchannel
     - two pipeline stages
   * - ``lsc_dec_pair``
     - RS(20,16) erasure-and-error decoder, one line a cycle
     - four pipeline stages
   * - ``lsc_cpl_buf``
     - completion order, slot allocation, bypass for the oldest line, completion skid
     - 64 slots of tag and state in flops, line data in eight 64x64 macros, two staged lines
   * - ``lsc_err_count``
     - error events, coalescing, counter update, threshold compare, lost-event count
     - 4-entry event buffer, counter RAM
   * - ``lsc_switch_seq``
     - stop, drain, map update, background copy, poison log
     - pending ranks, outstanding commands a rank, copy position, second failed devices
   * - ``lsc_regs``
     - AXI4-Lite slave on ``axi_clk``, registers in the core domain
     - configuration, interrupt status and enables
   * - ``lsc_ring_stage`` (x2)
     - one mesh ring pipeline stage, 576 data bits and valid, no reset
     - 577 flops
   * - wrappers
     - ``lsc_ram_2p64x64``, ``lsc_ram_sp256x32``, ``lsc_clock_gate``, ``lsc_reset_sync``
     - none

SRAMs, clock gates and synchronizers are only instantiated through these wrappers. A register group with an enable of more than about 8 bits is gated through ``lsc_clock_gate``, and small control flops use plain enables.

Pick loop
---------

A request can be picked three cycles after it is accepted (skid, map look-up, insertion), and its command reaches the scheduler port one cycle after the pick. The rules of eligibility, credit reservation and merging are given in Unakite-LSC Interface (Pick rules). In short:

- The oldest ready entry is picked when its credits are there, one on its subchannel for an independent line and one on each subchannel for a paired one.
- If its credits are not there, it reserves the subchannels it needs, and only a younger entry that uses no reserved subchannel may go.
- A paired pick merges with its buddy when the buddy is ready, paired, of the same type and of the same kind (request or copy).
- Copy entries do not wait for older request entries that the copy blocks.

The pick is one cycle by architecture. Credit check, buddy merge and the queue and credit update happen in the same cycle, so that back-to-back picks see each other. The loop fans out to all 32 entries and is the main timing risk, with 1,210 ps and roughly 20 gate levels between flops at SS.

We write the straightforward loop first (oldest entry, then an address compare for the buddy, then credits) and time it. We expect it to miss. It is then restructured cycle-exactly, with the age matrix, buddy matrix and same-line bits written at insertion and one-hot credit eligibility. The reference model gives a per-cycle pick trace (cycle, picked entries, merge, credits after), and the pick trace of the RTL must match it bit for bit before and after the change. runs/ records both timings.

Whether an entry has a buddy is kept as a registered bit from the buddy matrix, although the base merge rule does not need it. The ECO makes the credit need depend on it, and the bit keeps that change free of new flops.

Read and write paths
--------------------

Read data enters through the DFI input registers of ``lsc_sched_if``, which tag each cycle with its slot from the read-return FIFO. Independent lines go to the decoder of their subchannel and paired lines to the paired decoder. A decoded line that is the oldest outstanding one goes through the bypass register to the completion output. Any other line is written into its slot and read when its turn comes.

.. list-table::
   :header-rows: 1

   * - stage
     - paired
     - independent
   * - DFI input register
     - 1
     - 1 (+1 for the second DFI cycle)
   * - decode
     - 4 (syndromes, T, locate, value and correct)
     - 2 (syndromes, locate and correct)
   * - completion bypass register
     - 1
     - 1
   * - completion output register
     - 1
     - 1
   * - total, against a bound of 9
     - 7
     - 6

Paired lines leave decode 5 cycles after their DFI cycle and independent lines 3 cycles after their last one. Lines that finish within L cycles used at most L+2 DFI cycles, so a mix of paired and independent reads can bring three lines to the completion buffer in one cycle. Two staged lines ahead of the single macro write port absorb this.

Writes are not stored in the block. The scheduler announces each write ``WR_LEAD`` cycles before its first DFI data cycle D. The block delays the notice by ``WR_LEAD`` - 7 cycles, so the pull goes out at the same point for any ``WR_LEAD``:

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - D - ``WR_LEAD``
     - write notice from the scheduler
   * - D - 7
     - notice leaves the delay line
   * - D - 5
     - pull of the line (``wd_req_*``), D - 4 for the second of two pulls or the second line of a merged pair
   * - D - 3
     - line from the home agent (``wd_rsp_*``)
   * - D
     - encoded data on ``dfiN_wrdata``

Two pulls due in one cycle are served one a cycle, so two staged lines and the response register are enough at any ``WR_LEAD`` from 8 to 15. A write completes once its data has gone out on DFI. Copy writes take their data from completion slots 62 and 63 instead of pulling it.

The queue sends no command to a line while an older command to that line is still queued, and the scheduler does not reorder two commands to one line. DRAM returns read data in command order on each subchannel, and the read notices give that order.

Mode switch and background copy
-------------------------------

A switch is requested for a rank by a threshold crossing or by a write of ``SWITCH``. Ranks are served one at a time, lowest pending rank first, so no request is lost while another rank is being switched. For the served rank the sequencer stops picking, waits until its picked commands have completed their data transfers, writes its 32 map words (copying, device f, row pointer 0) and lets picking resume. The copy then walks the rank bank by bank, row by row and column pair by column pair. The map word format and the cycle-level steps are in Unakite-LSC Interface (Mode switch and background copy).

The copy works on one column pair at a time:

- Requests to the column pair in copy are blocked, in the queue and at insertion, and requests to other column pairs go on.
- The copy inserts two independent reads, and then the merged paired write of the pair, so copy commands obey the pick rules like any other entry.
- When the merged write is picked, the request entries of that column pair flip to paired with device f and are released.
- After the last column of a row the row pointer is written, after the last row of a bank the bank becomes paired, and after the last bank the copy-done interrupt is raised.

Decisions taken in the design review (Design review, SR-1 to SR-6 and DR-5 to DR-7):

- Two completion slots (62 and 63) and two queue entries are kept for the copy, so a queue or completion buffer full of blocked requests cannot starve it.
- Copy entries do not wait for older request entries that the copy blocks. Without this, a request to the column pair queued before the pair entered copy waits on the copy while the copy waits on it.
- The mode of an entry is decided at insertion from the map word and the live copy position of that cycle. A map write to the address of a header in the look-up stage makes it read the map again, so a header held across one or more flips still enters in the right mode.
- Blocking and flipping one column pair at a time keeps a single request to the copy area from holding the completion order, and with it all ranks, for a whole row.
- A crossing on a rank that is copying or paired records a second failed device in ``SECOND_DEVICE`` and raises an interrupt. A crossing of the mapped device itself is ignored. Decoding still erases only the mapped device, and the copy is not restarted.
- A copy line that was uncorrectable is written back poisoned (see Line formats and codes), its column pair is logged in ``POISON_ADDRESS`` and the poison interrupt is raised.

``COPY_INTERVAL`` spaces the copy insertions so that the copy takes a bounded share of the channel. ``COPY_ROWS`` and ``COPY_COLUMNS`` cover the full device at reset and are set small by the testbench.

A core reset clears the map, so a rank that was paired comes back as independent. Software must restore its map words before traffic reaches it. A core reset during a copy leaves the column pairs of the row in copy partly converted, and the map has no field for the column position. Those column pairs must be treated as lost. This case is not covered by a bench run.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - size (um)
     - count
     - wrapper
   * - completion data, address = slot, 64 bits of a line a macro
     - ``fakeregfile_64x64``, two-port
     - 8.36 x 28
     - 8
     - ``lsc_ram_2p64x64``
   * - failed-device map, address ``{rank, bank}``
     - ``fakeram7_256x32``, single-port
     - 8.36 x 42
     - 1
     - ``lsc_ram_sp256x32``
   * - error counters, address ``{rank, device}``
     - ``fakeram7_256x32``, single-port
     - 8.36 x 42
     - 1
     - ``lsc_ram_sp256x32``

The simulation model of the register file in the kit is wrong and the one of the RAM ORs its writes, so we write new models for both macros.

Both macros have typical Liberty only, which stands in at every corner. We take their scale to SS and FF from the kit's own standard cells (``make corner-scale``). Over the 1.5 million entries of the delay tables of the three threshold flavours that synthesis uses, the delays grow from TT to SS by a median of 1.39, and 90% of the entries grow by less than 1.52. From TT to FF they shrink by a median of 0.75, and 90% of the entries keep more than 0.70. With a small margin on each bound, the macros are scaled by 1.55 at SS and by 0.68 at FF.

The constraints apply the scale to every arc of both macros in both modes, in the direction that is pessimistic for the check it serves, and the 5% OCV stays on top:

- At SS the delays are derated late by 1.55 x 1.05 and the setup checks by 1.55.
- At FF the delays are derated early by 0.68 x 0.95.
- Otherwise the delays keep a 10% derate, and no hold check is taken below its typical value.

The corner comes from the variable that the flow and the sign-off both set, and a corner without a scale stops the constraints. The scale is derived, not characterised, so every figure that rests on a macro path is an estimate.

.. list-table::
   :header-rows: 1

   * - macro figure
     - typical Liberty (ps)
     - SS, late (ps, estimate)
     - FF, early (ps, estimate)
   * - clock to read data
     - 218
     - 355
     - 141
   * - input setup
     - 50
     - 78
     - 50
   * - input hold
     - 50
     - 50
     - 50

With the scale, the worst macro paths of the routed layout of release 1.2 (timed by ``make macro-paths`` on the flow's extraction) have these slacks. All are estimates.

.. list-table::
   :header-rows: 1

   * - class
     - worst slack (ps)
     - path
   * - into a macro, setup at SS
     - +76.3
     - ``u_queue.park_head[3]`` to the address of the map RAM
   * - out of a macro, setup at SS
     - +71.2
     - map RAM read data to ``u_queue.has_buddy[21]``
   * - into a macro, hold at FF
     - +16.4
     - ``u_switch.flip_write_data[18]`` to the write data of the map RAM
   * - into a macro, hold at SS
     - +96.6
     - ``u_errors.access_wdata[29]`` to the write data of the counter RAM
   * - out of a macro, hold at FF
     - +106.6
     - counter RAM read data to ``u_errors.read_held[13]``
   * - out of a macro, hold at SS
     - +140.1
     - counter RAM read data to ``u_errors.read_held[29]``

The input hold of about 50 ps costs delay cells on the macro inputs, placed in the channels beside the pins.

After a core reset the block clears the map and counter RAMs in 256 cycles. The map and counter windows share the single port of their RAM with the hardware, as described in Unakite-LSC Interface (Registers).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 1.25 ns
     - everything except the AXI4-Lite slave
   * - ``axi_clk``
     - 2.5 ns, divided from ``clk`` outside, rising edges aligned
     - AXI4-Lite slave

The two clocks are related with a fixed phase. Crossings between them are timed paths, not synchronized ones, and both trees are balanced as one skew group. Setup uncertainty is 40 ps and hold uncertainty 8 ps, with hold also checked at FF.

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``, ``axi_clk``
     - held
   * - ``func``
     - 1.25 ns, 2.5 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - 10 ns, 10 ns
     - ``scan_en`` = 1, ``test_mode`` = 1

Registers have a synchronous reset or none, because the ASAP7 scan flops have no asynchronous reset. Datapath registers that need no reset get none. ``rst_n`` and ``axi_rst_n`` enter through ``lsc_reset_sync`` (two stages, bypassed by ``test_mode``). The AXI side's two stages are the kit's flops with asynchronous set and reset, which stay out of the scan chains, so an AXI reset takes effect at its assertion and ``axi_bvalid`` and ``axi_rvalid`` are gated by it.

- A core reset alone drops all traffic and configuration, holds ``req_ready`` low until the RAM clear is done, and answers AXI accesses with SLVERR while the core is in reset and accesses to the RAM windows with SLVERR until the clear ends.
- An AXI reset alone ends the AXI transfer in progress and leaves the core running.
- The ring stages have no reset, so the ring keeps its two-cycle crossing through both resets.

The exact behaviour and the integration rule for resets are given in Unakite-LSC Interface (Clocks and resets). The credit counters restart at zero, so the scheduler link and the home agent ports are reset with ``rst_n`` on both sides, and the first credit of the scheduler comes at least 16 cycles after its reset ends. The 16 cycles cover a release skew of up to 13 cycles, the two synchronizer stages and the cycle before a credit counts. The block ignores notices and DFI read data for ids that are not in its slot table, which covers commands in flight at the reset.

Floorplan
---------

The outline is a rectangle about 1.5:1 tall at 50% utilization. It is set from the synthesized area and frozen at RTL freeze. The plan's estimate below gave about 130 by 195 um. The synthesized netlist at depth 24 is much larger, and the outline derived from it (cells plus the exact scan swap, 2,500 hold buffers and 10% for the tree and repair, at 50%) is frozen at:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 158.112 x 237.600 um
   * - core
     - 155.952 x 235.440 um, margin 1.08 um
   * - aspect (height over width)
     - 1.51
   * - planned utilization
     - 49.4%

Signals route on M1 to M7, and M8 and M9 carry power.

Over a macro, M1 to M4 are blocked by the macro and M8 carries power, so M6 is the only east-west signal layer across it. No 512-bit bus may cross a macro.

- West third: completion output and write pull in the west middle. The plan put the request skid and queue in the south-west beside the scheduler pins. The placer keeps the queue in the west third between the switch sequencer and the scheduler interface, with which it shares about 1,100 nets, and a region that forced it south-west cost 41 to 443 ps of placed slack, so no region is set (run record First global route).
- The write data and completion data pins sit in the corridor between the completion groups, bit i of both buses side by side, bits 0 to 255 facing the north-west group that stores them.
- Completion macros: two groups of four, in the north-west and south-west quarters next to the west third. Each group is two facing pairs, the left macro MY and the right one R0, so that the pin edges face a channel of 8.9 um that holds the staging and the hold cells. The pair is centred under a bump column, and each group is centred on a VSS bump row (Power grid). Each group stores 256 bits of each line. The rows between the groups stay free as a corridor for write data, decoded lines and completion data.
- East third: decoders and encoders, subchannel 0 in the north half and subchannel 1 in the south half, the paired decoder across the middle.
- Map RAM near the AXI pins and the acceptance stage of the queue, counter RAM beside the decoders, both flush with the north edge where the ring fence leaves room, each under the bump column 50 um from the pairs.
- Ring: pins spread over about 50 um in the middle of the north and south edges, in the same bit order on both. Its wires run straight down on M5 and M7. Stage 1 flops are fenced in the rows within 15 um of the north edge and stage 2 flops within 15 um of the south edge, so the middle rows lose tracks but no sites.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - north
     - ``ring_in_*``, ``axi_*``, clocks, resets, ``irq``, scan
   * - south
     - ``ring_out_*``, ``sch0_*``, ``sch1_*``
   * - west
     - ``req_*``, ``wd_*``, ``cpl_*``
   * - east
     - ``dfi0_*`` on the north half, ``dfi1_*`` on the south half, write and read data interleaved by device lane

The power grid has M1 and M2 rails in the rows, horizontal straps on M8 and vertical straps on M9. The rails and the M4 supply stripes of the macros are horizontal, so they are stacked up to M9 at each M9 strap of their net. M3 to M7 carry only these via stacks, and the routing budget counts them. For static IR drop each 64x64 macro draws 2.0 mW and each 256x32 macro 0.8 mW. The sign-off adds these figures to each macro's Liberty power at the workload's activity, so it judges a 64x64 macro at 6.5 mW and a 256x32 macro at 3.1 mW, and the grid is designed for that load.

The chip feeds VDD and VSS from a bump array onto M9, which sign-off takes as the power sources. Each net has a bump every 50 um in both directions. The columns are 50 um apart and each carries both nets. The rows are 25 um apart, centred on the die, with VDD and VSS alternating and VDD on the outer rows. A bump is a 16 um pad. One column stands over the middle of the completion pairs, so in the frozen outline the columns are at x = 15.956, 65.956 and 115.956 um, the VDD rows at y = 18.8, 68.8, 118.8, 168.8 and 218.8 um and the VSS rows at y = 43.8, 93.8, 143.8 and 193.8 um, which gives 15 VDD and 12 VSS bumps over the block. The integration notes give this as what the chip must provide.

The first global route reports overflow by layer, M6 above all, and no floorplan is accepted without it. The router holds back 0.25 of M2 and M3 and 0.15 of M4 to M7, so that the obstructions (stacks, macros, rails) and the reserve together take about a quarter of each layer.

A completion macro draws about 9 mA at the sign-off's load from a footprint of 8.4 um by 28 um, some 40 times the current density of the logic, and the grid is shaped around the macros. The macros cut the M8 straps, so a macro is fed along the M9 straps over it, and current that has to move sideways to a bump through the M8 straps drops tens of millivolts. Each macro therefore stands under a bump column of both nets. The pair is centred on the column, on the gap between two M9 straps, so that each macro has two whole straps of each net over its stripes, and the two straps nearest the channel, one of each net, lie under the bumps. Each group of four macros is centred on a VSS row, with a VDD row over each of its two rows of macros. The stacks from the macros' stripes to M9 take up to six cuts, since the macros draw their current through the few places where a stripe crosses a strap of its net. Eight cuts would span 0.83 um, and their M7 pads would exceed the 0.64 um that M7 allows across its direction. The RAMs stand under the columns 50 um to either side, on the same strap pattern.

The M9 straps are 1.16 um wide, one a net every 4.32 um, which leaves the 1.0 um that wires of the core's height need between them. The M8 straps are 0.08 um wide, one a net every 0.54 um (in every other row), centred mid-row so that the rail stacks on either side keep the M8 and V8 spacing. ``make grid-estimate`` gives the flow's estimate of the drop on a placed database at the sign-off's load, and the run record Static drop at the completion macros gives how the drop of the earlier grid accrued and what changed.

DFT
---

Eight scan chains, balanced within one flop, are shifted at 100 MHz. They hold 2,325 to 2,326 flops each, every register but the four synchronizer flops (Sign-off run 7, 1de38ef). Flops are swapped to ``SDFH`` after the floorplan and stitched by location after the first global placement. ``SDFH`` has only a QN output, so the chains invert, and the scan shift simulation expects that. A chain that changes clock gets a lockup latch. Each chain reaches its ``scan_out`` port through an AND gate with ``scan_en``, so that the port is low in function mode, as the RTL ties it, and carries no flop without reset. The reset synchronizer flops stay out of the chains, and no chain ends on the first stage of a synchronizer. Clock gates take their test enable from ``scan_en``. The macros are not scanned.

ECO
---

The next revision of the scheduler holds a merged BL16 pair in two queue slots per subchannel. A merged pair may then be picked only with at least two credits on each subchannel, and it consumes two. With fewer it waits. The rule also covers the merged copy writes, because they pass through the same pick. The interface note gives the rules (Revision for the two-slot scheduler).

The base RTL implements the current scheduler only. The ECO revision is made from the frozen sources by two patches in ``eco/``, which make applies to a copy (``make eco-sources``): ``rtl.patch`` for the queue and ``bench.patch`` for the reference model and the bench. In the patched queue a new register a subchannel, ``credit_two``, holds whether two or more credits are left. An oldest entry that merges sees only the subchannels with two credits available, and a merged pick takes two.

The layout of the revision is the routed base changed by a script (``make eco``), with the cells, places and clock tree of the base kept:

- The pick reads the credits through one gate a subchannel. The script finds it by its inputs, the ``credit_nonzero`` and ``credit_return`` registers, and moves its loads to the new availability, available & (no merge | two available).
- Synthesis also folded the availability into other gates of the pick (the half picks), as the two registers' complements in one AND term. The script finds each such pair of pins and gives both the new unavailability, so that every use of the availability takes the revision's in every state, as in the patched RTL, and not only in the states that the queue reaches.
- Whether the oldest entry merges is an OR over the 24 entries of oldest, paired and has-buddy, built as a tree of one-stage SLVT gates on the registers' QN outputs. It adds about 120 ps to the pick's path through the credits, whose slack in the base was 158 ps at SS.
- Each credit counter's next value comes from early values of the counter (count + return - 2 for a merged pick, and next > 1 for either count of used credits), chosen by the late signals in one gate, so that the counter's own path grows by one gate.
- Two of the four spare flops become ``credit_two``. They keep their places and their leaf of the clock tree, and take the names that synthesis gives the RTL's ``credit_two`` registers, so that an equivalence check pairs them by name.
- Each new cell takes the place of fill in the nearest stretch that is wide enough, so that no cell of the base moves. Only the nets that the change touches lose their wires and are routed again.
- On the extracted wires, the cells of the worst setup path take the SLVT flavour, which keeps footprint and wires, until every path meets 15 ps. Clock tree cells are left out.

The revision has its own sign-off configuration, with the same locked limits, the routed base frozen (ports, pins, outline, clock tree and placement, with the four cells that the change removes and the two renamed spare flops listed) and a goal of at most 300 cells added or moved. Its netlist is proved equivalent to the patched RTL (``make eco-equivalence``).

RTL freeze
----------

The RTL is frozen at commit 4f7d3ce, with the outline above. A later change of the RTL needs a reason from a report, a review or a failing test, and its commit message gives it.

Verification plan
-----------------

This specification and a behavioural reference model come before the RTL. The model gives the per-cycle pick trace and all completions. The self-checking testbench is written from this specification and Unakite-LSC Interface, independently of the RTL, and compares the block with the model.

Run ``flips`` holds request headers before insertion across two or more row flips and checks the mode that each enters in, for a converted row and for a row that the copy has not reached. The pipeline model (Protocol models) covers the hazard as well.

The testbench has the following runs. Each prints ``BENCH PASS`` or ``BENCH FAIL`` as its last line, and all of them together stay under 40 s in simulation.

.. list-table::
   :header-rows: 1

   * - run
     - what it exercises
     - figure and bound
   * - ``+test=workload``
     - sustained mixed independent reads and writes on all ranks, random ring traffic, short random ``cpl_ready`` stalls, most of the block active for the power figure
     - ``independent_lines_per_kcycle`` at least 995, over a steady window of at least 2,000 cycles with ``cpl_ready`` high and enough credits
   * - ``+test=merged``
     - ranks preset to paired through the map window, buddy pairs back to back
     - ``merged_lines_per_kcycle`` at least 995
   * - ``+test=lone_paired``
     - paired ranks, lone lines only
     - ``lone_paired_lines_per_kcycle`` at least 495
   * - ``+test=latency``
     - one read at a time in both modes, no contention
     - ``uncontended_read_latency_cycles`` at most 9 (the longest seen)
   * - ``+test=switch``
     - threshold crossing in mid-traffic with a short copy, requests to the column pair in copy and one in the cycle of a flip, a queued request that the copy read must pass, a second failed device and the mapped device crossing again, a crossing on another rank during the copy, an uncorrectable line in the copied range read back with ``cpl_error``, ``POISON_ADDRESS`` and the interrupt, paired reads with the erased device and one more failed device
     - none
   * - ``+test=copy_stress``
     - switch started by ``SWITCH`` with the completion buffer and the queue full of requests to the column pair in copy, copy finishes, all completions checked
     - none
   * - ``+test=flips``
     - the ring alone at several valid rates, then requests held before insertion across two or more row flips of a short copy, to a converted row and to a row not yet reached, and one accepted in the cycle before the last flip of a bank
     - none
   * - ``+test=resets``
     - AXI resets of one and three ``axi_clk`` cycles with a write or read response waiting, no response after them, core reset alone in mid-traffic with an access in the first cycle after it, AXI reset alone in mid-traffic with an access in the first ``axi_clk`` cycle after it, scheduler reset released before and after the block within the integration rule, ring crossing through both resets
     - none
   * - ``+test=writes``
     - sustained writes on both subchannels at ``WR_LEAD`` 8 and 15, pull timing and DFI data cycle, ``cpl_ready`` back-pressure, then two pending ranks whose copy writes the scheduler holds for 150 cycles, with no copy read before the previous write's pull
     - none
   * - ``+test=credits``
     - paired oldest entry with credits alternating between subchannels and younger independent traffic, three lines reaching the completion buffer in one cycle behind a write not yet sent, credits returned in the cycle of a pick
     - latency of the paired entry bounded by an assertion
   * - ``+test=regs``
     - reset values, read and write, W1C, the SLVERR cases, map and counter windows, event buffer overflow with ``LOST_COUNT`` and ``IRQ_STATUS[4]``, ``irq`` and ``IRQ_ENABLE``, read and write to one register in one cycle
     - none
   * - ``+test=random +seed=7``
     - random mix of the above that the model predicts, paired reads with three failed devices besides f, full comparison with the model
     - none

Two Murphi models run before the RTL of the queue, the scheduler interface and the switch sequencer:

- A message model of requests, credits, notices, DFI data, completions, the switch and the copy with its kept slots and queue entries, in which a message that a state does not expect is an error.
- A pipeline model of the skid, the map look-up stage, the queue with its age and same-line bits, the credit reservation, the merge and the column-pair flip, cycle by cycle, with only the stalls and bypasses stated here.

Both run at the smallest size at which requests collide (two ranks, one bank, one row of two column pairs). They check ownership of a column pair between the copy and the requests, data (a line is always read in the code it was written in), order (acceptance order of completions and same-line order) and freedom from deadlock. Both models have run at that size and finish without an error (Protocol models, Runs). Against the text of this specification as first written they gave four counterexamples, and each was closed by a rule that these sections now state (Protocol models, Findings and Decisions):

- A copy write half is ready only together with its buddy, so the copy write always merges and never goes out as a lone BC8 write into an independent column pair.
- The tag of an outstanding write is unique, because write data is pulled by its tag alone. Read tags may repeat.
- Copy insertions and sequencer map writes are decided one cycle ahead, and a map window access holds the skid stage. A header takes its queue entry in the skid cycle and waits there while the look-up holds, so the skid always moves on and ``req_ready`` does not fall for a hold (Interface, Pick rules).
- The mode of a header in a copying bank comes from the live copy position, not from the row pointer of its map word.

The models leave out data values in the pipeline model, cycle timing in the message model, a second rank, the first column pair or row, ``COPY_INTERVAL`` above zero and a core reset in mid-traffic. The testbench runs that cover each counterexample, those of the seeded faults included, are listed below as far as the bench code shows them. Where a case arises only by chance or is left out, it is said.

.. list-table::
   :header-rows: 1

   * - counterexample
     - run
     - what is not covered
   * - lone copy write
     - ``flips`` (``COPY_INTERVAL`` at zero, a credit on each subchannel), and the form of every copy write is checked in each run with a copy
     - free credits are not steered to the cycle in which the first half enters
   * - write tags
     - every run with writes, whose home agent takes only free write tags, with a pull of a tag that has no write outstanding failing
     - uniqueness holds by construction and is not asserted, and read tags meet outstanding tags only by chance
   * - registered ready and stage holds
     - ``switch``, with ``req_valid`` held high through the map writes and the copy insertions
     - no run makes a map window access during traffic, so the forced access is never exercised
   * - row pointer behind the copy position
     - ``flips`` (a request accepted in the cycle before the last flip of a bank), and ``switch`` by chance
     - no request to the row just copied and no window access in the cycle after a flip
   * - no kept slots or entries, copy waiting on blocked requests (DR-6)
     - ``copy_stress``
     - no read queued before the copy reached its column pair, and a full set of request entries is not asserted
   * - no reservation (DR-3)
     - ``credits``, with the wait of the paired oldest entry bounded by an assertion
     - none
   * - flip misses the inserted entry, no re-read, flip by row (DR-5)
     - ``flips`` (one column pair a row) and ``switch`` (two column pairs a row) by chance
     - no request placed in the cycle of the copy write's pick or of the pointer write with two column pairs a row
   * - reset skew
     - none; ``resets`` releases the scheduler 5 cycles before and 6 cycles after the block
     - the 13-cycle skew with the first credit 3 cycles after the block's release
   * - poisoning and restart (DR-4, DR-7)
     - ``switch``, with the poisoned line read back with ``cpl_error``, a second device and another rank crossing
     - the mapped device is not made to cross again during or after the copy


The coverage and mutant checks of sign-off run on these runs, mutants from the first landing whose testbench passes and coverage from RTL freeze. A surviving mutant is answered with a better test.

Main sizes and margins
----------------------

Cell count
~~~~~~~~~~

The block synthesizes to 84,762 standard cells, 18,609 of them registers, besides the ten macros. The requirements estimated about 50,000 cells, and the plan's budget under Cell budget gave 58,500 at depth 32, hold cells included. The locked ceiling is 100,000. The sign-off's size check read the same 84,762 cells in Sign-off run 7 (1de38ef).

The table is from ``make synth`` at commit 2d99a71, whose RTL, synthesis script, settings and constraints are those of b143e62. Synthesis writes the netlist as one flat module, but every cell keeps the instance path of its unit as a prefix of its name (``u_queue.``), so cells are counted by that prefix. The encoders sit inside ``u_write`` without a prefix of their own and are counted there. Cells with no unit prefix were placed at the top level by synthesis. The last column counts the inverters whose input is a register output.

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - cells
     - registers
     - inverters on register outputs
   * - ``u_queue``
     - ``lsc_req_queue``
     - 12,623
     - 2,316
     - 1,350
   * - ``u_sched``
     - ``lsc_sched_if``
     - 9,298
     - 2,998
     - 898
   * - ``u_write``
     - ``lsc_wr_path`` with both encoders
     - 15,499
     - 2,718
     - 1,374
   * - ``u_dec0``
     - ``lsc_dec_ind``
     - 3,669
     - 1,183
     - 138
   * - ``u_dec1``
     - ``lsc_dec_ind``
     - 3,791
     - 1,183
     - 164
   * - ``u_decp``
     - ``lsc_dec_pair``
     - 13,233
     - 2,560
     - 1,369
   * - ``u_completion``
     - ``lsc_cpl_buf``
     - 11,746 and 8 macros
     - 3,389
     - 2,792
   * - ``u_errors``
     - ``lsc_err_count``
     - 3,566 and 1 macro
     - 349
     - 246
   * - ``u_switch``
     - ``lsc_switch_seq``
     - 1,934 and 1 macro
     - 528
     - 185
   * - ``u_regs``
     - ``lsc_regs``
     - 697
     - 227
     - 12
   * - ``u_ring_north``
     - ``lsc_ring_stage``
     - 578
     - 577
     - 0
   * - ``u_ring_south``
     - ``lsc_ring_stage``
     - 1,155
     - 577
     - 577
   * - ``u_core_reset``, ``u_axi_reset``
     - ``lsc_reset_sync``
     - 6 each
     - 2 each
     - 2 each
   * - no unit prefix
     - top level
     - 6,961
     - 0
     - 3,146
   * - total
     -
     - 84,762 and 10 macros
     - 18,609
     - 12,255

The count exceeds the estimate for these reasons:

- Synthesis may use only ``DFFHQN`` flops, which have a QN output alone, and every register keeps its polarity so that the netlist pairs register by register with the RTL. 12,255 inverters sit directly on register outputs, most of them to restore the polarity, and 1,838 of them drive output ports from the top level. The estimate counted none.
- The kit has only two-input XOR gates, so the check trees of the encoders and the syndrome trees of the paired decoder are built of XOR2, XNOR2 and full-adder cells, 6,343 of them in ``u_write`` and 3,896 in ``u_decp``. ``u_write`` is 4,599 cells over its estimate and ``u_decp`` 1,233.
- In ``u_completion`` 2,574 of the 3,389 registers are the staged, bypass, output and skid lines, against 2,600 registers estimated for the whole unit. Its 2,100 estimated hold cells are added in layout and are not part of this count.
- ``u_queue`` keeps the age and buddy matrices and the one-hot readiness of the restructured pick loop in registers, which cost about 4,000 cells over the straightforward loop at depth 32 (Pick loop restructuring). The estimate at depth 24 is about 7,500 cells.
- ``u_sched`` keeps a read-return FIFO of 64 entries a subchannel, one entry a slot, because nothing in the link bounds the outstanding read notices. The two FIFOs take 768 flops.
- ``u_errors`` compares 40 events a cycle with the four buffer entries and allocates them by a parallel prefix count, which takes 3,217 cells besides its registers, against 1,000 gates estimated.
- In ``u_ring_south`` 577 inverters restore the polarity between the two ring stages, whose 1,154 flops match the 1,150 estimated.
- The cells with no unit prefix are 3,424 inverters, 666 XOR2 and XNOR2 cells, 396 full adders and 2,475 other cells that synthesis merged across unit borders.

``u_dec0`` and ``u_dec1`` together are 140 cells under their estimate, ``u_switch`` holds 528 registers against the 250 estimated, and ``u_regs`` is 1,003 cells under its estimate.

Cell budget
~~~~~~~~~~~

The table splits the first estimate of the architecture plan by unit, before synthesis. It is kept to compare with the count above.

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - gates
     - hold cells
     - cells
   * - ``lsc_req_queue``
     - 3,000
     - 6,500
     - 200
     - 9,700
   * - ``lsc_sched_if``
     - 2,100
     - 3,000
     - 0
     - 5,100
   * - ``lsc_wr_path``
     - 2,400
     - 8,500
     - 0
     - 10,900
   * - ``lsc_dec_ind`` (x2)
     - 2,000
     - 5,600
     - 0
     - 7,600
   * - ``lsc_dec_pair``
     - 2,000
     - 10,000
     - 0
     - 12,000
   * - ``lsc_cpl_buf``
     - 2,600
     - 3,000
     - 2,100
     - 7,700
   * - ``lsc_err_count``
     - 200
     - 1,000
     - 200
     - 1,400
   * - ``lsc_switch_seq``
     - 250
     - 1,000
     - 0
     - 1,250
   * - ``lsc_regs``
     - 300
     - 1,400
     - 0
     - 1,700
   * - ``lsc_ring_stage`` (x2)
     - 1,150
     - 0
     - 0
     - 1,150
   * - total
     - 16,000
     - 40,000
     - 2,500
     - 58,500

The codecs dominate the gates because their XOR trees are wide. The hold cells sit on the macro inputs. At about 280 cells an entry, the queue depth moves the total by about 2,200 cells at depth 24 and 4,500 at depth 48. By this estimate even depth 24 stays above 50,000 cells, so the first synthesis was to decide the depth (24 to 48) that comes nearest 50,000. It took depth 24 (run record First synthesis and queue depth).

Core area
~~~~~~~~~

The plan's area followed from the same estimate. Synthesis gives 15,335 um2 with the macros (``make synth`` at 2d99a71), and the outline under Floorplan was derived from the synthesized area at RTL freeze.

.. list-table::
   :header-rows: 1

   * - part
     - count
     - unit area (um2)
     - area (um2)
   * - flops as ``SDFH``
     - 16,000
     - 0.36
     - 5,830
   * - gates (XOR-heavy)
     - 40,000
     - 0.11 on average
     - 4,400
   * - hold cells
     - 2,500
     - 0.07
     - 180
   * - 64x64 macros
     - 8
     - 234
     - 1,870
   * - 256x32 macros
     - 2
     - 351
     - 700
   * - total
     -
     -
     - 12,980

At 50% utilization the estimate gave a core of about 26,000 um2, about 132 um by 197 um at 1.5:1, which the plan rounded to 130 by 195 um.

Pins
~~~~

The ports give 3,773 pins:

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - west
     - ``req_*`` 44, ``wd_*`` 522, ``cpl_*`` 524
     - 1,090
   * - east
     - ``dfi0_*`` 642, ``dfi1_*`` 642
     - 1,284
   * - north
     - ``ring_in_*`` 577, ``axi_*`` 106, clocks, resets, ``irq`` and scan 23
     - 706
   * - south
     - ``ring_out_*`` 577, ``sch0_*`` 58, ``sch1_*`` 58
     - 693

The east edge is the densest side, with a pin each 0.15 um along 195 um, about one in three M4 tracks. The ring puts 577 pins on about 50 um of the north and south edges. M5 (48 nm pitch) and M7 (64 nm pitch) give about 1,820 vertical tracks over that width, and the ring takes about a third of them down the whole block. Its 577 flops a stage take about 210 um2, or 28% of a 50 by 15 um fence.

Timing budgets
~~~~~~~~~~~~~~

The budget outside the block is the locked input and output delay. The rest of the period, less 40 ps of setup uncertainty, is ours, and it covers only the wire to the port register and that register, because each port meets a register with no logic between. The exceptions are ``cpl_ready`` and ``req_valid``, which only load skid registers.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - outside (ps)
     - inside (ps)
   * - requests, write pull, completions
     - ``clk``
     - 500
     - 710
   * - DFI data
     - ``clk``
     - 625
     - 585
   * - scheduler link
     - ``clk``
     - 450
     - 760
   * - ring
     - ``clk``
     - 600
     - 610
   * - ``irq``
     - ``clk``
     - 500
     - 710
   * - AXI4-Lite
     - ``axi_clk``
     - 1,000
     - 1,460
   * - scan ports in ``shift``
     - 10 ns
     - 2,000
     - 7,960

Inside the block, the main register-to-register budgets at SS are the following.

.. list-table::
   :header-rows: 1

   * - path
     - budget (ps)
     - note
   * - pick loop
     - 1,210
     - about 20 gate levels
   * - macro read data to the next register
     - 870
     - estimate, after 338 ps of scaled clock to data
   * - register to macro input
     - 1,130
     - estimate, less the launching flop and 78 ps of scaled setup
   * - ring stage 1 to stage 2
     - 1,210
     - about 165 um of wire down the block
