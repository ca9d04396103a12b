Interface
=========

Unakite-LSC is seen by four neighbours: the home agent on the west edge (requests, write data and completions), the channel's command scheduler on the south edge (one link a subchannel), the DFI data buses on the east edge and the AXI4-Lite slave on the north edge. The mesh ring crosses the block north to south. This note gives what each port does and what the block does when requests meet, cycle by cycle where the bench needs it.

A cycle is one period of ``clk``. "In cycle c" means the value is present during cycle c and is sampled at the rising edge that ends it. All outputs are driven straight from registers, except ``axi_bvalid`` and ``axi_rvalid``, which the AXI reset also gates.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 1.25 ns
   * - ``axi_clk``
     - in
     - AXI4-Lite clock, 2.5 ns, divided from ``clk`` outside the block with rising edges aligned
   * - ``rst_n``
     - in
     - core reset, asynchronous, active low
   * - ``axi_rst_n``
     - in
     - AXI reset, asynchronous, active low
   * - ``scan_en``, ``test_mode``
     - in
     - scan shift enable and test mode, both low in functional operation
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - eight scan chains, stitched in the layout; ``scan_out`` is low while ``scan_en`` is low
   * - ``irq``
     - out
     - interrupt, level, high while any enabled interrupt status bit is set

Each reset goes through a two-flop synchronizer on its own clock. The core logic enters and leaves reset two ``clk`` cycles after ``rst_n``. The AXI side enters reset when ``axi_rst_n`` is asserted, whatever its length, and leaves it at the second ``axi_clk`` edge after the release. While ``test_mode`` is high the synchronizers are bypassed.

Core reset alone
   A core reset must last at least 4 ``clk`` cycles. All traffic and configuration are dropped: the queue, the slot table, the credit counters (to zero), the completion buffer, the switch and copy state and every register return to their reset values. ``req_ready`` is low from the reset until the map and counter RAMs have been cleared, which takes 256 cycles after the reset ends. AXI accesses to any register are answered with SLVERR while the core is in reset, including an access that was in progress when the core reset was asserted. The AXI side is not in reset then, so it accepts the access and answers it. Accesses to the map and counter windows are answered with SLVERR until the clear is done. The ring is not reset.

AXI reset alone
   The transfer in progress on the AXI4-Lite port is ended without a response, and the slave returns to idle. ``axi_bvalid`` and ``axi_rvalid`` are low from the assertion of ``axi_rst_n`` for as long as it is low, and no response of a transfer that the reset ended is presented after the release. ``axi_awready``, ``axi_wready`` and ``axi_arready`` are low from the first ``axi_clk`` edge after the assertion until the AXI side leaves reset. The core keeps running. A register access that had already been passed to the core completes there, and its result is dropped. The first access after the AXI reset ends is served normally.

Integration rule for resets
   The home agent's request and completion ports and the scheduler link must be reset with ``rst_n`` on both sides. The scheduler returns its queue slots as credits after reset, and its first credit pulse must come at least 16 cycles after its own reset ends. The skew between the two sides' reset releases must stay below 14 cycles, so no credit is sent while the block's counters are still held in reset. The block ignores issue notifications and DFI read data for command ids that are not in its slot table.

Requests
--------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``req_valid``, ``req_ready``
     - in, out
     - valid/ready handshake, a transfer in a cycle with both high
   * - ``req_write``
     - in
     - 1 for a write of one 64-byte line, 0 for a read
   * - ``req_tag[7:0]``
     - in
     - returned with the completion; a write's tag must differ from every other outstanding write's, because write data is pulled by tag
   * - ``req_rank[2:0]``, ``req_bank[4:0]``, ``req_row[16:0]``, ``req_col[6:0]``, ``req_half``
     - in
     - line address

Two lines that differ only in ``req_half`` are buddies. The two buddies at one rank, bank, row and column form a column pair.

``req_ready`` is a register output. It is high when the request entries in use, plus the header in the skid, plus a transfer in the current cycle, are at most ``QUEUE_DEPTH`` - 3, the request slots in use plus the headers in flight plus that transfer are at most 61, and both RAM clears are done. It is high only when the core is out of reset, the RAM clear is done, and the queue and the completion buffer can take the request whatever happens in the next cycles. In particular it is high whenever the number of request entries in the queue plus the headers in flight towards it is at most ``QUEUE_DEPTH`` - 6, and the number of request completion slots in use (accepted and not yet completed) plus the headers in flight is at most 58. Otherwise it may be low. The bench and the reference model take transfers as they happen at the port.

Every accepted request gets exactly one completion, in acceptance order.

