ECO for the two-slot scheduler
==============================

The ECO revision makes a merged pair need and take two credits on each subchannel (Specification, ECO). Its RTL and bench are the frozen ones with the patches in ``eco/``, and its layout is the routed base of commit b143e62 changed by ``eco/layout.tcl`` and ``eco/route.tcl``, then filled, checked and written by the base's final stage. Every figure below is from the flow's own timing at SS in ``func`` with 40 ps of uncertainty and 5% derates, unless it says otherwise.

First version
-------------

The first version of the change read the credit availability through a tree of OR4 and OR2 gates for whether the oldest entry merges, and computed the counter's next value after the base's own (a decrement of the base value, then an OR of its bits). It added 74 cells and read -399 ps on the global routes. Two paths were late:

- The counter's path ran through the base's adder, then through five more gates of the change. The base adder's output came at 1,484 ps against 1,468 required.
- The pick's path through the credits gained the whole merge tree. In the base that path had 158 ps of slack after routing, and the tree with its last gate took 355 ps.

The counter's next value now comes from early values of the counter alone (count + return - 2, and whether next > 1 for either count of used credits), which the late signals choose in one gate. Bit 0 of the base's next value tells a pick that used one credit from one that used none. The merge tree is now one-stage SLVT gates (NOR3, NOR3, NAND3, NOR3) on the registers' QN outputs, and the last gate of the availability is one OAI21 for subchannel 0 and an OA21 for subchannel 1.

.. list-table::
   :header-rows: 1

   * - version
     - cells added
     - setup on global routes (ps)
     - setup routed (ps)
   * - OR tree, counter after the base's next value
     - 74
     - -399
     - not routed
   * - one-stage tree, counter chosen late
     - 150
     - +19.2
     - -9.5
   * - the same, flavour swaps on the extracted wires down to 15 ps
     - 150 and 30 swapped
     - +16.0
     - +21.1

The first flavour swap was the flow's own setup repair with only threshold swaps allowed. It changed 12,755 cells and inserted 18 hold buffers, so the ECO now swaps the cells of the worst path itself, one path at a time, and leaves clock tree cells alone. Its first version also took clock tree buffers, which the frozen check found (27 clock tree cells changed).

Result
------

From ``make eco`` on commit e16668b::

    availability_gate 0 _17228_ AND2x2_ASAP7_75t_L loads_moved 3
    availability_gate 1 _17230_ NAND2x1_ASAP7_75t_L loads_moved 4
    cells_added 150
    cells_removed 4
    placed 150 farthest_um 2.26
    nets_rerouted 255
    router_drc_violations 0
    cells_swapped 30

.. list-table::
   :header-rows: 1

   * - figure
     - base (b143e62)
     - ECO
   * - setup at SS, ``func``
     - +27.2 ps
     - +21.1 ps
   * - hold at FF
     - +7.1 ps
     - +7.8 ps
   * - cells added, removed, moved
     -
     - 150, 4, 0 (and 76 one-site fill cells)
   * - cells changed in flavour
     -
     - 30, none of the clock tree
   * - router DRC
     - 0
     - 0
   * - design area
     - 18,848 um2
     - 18,869 um2

The four removed cells are the two gates that gave the pick its credit availability, whose loads now take the new one, and the tie cells of the two spare flops that became ``credit_two``. The sign-off's frozen check, run alone on an earlier build of the same scripts, found no change of ports, pins, outline or clock tree, only these four cells in placement, and cells_added=150, cells_moved=0.

The ECO netlist is proved equivalent to the patched RTL by ``make eco-equivalence`` (EQUIVALENT, about a minute at 8 threads on e16668b). On a copy of the same netlist at 4 threads, that proof ended without an answer after 24 minutes, because the equivalence checker found no relation between the registers. The proof now holds ``test_mode`` at 0 and is told that the two ``credit_two`` registers are the spare flops, and ends EQUIVALENT in about 2 minutes at 2 threads. Scan and test mode are left to the scan shift check.

The proof's bad inputs are the patched RTL with one planted credit fault each, in ``tests/cases/eco/``: ``credit_two`` set at one credit (``credit_two_at_one``), and a merged pick allowed on one credit a subchannel, which then takes one (``merged_on_one_credit``). ``make eco-equivalence-selftest`` runs the same proof against the ECO netlist on each, and passes only when the checker reports NOT EQUIVALENT. It fails, because neither case was decided:

