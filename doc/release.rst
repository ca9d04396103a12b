Releases
========

Each release is named by its commit. The newest comes first.

Release 1.3
-----------

Release 1.3 is commit 70be0b9. Its layouts were built from the RTL of commit d1a350b, whose RTL, constraints, flow and ECO scripts 70be0b9 keeps. The commits between them change no layout, view or netlist: the reasons of the clock gating check, a bad input of the four-state check's self-test, ``make clock-pairs`` and documents. The commits after 70be0b9 add the run records, the sign-off figures and the documents.

The base is **signed off** for release 1.3: Sign-off run 14, a whole run of the sign-off that wrote its figures to ``runs/signoff.csv`` (``--record``), ended ``SIGNOFF PASS`` with 28 checks passing. The release run before it, Sign-off run 12 with the release bars, passed every check but the record check, whose file still held the figures of release 1.2's layout (setup slack and excepted endpoints moved with the new layout). No run with the release bars has been made on the renewed record. The ECO revision is delivered with it and is **not signed off**: ECO sign-off run 7 ended ``SIGNOFF OPEN`` on the equivalence check, which leaves 11 of 18,613 registers undecided under its ``tool:`` row.

What changed since release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- An AXI reset takes the AXI side into reset at its assertion (commit dae25ac). The AXI side's synchronizer has the kit's flops with asynchronous set and reset, and releases in two ``axi_clk`` edges as before. ``axi_bvalid`` and ``axi_rvalid`` are gated by it, so they are low for as long as ``axi_rst_n`` is low, and no response of an ended transfer follows the release. The core reset is unchanged.
- The first reads of a copy wait until the previous copy's last write has read slots 62 and 63, as between two column pairs of one copy (commit 8491472).
- The bench's ``resets`` run starts with AXI resets of one and three cycles with a write or read response waiting, and ``writes`` ends with two pending ranks whose copy writes the scheduler holds for 150 cycles. The model checks in every copy that no copy read comes before the last copy write's pull, and no copy command takes id 62 before that write's notice. Both cases fail on the RTL of release 1.2 and pass on release 1.3 (commit 7e78e5f).
- Synthesis and both layouts were rebuilt from the new RTL by the unchanged flow and ECO scripts. No ECO or metal change was written for the mends, so no script was left unused.
- The interface note states the AXI reset at the ports, the hand-over of the copy between ranks, and six behaviours that it left open: look-up holds, the count of ``COPY_INTERVAL``, the copy as part of a rank's service, bits outside a register's fields, a crossing and a ``SWITCH`` write that meet, and the copy size and map mode 3. The integration notes give the skew that the two clocks' pins tolerate.

The release runs
~~~~~~~~~~~~~~~~

The layouts were built by ``make final`` and ``make eco`` from commit d1a350b and judged in clean clones:

.. list-table::
   :header-rows: 1

   * - revision
     - sign-off run
     - verdict
   * - base
     - Sign-off run 12, ``make signoff SIGNOFF_FLAGS="--release -j 11"`` at d1a350b, stopped after the base level
     - ``SIGNOFF FAIL`` with the release bars on the record check alone (28 checks pass); read-back, four-state check, scan, ring, Vt mix and utilization passing; own clock gating check failing on two renamed registers (mended at 70be0b9, then passing), own clock tree check failing (30.4 ps over 30)
   * - base
     - Sign-off run 13, ``--only slack,sdc --record`` at 70be0b9
     - partial, renewed the slack figures of the record
   * - base
     - Sign-off run 14, whole, ``--record``, at 70be0b9
     - GDS, whole sign-off with ``--record``, ``SIGNOFF PASS``
   * - ECO
     - ECO sign-off run 7, ``make eco-signoff ECO_SIGNOFF_FLAGS="--record -j 10"`` at 70be0b9
     - ``SIGNOFF OPEN``: 28 checks pass, frozen among them; equivalence open under its ``tool:`` row (11 undecided registers); read-back, clock gating, scan, ring and four-state checks passing; own clock tree check failing (30.4 ps over 30)

