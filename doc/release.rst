Release 1.0
===========

Release 1.0 holds both revisions of the block: the base, and the ECO revision for the scheduler that holds a merged pair in two slots. Its commit is b5dd8a0 (tag ``v1.0``), which adds the records of the runs below to the commits that they were made from; nothing that builds a layout or a view changed after cdbb4b1 for the base or after 4487d7d for the ECO revision.

The base is released: its release run passed ``signoff run --release``. The ECO revision is delivered with it but is not signed off: its sign-off ended ``SIGNOFF OPEN`` on one item, the equivalence check's 21 undecided registers, which the pending list holds as a ``tool:`` row with the own proof in its place. A release run fails on any open item, so ``signoff run --release`` was not run on the ECO revision.

The release runs
----------------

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

Checks beside the sign-off
--------------------------

- The read-back of the hand-off views passed for both revisions (``READBACK PASS``).
- The ECO proof (``make eco-equivalence``) passes in two steps: the synthesis of the patched RTL against that RTL, and the ECO layout's netlist against that synthesis register by register. Its four bad inputs were found NOT EQUIVALENT (ECO for the two-slot scheduler, The credit registers paired by name).
- The sign-off's DRC draws 77 of the 384 windows. Two more draws (``--seed 2`` and ``--seed 3``) passed on the released base layout (0 violations each, 97,834 and 101,509 markers of rules that stock blocks break too, Sign-off run 7) and on the released ECO layout (0 violations each, 98,161 and 101,615 markers, at 671ba71).

Open items
----------

- The ECO revision's sign-off: the sign-off's equivalence check leaves 21 of 18,613 registers undecided (14 bits of ``u_decp.syndrome_values`` and 7 of ``u_write.dfi1_wrdata``), ends of XOR trees that the synthesis of the patched RTL maps unlike the base's synthesis kept in the ECO layout. ``make eco-equivalence`` proves them, with every other register, in two steps, but the sign-off's verdict stays ``SIGNOFF OPEN`` and the ECO revision has no release run.
- The direct proof of the ECO netlist against the patched RTL (``make eco-equivalence-rtl``) and its three planted faults (``make eco-equivalence-selftest``) give no answer on the final base, two of the three faults included.
- Mutation survivor 26 of the ECO revision has no test that kills it; survivor 28 of both revisions cannot be killed.
- The sign-off's DRC draws 77 of 384 windows; four draws in all passed on each released layout, and which windows they share was not worked out.
- The SRAM macros have typical Liberty only, so every figure of a macro path is an estimate.
