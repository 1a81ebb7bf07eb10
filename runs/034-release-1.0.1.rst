034: release 1.0.1
==================

Release 1.0.1 is commit 7dec15a. It delivers both revisions from the layouts of run 033, whose
full sign-off that commit recorded in runs/signoff.csv, with the unit benches in CI (run 031) and
the RDS run at the top level (run 032). Two kinds of run stand behind it.

The release runs of the sign-off, ``signoff run signoff/fmd.toml --release`` and the same for
``signoff/fmd_revb.toml``, on the layouts of run 033 in the working tree of 7dec15a, ended::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 424 s
   PASS  drc          3 of 3 items passed, 1040 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fmd: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 356 s
   PASS  slack        39 of 39 items passed, 442 s
   PASS  drc          3 of 3 items passed, 1596 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fmd_revb: 31 passed; not applicable: rebuilt, levels, faults

Each counts the record check, which compares the run's figures with runs/signoff.csv, as passed,
so the release runs repeat the figures of run 033. They took 42 and 48 minutes on six threads
each, beside the clean build below.

``make signoff`` then ran from a clean clone of 7dec15a beside the project's own folder, with an
empty build folder. It rebuilt revision A from the RTL to GDS, revision B from it by the ECO and
the views of both, ran the project's own checks, the RDS run among them, and the sign-off of both
configurations::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 339 s
   PASS  drc          3 of 3 items passed, 3083 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fmd: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  frozen       5 of 5 items passed, 392 s
   PASS  slack        39 of 39 items passed, 647 s
   PASS  drc          3 of 3 items passed, 3206 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fmd_revb: 31 passed; not applicable: rebuilt, levels, faults

No own check failed: the floorplan, clock, routed timing, budget, IR, scan shift (both
revisions), equivalence, four-state, ECO comparison, views and views readback checks with their
failing tests, and the RDS run (``bench rds: PASS``, 32 s). The clone stands beside the project's
folder, so the lock check compared it with the locked limits and passed. The whole target took
118 minutes: synthesis, both layouts and the views 3 minutes, the own checks 10, the sign-off of
revision A 51 and that of revision B 54, with the release runs above beside them on the same
machine for the first 48 minutes.

The final DEFs of both revisions in that clone are byte for byte those of run 033 (MD5
c7f9bdbc1027725c6f4f27bbc8c31693 for revision A and 2adede45a0b8ea2e020502a09a30688d for
revision B), so the flow repeats exactly on its pinned thread counts.

Not run here: the test patterns of a scan test, which the block does not deliver, and flat timing
across a hierarchy, since the block is one level.
