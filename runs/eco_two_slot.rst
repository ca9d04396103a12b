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

On the final base the same proof gives no answer. The checker relates no registers around the AXI register file (its suspects are gates of ``u_regs``, a repair inverter and a hold buffer):

.. list-table::
   :header-rows: 1

   * - ECO netlist
     - proof
     - wall time
     - result
   * - on the base of eb0a4fe
     - ``test_mode`` held, spare flops named, 2 threads
     - about 2 min
     - EQUIVALENT
   * - on the base of 0185978
     - the same, 4 threads
     - 15.7 min
     - no answer, no relation of the registers found
   * - on the final base (1de38ef)
     - the same, 2 threads
     - 16.8 min
     - no answer, no relation of the registers found
   * - on the final base (1de38ef)
     - the same with both resets named and held for 4 cycles (a job written by hand, 4 threads)
     - 23.6 min
     - no answer, time budget spent

The ECO netlist of the final base is therefore not proved equal to the patched RTL by the project's own proof. The sign-off's checks of the revision are in ECO sign-off run 3. This is listed as open.

The proof's bad inputs are the patched RTL with one planted credit fault each, in ``tests/cases/eco/``: ``credit_two`` set at one credit (``credit_two_at_one``), a merged pick allowed on one credit a subchannel, which then takes one (``merged_on_one_credit``), and a credit availability that needs a held credit and a credit returned in the same cycle, an AND for an OR (``credit_and_return``). ``make eco-equivalence-selftest`` runs the same proof against the ECO netlist on each, and passes only when the checker reports NOT EQUIVALENT. It fails, because the first two cases were not decided:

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
   * - ``credit_and_return``
     - as it is now
     - 4.6 min
     - NOT EQUIVALENT: ``sch1_cmd_valid`` differs in frame 4

In the first two cases the checker stopped at the AXI registers, as the proof of the good netlist did before the change, and found no partner for ``credit_two``. Those faults show at a port only after several cycles of traffic, and the checker looks for a difference only from a relation of the registers. The third fault changes the pick in the cycle after a credit is held with none returned, so the registers still pair up and the difference reaches the scheduler port within four frames. The checker wrote the waves of the difference, and the job passes only on its NOT-EQUIVALENT verdict. The job's match of that verdict had been written with a space where the checker prints a hyphen, so it could never have passed a planted fault; it now takes either. The third case ran against the ECO netlist built on the layout of commit 0185978, whose ECO change is the same as on the final base. The routed base netlist, the earlier bad input, is no longer used.

The bench of the revision (``make eco-bench``) passes all twelve runs. Run ``two_slot`` fails on the base RTL with ``merged pick with 1 credits on subchannel 0``. To stay within the sign-off's twelve runs, run ``merged`` of the revision measures the lone lines after the merged pairs, in place of run ``lone_paired``.

On the final base
-----------------

The base was rebuilt with the grid of the record Static drop at the completion macros and with the repair stage after routing (commit 1de38ef), and ``make eco THREADS=8`` ran the same scripts on it in the clean checkout of ECO sign-off run 3::

    availability_gate 0 remap18134 NAND2x1_ASAP7_75t_R loads_moved 2
    availability_gate 1 _17230_ NAND2x2_ASAP7_75t_R loads_moved 4
    cells_added 150
    cells_removed 4
    removed spare_flop_0_14572 TIELOx1_ASAP7_75t_R
    removed spare_flop_1_14571 TIELOx1_ASAP7_75t_R
    placed 150 farthest_um 2.72
    fill_pieces_added 84
    nets_rerouted 255
    setup_wns_ps func_slow -15.5
    router_drc_violations 0
    cells_swapped 88
    setup_after_swaps_ps func_slow 16.1

The scripts find the two gates of the credit availability by their function. In this base the flow had remapped the first of them into ``remap18134``, and the new floorplan had renumbered the tie cells of the spare flops, so the frozen table of the revision's sign-off configuration names these cells (commit c8f52d4). No script changed. On the global routes the change read -15.5 ps, and 88 flavour swaps on the extracted wires brought setup to +16.1 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - base (1de38ef)
     - ECO
   * - setup at SS, ``func`` (flow)
     - +26.2 ps
     - +16.1 ps
   * - hold at FF (flow)
     - +14.3 ps
     - +14.3 ps
   * - cells added, removed, moved
     -
     - 150, 4, 0 (and 84 fill pieces)
   * - cells changed in flavour
     -
     - 88, none of the clock tree
   * - router DRC
     - 0
     - 0
   * - design area
     - 18,824 um2
     - 18,845 um2

