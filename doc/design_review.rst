Design review
=============

The architecture plan was reviewed before any design work by reviewers who had no part in it and were given only the requirements and the plan. They worked concrete cases through it step by step, covering ordinary operation, limits, errors and mode changes, and the budgets (area and pins against the floorplan, timing across boundaries and corners, clocks and power). They recomputed the budgets and reported only faults they could show with a failing case. The plan was then fixed, with no requirement eased, and the fixes are part of the specification. A second review of the plan found the cases SR-1 to SR-6.

Each serious finding has a bench run, a protocol model, an own check or a flow stage that covers it, and the last column gives its last result with the run and the commit. The sign-off's bench check last ran all twelve runs of the base in Sign-off run 11 and of the ECO revision in ECO sign-off run 6 (both ea3d6a1, the release run of release 1.2), where all pass. Both protocol models were last run at 958499b.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - On a rank in copy, a merged paired read followed by independent reads on both subchannels brings three decoded lines to the completion buffer in one cycle while an older write holds the head. One write port and one staged line lose the third.
     - serious
     - Two staged lines ahead of the macro write port. Lines that finish within L cycles used at most L+2 DFI cycles, so two are enough.
     - run ``credits``, pass in Sign-off run 9 (3e69d32)
   * - DR-2
     - Pulling write data at the write notice leaves up to ten pulled lines waiting at ``WR_LEAD`` 15 with writes on both subchannels, against two staged lines. Wrong data goes to DRAM with valid check symbols.
     - serious
     - The notice is delayed by ``WR_LEAD`` - 7, so the pull goes out at D - 5 for any ``WR_LEAD``.
     - run ``writes``, pass in Sign-off run 9 (3e69d32)
   * - DR-3
     - Credits come back to the two subchannels in alternate cycles. Younger independent picks take each one, the oldest paired entry never sees both at once, and its head slot stalls the channel until the queue drains.
     - serious
     - The oldest entry that waits only for credits reserves its subchannels against younger picks. The reference model has the rule before its trace is taken.
     - run ``credits``, pass in Sign-off run 9 (3e69d32)
   * - DR-4
     - With f = 3 and a second bad device in one codeword, the copy reads the line as uncorrectable and writes it back with fresh check symbols. Later paired reads return wrong data with ``cpl_error`` low.
     - serious
     - The line is written back poisoned, its column pair is logged in ``POISON_ADDRESS`` and an interrupt is raised.
     - run ``switch``, pass in Sign-off run 9 (3e69d32)
   * - DR-5
     - A write reads its map word one cycle before the copy flips its row, enters the queue after the flip as independent and unblocked, and its BL16 overwrites half of a converted pair.
     - serious
     - The mode is decided at insertion from the map word and the live copy position, and the flip writes device f as well. SR-4 completes the fix.
     - run ``switch``, pass in Sign-off run 9 (3e69d32). Pipeline model, no error (958499b)
   * - DR-6
     - A read blocked by the copy holds the oldest completion slot while 63 later requests fill the buffer. The copy finds no slot for its next column pair and waits on the read. Deadlock.
     - serious
     - Slots 62 and 63 are kept for the copy, and acceptance stops at 62 outstanding requests.
     - run ``copy_stress``, pass in Sign-off run 9 (3e69d32). Message model, no error (958499b)
   * - DR-7
     - A crossing on another rank during a copy is dropped and that rank never pairs. A crossing on the rank in copy restarts it at row 0, so converted rows are copied again from paired data.
     - serious
     - A pending bit and device a rank, served one rank at a time. On a rank that is copying or paired a crossing only records the second device.
     - run ``switch``, pass in Sign-off run 9 (3e69d32)
   * - DR-8
     - With straps on M8 only, horizontal like the M1 and M2 rails, vias form only where shapes overlap, and 35 of 352 VDD rails connect. The macro M4 stripes fare the same.
     - serious
     - Rails and macro M4 stripes are stacked to M9 at each M9 strap of their net, each macro column gets M9 straps of both nets, and the routing budget counts the stacks.
     - floorplan check, pass at 2d99a71. In Sign-off run 9 (3e69d32) the grid check passes and the static drop is 2.85% on VSS and 2.38% on VDD at the sign-off's macro load, within 3%. The grid was widened for it (Static drop at the completion macros)
   * - DR-9
     - The plan's own unit figures give about 56,000 cells at depth 32, leave out about 2,500 hold cells at the macro inputs and price XOR trees at 0.09 um2 instead of 0.13.
     - serious
     - Budget by unit with hold cells and 0.13 um2 XOR gates. The first synthesis picks the depth (24 to 48) nearest 50,000 cells, and the outline follows its area.
     - First synthesis and queue depth (9e3817c), 84,011 cells at depth 24, the depth taken. ``make synth`` at 2d99a71 gives 84,762 (Specification, Cell count). Depth 24, the smallest allowed, misses 50,000 by far
   * - DR-10
     - One independent line can bring eight distinct (rank, device) events in a cycle into a 4-entry buffer that drains at half an update a cycle, and DFI data cannot stall. Events are lost by no stated rule.
     - serious
     - One event per line and corrected device, coalesced with a count. A full buffer drops the event, sets a sticky status bit and counts the loss.
     - run ``regs``, pass in Sign-off run 9 (3e69d32)
   * - DR-11
     - Completion macros stacked in the middle leave M6 alone, about 1,750 tracks, for 1,024 to 2,000 east-west nets.
     - serious
     - Two groups of four macros in the north-west and south-west quarters, as facing pairs. No 512-bit bus crosses a macro.
     - First global route (a438cb1), 27 overflowing edges, 18 of them on M6. The routed layout of Sign-off run 9 (3e69d32) has 299 tracks of overflow after the tree, no edge short of tracks and router DRC 0
   * - DR-12
     - Macro Liberty is typical only and sign-off derates it by 10%, while ASAP7 cells slow by about 1.52 to SS. Macro-path margins read about 90 ps too kind.
     - minor
     - Our budgets scale macro delays and constraints by 1.55 and mark macro-path figures as estimates.
     - Specification (Memories): the constraints scale the macros by corner, late by 1.55 at SS on delays and setup checks and early by 0.68 at FF on delays, with the 5% OCV on top (6deb436). Macro paths timed before and after (Macro paths at the corner scale): on the layouts of release 1.1 the worst path out of a macro at SS fell from +138.8 to +23.8 ps on the flow's extraction, and on the layout of release 1.2 (ea3d6a1) the worst slacks are +76.3 ps into and +71.2 ps out of a macro at SS, and +16.4 ps into and +106.6 ps out of one in hold at FF. Estimates, since the scale is derived
   * - DR-13
     - With three errors besides f, the T values can pass both ratio tests at j = f, where the divisor is zero.
     - minor
     - The paired search skips j = f.
     - run ``random``, pass in Sign-off run 9 (3e69d32)
   * - DR-14
     - A merged command carries one id, so the pull tag and the completion slot of the second line cannot be found.
     - minor
     - The slot table holds the buddy slot.
     - run ``merged``, pass in Sign-off run 9 (3e69d32), 1000 lines per 1,000 cycles
   * - DR-15
     - After a core reset alone the credit counters restart at zero, and a scheduler that was not reset returns no credits.
     - minor
     - Integration rule: the scheduler link and the home agent ports are reset with ``rst_n``. Notices and DFI data for ids not in the slot table are ignored.
     - run ``resets``, pass in Sign-off run 9 (3e69d32)
   * - DR-16
     - An AXI write to the map during the clear after reset gets OKAY and is then overwritten with zero.
     - minor
     - RAM window accesses get SLVERR until the clear ends.
     - run ``resets``, pass in Sign-off run 9 (3e69d32)
   * - DR-17
     - The ECO changes the merge rule, and the copy write-back is a merged pair too.
     - minor
     - Copy commands pass through the same pick, so the ECO rule covers them. The buddy bit is registered in the base. The two-credit state takes two spare flops, which stand on the clock tree already.
     - ECO revision, runs ``switch``, ``copy_stress`` and ``two_slot`` pass in ECO sign-off run 5 (3e69d32), in RTL and at gate level. The rounds added to ``two_slot`` kill survivor 26, and the mutation check of that run catches 29 of 30 mutants, survivor 28 being one that cannot be killed (ECO for the two-slot scheduler, Survivor 26; ECO sign-off runs, ECO sign-off run 5)
   * - DR-18
     - Ring flops reset by ``rst_n`` would drop mesh traffic during a reset of the block alone.
     - minor
     - The ring stages have no reset.
     - runs ``resets`` and ``flips`` and the ring check of every run, pass in Sign-off run 9 (3e69d32), and the gate-level ring check passes on its layout
   * - SR-1
     - A request to a line of the column pair in copy, queued before the copy reached it, is older than the copy read of that line. The copy read waits on it and it waits on the copy.
     - serious
     - Copy entries do not wait for older request entries that the copy blocks.
     - run ``switch``, pass in Sign-off run 9 (3e69d32). Pipeline model, no error (958499b)
   * - SR-2
     - Blocked requests fill the queue and leave no entry for the copy.
     - serious
     - Two queue entries are kept for the copy.
     - run ``copy_stress``, pass in Sign-off run 9 (3e69d32)
   * - SR-3
     - Credits that the scheduler sends while the block is still in reset are lost.
     - serious
     - Integration rule: the first credit comes at least 16 cycles after the scheduler leaves reset, and the reset releases differ by less than 14 cycles.
     - run ``resets``, pass in Sign-off run 9 (3e69d32)
   * - SR-4
     - A header held before insertion across two row flips compares only with the last flipped row and enters in the wrong mode.
     - serious
     - The mode is decided at insertion from the map word and the live copy position. Map writes make the header in the look-up stage read the map again.
     - runs ``switch`` and ``flips``, pass in Sign-off run 9 (3e69d32). ``flips`` fails on two broken copies of the RTL (Held headers across row flips, a9e5283). Pipeline model, no error (958499b)
   * - SR-5
     - One request to the row in copy holds the head of the completion order, so every rank stalls for the whole row.
     - serious
     - The copy blocks and flips one column pair at a time.
     - run ``switch``, pass in Sign-off run 9 (3e69d32)
   * - SR-6
     - After a switch started by a ``SWITCH`` write, the mapped device can still cross the threshold and is then recorded as the second failed device.
     - minor
     - A crossing of the mapped device is ignored.
     - runs ``switch`` and ``copy_stress``, pass in Sign-off run 9 (3e69d32)
