Release 1.0
===========

Release 1.0 is meant to hold both revisions of the block, the base and the ECO revision for the scheduler that holds a merged pair in two slots, each with a whole sign-off from a clean checkout. The release run was made and is recorded here. It signed off the base and not the ECO revision, so release 1.0 is not cut yet, and this note lists what it waits for.

The release run
---------------

Both revisions were built in one clean checkout with an empty build folder, by the commands that the README gives, at ``THREADS=8`` and with ``SIGNOFF_FLAGS="--record -j 11"``.

.. list-table::
   :header-rows: 1

   * - revision
     - built at
     - judged at
     - sign-off run
     - verdict
     - time
   * - base
     - 1de38ef (``make signoff``, from the RTL)
     - 1de38ef
     - Sign-off run 7
     - ``SIGNOFF PASS``, with the read-back of the views, the four-state check and every own check passing
     - 105 min
   * - ECO
     - 1de38ef (``make eco``, on the base above)
     - 62a26aa (``make eco-signoff``)
     - ECO sign-off run 3
     - ``SIGNOFF FAIL``: electrical failed, equivalence open under the pending list; read-back and every own check passing
     - 108 min

Between 1de38ef and 62a26aa the ECO's frozen table took the names that the flow gives the removed cells in this base, the pending list's reason changed, the ECO proof gained a planted fault and a fix of its verdict match, and records were added. Nothing that builds a layout or a view changed, so ``make eco-signoff`` found the ECO layout up to date and wrote only its views again.

Every figure of the README's targets table is one that these two runs printed. The base's figures agree with those of Sign-off run 6 on the layout before the repair stage, except for the slew and load of the one resized cell and 0.2 ps of setup slack.

Checks beside the sign-off
--------------------------

- The read-back of the hand-off views passed for both revisions (``READBACK PASS``).
- The sign-off's DRC draws 77 of the 384 windows. Two more draws (``--seed 2`` and ``--seed 3``) passed on the base layout of 0185978, which differs from the released base by one resized cell and two routed nets (Sign-off run 6), on the ECO layout of run 3 (0 violations each, 98,252 and 101,554 markers of rules that stock blocks break too), and on the released base layout of 1de38ef (0 violations each, 97,834 and 101,509 markers).
- The ECO fix of commit 68dfea7 passed the electrical and frozen checks in a partial run (ECO sign-off runs, ECO sign-off run 3).
- ``signoff run --release`` was not run, because the ECO revision does not pass.

What release 1.0 waits for
--------------------------

- A whole ECO sign-off on the ECO layout of commit 68dfea7 or later.
- The ECO revision's equivalence: the sign-off's check finds no partner for the two ``credit_two`` registers kept in spare flops, and the project's own proof gives no answer on the final base. Naming the spare flops after the RTL's registers in the ECO is the next step to try.
- ``make eco-equivalence-selftest``, which fails on two of its three planted faults (no answer).
- Mutation survivor 26 of the ECO revision.
- ``signoff run --release`` on both revisions once both pass.