The pick loop on the routed ECO layout (``make eco-pick-loop-path``, timed as for the base in Pick loop restructuring, On the routed layout)::

    pick_loop_slack_ps 20.4
    pick_loop_startpoint u_queue.entry_paired[4]$_SDFF_PP0_
    pick_loop_endpoint u_queue.has_buddy[17]$_SDFF_PP0_
    pick_loop_cells 23
    pick_loop_data_delay_ps 1132.2

.. list-table::
   :header-rows: 1

   * - registers of the loop
     - worst slack from them (ps)
     - worst slack into them (ps)
   * - ``oldest``
     - 49.6
     - 22.7
   * - ``oldest_half*``
     - 148.2
     - 21.7
   * - ``ready``
     - 295.6
     - 102.6
   * - ``has_buddy``
     - 46.6
     - 20.4
   * - entry state
     - 20.4
     - 215.7
   * - credit counters
     - 283.8
     - 60.9
   * - ``credit_nonzero``
     - 85.7
     - 69.9
   * - ``credit_two`` (the two spare flops)
     - 43.0
     - 74.4
   * - age and pair matrices
     - 55.8
     - not an endpoint of the loop
   * - entry fields
     - 21.7
     - not an endpoint of the loop

The loop meets setup with 20.4 ps to spare, 5.8 ps less than in the base. In this revision ``has_buddy`` decides whether the oldest entry merges and so which credits it needs, and paths from it now end in the loop's registers (46.6 ps). The new ``credit_two`` flops start and end paths with 43.0 and 74.4 ps. The figures are the flow's timer on the flow's extraction; the sign-off's setup audit of the layout is in ECO sign-off run 3.

The credit registers paired by name
-----------------------------------

ECO sign-off run 3 found no partner for the two ``credit_two`` registers of the patched RTL's synthesis in the ECO layout, where they were the spare flops ``spare_flop_0`` and ``spare_flop_1``. Commit e039201 gives the two spare flops, in place and on their clock-tree leaf, the names that synthesis gives the RTL's registers, ``u_queue.credit_two[0]$_SDFF_PP0_`` and ``[1]``, taken from the ``credit_nonzero`` registers' names. The frozen table lists the old and the new names, since the frozen check counts a renamed flop as removed and added.

The sign-off's frozen and equivalence checks, run alone on that layout (``--only frozen,equiv``), then paired every register and found a real difference: 347 registers' next states differed from the synthesised netlist, the queue's pick state and both credit counters among them. The base's synthesis had folded the credit availability into two more gates of the pick, the half picks (``remap18135``, an AND3, and ``remap19150``, an AO21), which read the two credit registers of subchannel 0 as one AND term, the subchannel's unavailability. The ECO had moved the loads of the availability gate only, so these two gates still saw the base's availability. The patched RTL gives the half picks the revision's availability in every state. In the states that the queue reaches the two agree, since an oldest entry that merges is never one that goes alone in a half pick, which is why the twelve bench runs and the gate-level simulation passed; but the netlist was not the RTL's function.

Commit 671ba71 finds every base gate that reads both credit registers of a subchannel in one AND term (AND gates, and the A or B pins of AO and AOI gates; any other form stops the script) and gives both pins the new unavailability. Both availability gates of this base are NAND2 gates, so subchannel 0's unavailability is one new inverter of the new availability::

    credit_two_register 0 u_queue.credit_two\[0\]$_SDFF_PP0_
    credit_two_register 1 u_queue.credit_two\[1\]$_SDFF_PP0_
    availability_gate 0 remap18134 NAND2x1_ASAP7_75t_R loads_moved 2
    availability_gate 1 _17230_ NAND2x2_ASAP7_75t_R loads_moved 4
    availability_term 0 remap18135 AND3x1_ASAP7_75t_L B C
    availability_term 0 remap19150 AO21x2_ASAP7_75t_L A1 A2
    availability_terms 0 2
    availability_terms 1 0
    cells_added 153
    cells_removed 4
    placed 153 farthest_um 2.94
    fill_pieces_added 87
    nets_rerouted 258
    setup_wns_ps func_slow -31.4
    router_drc_violations 0
    cells_swapped 134
    setup_after_swaps_ps func_slow 16.9
    limit_violations 0

On that layout (``make eco THREADS=8``, commit 671ba71 on the base of 1de38ef, whose flow is unchanged since), the partial sign-off run ``--only frozen,equiv,rtl`` gave:

