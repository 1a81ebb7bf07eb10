Run 041: release 1.1 rebuilt from a clean checkout, with the lock beside it
===========================================================================

Run 041 is ``make signoff`` in a clean checkout of commit 2f7a394 with an empty HOME, on
2026-12-22, with the project's lock beside the checkout. Since run 040 only checks, records and
documents changed. Two own checks joined ``make signoff`` (``bench-rate`` and ``bench-rate-test``,
doc/integration.rst, Front-end rate), and ``bench-clear-test`` ran in a full sign-off for the
first time. The RTL (59ceef0) and every flow input are those of run 040.

``make signoff`` took 6,063 s and exited 0. Every own check passed, and each ``-test`` target
failed on its bad input as it must. Both revisions were built anew from synthesis, and both final
DEFs are byte for byte those of run 040 (MD5 067e94d4... for revision A, 66263a23... for revision
B), so the layout picture below is run 040's as well. The sign-offs compared the lock and the
figures of runs/signoff.csv, which run 040 wrote:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        39 of 39 items passed, 359 s
   PASS  power        5 of 5 items passed, 806 s
   OPEN  mutants      1 of 2 items passed, 1190 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   PASS  drc          3 of 3 items passed, 2491 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN fmd (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 256 s
   OPEN  mutants      1 of 2 items passed, 1461 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN fmd_revb (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults

Both end open on the mutants bar alone, as in run 040, and their figures repeat run 040's: power
46.60 and 46.62 mW, setup +0.706 ns and hold +0.032 ns in both revisions, IR drop 0.17%, no DRC
marker, 67,099 and 67,141 cells. The release runs were not repeated, since the layouts are
unchanged; run 040's release runs failed on the mutants check alone.

The own checks gave run 040's results (doc/verification.rst and run 040's table), with these
lines from the new ones:

.. code-block:: text

   bench-rate: workload passes with clk_core at 7.592 ns, the front end 4% over its nominal rate
   bench-rate-test: workload fails with clk_core at 7.665 ns, 5% past the nominal ratio, as it must
   bench rds: PASS (454.2 s)
   scan-shift: 8 passed, 0 failed

``make enable-cone`` joined the own checks after 2f7a394. Run by hand on this run's final netlist,
which is that of run 040, it gives 991 enable-only cells of 51,327 logic cells (doc/scan.rst).

A CI dry run (``.ci/run`` in a clean checkout of 2f7a394 with an empty HOME) ended 16 passed, 0
failed in 753 s.

.. image:: 041-final-layout.png
   :alt: Routed layout of revision A, run 041, the same as run 040's
