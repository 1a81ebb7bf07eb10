Run 038: release 1.1 with the own checks closed
===============================================

Run 038 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit 589cbbd. Since
run 037 only checks and their scripts changed: the equivalence netlists join gate copies by proof
where the structural match refuses them, the views carry an SDC for each mode and corner, and a
testbench of memory test entries in a burst joined the own checks. The layout flow and its
inputs are those of run 037, and both final DEFs came out byte for byte the same (revision A
99cf843a..., revision B ceb0f537... by MD5), so the layout picture is 037-final-layout.png.

Every own check passed, with every ``-test`` target failing on its bad input as it must.
Revision A's sign-off ended ``SIGNOFF OPEN fmd: 28 passed; open: mutants``, the power goal
included, with the same figures as run 037. The two sign-off runs went side by side, as the
Makefile then had it, and took 44 of the machine's 47 GB once both were in their rule, layout
and routing checks. Revision B's run was stopped there to keep revision A's, and ``signoff run
signoff/fmd_revb.toml --record`` was run again in the same checkout once revision A's run had
reached its last check, the design rules. It ended ``SIGNOFF OPEN fmd_revb: 29 passed; open:
mutants`` and wrote revision B's rows of runs/signoff.csv (46.634 mW, setup +0.372 ns, hold
+0.029 ns, 67,655 cells). ``make signoff`` now runs the two one after the other.

The release runs followed in the same checkout, one at a time. ``signoff run signoff/fmd.toml
--release`` ended ``SIGNOFF FAIL fmd: 29 passed; failed: mutants``, its record check comparing 16
figures with runs/signoff.csv included. ``signoff run signoff/fmd_revb.toml --release`` ended ``SIGNOFF FAIL fmd_revb: 30 passed; failed:
mutants``, its record and frozen checks included.

The sign-off's rtl check of both revisions passed, with 348 (revision A) and 434 (revision B) of
its 30,521 compare points resting on 20,000 random cycles, as its note says. The own proofs of
both final netlists are complete proofs over their 4,737 compare points.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-floorplan``, ``-test``
     - passed; utilization 51.3% of the frozen outline; every bad input fails
   * - ``make clocks``, ``-test``
     - insertion 2.490 ns, skew 0.586 ns, output interface registers 1.908 ns; the placed
       database fails as it must
   * - ``make routed-timing``, ``revb-timing``
     - passed at every mode and corner
   * - ``make revb-budgets``, ``-test``
     - revision B's port delays held to 52/50/52%; revision A's constraints fail
   * - ``make ir``
     - VDD 0.24%, VSS 0.19% at activity 0.2, fed at the TopMetal2 crossings
   * - ``make scan-shift``, ``-test``, ``scan-shift-revb``
     - 8 of 8 chains, 8,878 flops, in both revisions; the broken chain fails
   * - ``make equiv``, ``equiv-final``, ``equiv-revb``
     - placed, final and revision B's final netlist equal to the RTL (about 55 s each); 2,817
       of 2,827 gate copies joined structurally and 10 by proof in each final netlist
   * - ``make equiv-revb-test``
     - both planted faults refused by the proof with a counterexample
   * - ``make xcheck``
     - 13 of 13 on the RTL and on the synthesized netlist; the planted fault is found
   * - ``make revb-check``, ``-test``
     - 76 cells disturbed (42 added, 34 resized), clock tree and leaves unchanged; each broken
       input fails
   * - ``make views-check``, ``-test``
     - 15 views in each revision; all ten broken copies fail
   * - ``make views-readback``
     - all twelve readings of each revision's views at slow, typical and fast equal to the
       project's within 1 ps
   * - ``make bench-rds``
     - passed (97 s)
   * - ``make bench-extra``
     - passed (0.4 s)

Sign-off excerpts
-----------------

Revision A (build/signoff-fmd.log)::

   PASS  slack        39 of 39 items passed
   PASS  clocks       22 of 22 items passed
   PASS  power        5 of 5 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN fmd (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Revision B, run alone::

   PASS  frozen       5 of 5 items passed
   PASS  slack        39 of 39 items passed
   PASS  power        5 of 5 items passed
   PASS  rtl          7 of 7 items passed
   OPEN  mutants      1 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN fmd_revb (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

Revision A, ``--release``::

   FAIL  mutants      1 of 2 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF FAIL fmd (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

Revision B, ``--release``::

   FAIL  mutants      1 of 2 items passed
   SIGNOFF FAIL fmd_revb (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

.. list-table:: Sign-off figures of run 038 beside run 033 (release 1.0.1)
   :header-rows: 1

   * - Figure
     - 033, A
     - 038, A
     - 038, B
   * - power (mW)
     - 81.79
     - 46.63
     - 46.63
   * - clock power (mW)
     - 18.21
     - 23.95
     - 23.95
   * - sequential power (mW)
     - 43.96
     - 12.17
     - 12.17
   * - combinational power (mW)
     - 9.46
     - 8.54
     - 8.54
   * - SRAM power (mW)
     - 10.16
     - 1.96
     - 1.96
   * - leakage power (mW)
     - 0.09
     - 0.08
     - 0.08
   * - setup slack (ns)
     - +0.973
     - +0.411
     - +0.372
   * - hold slack (ns)
     - +0.059
     - +0.029
     - +0.029
   * - IR drop, sign-off (worst rail)
     - 0.22%
     - 0.15%
     - 0.15%
   * - cells placed
     - 71,574
     - 67,613
     - 67,655

What stays open
---------------

The mutants check catches 25 of 30 mutants over all modules on the 1.1 RTL, one under its bar,
so both revisions end open and the release runs, in which nothing may be open, fail. Of the
survivors, 0 and 5 are caught by the testbench's rds run, which is too long for the sign-off's
list, and 3, 6 and 14 cannot be seen at the ports (doc/verification.rst, Release 1.1). The sign-off's
sdc check still passes revision A's constraints under revision B's configuration, so ``make
revb-budgets`` stands in for it (a ``tool:`` row).

A CI dry run (``.ci/run`` in a clean checkout of b2968d1 with an empty HOME) ended 11 passed, 0
failed in 16 minutes, the memory test entry testbench included and the mutants check reading
open on the pending rows.