Write data pull
---------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``wd_req_valid``, ``wd_req_tag[7:0]``
     - out
     - pull of one write line by its request tag, one cycle pulse
   * - ``wd_rsp_valid``, ``wd_rsp_data[511:0]``
     - in
     - the pulled line, exactly two cycles after the pull, in pull order

Writes are not stored in the block. A write completes (its slot is done) in the cycle after its line's last DFI cycle. The line of a write command is pulled when the scheduler announces its DFI data cycle (see the scheduler link). The home agent must answer every pull with ``wd_rsp_valid`` exactly two cycles later. Byte n of a line is bits ``8n+7 : 8n``. The tag is the request's tag, so the home agent must hold a write's data until the write's completion.

Completions
-----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``cpl_valid``, ``cpl_ready``
     - out, in
     - valid/ready handshake
   * - ``cpl_tag[7:0]``, ``cpl_write``
     - out
     - the request's tag and type
   * - ``cpl_error``
     - out
     - the read line was uncorrectable; its data is passed on uncorrected
   * - ``cpl_data[511:0]``
     - out
     - read data, zero for a write

Completions come in acceptance order. A read completes once its line has been decoded, a write once its data has gone out on DFI. While ``cpl_valid`` is high and ``cpl_ready`` low, every completion output holds its value.

Read latency: a read line that is the oldest outstanding request, with ``cpl_ready`` high and no background copy write in the same cycles, has ``cpl_valid`` high at most 9 cycles after the first DFI cycle that carries it. The design gives 7 cycles for a paired line and 6 for an independent one (counted from its first DFI cycle).

Scheduler link
--------------

One link a subchannel, N = 0 or 1.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``schN_cmd_valid``
     - out
     - one command in this cycle
   * - ``schN_cmd_write``
     - out
     - write command
   * - ``schN_cmd_rank[2:0]``, ``schN_cmd_bank[4:0]``, ``schN_cmd_row[16:0]``, ``schN_cmd_col[6:0]``
     - out
     - DRAM address
   * - ``schN_cmd_bc8``
     - out
     - burst chop 8 (a lone paired line); 0 for BL16
   * - ``schN_cmd_half``
     - out
     - C3 of a burst chop, and the line's half for an independent command; 0 for a merged pair
   * - ``schN_cmd_paired``
     - out
     - paired command, issued on both subchannels in the same cycle
   * - ``schN_cmd_id[5:0]``
     - out
     - command id, the completion slot of the command's (first) line
   * - ``schN_credit``
     - in
     - one returned queue slot of the scheduler, one cycle pulse
   * - ``schN_rd_issue``, ``schN_rd_id[5:0]``
     - in
     - the read command with this id has been issued to DRAM
   * - ``schN_wr_issue``, ``schN_wr_id[5:0]``
     - in
     - the write command with this id will have its first DFI data cycle exactly ``WR_LEAD`` cycles later

Command forms:

.. list-table::
   :header-rows: 1

   * - command
     - subchannels
     - ``cmd_bc8``
     - ``cmd_half``
     - ``cmd_paired``
     - ``cmd_id``
     - DFI data cycles
   * - independent line, half h
     - h only
     - 0
     - h
     - 0
     - slot of the line
     - 2 on subchannel h
   * - merged paired pair
     - both
     - 0
     - 0
     - 1
     - slot of the half 0 line
     - 2 on both, half 0 line first
   * - lone paired line, half h
     - both
     - 1
     - h
     - 1
     - slot of the line
     - 1 on both

Credits: the block holds one credit counter a subchannel (6 bits, zero at reset). The scheduler must never hold more than 63 credits with the block. A credit pulse in cycle c can be used by a pick in cycle c+1. A pick consumes one credit on each subchannel that its command uses (a merged pair one on each).

Reads: the scheduler must raise ``schN_rd_issue`` with the command's id on every subchannel that the command uses, in the same cycle for a paired command. DRAM returns read data in issue order on each subchannel. The first DFI data cycle of a read must come at least 4 cycles after its issue notice. A paired command's data arrives in the same cycles on both subchannels.

Writes: the scheduler raises ``schN_wr_issue`` with the id exactly ``WR_LEAD`` cycles before the first DFI data cycle D of the command (register ``WR_LEAD``, 8 at reset, 8 to 15). For a paired command it raises both notices in the same cycle. The block pulls the line needed in cycle D with ``wd_req_valid`` in cycle D - 5. When two lines are due for pulling in one cycle, subchannel 0's line or the pair's first line goes first and the other is pulled in the next cycle. A merged pair's second line, needed in D + 1, is pulled in D - 4. ``WR_LEAD`` may be changed only while no write is outstanding.