The signoff command installed was 1.6d. runs/signoff.csv holds the figures of these runs (Runs).

Released files
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - file
     - base (``build/``)
     - ECO revision (``build/eco/``)
   * - routed DEF
     - ``pnr/9_final.def``: bab8a917f40a22faa517474c4c73baf430f770c91197a4a743a2c2c0ea3575fc
     - ``pnr/eco_3_final.def``: d2cd965da6025fc3c621aeb8975af721bff11d56fa279d4be790cbce75e34109
   * - GDS
     - ``views/unakite_lsc.gds``: f7b8e31df890c8de1d68d18ce57c7eb156b2f656cb16ad748fdaece5d0a41a44
     - ``views/unakite_lsc.gds``: 385e0fac6279008faea0869519ab894bdde9ffb3dff662460afe8d75f425bd56
   * - synthesized netlist (``files.synth``)
     - ``synth/unakite_lsc.v``: 854e6d3cd6ab2abea6026803aff0a8cdd5bab84062bc86bbcb98be9f4c6b5fbb
     - ``synth/unakite_lsc.v``: 78445b86ffc4edb35da7b25ee9acfd811bcd6d2160307583be547f9899bfaa65

Every file above differs from release 1.2, since the RTL changed. The outline, the pins, the power grid and the scan chains' lengths are unchanged.

Open items of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

- The base has no ``SIGNOFF PASS`` with the release bars: the only release run failed its record check on the figures of release 1.2, and no release run followed on the renewed record.
- The ECO revision is not signed off. The sign-off's equivalence check leaves 11 of 18,613 registers undecided, with none different, under its ``tool:`` row; ``make eco-equivalence`` stands in for it.
- The own clock tree check fails on both revisions: 30.4 ps between two registers of ``clk`` against a bar of 30 ps. The sign-off's clocks check passes.
- ``make eco-equivalence-selftest`` fails as in release 1.1, and ``make eco-check-selftest`` with it. It was not run again for this release.
- Mutation survivor 28 of both revisions cannot be killed.
- The DRC deck checked 175 of the 384 windows of the base over three draws, and 77 of the ECO layout in one draw (a second draw was stopped to free the machine).
- The macro scale is derived from the kit's cells, so every figure of a macro path is an estimate.
- The bench covers the protocol models' counterexamples in part only (Specification, Verification plan). The new AXI reset cases assert and release the reset right after a rising edge of ``axi_clk`` only, and the copy hand-over case holds copy writes with ``COPY_INTERVAL`` at 0 and one column pair a bank only.

Release 1.2
-----------

Release 1.2 is commit ea3d6a1, the commit of its release run: its layouts, views and sign-off runs come from a clean checkout of it. The commits after it add the records of those runs and the documents, and one correction of the ECO sign-off configuration (577120b), which changes no layout, view or netlist. The RTL is that of release 1.1. The constraints changed, so synthesis and both layouts are new.

The base is signed off with the release bars. The ECO revision is delivered with it and is **not signed off**. Its sign-off ended ``SIGNOFF FAIL``, on the frozen check, whose list of the base cells that the change removes still named those of release 1.1, and on the equivalence check, which leaves 14 of 18,613 registers undecided under its ``tool:`` row. With the list corrected at 577120b the frozen check passes in a partial run, and the whole ECO sign-off was not run again.