::

    PASS  frozen       7 of 7 items passed, 514 s
            note: clock_tree: frozen.except allows 4 changes
            note: placement: frozen.except allows 6 changes
    PASS  rtl          7 of 7 items passed, 1265 s
            note: not a full proof: 244 of 58953 compare points rest on 20000 random cycles (u_dec0.first_syndromes[11], ...)
    OPEN  equiv        5 of 6 items passed, 1944 s
            error registers: 21 of 18613 registers' next states are undecided: u_decp.syndrome_values[113], ...

No register differs and none is without partner. The 21 undecided registers are 14 bits of ``u_decp.syndrome_values`` and 7 of ``u_write.dfi1_wrdata``, ends of XOR trees in units that the patch does not touch, where the flat synthesis of the patched RTL maps the trees unlike the base's synthesis that the layout keeps. The check's second round of search (a conflict limit of 50,000) ran 24 minutes on them. This stays in the pending list as a ``tool:`` row, with the own proof below in its place.

``make eco-equivalence`` now proves the same in two steps, each with eqcheck:

.. list-table::
   :header-rows: 1

   * - step
     - job
     - wall time at 4 threads
     - result
   * - synthesis of the patched RTL against that RTL
     - mode replace, with the hints of that synthesis, ``test_mode`` held at 0
     - 81 s
     - EQUIVALENT, 3,850 compare points
   * - ECO layout's netlist against that synthesis
     - mode strict, register by register, ``test_mode`` held at 0, the two scan lockup latches taken as 0 after the check that they feed only ``SI`` pins
     - 20 s
     - EQUIVALENT, 18,855 registers paired, 41,072 compare points; only the two tied spare flops without partner

The direct proof of the ECO netlist against the patched RTL (``make eco-equivalence-rtl``, then ``make eco-equivalence`` without ``--register``) ended without an answer on the netlist with the renamed flops of commit e039201, before the fix of the half picks (no relation of the registers found, the same ``u_regs`` suspects); it was not run again on the layout of 671ba71. It stays as a listed miss together with ``make eco-equivalence-selftest``, its three planted-fault cases.

The bad inputs of the two steps (``make eco-equivalence-chain-selftest``): a copy of the ECO netlist whose ``eco_two_available_0`` is an AOI21 in place of an OAI21 (``tests/cases/eco_layout/two_available_inverted.sed``) ended ``NOT-EQUIVALENT`` against the synthesis in 11 s, with 16 differences, the first at ``u_sched.command_id[0]`` in frame 1; the layout step named with a gate in place of a lockup latch stops before the proof (``is not a latch``). The three planted-fault RTLs of ``tests/cases/eco/``, each proved against the synthesis of the correct patched RTL with the hints of its own synthesis, all ended ``NOT-EQUIVALENT`` at 4 threads, where the direct proof against the ECO netlist left two of them undecided:

.. list-table::
   :header-rows: 1

   * - case
     - wall time
     - first difference
   * - ``credit_and_return``
     - 575 s
     - ``sch0_cmd_valid``
   * - ``credit_two_at_one``
     - 1,067 s
     - ``sch0_cmd_bc8``
   * - ``merged_on_one_credit``
     - 511 s
     - ``sch0_cmd_bank[2]``

``make eco-equivalence-chain-selftest`` passed with all four bad inputs (commit b04e74f, on the layout of 671ba71).

The pick loop on this layout (``make eco-pick-loop-path``)::

    pick_loop_slack_ps 16.9
    pick_loop_startpoint u_queue.entry_paired[4]$_SDFF_PP0_
    pick_loop_endpoint u_queue.oldest_half0[22]$_SDFF_PP0_
    pick_loop_cells 25
    pick_loop_data_delay_ps 1143.5

The worst path of the loop now runs through the new unavailability into the half picks (``oldest_half0``), with 16.9 ps to spare, 3.5 ps less than before. By group, paths from ``credit_two`` have 47.8 ps and paths into it 62.6 ps, and paths into the credit counters 51.7 ps.

A synthesis like the base's
---------------------------

The 21 undecided registers of the equivalence check lie in units that the patch does not touch, yet ``files.synth`` maps them unlike the base's synthesis, whose cells the ECO layout keeps. The synthesis tool has its own way to rebuild a small change alike: a run writes a choices file, and a later run builds as that file tells (tools notes, Synthesis). The base's synthesis now writes the file. Its netlist kept the same bytes (SHA-256 6f550c7c...), so the base's layout is unchanged. The synthesis of the patched RTL reads the file (commit bf29561), with every other setting the base's, and its log says that 29 of 37 operators were built as the file tells.

