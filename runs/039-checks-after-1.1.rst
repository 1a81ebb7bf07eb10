Run 039: release 1.1 with the lockstep and pause testbenches
==============================================================

Run 039 is ``make signoff`` in a clean checkout of commit 6d5fba3 with an empty HOME. Since run
038 only checks, documents and records changed. Two testbenches joined the own checks: the
lockstep comparison of the RTL with release 1.0.1's (``make lockstep``, ``lockstep-test``) and
coefficient accesses in pauses (``make bench-pause-coef``, run by ``make bench-extra``). The RTL
and the layout flow are those of run 037, and both final DEFs came out byte for byte the same
(revision A 99cf843a..., revision B ceb0f537... by MD5), so the layout picture is
037-final-layout.png. The run was made without ``--record``, so its record check compares its
figures with the rows that run 038 wrote.

``make signoff`` took 7,612 s and exited 0, with every own check passed and both sign-offs open
on the mutants bar alone. Both record checks compared 16 figures with runs/signoff.csv and
passed, so power, slack, cells and the rest are those of run 038:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 362 s
   OPEN  mutants      1 of 2 items passed, 1643 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   PASS  drc          3 of 3 items passed, 3352 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN fmd (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

   PASS  frozen       5 of 5 items passed, 260 s
   OPEN  mutants      1 of 2 items passed, 1372 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN fmd_revb (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Revision A
     - Revision B
   * - power_mw (goal at most 65.0)
     - 46.627
     - 46.634
   * - setup slack, slow corner
     - +0.411 ns
     - +0.372 ns
   * - hold slack, fast corner
     - +0.029 ns
     - +0.029 ns
   * - checks passed
     - 29 (28 in run 038, whose record check wrote the rows)
     - 30

The release runs were not repeated, since the layouts and every figure equal run 038's, whose
release runs failed on the mutants check alone.

Own checks
----------

Every own check passed, and each ``-test`` target failed its bad input as it must.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - ``make lockstep``, ``lockstep-test``
     - seeds 1 to 3 pass (9.8, 9.0 and 8.1 s); the gate held open in the copy fails the bench at
       96,781.55 ns on ``out_data``
   * - ``make bench-extra``
     - the memory test entry bench and the pause bench pass (0.7 and 0.9 s)
   * - ``make bench-rds``
     - passes in 118.8 s
   * - ``make ir``
     - VDD 0.24% at activity 0.2, as in run 038
   * - ``make equiv-revb-test``
     - both planted faults refused by the proof

The views check was tightened after this run (commit 5df1725): each reference output's
clock-to-output must now fall from the slow model to the typical and the fast one. Run by hand on
this run's views, it passes for both revisions, and its self-test's new case, a fast model with
the slow delays under the fast header, fails as it must.

After this run the testbenches, unit benches, scan shift and the power trace were moved from
Verilator to the project's simulator (commits c3494fa and 3793a75, tools/README.rst). In run
039's checkout, with this run's layouts, every one of them passed again: the ten testbench runs
(49 s in all), the five unit benches, both extra benches, the lockstep seeds and its planted
fault, scan shift of both revisions and its broken chain, and the RDS run (509 s, against 119 s
before). ``make power-table`` on this run's sign-off gave run 037's power table line for line.
``make unit-faults`` had not been run since release 1.0.1, and two of its edits no longer matched
the 1.1 RTL, so it failed with no fault planted for the channelizer and stereo benches. With the
edits moved to their new lines, each of the five benches fails on its fault again. A CI dry run
of 3793a75 (``.ci/run`` in a clean checkout with an empty HOME) then ended 13 passed, 0 failed in
800 s.

Other runs of this session
--------------------------

The mutants check alone on a scratch copy of signoff/fmd.toml with ``patience = 12`` was stopped
once its command lines had been read: each mutant's proof keeps its limit of 20 s of CPU time and
each set-aside analysis its 16 s, as with a patience of 3, so survivors 3, 6 and 14 cannot be
decided by a longer patience (doc/verification.rst, Release 1.1).

``signoff run`` of a scratch copy of signoff/fmd_revb.toml that names revision A's
constraints/fmd_func.sdc for the functional mode, ``--only sdc`` on the layout of release 1.1,
ended ``PASS sdc 24 of 24 items passed`` again, so the ``tool:`` row of revision B's port budgets
stays and ``make revb-budgets`` stands in.

A CI dry run (``.ci/run`` in a clean checkout of 6d5fba3 with an empty HOME) ended 13 passed, 0
failed in 1,030 s, the two new lockstep steps included.

A scratch rate sweep on the 1.1 RTL, whose testbench is not in the repository, fed the workload
setup at 0 to 300% above 12.8 MS/s. Every word came out exact up to 4.0% above, and from 4.1% the
discriminator's station groups overlapped (doc/verification.rst, Lockstep against release 1.0.1).

What stays open
---------------

The mutants bar (25 of 30 caught, 26 needed) keeps both revisions open and both release runs
failing, as in run 038. The lockstep bench found that doc/interface.rst gives the front end's
12.8 MS/s only as an average, with no bound on a longer excess, which is now listed, and
doc/integration.rst gives both known deviations under Known deviations.
