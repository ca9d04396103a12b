ECO sign-off runs
=================

The whole sign-off of the ECO revision, with its own configuration (``signoff/unakite_lsc_eco.toml``): the locked limits, the revision's patched sources, the routed base of commit b143e62 frozen, and the goal of at most 300 cells added or moved.

ECO sign-off run 1
------------------

Run as ``make eco-signoff THREADS=8 SIGNOFF_FLAGS="--record -j 8"`` on commit e16668b, which built the ECO layout, its views and the synthesis of the patched RTL, ran the revision's bench, the sign-off (about 100 minutes) and then the own checks. The verdict was ``SIGNOFF FAIL``: 27 checks passed, and two failed that were not yet in the pending list.

::

    PASS  frozen       7 of 7 items passed, 845 s
            note: placement: frozen.except allows 4 changes
    PASS  mutants      2 of 2 items passed, 3267 s
            note: survivor 26 (all): .../eco/src/rtl/lsc_req_queue.sv:785: u_queue.insert_vector[16] stuck at 0 as the condition of 'if (insert_vector[i]) begin', in the logic of u_queue.ready_next
            note: survivor 28 (all): .../eco/src/rtl/lsc_switch_seq.sv:433: u_switch.g_outstanding[7].decrement[3] stuck at 0 in 'outstanding[r] + increment - decrement', in the logic of u_switch.outstanding (Yosys's $sub, pin B, bit 3 of 5)
    FAIL  ir           1 of 2 items passed, 2569 s
            fail drop/VSS: 7.6673 % (at most 3), 53.7 mV at u_completion.g_macro[1].u_ram.u_macro (74.596, 214.8)
    ERROR equiv        5 of 6 items passed, 3313 s
            error registers: 21 of 18640 registers' next states are undecided: u_decp.syndrome_values[113], u_decp.syndrome_values[119], u_decp.syndrome_values[19], u_decp.syndrome_values[20], u_decp.syndrome_values[26] and 16 more
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF FAIL unakite_lsc-eco (not signed off): 27 passed; failed: equiv, ir; not applicable: antenna, rebuilt, levels, faults, record

    VT MIX PASS SLVT 4.9% of 109780 cells, limit 28%
    CLOCK TREE PASS skew within 30 ps
    SCAN PASS 8 chains, 2325 to 2326 flops
    XCHECK PASS 612 cycles with every control output known

.. list-table::
   :header-rows: 1

   * - figure
     - base, sign-off run 4
     - ECO, ECO sign-off run 1
   * - setup at SS, ``func``
     - +43.7 ps
     - +43.7 ps
   * - hold at FF
     - +7.8 ps
     - +8.3 ps
   * - cells added or moved (goal at most 300)
     -
     - 150
   * - synthesis cells
     - 84,762
     - 84,205 (the patched RTL)
   * - power
     - 84.0 mW
     - 84.0 mW

Diagnosis:

- The drop on VSS is the base's, at the sign-off's macro power. The pending row of the base names ``unakite_lsc`` and does not cover the revision's name, ``unakite_lsc-eco``, so the revision got a row of its own. ``make eco-ir-estimate`` at the requirements' macro power reads 2.53% on VSS and 1.27% on VDD.
- The equivalence check compares the layout with ``files.synth``, the synthesis of the patched RTL. The ECO layout keeps the base's synthesis with the change added, while the new synthesis differs in every unit (84,205 cells against 84,772). The sign-off's prover gives up on 21 XOR-heavy registers (GF syndromes of the paired decoder and DFI write data of the encoders) within its conflict limit. The project's own proof (``make eco-equivalence``) finds the ECO netlist equal to the patched RTL, and the sign-off's ``rtl`` check, which compares the netlist with the patched RTL, passes. The item is listed as a ``tool:`` row, with the own proof standing in.
- Survivor 28 cannot be killed: ``decrement`` is the sum of five one-bit terms, at most 5, so its bit 3 is always 0. The base's run 4 reported the same survivor.
- Survivor 26 is a request inserted into queue entry 16 that, with the mutant, becomes ready a cycle late. The base's credits run shows it in one round, where a merged pair is picked in the cycle right after its buddy enters entry 16. In the revision that cycle cannot come, because a merged pair waits for its second credit. The revision's credits run now ends with two rounds in which 16 reads of one half wait in entries 0 to 15 and a read of the other half takes entry 16 and must be picked in its first cycle there (commit c668b00). A copy of the ECO RTL with this one mutant fails the run (``no command at the scheduler port, model picked request 2332``), and all twelve runs pass on the ECO RTL. The sign-off's mutation check was not run again after the change.

ECO sign-off run 2
------------------

Run as ``signoff run signoff/unakite_lsc_eco.toml --record -j 8`` on commit 00064e6, with the two rows above in the pending list and the layout, views and sources of run 1. It took 106 minutes and ended ``SIGNOFF OPEN``, with only the two listed items open. The figures are in runs/signoff.csv under ``unakite_lsc-eco``.

::

    PASS  frozen       7 of 7 items passed, 724 s
    OPEN  ir           1 of 2 items passed, 2985 s
    OPEN  equiv        5 of 6 items passed, 4387 s
            error registers: 21 of 18640 registers' next states are undecided: ... [open: tool: ...]
    PASS  mutants      2 of 2 items passed, 2961 s
    SIGNOFF OPEN unakite_lsc-eco (not signed off): 27 passed; open: equiv, ir; not applicable: antenna, rebuilt, levels, faults, record

The bench of this run is the one before commit c668b00, so the mutation check reported survivor 26 again. The better test of commit c668b00 was checked only against a copy of the RTL with that one mutant, and the mutation check was not run again.

ECO sign-off run 3
------------------

The ECO layout on the final base (ECO for the two-slot scheduler, On the final base) was built by ``make eco THREADS=8`` in the clean checkout of Sign-off run 7, at commit 1de38ef. The checkout was then brought to commit 62a26aa, whose frozen table names the cells that the flow gave this base, and ``make eco-signoff THREADS=8 SIGNOFF_FLAGS="--record -j 11"`` found the layout up to date, wrote the views and read them back, ran the revision's bench, the sign-off and the own checks. It took 108 minutes, 102 of them in the sign-off, which ran beside the extra DRC draws. The figures are in runs/signoff.csv under ``unakite_lsc-eco``.

The verdict is ``SIGNOFF FAIL``: 27 checks pass, the electrical check fails, and the equivalence check is open under the row of the pending list. The read-back of the views passed, and every own check passed (``make eco-own-checks``: SLVT 1.8% of 109,824 cells, utilization 51.3%, clock tree within 30 ps, eight scan chains shifted, ring and four-state checks).

Lines from the report::

    PASS  bench        16 of 16 items passed, 300 s
    PASS  frozen       7 of 7 items passed, 1106 s
            note: placement: frozen.except allows 4 changes
    OPEN  equiv        5 of 6 items passed, 1670 s
            fail registers: 514 of 18611 registers' next states differ from the synthesised netlist: u_queue.credit_count[0][0], ... [open: tool: ...]
            note: 2 registers of the synthesised netlist have no partner: u_queue.credit_two[0], u_queue.credit_two[1]
            note: 4 registers of the final netlist have no partner: scan_lockup_7_1, scan_lockup_7_2, spare_flop_0, spare_flop_1
    PASS  gatesim      24 of 24 items passed, 1712 s
    PASS  mutants      2 of 2 items passed, 2026 s
            note: survivor 26 (all): .../eco/src/rtl/lsc_req_queue.sv:785: u_queue.insert_vector[16] stuck at 0 as the condition of 'if (insert_vector[i]) begin', in the logic of u_queue.ready_next
            note: survivor 28 (all): .../eco/src/rtl/lsc_switch_seq.sv:433: u_switch.g_outstanding[7].decrement[3] stuck at 0 ...
    FAIL  electrical   11 of 13 items passed, 2183 s
            fail slew/func/SS: 18 pins over; worst remap18135/C 0.3725 ns (at most 0.32), remap19150/A2 0.3724 ns (at most 0.32)
            fail slew/shift/SS: 18 pins over; worst remap18135/C 0.3725 ns (at most 0.32), remap19150/A2 0.3724 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 2190 s
    PASS  drc          3 of 3 items passed, 2203 s
    PASS  rtl          7 of 7 items passed, 2335 s
    PASS  ir           2 of 2 items passed, 2749 s
    PASS  clocks       16 of 16 items passed, 6130 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF FAIL unakite_lsc-eco (not signed off): 27 passed; failed: electrical; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS reads +41.7 ps (flow +16.1 ps) and hold at FF +11.4 ps, the static drop 2.85% on VSS and 2.38% on VDD, the power 83.8 mW, and 150 cells are added or moved. The sign-off's drc group passed two more draws of windows on this layout (``--seed 2`` and ``--seed 3``, each with its own ``--out``, at ``-j 2``): 0 violations each, with 98,252 and 101,554 markers of rules that stock blocks break too, in 63 minutes each.

Diagnosis:

- Electrical. The 18 pins over the slew limit are the loads of one net, the QN output of ``u_sched.credit_return[0]``, at 371 to 373 ps against 320. The ECO's counter logic adds ten loads to each credit return register (the return's inverter, six multiplexers of count + return - 2, two of the next > 1 terms and one XNOR), on top of the base's loads and the two availability gates. The ECO now feeds the counter logic through a BUFx2 for each subchannel and counts slew and load violations on the extracted wires at the end of its routing stage, which stops the ECO on one (commit 68dfea7). On the same base that change adds 152 cells, makes 89 flavour swaps and reads setup +18.1 ps and hold +14.3 ps in the flow, with no violation of slew or load, router DRC 0, and the pick loop at +18.1 ps. A partial sign-off run on that layout (``--only electrical,frozen,goals`` with its own ``--out``) passed the electrical check (13 of 13 items) and the frozen check (7 of 7), and its goal of at most 300 cells added or moved read 152; the other goals had no figure in a partial run. No whole sign-off has run on that layout.
- Equivalence. The sign-off's prover paired the registers by name and behaviour but found no partner for the two ``credit_two`` registers, which the ECO keeps in the base's spare flops, so the 514 registers whose next state reads them (the queue's pick state and the credit counters) count as unmatched, and 170 more are undecided (syndrome registers of the decoders and DFI write data), where runs 1 and 2 left 21 undecided and none unmatched. The gate-level simulation of the same netlist passes all twelve runs of the revision's bench, and the rtl check passes on the patched RTL's synthesis. The own proof gives no answer on this base (ECO for the two-slot scheduler), so the row in the pending list stands with no own check in its place. Naming the spare flops after the RTL's registers in the ECO, which the frozen table would then list, is the next step to try.
- Mutants. With the better credits run of commit c668b00 the mutation check still reports survivor 26, a request in queue entry 16 that becomes ready a cycle late. A copy of the ECO RTL with this one mutant failed the credits run when it was checked alone (run 1 above), and why the mutation check's runs let it pass was not found. The survivor stands as a listed miss; the check passes with 28 of 30 caught and 20 of 20 in control logic. Survivor 28 cannot be killed, as in the base.

ECO sign-off run 4
------------------

The whole sign-off of the ECO layout of commit 671ba71, whose spare flops carry the names of the ``credit_two`` registers and whose half picks read the revision's availability (ECO for the two-slot scheduler, The credit registers paired by name). It was run in the clean checkout of Sign-off run 8, brought from cdbb4b1 to 4487d7d once that run had ended, as ``make eco-signoff THREADS=8 SIGNOFF_FLAGS="--record -j 11"``, which built the ECO layout on the base of that run, its views and the synthesis of the patched RTL, read the views back, ran the revision's bench, the sign-off and then the own checks. It took 116 minutes (about 105 of them in the sign-off). The ECO layout came out identical byte for byte to the one of the partial runs at 671ba71, and the figures are in runs/signoff.csv under ``unakite_lsc-eco``.

The verdict is ``SIGNOFF OPEN``: 28 checks pass, the equivalence check is open under the ``tool:`` row of the pending list, and five have nothing to judge (antenna, rebuilt, levels, faults, record). ``make eco-signoff`` exited 0: the read-back of the views passed, and every own check passed (``make eco-own-checks``: SLVT 1.8% of 109,827 cells, utilization 51.3%, 15,358 of 18,613 flops gated, clock tree within 30 ps, eight scan chains shifted, ring and four-state checks).

Lines from the report::

    PASS  bench        16 of 16 items passed, 269 s
    PASS  coverage     3 of 3 items passed, 633 s
    PASS  frozen       7 of 7 items passed, 948 s
            note: clock_tree: frozen.except allows 4 changes
            note: placement: frozen.except allows 6 changes
    PASS  gatesim      24 of 24 items passed, 1502 s
    PASS  rtl          7 of 7 items passed, 2167 s
            note: not a full proof: 244 of 58953 compare points rest on 20000 random cycles (u_dec0.first_syndromes[11], ...)
    PASS  electrical   13 of 13 items passed, 2209 s
    PASS  slack        36 of 36 items passed, 2216 s
    PASS  mutants      2 of 2 items passed, 2264 s
            note: survivor 26 (all): .../eco/src/rtl/lsc_req_queue.sv:785: u_queue.insert_vector[16] stuck at 0 as the condition of 'if (insert_vector[i]) begin', in the logic of u_queue.ready_next
            note: survivor 28 (all): .../eco/src/rtl/lsc_switch_seq.sv:433: u_switch.g_outstanding[7].decrement[3] stuck at 0 ...
    PASS  drc          3 of 3 items passed, 2296 s
    OPEN  equiv        5 of 6 items passed, 2641 s
            error registers: 21 of 18613 registers' next states are undecided: u_decp.syndrome_values[113], ... [open: tool: ...]
    PASS  ir           2 of 2 items passed, 2782 s
    PASS  routing      6 of 6 items passed, 3680 s
    PASS  clocks       16 of 16 items passed, 6260 s
    PASS  sdc          21 of 21 items passed, 6275 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF OPEN unakite_lsc-eco (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - base, Sign-off run 8
     - ECO, ECO sign-off run 3
     - ECO, ECO sign-off run 4
   * - setup at SS, ``func`` (flow)
     - +52.2 ps (+26.2)
     - +41.7 ps (+16.1)
     - +52.1 ps (+16.9), ``u_queue.entry_paired[4]`` to ``u_queue.oldest_half0[22]``
   * - hold at FF
     - +11.4 ps
     - +11.4 ps
     - +11.4 ps
   * - slew and load
     - no pin over
     - 18 pins over
     - no pin over
   * - static drop, VDD and VSS
     - 2.38% and 2.85%
     - 2.38% and 2.85%
     - 2.38% and 2.85%
   * - cells added or moved (goal at most 300)
     -
     - 150
     - 155 (153 new cells and the two renamed spare flops), 6 removed, 134 resized
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - equivalence, registers undecided or unmatched
     - none
     - 514 unmatched, 170 undecided
     - 21 undecided, none different
   * - power at the workload
     - 83.8 mW
     - 83.8 mW
     - 83.8 mW

The sign-off's DRC passed two more draws of windows on this ECO layout (``--seed 2`` and ``--seed 3``, each with its own ``--out``, at ``-j 2``, on the identical layout of 671ba71 beside Sign-off run 8): 0 violations each, with 98,161 and 101,615 markers of rules that stock blocks break too.

Diagnosis:

- Electrical. The credit return registers now drive the ECO's counter logic through one buffer each (commit 68dfea7), and no pin is over its slew or load limit.
- Equivalence. With the spare flops named after the registers, the check pairs every register, and no next state differs. It leaves 21 registers undecided against the synthesis of the patched RTL: 14 bits of ``u_decp.syndrome_values`` and 7 of ``u_write.dfi1_wrdata``, ends of XOR trees in units that the patch does not touch, which the flat synthesis of the patched RTL maps unlike the base's synthesis that the ECO layout keeps. This is the ``tool:`` row of the pending list. The own proof ``make eco-equivalence`` stands in for it and passes on this layout: the ECO layout's netlist equals the same synthesis register by register, and that synthesis equals the patched RTL.
- Mutants. Survivor 28 cannot be killed, as in the base. Survivor 26 is the mutant as the check draws it, which changes only ``ready_next`` of entry 16 in the cycle that a request enters it, so that the entry's ``ready`` bit comes a cycle late. In the queue ``ready`` gates only the buddy's part of a merged pick, so the mutant shows only where the oldest paired entry merges in the very cycle after its buddy entered entry 16. Running the mutation check's own build of the mutant with runs ``credits``, ``two_slot`` and ``merged`` passed all three. The copy of the RTL with this one mutant that failed the credits run (ECO sign-off run 1) had stuck the bit in every use, not only in ``ready_next``, which is why it failed where the check's mutant does not. In the revision an oldest entry that waited for credits with no buddy yet cannot merge in the next cycle: it waited because a subchannel held no credit and got none back, so in the next cycle that subchannel holds none, and a merge needs two available (one held and one returned at least); the case needs an entry that becomes the oldest ready one in that cycle with two credits on each subchannel already there, such as one whose rank's stop ends as its buddy enters. The bench builds no such case, and no better test was written: the survivor stands as a listed miss.

ECO sign-off run 5
------------------

The ECO level of the release run of release 1.1 (Sign-off run 9): ``make signoff SIGNOFF_FLAGS="--release -j 11" ECO_SIGNOFF_FLAGS="--record -j 11"`` from a clean clone of commit 3e69d32 with an empty build folder, with signoff 1.6d installed. After the base level, the same command built the ECO layout on the routed base, its views, the synthesis of the patched RTL built like the base's, and the revision's bench (12 of 12 runs pass), read the views back, ran ``signoff run --record`` and the own checks, in 75 minutes: about 5 minutes to the ECO layout, its views, the synthesis and the bench, 1 for the read-back, 68 in the sign-off and 1 in the own checks. ``make signoff`` ended with both levels passing, since ``SIGNOFF OPEN`` exits 0; it took 150 minutes in all. The ECO prerequisites were built by the command itself, in its turn, and nothing was built ahead of it in that checkout.

The ECO layout is the one of ECO sign-off run 4, byte for byte: routed DEF SHA-256 adc8efbddaa32d07b0eb10826794895dd076eb760ec1a0de6f65a269245dd53e, GDS (without time stamps) 710fc6a74fb6237268e3bb36e2c96c0bc83596a10ffda6f37bb15bf70a2099b6. ``files.synth`` is now the synthesis built like the base's (commit bf29561), netlist SHA-256 9cf7345b78e6f1356aaf9099b63f7ffe0d6763f11467ee1ac6008c0622eedb37, 84,254 cells by the size check against 84,205 for the plain synthesis of ECO sign-off run 4.

The verdict is ``SIGNOFF OPEN``: 28 checks pass, and the only open item is the equivalence check, which leaves the same 26 of 18,613 registers undecided as the partial runs against this synthesis (ECO for the two-slot scheduler, A synthesis like the base's), listed in the pending list as a ``tool:`` row. The read-back of the views and every own check pass. ``--record`` wrote the revision's figures to runs/signoff.csv; only ``synth_cells`` changed, from 84,205 to 84,254.

::

    signoff 1.6d: unakite_lsc-eco (block, asap7)
    PASS  bench        16 of 16 items passed, 201 s
    PASS  frozen       7 of 7 items passed, 643 s
            note: clock_tree: frozen.except allows 4 changes
            note: placement: frozen.except allows 6 changes
    PASS  electrical   13 of 13 items passed, 1125 s
    PASS  slack        36 of 36 items passed, 1132 s
    PASS  rtl          7 of 7 items passed, 1387 s
            note: not a full proof: 244 of 58953 compare points rest on 20000 random cycles (u_dec0.first_syndromes[11], ...)
    PASS  mutants      2 of 2 items passed, 1511 s
            note: survivor 28 (all): .../eco/src/rtl/lsc_switch_seq.sv:433: u_switch.g_outstanding[7].decrement[3] stuck at 0 ...
    PASS  drc          3 of 3 items passed, 1543 s
    OPEN  equiv        5 of 6 items passed, 2049 s
            error registers: 26 of 18613 registers' next states are undecided: u_decp.syndrome_values[113], ... [open: tool: ...]
    PASS  ir           2 of 2 items passed, 2472 s
    PASS  routing      6 of 6 items passed, 2997 s
    PASS  clocks       16 of 16 items passed, 4104 s
    PASS  sdc          21 of 21 items passed, 4108 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN unakite_lsc-eco (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

    READBACK PASS
    VT MIX PASS SLVT 1.8% of 109827 cells, limit 28%
    UTILIZATION PASS 51.3% within 45 to 55%
    CLOCK GATING PASS 15358 of 18613 flops gated (82.5%), 194 ungated groups explained
    CLOCK TREE PASS skew within 30 ps
    SCAN PASS 8 chains, 2325 to 2326 flops
    RING PASS 398 cycles, 118 of them in core reset, each output equal to the input 2 cycles before
    XCHECK PASS 612 cycles with every control output known

.. list-table::
   :header-rows: 1

   * - figure
     - base, Sign-off run 9
     - ECO, ECO sign-off run 4
     - ECO, ECO sign-off run 5
   * - setup at SS, ``func``
     - +52.2 ps
     - +52.1 ps
     - +52.1 ps, ``u_queue.entry_paired[4]`` to ``u_queue.oldest_half0[22]``
   * - hold at FF
     - +11.4 ps
     - +11.4 ps
     - +11.4 ps
   * - slew and load
     - no pin over
     - no pin over
     - no pin over
   * - static drop, VDD and VSS
     - 2.38% and 2.85%
     - 2.38% and 2.85%
     - 2.38% and 2.85%
   * - cells added or moved (goal at most 300)
     -
     - 155, 6 removed, 134 resized
     - 155, 6 removed, 134 resized, 0 moved
   * - synthesis cells (``files.synth``)
     - 84,762
     - 84,205
     - 84,254 (built like the base's)
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - equivalence, registers undecided
     - none
     - 21
     - 26, none different
   * - coverage, lines and branches
     - 99.5% and 98.7%
     - 99.5% and 98.7%
     - 99.5% and 98.7%
   * - power at the workload
     - 83.8 mW
     - 83.8 mW
     - 83.8 mW

What changed from ECO sign-off run 4:

- Mutants. Survivor 26 is caught: the four rounds that commit 4738ece adds to run ``two_slot`` merge a pair in the first cycle of its buddy in queue entry 16 (ECO for the two-slot scheduler, Survivor 26). Survivor 28 cannot be killed, as in the base: ``decrement`` is the sum of five one-bit terms, at most 5, so its bit 3 is always 0.
- Equivalence. Against the synthesis built like the base's the check leaves 26 registers undecided (18 bits of ``u_decp.syndrome_values``, 8 of ``u_write.dfi1_wrdata``), where it left 21 against the plain synthesis; ``points.txt`` lists the same 26 as the partial run of the same check on the same inputs before this run. The row stays in the pending list as a ``tool:`` row after three recorded attempts, with the own proof ``make eco-equivalence`` in its place, and ``signoff run --release`` was not run on the revision.
- The ECO views' read-back gives the base's clock insertion within 0.1 ps and each port's setup and hold time within 0.4 ps of the base views' in Sign-off run 9; the slow view reads worst setup 27.3 ps and worst hold 26.5 ps, the fast one worst hold 14.3 ps.
- The DRC's default draw passed with 0 violations and 92,108 markers of rules that stock blocks break too. With the draws ``--seed 2`` and ``--seed 3`` on this layout (ECO sign-off run 4) the three cover 175 of the 384 windows (Sign-off run 9, DRC windows).

ECO sign-off run 6
------------------

The ECO level of the release run of release 1.2 (Sign-off run 11): ``make signoff SIGNOFF_FLAGS="--release -j 11" ECO_SIGNOFF_FLAGS="--record -j 11"`` from a clean clone of commit ea3d6a1 with an empty build folder, with signoff 1.6d installed. After the base level, the same command built the ECO layout on the new routed base (152 cells added and 4 removed by the script), its views, the synthesis of the patched RTL built like the base's, and the revision's bench (12 of 12 runs pass), read the views back, ran ``signoff run --record`` and the own checks, in 78 minutes.

The ECO layout is byte for byte the one built beside it in the working checkout, on which the partial runs and DRC draws below were made: routed DEF SHA-256 a7f74fdcbf0a6981561901efd580ab7439c6e6122976bab0620f91a8c458f9c9, GDS 746e58eb25a4a4a98545af3d3c4983f18d41e35c351ff88e18bbe6ba8dedeb10, synthesis of the patched RTL e843be653e2cbfcd793296b9486949e48196303ac2d0bf8ef4341c8f0e09ee4b (84,298 cells by the size check).

The verdict is ``SIGNOFF FAIL``: 27 checks pass, the frozen check failed and the equivalence check is open, and four have nothing to judge. Two items are not passed:

- The frozen check failed on its own configuration: the list of base cells that the change may remove still named the cells of release 1.1 (``remap18134``, ``_17230_`` and two tie cells), while on the base of release 1.2 the script removes ``_17778_``, ``_17813_``, ``spare_flop_0_14918`` and ``spare_flop_1_14917``. Every other part of the check (ports, clock tree, pins, pin order, outline) passed. Commit 577120b names the new cells, and ``signoff run signoff/unakite_lsc_eco.toml --only frozen,goals`` on the identical ECO layout then passed the frozen check (7 of 7) with 154 cells added or moved (at most 300). The whole ECO sign-off was not run again with the corrected list.
- The equivalence check leaves 14 of 18,613 registers undecided (10 bits of ``u_decp.syndrome_values`` and 4 of ``u_write.dfi1_wrdata``), with none different, as the partial run before it did. It is open under its ``tool:`` row, and ``make eco-equivalence`` proves the layout's netlist equal to the same synthesis register by register and that synthesis equal to the patched RTL.

::

    signoff 1.6d: unakite_lsc-eco (block, asap7)
    PASS  bench        16 of 16 items passed, 253 s
    FAIL  frozen       5 of 7 items passed, 680 s
            fail placement: 4 changes: _17778_ (removed), _17813_ (removed), spare_flop_0_14918 (removed), spare_flop_1_14917 (removed)
            fail listed: 4 frozen.except names that match no change: remap18134, _17230_, spare_flop_0_14572, spare_flop_1_14571
    PASS  slack        36 of 36 items passed, 1482 s
    PASS  mutants      2 of 2 items passed, 1601 s
    OPEN  equiv        5 of 6 items passed, 1880 s
            error registers: 14 of 18613 registers' next states are undecided: u_decp.syndrome_values[19], ... [open: tool: ...]
    PASS  sdc          21 of 21 items passed, 4242 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL unakite_lsc-eco (not signed off): 27 passed; failed: frozen; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

    READBACK PASS
    VT MIX PASS SLVT 1.9% of 109980 cells, limit 28%
    CLOCK TREE FAIL (clk skew 32.7 ps is over 30 ps)
    SCAN PASS 8 chains, 2325 to 2326 flops
    XCHECK PASS 612 cycles with every control output known

Setup at SS is +38.9 ps and hold at FF +11.1 ps, the static drop 2.37% on VDD and 2.86% on VSS, 29 of 30 mutants (survivor 28) and 20 of 20 control mutants are caught, and 99.5% of lines and 98.7% of branches are covered. The pick loop has +15.1 ps at SS on the flow's extraction (``make eco-pick-loop-path``). ``--record`` wrote the revision's figures to runs/signoff.csv. The own clock tree check failed at 32.7 ps, as on the base.

Two more DRC draws (``--seed 2`` and ``--seed 3``) passed on the identical ECO layout in the working checkout, with 0 violations (98,652 and 101,295 markers of rules that stock blocks break too), so the three draws cover the same 175 of the 384 windows as on the base.

ECO sign-off run 7
------------------

The ECO revision of release 1.3, on the new routed base of Sign-off run 12: ``make eco-signoff ECO_SIGNOFF_FLAGS="--record -j 10"`` in a clean clone of commit 70be0b9, started at 04:18 UTC on 2026-12-22 with signoff 1.6d installed. The ECO layout had been built by ``make eco`` from the same base, scripts and sources in the working checkout (152 cells added and 4 removed by the script), and was copied into the clone with the base, where make found its inputs unchanged. The command wrote the views, the synthesis of the patched RTL built like the base's, and ran the revision's bench (12 of 12 runs pass), the read-back of the views, ``signoff run --record`` and the own checks, in 117 minutes, with a partial base run (Sign-off run 13) and a second DRC draw beside it.

The ECO layout: routed DEF SHA-256 d2cd965da6025fc3c621aeb8975af721bff11d56fa279d4be790cbce75e34109, GDS 385e0fac6279008faea0869519ab894bdde9ffb3dff662460afe8d75f425bd56, synthesis of the patched RTL 78445b86ffc4edb35da7b25ee9acfd811bcd6d2160307583be547f9899bfaa65 (84,326 cells by the size check).

The verdict is ``SIGNOFF OPEN``: 28 checks pass, and the equivalence check is open under its ``tool:`` row with 11 of 18,613 registers undecided (bits of ``u_decp.syndrome_values`` and ``u_write.dfi0_wrdata``), none different. ``make eco-equivalence`` stands in for it. The frozen check passes with the list of removed base cells that the ECO layout's report names for this base (commit d1a350b), 154 cells added or moved (at most 300).

::

    signoff 1.6d: unakite_lsc-eco (block, asap7)
    PASS  bench        16 of 16 items passed, 345 s
    PASS  frozen       7 of 7 items passed, 1133 s
    PASS  slack        45 of 45 items passed, 2306 s
    OPEN  equiv        5 of 6 items passed, 2634 s
            error registers: 11 of 18613 registers' next states are undecided: u_decp.syndrome_values[86], ... [open: tool: ...]
    PASS  mutants      2 of 2 items passed, 2732 s
            note: survivor 28 (all): .../eco/src/rtl/lsc_switch_seq.sv:433: u_switch.g_outstanding[7].decrement[3] stuck at 0 ...
    PASS  sdc          21 of 21 items passed, 6162 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF OPEN unakite_lsc-eco (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

    READBACK PASS
    VT MIX PASS SLVT 3.9% of 109114 cells, limit 28%
    UTILIZATION PASS 51.2% within 45 to 55%
    CLOCK GATING PASS 15358 of 18613 flops gated (82.5%), 194 ungated groups explained
    CLOCK TREE FAIL (clk skew 30.4 ps is over 30 ps)
    SCAN PASS 8 chains, 2325 to 2326 flops
    RING PASS 398 cycles, 118 of them in core reset, each output equal to the input 2 cycles before
    XCHECK PASS 612 cycles with every control output known

Setup at SS is +51.1 ps (``u_queue.entry_paired[8]`` to ``u_queue.oldest_half0[22]``, a pick-loop path) and hold at FF +12.2 ps, the static drop 2.37% on VDD and 2.86% on VSS, 29 of 30 mutants (survivor 28) and 20 of 20 control mutants are caught, and 99.5% of lines and 98.9% of branches are covered. ``--record`` wrote the revision's figures to runs/signoff.csv. The own clock tree check failed at 30.4 ps, as on the base, whose clock tree the ECO keeps. The pick loop has +27.6 ps at SS on the flow's extraction (``make eco-pick-loop-path``). ``make eco-clock-pairs`` on this run's extraction gives the same crossing slacks as on the base: +30.2 ps in hold at FF into ``axi_clk`` and +35.1 ps into ``clk``, +438.0 ps and +240.5 ps in setup at SS.

The default DRC draw covers 77 of the 384 windows. A second draw (``--seed 2``) was started on the identical ECO layout in the working checkout and stopped before it finished, to free the machine for the base, so the ECO layout's DRC covers 77 windows in this release.