We ran the sign-off's equivalence check alone (``signoff run signoff/unakite_lsc_eco.toml --only equiv -j 4``, each with its own ``--out``) on the ECO layout of 671ba71 (DEF SHA-256 adc8efbd...) against each synthesis below. The first row is the check of ECO sign-off run 4, before the change. Attempts 2 and 3 used a copy of the synthesis script with one more option, outside the repository.

.. list-table::
   :header-rows: 1

   * - synthesis of the patched RTL
     - cells
     - undecided registers
     - check time
   * - plain, as in ECO sign-off run 4
     - 84,215
     - 21 (14 of ``u_decp.syndrome_values``, 7 of ``u_write.dfi1_wrdata``)
     - 2,641 s
   * - attempt 1: like the base's, by its choices file (now ``files.synth``)
     - 84,264
     - 26 (18 of ``u_decp.syndrome_values``, 8 of ``u_write.dfi1_wrdata``)
     - 1,910 s
   * - attempt 2: the same without the rewrites that are hardest to prove (``-provable``)
     - 86,471
     - 227 (91 of ``u_decp.syndrome_values``, 128 of ``u_write.dfi0_wrdata`` and ``dfi1_wrdata``, 7 syndromes of ``u_dec0``, one bit of ``u_errors.entry_rank``)
     - 2,023 s
   * - attempt 3: the same with the parity networks rebuilt as parities (``-rebuild parities``)
     - 77,741
     - 352 (64 syndrome bits each of ``u_dec0`` and ``u_dec1``, 96 of ``u_decp.syndrome_values``, 64 bits each of the two DFI write data words)
     - 2,069 s

In every run the ports, outputs, clocks, resets and macro inputs were proved, and no register differed. Two more variants were built and not run, since their logic was that of attempt 1: the register list of the base's netlist (``set_register_policy -like``) changed only the threshold flavour of 139 flops, and ``-more_forms`` gave the same netlist byte for byte.

The choices file holds the build of each operator and the polarity of each register, 38 lines in all. The XOR networks of the Reed-Solomon syndromes and encoders are not operators to the synthesis tool but other logic, which it maps again from its estimate of the timing, and that estimate rests on a rough placement of the whole flat design, which any change of the text moves. The cone of ``u_decp.syndrome_values[113]`` shows it. It has the same 65 inputs in every netlist, and 123 cells in the base's synthesis (16 full adders used as three-input XOR gates, 17 XOR and XNOR gates, 27 AO32 gates and inverters), against 128 in attempt 1 (13 full adders, 23 XOR and XNOR gates). Of the 128 cones of ``u_decp.syndrome_values``, 3 have the base's count of each cell kind in the plain synthesis and 2 in attempt 1. The check proves most such pairs of differently grouped XOR networks, and leaves a few of them undecided at its conflict limit. Attempts 2 and 3 group the networks further from the base's, and leave more.

The check was run once more, unchanged, with the sign-off command installed now (``signoff 1.6d``), at commit 3e69d32 on the ECO layout rebuilt from a clean checkout (DEF SHA-256 adc8efbd..., byte for byte the one above) against the synthesis of attempt 1 (netlist SHA-256 9cf7345b..., rebuilt byte for byte): it left the same 26 registers undecided (18 of ``u_decp.syndrome_values``, 8 of ``u_write.dfi1_wrdata``) in 1,138 s at ``-j 4``, and proved the ports, outputs, clocks, resets and macro inputs. This is no new attempt at the cause, only the same inputs under the present command; it shows that the command in use today leaves the row as it was.

``files.synth`` stays the synthesis of attempt 1, which the own proof covers. The row stays in the pending list as a ``tool:`` row with this figure (26 registers), and the best figure of all four runs is the plain synthesis's 21.