.. list-table::
   :header-rows: 1

   * - case
     - proof
     - wall time at 2 threads
     - result
   * - ``credit_two_at_one``
     - as it was, ``test_mode`` free
     - 25.6 min
     - no answer, time budget spent
   * - ``credit_two_at_one``
     - as it was, with the resets named
     - 25.2 min
     - no answer, time budget spent
   * - ``credit_two_at_one``
     - as it is now
     - 17.5 min
     - no answer, no relation of the registers found
   * - ``merged_on_one_credit``
     - as it is now
     - 17.2 min
     - no answer, no relation of the registers found

In every case the checker stopped at the AXI registers, as the proof of the good netlist did before the change, and found no partner for ``credit_two``. The faults show at a port only after several cycles of traffic, and the checker looks for a difference only from a relation of the registers. The proof has therefore not been seen to fail on a bad input, which is listed as open. The routed base netlist, the earlier bad input, is no longer used.

The bench of the revision (``make eco-bench``) passes all twelve runs. Run ``two_slot`` fails on the base RTL with ``merged pick with 1 credits on subchannel 0``. To stay within the sign-off's twelve runs, run ``merged`` of the revision measures the lone lines after the merged pairs, in place of run ``lone_paired``.

What was not done
-----------------

- The ECO moved no cell, but 76 fill cells were split to make room, and the fill of the base is not kept cell for cell.
- The names of the two removed gates come from the base's synthesis, so the frozen table lists them by name and must follow a new base.
- The proof of the ECO netlist has not been seen to fail on a bad input (``make eco-equivalence-selftest`` fails with no answer on both cases), and it covers ``test_mode`` at 0 only.

Trace comparison against the reference model
--------------------------------------------

The RTL's trace of every pick and credit return is compared with the revision's reference model in the same simulation, as for the base (Pick loop restructuring, Trace comparison against the reference model), by ``make eco-trace-compare`` on the patched copy that ``make eco-sources`` writes. The revision's model takes two credits on each subchannel for a merged pair, so its counters in the trace follow the revision's rules. The run list is the revision's bench, ``lone_paired`` being part of ``merged`` here, with seven more seeds of ``random``. The RTL, model and bench are those of commit 2d99a71 with the patches of ``eco/``, and the trace module and the comparison are those of commit e7dfa6a.

.. list-table::
   :header-rows: 1

   * - run
     - trace lines
     - picks
     - result
   * - ``workload``
     - 4,175
     - 4,107
     - identical
   * - ``merged``
     - 5,300
     - 3,533
     - identical
   * - ``latency``
     - 112
     - 48
     - identical
   * - ``switch``
     - 7,320
     - 6,363
     - identical
   * - ``copy_stress``
     - 752
     - 347
     - identical
   * - ``flips``
     - 980
     - 454
     - identical
   * - ``resets``
     - 2,090
     - 1,874
     - identical
   * - ``writes``
     - 3,114
     - 2,580
     - identical
   * - ``credits``
     - 3,501
     - 2,573
     - identical
   * - ``two_slot``
     - 1,807
     - 815
     - identical
   * - ``regs``
     - 538
     - 364
     - identical
   * - ``random``, seeds 1 to 8
     - 13,750
     - 10,880
     - identical
   * - total, 19 runs
     - 43,439
     - 33,938
     - identical

Run ``two_slot`` takes a counter to 63 and, like ``flips``, makes copy writes wait for their second credit, so both ends of the counter and the copy's merged write are in the traces.

The planted fault (``make eco-trace-compare-fault``, ``tests/cases/trace/eco_second_credit_ignored.patch``, applied after the patches of ``eco/``) lets an oldest entry that merges go with two credits on subchannel 0 but only one on subchannel 1. The traces differ in 4 of the 19 runs (``switch``, ``two_slot`` and ``random`` seeds 1 and 2), each time first at such a merged pick. In ``two_slot`` the model picks nothing in that cycle and then takes two credits for the command that it sees::

    model: 983 return 01 credits 0 -1
    rtl:   983 pick 141/140 merged sub 11 copy 0 read r0 b20 row 56 col 114 h0 dev 16 return 01 credits 1 0

The faulty queue takes only one credit on each subchannel for such a pair, so the RTL's counters stay one above the model's. In ``switch``, where the model predicts no pick, it is a copy write, and the model's counters read 3 and -1 against the RTL's 4 and 0. The bench failed the same four runs one cycle after the difference, with ``merged pick with 1 credits on subchannel 1``, ``command at the scheduler port where the model picks none`` or the scheduler's ``command on subchannel 1 beyond the 9 queue slots returned as credits``, and the other 15 runs never gave the fault a pick with one credit on subchannel 1 and two on subchannel 0, so they passed both.

In Verilator (``make eco-trace-compare-verilator``, commit 69f9edb) all 19 runs pass with the same 43,439 lines, and both traces of every run are identical to the simulator's file for file. The planted fault was run in the simulator only.