Ordering: the scheduler must never reorder two commands to one line. The block never sends a command to a line while an older command to that line is still in its queue.

DFI data
--------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``dfiN_wrdata[319:0]``, ``dfiN_wrdata_en``
     - out
     - write data, eight beats of 40 bits a cycle
   * - ``dfiN_rddata[319:0]``, ``dfiN_rddata_valid``
     - in
     - read data, eight beats of 40 bits a cycle

Beat b is bits ``40b+39 : 40b`` and device d (0 to 9) of a subchannel is bits ``4d+3 : 4d`` of a beat. The line and code formats are given in the specification (Line formats and codes). An independent read or write uses two consecutive DFI cycles on its subchannel, a merged paired pair two on both subchannels (half 0 line first), a lone paired line one on both. ``dfiN_wrdata_en`` is high exactly in the data cycles of a write. Read data for an id that has no outstanding read on that subchannel is dropped.

Mesh ring
---------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``ring_in_valid``, ``ring_in_data[575:0]``
     - in
     - ring input, north edge
   * - ``ring_out_valid``, ``ring_out_data[575:0]``
     - out
     - ring output, south edge

The ring crosses in exactly two cycles: the value at ``ring_in_*`` in cycle c is at ``ring_out_*`` in cycle c + 2, whatever the block's state. Its two stages have no reset, so a reset of the block never drops mesh traffic. When ``ring_in_valid`` is low the data stages hold their value, so ``ring_out_data`` is defined only with ``ring_out_valid``.

Pick rules
----------

Accepted requests pass a header skid register and a map look-up stage before they enter the queue. A request accepted in cycle c is in the skid in cycle c + 1, reads the failed-device map in cycle c + 1, is in the look-up register in cycle c + 2 and enters the queue at the end of cycle c + 2, so that it can be picked in cycle c + 3 at the earliest. Its command is then at the scheduler port in cycle c + 4. The look-up stage holds when the map RAM is taken by the RAM clear or the switch sequencer, or when the copy engine inserts an entry in that cycle (one insertion a cycle, copy first).

A hold stops only the map read. The header in the look-up register enters the queue in any cycle without a copy insertion or a map write to its address, even while another user has the map port. The next header reads the map when the look-up gets the port, and until then it waits in its queue entry, with the headers accepted after it behind it in acceptance order. ``req_ready`` does not fall for a hold, so each hold delays every later header by one cycle until a cycle without a request (a request accepted in cycle c is picked in cycle c + 4 at the earliest after one hold, and c + 5 after two).

An entry's mode is set at insertion from the map word and the copy position of that cycle:

- mode independent: independent;
- mode paired: paired with the map's device f;
- mode copying: rows below the row pointer are paired. In the row in copy, column pairs below the copy column are paired, the column pair in copy is blocked, and the rest is independent. Rows above the pointer are independent.

A map write to the address of a header in the look-up stage makes it read the map again, so no header enters with a stale map word. The header does not enter in that cycle, reads again at its next look-up and enters the cycle after. An entry inserted in the cycle of a flip is flipped too.

The map RAM has one port. Its users, highest priority first, are: the clear, the copy's map write (in the cycle after a flip), the read of a rank's bank 0 word for a crossing or a ``SWITCH`` write, a window access that has waited 8 cycles, the switch's 32 map writes, the look-up, and a window access that has not yet waited 8 cycles.

Only the bank at ``COPY_POSITION`` has a column pair in copy, and its mode follows the position. In the other copying banks of the rank, rows below the pointer are paired and the rest independent. When the last row of a bank is done, one map write sets the bank paired with the pointer at ``COPY_ROWS``. With ``COPY_ROWS`` below the device's rows (for tests), the rows beyond it count as paired without having been copied.

In every cycle at most one entry is picked. An entry is ready when

1. it is valid;
2. no older entry in the queue is to the same line, except that a copy entry does not wait for older request entries that are blocked by the copy;
3. its rank is not stopped by the switch sequencer;
4. it is not blocked by the copy.

Its credit need is one credit on subchannel h for an independent entry of half h, and one on each subchannel for a paired entry. Let R be the oldest ready entry. If R's need is met, R is picked. Otherwise R reserves every subchannel in its need, and the pick is the oldest ready entry whose need is met and uses no reserved subchannel. This keeps a paired entry from being starved by younger independent picks.

A paired pick P merges with its buddy B when B is ready, paired, of the same type (read or write) and of the same kind (request or copy). A copy write entry is ready only while both copy write entries are in the queue, so the copy's write is always merged. The merged command carries the half 0 line's slot as its id. A pick consumes its credits in the pick cycle.

