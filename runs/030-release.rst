030: release 1.0
================

Release 1.0 delivers both revisions from the layouts of runs 013 and 020. Two kinds of run stand
behind it.

The release runs of the sign-off, ``signoff run signoff/fmd.toml --release`` and the same for
``signoff/fmd_revb.toml``, on the layouts of run 013 (``build/flow``), ended::

   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed, 1428 s
   PASS  record       16 of 16 items passed
   SIGNOFF PASS fmd: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  frozen       5 of 5 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed, 1315 s
   PASS  record       16 of 16 items passed
   SIGNOFF PASS fmd_revb: 31 passed; not applicable: rebuilt, levels, faults

Each counts the record check, which compares the run's figures with runs/signoff.csv, as passed,
so the release runs repeat the figures of runs 013 and 020.

``make signoff`` then ran from a clean clone of 4426e94, with an empty build folder. It rebuilt
revision A from the RTL to GDS, revision B from it by the ECO and the views of both, ran the
project's own checks and the sign-off of both configurations::

   SIGNOFF PASS fmd: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS fmd_revb: 30 passed; not applicable: lock, rebuilt, levels, faults

No own check failed. The clone stands outside the project's parent folder, so the lock check had
nothing to compare and counts as not applicable there; it passed in the release runs above. In that
clone the build (``make final revb views``, 8.5 minutes) and then the own checks ran first as
separate make targets, and ``make signoff`` found them up to date, ran the own checks that always
run and the two sign-offs, in 105 minutes with the release runs beside it on the same machine.

The final DEFs of both revisions in that clone are byte for byte those of run 013 and run 020
(MD5 6d01bfdc42a5caafe3e92cccc5c3de20 for revision A and 2d90e2faed3d65635a97fb88cd02510b for
revision B), so the flow repeats exactly on its pinned thread counts. The GDS files differ only in
their time stamps. The scan shift through revision B's netlist (``make scan-shift-revb``) joined
the own checks after that clone was made, and ran on run 020's layout.

Not run here: the test patterns of a scan test, which the block does not deliver, and flat timing
across a hierarchy, since the block is one level.