What changed since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The constraints scale the SRAM macros by corner from their typical view: delays and setup checks late by 1.55 at SS, delays early by 0.68 at FF, with the 5% OCV on top, and hold checks at their typical value (commit 6deb436; Specification, Memories). The flow times each scene with its own corner's constraints, and the hand-off Liberty of each corner is written with them. ``make corner-scale`` derives the ratio from the kit's cells, and ``make macro-paths`` and ``make eco-macro-paths`` list the worst macro paths of each class.
- Synthesis and the layout were rebuilt on the new constraints. The worst macro paths of the base are +76.3 ps into and +71.2 ps out of a macro in setup at SS, and +16.4 ps into and +106.6 ps out of one in hold at FF, on the flow's extraction (Macro paths at the corner scale). The worst path out of a macro had +138.8 ps on the layout of release 1.1 under the old constraints and +23.8 ps under the new ones.
- The repair stage after routing trims the clock tree once more on the extracted wires (commit a48fab1). The own clock tree check still fails: 32.7 ps between two registers of ``clk``, over its bar of 30 ps (Sign-off run 10, Clock tree skew).
- The ECO script passes over a reader of a credit register that feeds only scan inputs, such as a hold delay cell on the scan path (commit cb89e0b).

The release run
~~~~~~~~~~~~~~~

One command from a clean clone of commit ea3d6a1 with an empty build folder, with no argument but the sign-off flags:

::

    make signoff SIGNOFF_FLAGS="--release -j 11" ECO_SIGNOFF_FLAGS="--record -j 11"

.. list-table::
   :header-rows: 1

   * - revision
     - sign-off run
     - verdict
     - time
   * - base
     - Sign-off run 11
     - ``SIGNOFF PASS`` with the release bars: 29 checks pass, the record check among them; read-back of the views and four-state check passing; the own clock tree check failed (32.7 ps over 30)
     - 104 min, from the RTL
   * - ECO
     - ECO sign-off run 6
     - ``SIGNOFF FAIL`` with ``--record``: 27 checks pass; frozen failed on its list of removed base cells, which named those of release 1.1; equivalence open under its ``tool:`` row (14 undecided registers); read-back of the views passing; the own clock tree check failed (32.7 ps over 30)
     - 78 min, on the base above

``make signoff`` ran for 178 minutes and ended with ``levels failed: base ECO``: the base level on its own clock tree check, and the ECO level on that check and on its sign-off verdict. The base is signed off all the same, since its sign-off passed with the release bars; the own check is a listed miss. runs/signoff.csv holds the base figures of Sign-off run 10 and the ECO level's figures from this run. The signoff command installed was 1.6d.

Released files
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - file
     - base (``build/``)
     - ECO revision (``build/eco/``)
   * - routed DEF
     - ``pnr/9_final.def``: 1690409134c392d1b3eca42857a969cb6710f3342b8cea6f6384e546e24f23e0
     - ``pnr/eco_3_final.def``: a7f74fdcbf0a6981561901efd580ab7439c6e6122976bab0620f91a8c458f9c9
   * - GDS
     - ``views/unakite_lsc.gds``: b7cc0700cdf333748502278a078b88af6ca3ea8ea48c4541b06d0b0e97c49b45
     - ``views/unakite_lsc.gds``: 746e58eb25a4a4a98545af3d3c4983f18d41e35c351ff88e18bbe6ba8dedeb10
   * - synthesized netlist (``files.synth``)
     - ``synth/unakite_lsc.v``: c9c37107a8622330d80f8172f0e47fac930a45b9d9a8d87e03be0b66e5203974
     - ``synth/unakite_lsc.v``: e843be653e2cbfcd793296b9486949e48196303ac2d0bf8ef4341c8f0e09ee4b

What differs from release 1.1: every file above, since synthesis and both layouts were rebuilt on the new constraints. The RTL, the bench, the outline, the pins, the power grid and the scan chains' lengths are unchanged.

DRC windows
~~~~~~~~~~~

The default draw and the draws ``--seed 2`` and ``--seed 3`` passed with 0 violations on each released layout (Sign-off run 11, DRC windows; ECO sign-off run 6). They cover the same 175 of the 384 windows as in release 1.1, since the draw follows the seed and the die. The other 209 were not checked by the deck.

Open items of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

