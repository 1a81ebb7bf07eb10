Run 042: release 1.1 signed off, with the rds run in the sign-off's list
========================================================================

Run 042 is ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of commit 154e33b with an
empty HOME and the project's lock beside the checkout, on 2026-12-22. It took 5,749 s and exited
0. Both release runs end ``SIGNOFF PASS``, and every own check passed, each ``-test`` target
failing on its bad input as it must.

Since run 041 the testbench's rds run has joined design.json's list, with its case committed in
tests/rds (``+test=rds +cases=tests/rds``). The mutants check gives each run a CPU limit scaled
from that run's own time (657 s for the rds run in the scratch run before this one), so the rds
run now counts, and it catches survivors 0 and 5 of the all-modules draw and 102 of the control
draw (doc/verification.rst, The rds run in the list). The two mutants rows left tb/pending. The
RTL (59ceef0) and every flow input are those of runs 040 and 041, and both final DEFs are byte for
byte theirs (MD5 067e94d4... and 66263a23...), so the layout picture below is run 040's as well.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        39 of 39 items passed, 202 s
   PASS  bench        16 of 16 items passed, 664 s
   PASS  power        5 of 5 items passed, 860 s
   PASS  coverage     31 of 31 items passed, 868 s
   PASS  drc          3 of 3 items passed, 950 s
   PASS  mutants      2 of 2 items passed, 2398 s
   PASS  gatesim      22 of 22 items passed, 4487 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fmd: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 463 s
   PASS  mutants      2 of 2 items passed, 2084 s
   PASS  gatesim      22 of 22 items passed, 3810 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fmd_revb: 31 passed; not applicable: rebuilt, levels, faults

.. list-table:: Function figures of run 042 beside run 040
   :header-rows: 1

   * - Figure
     - 040
     - 042
   * - mutants caught, all modules (bar 85%)
     - 25 of 30, 83.3%
     - 27 of 30, 90.0%
   * - mutants caught, control logic (bar 70%)
     - 15 of 20, 75.0%
     - 16 of 20, 80.0%
   * - lines and branches covered
     - 98.7%, 97.9%
     - 99.3%, 98.3%
   * - testbench runs, time in the sign-off's bench check
     - 10
     - 11, 133 s together

The layout figures repeat run 040's, which the record checks compared with runs/signoff.csv (16
of 16 in each revision): power 46.60 and 46.62 mW against 65.0, setup +0.706 ns and hold +0.032
ns in both revisions, no DRC marker, 67,099 and 67,141 cells. The survivors are 3, 7 and 14 of
the all-modules draw and 91, 94, 107 and 111 of the control draw, with the causes given in
doc/verification.rst.

The rds run costs time. In the gate-level check it runs from four starts on each netlist, about
4 minutes a run on the synthesized netlist and 50 on the final one, four at a time, which made
gatesim the last check to finish (4,487 s for revision A). ``make signoff`` therefore starts
revision B's sign-off once revision A's design rule check has reported (154e33b), and the whole
run took 96 minutes against run 041's 101, while the two memory-heavy phases did not meet. The
own checks also run the rds run twice, alone and under the SRAM enable monitor:

.. code-block:: text

   bench rds: PASS (490.2 s)
   bench-sram-pins test=rds,cases=tests_rds: PASS (750.0 s; 20 ports of 20, 183388100 edges, 24588680 accesses, 480 memory test accesses, 0 enables without MEN, 0 memory test enables without BIST_MEN)
   bench-sram-pins: PASS (11 runs)
   bench-rate: workload passes with clk_core at 7.592 ns, the front end 4% over its nominal rate
   enable-only cells: 991

A CI dry run of 154e33b (``.ci/run`` in a clean checkout with an empty HOME, beside this run)
ended 18 passed, 0 failed in 2,364 s, of which the sign-off's function checks took 1,659 s. That
is over the 20 minutes that CI aims at, against 582 s before the rds run joined the list. A dry
run of 4f09e8c, alone on the machine and with the unit benches' planted faults added to
``make check``, ended 19 passed, 0 failed in 1,768 s, 1,179 s of it in the function checks.

Release 1.1 is therefore this commit's RTL (59ceef0) with the layouts of run 040. Release 1.0.1
(7dec15a) stays buildable from its own checkout. Still open: the ``tool:`` row of tb/pending (the
sdc check binds none of revision B's port budgets, and ``make revb-budgets`` stands in), the
``out_data`` change at a memory test entry, the 31,000-cell first estimate, the scaled slow and
fast SPEF of the views, and CI's time; not run: a formal sequential equivalence check against
release 1.0.1 (README, What is closed and what is open).

.. image:: 042-final-layout.png
   :alt: Routed layout of revision A, run 042, the same as run 040's