``make eco-equivalence`` passes on the new synthesis in both steps (commit a61c895, 3 threads, 2.9 minutes with both syntheses). With the hints of this synthesis, the direct proof of the ECO netlist against the patched RTL (``make eco-equivalence-rtl``) now ends ``EQUIVALENT (exit 0)`` in 97 s at 3 threads, where on the hints of the plain synthesis it gave no answer. Its planted faults (``make eco-equivalence-selftest``, each with the hints of its own synthesis, also built like the base's) decide one of three, as before:

.. list-table::
   :header-rows: 1

   * - case
     - direct proof against the ECO netlist
     - two-step chain, synthesis against the faulty RTL
   * - ``credit_and_return``
     - ``NOT-EQUIVALENT``, 280 s, ``sch0_cmd_valid`` in frame 4
     - ``NOT-EQUIVALENT``, 553 s, ``sch0_cmd_valid`` in frame 534
   * - ``credit_two_at_one``
     - ``INCONCLUSIVE (exit 2)`` after 989 s, no relation between the registers found
     - ``NOT-EQUIVALENT``, 654 s, ``sch0_cmd_bc8`` in frame 598
   * - ``merged_on_one_credit``
     - ``INCONCLUSIVE (exit 2)`` after 956 s, no relation between the registers found
     - ``NOT-EQUIVALENT``, 511 s, ``sch0_cmd_bc8`` in frame 1048

These runs were made at commit 8e1fee3 on a copy of the ECO netlist of 671ba71 (``ECO_NETLIST``). The layout case of the chain ended ``NOT-EQUIVALENT`` in 16 s, and the lockup guard stopped as before. ``make eco-equivalence-rtl`` leaves the list of misses. ``make eco-equivalence-selftest`` still fails on ``credit_two_at_one`` and ``merged_on_one_credit``, where the checker relates no registers of the good netlist to those of the faulty RTL and gives up without a counterexample, so ``make eco-check-selftest`` fails with it. The two-step chain finds all three faults.

Survivor 26
-----------

The mutation check's survivor 26 stuck ``insert_vector[16]`` at 0 in the logic of ``ready_next`` only, so a request that enters queue entry 16 gets its ``ready`` bit a cycle late. ``ready`` gates only the buddy's part of a merged pick, so the mutant shows only where the oldest paired entry merges in the cycle right after its buddy entered entry 16. ECO sign-off run 4 took that state to be out of reach of the bench, since an oldest entry that waits for a credit has none on that subchannel in the next cycle. An independent read between the two paired reads reaches it: while it is picked on the other subchannel, the stalled subchannel keeps the credit that came back and gets a second.

Commit 4738ece adds four rounds to run ``two_slot``, two stalled subchannels times the two halves of the paired read. Each starts from an empty queue with no credits, gives four credits to the other subchannel, and sends 16 requests back to back, which take entries 0 to 15: a lone paired read on rank 0, which waits as the oldest entry for the stalled subchannel, an independent read on rank 4 to the other subchannel, the paired read on rank 0, and 13 more reads on rank 4. The buddy of the paired read comes with three credits of the stalled subchannel, the first of them returned in the cycle that the buddy is accepted. One cycle later the lone paired read is picked, and the buddy takes entry 16. In the next cycle the buddy enters entry 16 while the independent read is picked, and in the cycle after that the pair must merge. With the mutant the paired read leaves alone as a merged pick with the wrong buddy id, and the buddy stays in entry 16. The rounds check at the ports that no pick came before the buddy's skid cycle, that the merge came in that cycle in all four rounds, and that each round ends with no credits, so a missed state fails the run.

A copy of the ECO RTL with exactly that mutant (``ready_next[16]`` set to ``keep_ready[16]`` in a cycle with ``insert_vector[16]``) failed ``two_slot`` in Verilator and in the project's simulator, with a lone paired command that matches no queued request 17 cycles after the bad merge, and passed the other eleven runs. All twelve runs pass on the ECO RTL. ``two_slot`` grew from 3,977 to 4,305 cycles. The sign-off's mutation check, run alone on the revision (``--only mutants -j 4``, commit 8e1fee3), then caught 29 of 30 mutants and 20 of 20 in control logic in 537 s, with survivor 28 left, which cannot be killed in either revision.

What was not done
-----------------

- The ECO moved no cell, but fill cells were split to make room (87 pieces on the final base), and the fill of the base is not kept cell for cell.
- The names of the two removed gates and of the two tie cells come from the base's flow, so the frozen table lists them by name and must follow each new base, as it did for the final base.
- The sign-off's equivalence check leaves 26 registers undecided against the synthesis built like the base's, after three recorded attempts (above); the own proof in two steps stands in for them.
- ``make eco-equivalence-selftest`` fails: with the hints of the synthesis built like the base's, the direct proof finds the planted fault ``credit_and_return`` but gives no answer on ``credit_two_at_one`` and ``merged_on_one_credit``. The direct proof itself (``make eco-equivalence-rtl``) now passes. The proofs cover ``test_mode`` at 0 only.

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