Requests to one line keep their order, because of rule 2 and because the scheduler never reorders commands to one line. Requests to different lines may be sent in any order that the rules above give; the reference model gives the exact order.

Revision for the two-slot scheduler
-----------------------------------

The scheduler's next revision holds a merged pair in two of its queue slots on each subchannel. The block has a revision for it, which the engineering change in ``eco/`` makes from the frozen design. Both revisions are delivered, and only the credit rules below differ.

- A paired entry whose buddy is ready for a merge (the merge rule above) needs two credits on each subchannel. With fewer it is not picked, neither as a merged pair nor as a lone line. When it is the oldest ready entry, it reserves both subchannels, as any oldest ready entry does, and a younger entry reserves nothing.
- A merged pair consumes two credits on each subchannel in its pick cycle.
- The scheduler returns both credits of a merged pair on each subchannel, one pulse a cycle, once the pair has issued.

The copy's write is always merged, so it needs two credits on each subchannel too. A lone paired line and an independent line need and consume one credit as before.

Mode switch and background copy
--------------------------------

The map holds a word for each rank and bank (address ``{rank, bank}``):

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 1:0
     - mode
     - 0 independent, 1 copying, 2 paired; 3 must not be written (the look-up takes it as paired)
   * - 6:2
     - device
     - the mapped (first failed) device f, 0 to 19
   * - 24:7
     - row pointer
     - rows below it are paired while the bank is copying
   * - 31:25
     -
     - zero

A switch is requested for a rank by a threshold crossing of one of its devices or by a write of the ``SWITCH`` register. If the rank is independent and has no switch pending or active, a pending bit and the device are recorded for it. If the rank is pending, being switched, copying or paired, the request only records a second failed device in ``SECOND_DEVICE`` and raises the second-device interrupt, unless the device is the rank's mapped device, in which case nothing happens. Decoding still erases only the mapped device. When a threshold crossing and a ``SWITCH`` write for one rank both wait to be recorded, the crossing is recorded first, so its device becomes f and the ``SWITCH`` device is recorded as the second device.

Ranks are served one at a time, lowest pending rank first. The service of a rank includes its copy, and the next pending rank's service starts only after the served rank's last copy write has been picked:

1. Picking stops for rank r from the second cycle after its service starts, and the pending bit clears. Its entries stay in the queue and new requests to it are still accepted.
2. The block waits until every command of rank r that was picked has completed its data transfer (a read line decoded, a write line sent on DFI).
3. The 32 map words of rank r are written (copying, device f, row pointer 0), and picking resumes two cycles after the last write. The copy starts at bank 0, row 0, column 0, whose entries are blocked from the cycle the copy becomes active.

The copy engine then walks the rank bank by bank, row by row (``COPY_ROWS``) and column by column (``COPY_COLUMNS``). For each column pair:

1. The column pair becomes the one in copy: request entries to its lines are blocked, in the queue and at insertion.
2. At least ``COPY_INTERVAL`` cycles after its previous insertion (there is no wait before the first reads), the engine inserts two copy reads (half 0 with slot 62 on subchannel 0, half 1 with slot 63 on subchannel 1, independent), in two consecutive cycles.
3. Once both lines are in slots 62 and 63, and at least ``COPY_INTERVAL`` cycles after the second read's insertion, it inserts the two halves of the paired write, which merge at the pick.
4. In the cycle the merged write is picked, every request entry of the column pair becomes paired with device f and is no longer blocked, and the next column pair becomes the one in copy, blocked from the next cycle. The engine waits until the write's data has been read from slots 62 and 63 before it inserts the next reads, also when they are the first reads of the next rank's copy.

A copy line that was uncorrectable is written back poisoned (two check symbols other than f inverted in each codeword), so every later read of it reports an error. Its column pair's address is logged in ``POISON_ADDRESS`` and the poison interrupt is raised when the line arrives, once for each bad line. ``COPY_POSITION`` keeps the last column pair after the copy ends. A second-device request overwrites the rank's ``SECOND_DEVICE`` byte and raises the interrupt each time. After the last column of a row, the row pointer of the bank's map word is written. After the last row of a bank, the bank's mode becomes paired. After the last bank the copy-done interrupt is raised and the rank is paired.

The copy uses the two completion slots 62 and 63, which requests never use, so it always has slots. It also has two queue entries that requests never use.

Registers
---------