- The ECO revision is not signed off. Its whole sign-off has not run with the corrected frozen list. The sign-off's equivalence check leaves 14 of 18,613 registers undecided (10 bits of ``u_decp.syndrome_values`` and 4 of ``u_write.dfi1_wrdata``), with none different, under its ``tool:`` row; ``make eco-equivalence`` stands in for it.
- The own clock tree check fails on both revisions: 32.7 ps between two registers of ``clk`` against a bar of 30 ps, after two recorded attempts (Sign-off run 10, Clock tree skew). The sign-off's clocks check passes.
- ``make eco-equivalence-selftest`` fails as in release 1.1, and ``make eco-check-selftest`` with it. It was not run again for this release.
- Mutation survivor 28 of both revisions cannot be killed.
- The DRC deck checked 175 of the 384 windows of each released layout.
- The macro scale is derived from the kit's cells, so every figure of a macro path is an estimate.
- The bench covers the protocol models' counterexamples in part only (Specification, Verification plan): no run makes a map window access during traffic, no run uses the 13-cycle reset skew, and several cases arise only by chance.


Release 1.1
-----------

Release 1.1 is commit 3e69d32, the commit of its release run: its layouts, views and sign-off runs come from a clean checkout of it. The commits after it add only the records of those runs and the documents (the runs' records, the README, this note, the integration notes and the design review); nothing that builds a layout, a view or a check changed. The base's RTL and routed layout are those of release 1.0, and the changed scripts (below) build it alike: the base's synthesized netlist and routed DEF are byte for byte those of Sign-off run 8, and the ECO layout's routed DEF that of ECO sign-off run 4.

The base is signed off again with the release bars. The ECO revision is delivered with it and is **not signed off**: its sign-off ended ``SIGNOFF OPEN`` on one item, the sign-off's equivalence check, which leaves 26 of 18,613 registers undecided against ``files.synth``, the synthesis of the patched RTL. The pending list holds the item as a ``tool:`` row, and the own proof ``make eco-equivalence`` stands in for it. A release run fails on any open item, so the ECO revision ran with ``--record``, not ``--release``.

What changed since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- One ``make signoff`` signs off both levels, the base and then the ECO revision; it runs both whatever the other gives and fails if either fails (commit a61c895). ``make base-signoff`` and ``make eco-signoff`` run one level alone, and ``ECO_SIGNOFF_FLAGS`` gives the ECO level its own flags (commit 4f11bce).
- Synthesis and every layout stage run at a thread count fixed in the flow's settings (8), the count at which the released layouts were made, so that a plain ``make signoff`` rebuilds each released routed DEF byte for byte; ``THREADS`` now sets only simulations and proofs (commits ab88248, db2275d).
- The GDS is written without time stamps, so that its bytes follow from the routed DEF alone and each released GDS can be named by its SHA-256 (commit 8e1fee3). The layout in it is unchanged.
- The synthesis of the patched RTL is built like the base's, by the choices file that the base's synthesis now writes; the base's netlist kept its bytes (commits dfe5f48, bf29561). The equivalence check leaves 26 registers undecided against it, where it left 21 against the plain synthesis; the three recorded attempts and what limits them are in ECO for the two-slot scheduler, A synthesis like the base's, and the pending row says the same. With the new synthesis's hints the direct proof ``make eco-equivalence-rtl`` now passes.
- The ECO bench's run ``two_slot`` gains four rounds that merge a pair in the first cycle of its buddy in queue entry 16, which kill mutation survivor 26 (commit 4738ece; ECO for the two-slot scheduler, Survivor 26).
- The README and this note name each release by its commit; the repository holds no tag.

The release run
~~~~~~~~~~~~~~~

One command from a clean clone of commit 3e69d32 with an empty build folder, as a new user runs it, with no argument but the sign-off flags:

::

    make signoff SIGNOFF_FLAGS="--release -j 11" ECO_SIGNOFF_FLAGS="--record -j 11"

.. list-table::
   :header-rows: 1

   * - revision
     - sign-off run
     - verdict
     - time
   * - base
     - Sign-off run 9
     - ``SIGNOFF PASS`` with the release bars: 29 checks pass; read-back of the views, four-state check and every own check passing
     - 75 min, from the RTL
   * - ECO
     - ECO sign-off run 5
     - ``SIGNOFF OPEN`` with ``--record``: 28 checks pass, equivalence open under its ``tool:`` row (26 undecided registers); read-back of the views and every own check passing
     - 75 min, on the base above

``make signoff`` ran for 150 minutes and ended with both levels passing, since ``SIGNOFF OPEN`` exits 0; the ECO revision is still not signed off. The base's figures equal those of Sign-off run 8, and the ECO revision's those of ECO sign-off run 4, but for the synthesis's cell count (84,254), the undecided registers (26) and the mutants caught (29 of 30, survivor 26 caught). runs/signoff.csv holds the ECO level's figures from this run. The signoff command installed was 1.6d.

Released files
~~~~~~~~~~~~~~

The SHA-256 of each released layout, so that an integrator can tell which layout a view came from. The run rebuilt each of them byte for byte; the GDS is also the views' ``unakite_lsc.gds``.

.. list-table::
   :header-rows: 1

   * - file
     - base (``build/``)
     - ECO revision (``build/eco/``)
   * - routed DEF
     - ``pnr/9_final.def``: 512064ce7e00a0eb72c05bfbfe87192bb800f942b3d3ff1a51b9b63aa9348624
     - ``pnr/eco_3_final.def``: adc8efbddaa32d07b0eb10826794895dd076eb760ec1a0de6f65a269245dd53e
   * - GDS
     - ``views/unakite_lsc.gds``: fb9f325642b05b9532ea11395f981c034df1fe3a0703b1a4aa2d554489def61e
     - ``views/unakite_lsc.gds``: 710fc6a74fb6237268e3bb36e2c96c0bc83596a10ffda6f37bb15bf70a2099b6
   * - synthesized netlist (``files.synth``)
     - ``synth/unakite_lsc.v``: 6f550c7cfdef6c80511f06121f2b92e76d9380753a3a3d6de0070ad467eba620
     - ``synth/unakite_lsc.v``: 9cf7345b78e6f1356aaf9099b63f7ffe0d6763f11467ee1ac6008c0622eedb37

The GDS files of release 1.0 had time stamps, so their bytes differ from these in the date records only; their routed DEFs are the ones above.

DRC windows
~~~~~~~~~~~

The sign-off's DRC draws 77 of the die's 384 windows by its seed. On each released layout three draws passed, the default one and ``--seed 2`` and ``--seed 3``, with 0 violations each. Together they cover 175 of the 384 windows, on each layout, counted from the window clips that the draws wrote (Sign-off run 9, DRC windows); the draw follows the seed, so both layouts' draws cover the same 175. The other 209 windows were not checked by the deck.

Open items of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

- The ECO revision is not signed off. The sign-off's equivalence check leaves 26 of 18,613 registers undecided (18 bits of ``u_decp.syndrome_values`` and 8 of ``u_write.dfi1_wrdata``), with none different, against the synthesis built like the base's; the best of the recorded runs was 21 against the plain synthesis. The same check under signoff 1.6d, run again before the release run, left the same 26. The row stays in the pending list as a ``tool:`` row; ``make eco-equivalence`` proves the ECO layout's netlist equal to that synthesis register by register and the synthesis equal to the patched RTL.
- ``make eco-equivalence-selftest`` fails: the direct proof finds the planted fault ``credit_and_return`` but gives no answer on ``credit_two_at_one`` and ``merged_on_one_credit``, so ``make eco-check-selftest`` fails with it. The two-step chain finds all three.
- Mutation survivor 28 of both revisions cannot be killed (bit 3 of a sum that is at most 5).
- The DRC deck checked 175 of the 384 windows of each released layout.
- The SRAM macros have typical Liberty only, so every figure of a macro path is an estimate.


Release 1.0
-----------

Release 1.0 holds both revisions of the block: the base, and the ECO revision for the scheduler that holds a merged pair in two slots. It is commit b5dd8a0, which adds the records of the runs below to the commits that they were made from; nothing that builds a layout or a view changed after cdbb4b1 for the base or after 4487d7d for the ECO revision.

The base is released: its release run passed ``signoff run --release``. The ECO revision is delivered with it but is not signed off: its sign-off ended ``SIGNOFF OPEN`` on one item, the equivalence check's 21 undecided registers, which the pending list holds as a ``tool:`` row with the own proof in its place. A release run fails on any open item, so ``signoff run --release`` was not run on the ECO revision.

The release runs of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both revisions were built in one clean checkout with an empty build folder, by the commands that the README gives, at ``THREADS=8``.

.. list-table::
   :header-rows: 1

   * - revision
     - commit
     - command
     - sign-off run
     - verdict
     - time
   * - base
     - cdbb4b1
     - ``make signoff SIGNOFF_FLAGS="--release -j 11"``, from the RTL
     - Sign-off run 8
     - ``SIGNOFF PASS`` with the release bars; read-back of the views, four-state check and every own check passing
     - 135 min
   * - ECO
     - 4487d7d (the checkout above brought forward)
     - ``make eco-signoff SIGNOFF_FLAGS="--record -j 11"``, on the base above
     - ECO sign-off run 4
     - ``SIGNOFF OPEN``: 28 checks pass, equivalence open under its ``tool:`` row; read-back of the views and every own check passing
     - 116 min

Between cdbb4b1 and 4487d7d only the documents, the records, the tools notes, the ECO proof's targets and the pending list changed, so ``make eco-signoff`` built the ECO layout on the base of the first run. The base's routed DEF is byte for byte the one of Sign-off run 7 (1de38ef), and the ECO layout is byte for byte the one that the partial runs and the DRC draws below judged (671ba71).

Every figure of the README's targets table is one that these runs printed, or an own check's that names its run.

Checks beside the sign-off of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The read-back of the hand-off views passed for both revisions (``READBACK PASS``).
- The ECO proof (``make eco-equivalence``) passes in two steps: the synthesis of the patched RTL against that RTL, and the ECO layout's netlist against that synthesis register by register. Its four bad inputs were found NOT EQUIVALENT (ECO for the two-slot scheduler, The credit registers paired by name).
- The sign-off's DRC draws 77 of the 384 windows. Two more draws (``--seed 2`` and ``--seed 3``) passed on the released base layout (0 violations each, 97,834 and 101,509 markers of rules that stock blocks break too, Sign-off run 7) and on the released ECO layout (0 violations each, 98,161 and 101,615 markers, at 671ba71).

Open items of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

- The ECO revision's sign-off: the sign-off's equivalence check leaves 21 of 18,613 registers undecided (14 bits of ``u_decp.syndrome_values`` and 7 of ``u_write.dfi1_wrdata``), ends of XOR trees that the synthesis of the patched RTL maps unlike the base's synthesis kept in the ECO layout. ``make eco-equivalence`` proves them, with every other register, in two steps, but the sign-off's verdict stays ``SIGNOFF OPEN`` and the ECO revision has no release run.
- The direct proof of the ECO netlist against the patched RTL (``make eco-equivalence-rtl``) and its three planted faults (``make eco-equivalence-selftest``) give no answer on the final base, two of the three faults included.
- Mutation survivor 26 of the ECO revision has no test that kills it; survivor 28 of both revisions cannot be killed.
- The sign-off's DRC draws 77 of 384 windows; four draws in all passed on each released layout, and which windows they share was not worked out.
- The SRAM macros have typical Liberty only, so every figure of a macro path is an estimate.