AXI4-Lite, 12-bit byte addresses, 32-bit data. Writes must have all four strobes set, otherwise they are answered with SLVERR and change nothing. An address that is not a multiple of 4 gets SLVERR. A write to a read-only register gets OKAY and changes nothing. Range checks take the whole 32-bit word of the registers that give a range, and ``SWITCH`` checks only its device field. Bits outside a register's fields are ignored on write and read as zero (``COPY_INTERVAL`` above [15:0], ``IRQ_ENABLE`` above [4:0], ``SWITCH`` other than [31], [10:8] and [4:0]), and a write is never refused for them. ``COPY_ROWS`` and ``COPY_COLUMNS`` are read again in every cycle of a copy, so they must be written only while no copy is active (``STATUS[2]`` low). One access is served at a time, and a write's address and data are accepted together, once both are valid. When a read and a write arrive in the same cycle the read is served first. Unmapped addresses answer SLVERR. Every register lives in the core domain.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x000
     - ``ID``
     - RO
     - 0x4C534301
     - block identifier
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - [0] RAM clear busy, [1] switch active (stop, drain or map update), [2] copy active, [5:3] rank being switched or copied, [15:8] pending ranks
   * - 0x008
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] switch recorded as pending, by a crossing or a ``SWITCH`` write, [1] copy done, [2] second failed device, [3] poisoned copy line, [4] error event lost
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - enables of the bits above
   * - 0x010
     - ``THRESHOLD``
     - RW
     - 256
     - error count at which a device's switch is requested
   * - 0x014
     - ``WR_LEAD``
     - RW
     - 8
     - [3:0] write notice lead in cycles, 8 to 15; other values get SLVERR
   * - 0x018
     - ``COPY_ROWS``
     - RW
     - 131072
     - [17:0] rows a bank to copy, 1 to 131072; other values get SLVERR
   * - 0x01C
     - ``COPY_COLUMNS``
     - RW
     - 128
     - [7:0] column pairs a row to copy, 1 to 128; other values get SLVERR
   * - 0x020
     - ``COPY_INTERVAL``
     - RW
     - 0
     - [15:0] least cycles from the last insertion of a pair of copy entries to the next
   * - 0x024
     - ``SWITCH``
     - WO
     - 0
     - write [31] = 1 with [10:8] rank and [4:0] device (0 to 19, else SLVERR) to request a switch; a write with [31] = 0 does nothing; reads as zero
   * - 0x028
     - ``COPY_POSITION``
     - RO
     - 0
     - column pair in copy: [2:0] rank, [7:3] bank, [24:8] row, [31:25] column
   * - 0x02C
     - ``POISON_ADDRESS``
     - RO
     - 0
     - last poisoned column pair, same layout
   * - 0x030
     - ``SECOND_DEVICE_LO``
     - RO
     - 0
     - ranks 0 to 3, a byte each: [7] valid, [4:0] device
   * - 0x034
     - ``SECOND_DEVICE_HI``
     - RO
     - 0
     - ranks 4 to 7
   * - 0x038
     - ``LOST_COUNT``
     - RO
     - 0
     - [15:0] error events dropped, saturating
   * - 0x400 to 0x7FC
     - map window
     - RW
     - 0 after the clear
     - map word of address ``{rank, bank}`` at 0x400 + 4 x address
   * - 0x800 to 0xBFC
     - counter window
     - RW
     - 0 after the clear
     - error count of ``{rank, device}`` at 0x800 + 4 x address, devices 0 to 19 (words of devices 20 to 31 are plain storage that the hardware never updates)

Software may write map words only for ranks with no request in flight, for example to restore a paired rank after a power cycle. A register write that races the hardware's own update of a counter may be lost, and software clears counters only while idle. The map and counter windows share their RAM's single port with the hardware. A window access waits for a free cycle, and after 8 cycles of waiting it takes the next cycle, so it is never starved.

Error counting
--------------

Devices are numbered 0 to 19 in a rank: subchannel 0's devices are 0 to 9 and subchannel 1's are 10 to 19, in both modes. Every decoded line gives one error event for each device that it corrected with a nonzero value, an uncorrectable line none. Events coalesce per rank and device in a 4-entry buffer that updates the counter RAM with one read-modify-write every two cycles. The events of one cycle are taken in the order subchannel 0 decoder, subchannel 1 decoder, paired decoder, and by increasing device within a line. An event adds to the entry of its rank and device, or takes a free entry, or is dropped when none is free. A dropped event increments ``LOST_COUNT`` and sets ``IRQ_STATUS[4]``. A counter saturates at 0xFFFFFFFF. When a count goes from below ``THRESHOLD`` to at least ``THRESHOLD``, a switch is requested for the rank and device.
