Run 040: release 1.1 with the SRAM enables in access cycles only
================================================================

Run 040 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit befcee5 with an
empty HOME. Since run 039 the RTL changed in one place, the SRAM wrappers (59ceef0): REN and WEN
now go only with MEN, so that a request in the cycle in which a memory test begins raises none of
them, and the memory test raises BIST_REN and BIST_WEN only on the macro and port that it selects
(five two-port wrappers got two more memory test flops each). The SRAM enable monitor that found
both (doc/verification.rst, SRAM enables) joined the own checks with its planted-fault test. The
layout flow and its settings are those of run 039. Everything was built anew from synthesis, so
the layout differs from run 037's throughout (final DEFs 067e94d4... for revision A and
66263a23... for revision B by MD5).

``make signoff`` took 6,201 s and exited 0. Every own check passed, and each ``-test`` target
failed on its bad input as it must. Both sign-offs ended open on the mutants bar alone, and each
wrote its 14 rows of runs/signoff.csv:

.. code-block:: text

   N/A   lock         (no lock beside the checkout), so nothing was compared
   PASS  slack        39 of 39 items passed, 389 s
   PASS  power        5 of 5 items passed, 889 s
   PASS  gatesim      20 of 20 items passed, 980 s
   PASS  rtl          7 of 7 items passed, 1126 s
   OPEN  mutants      1 of 2 items passed, 1287 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   PASS  drc          3 of 3 items passed, 2210 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN fmd (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults, record

   OPEN  mutants      1 of 2 items passed, 1332 s
   SIGNOFF OPEN fmd_revb (not signed off): 28 passed; open: mutants; not applicable: lock, rebuilt, levels, faults, record

The clean checkout had no lock beside it, so the lock check had nothing to compare in these two
runs. That is one check fewer than run 038's 28 and 29, the last runs with ``--record``, and two
fewer than run 039's 29 and 30, whose record check compared figures. The release runs below
were run in the same checkout with the lock beside it.

.. list-table:: Sign-off figures of run 040 beside runs 033 (release 1.0.1) and 038
   :header-rows: 1

   * - Figure
     - 033, A
     - 038, A
     - 040, A
     - 040, B
   * - power (mW), goal at most 65.0
     - 81.79
     - 46.63
     - 46.60
     - 46.62
   * - clock power (mW)
     - 18.21
     - 23.95
     - 24.68
     - 24.69
   * - sequential power (mW)
     - 43.96
     - 12.17
     - 12.11
     - 12.11
   * - combinational power (mW)
     - 9.46
     - 8.54
     - 7.85
     - 7.86
   * - SRAM power (mW)
     - 10.16
     - 1.96
     - 1.96
     - 1.96
   * - leakage power (mW)
     - 0.09
     - 0.08
     - 0.08
     - 0.08
   * - setup slack, slow corner (ns)
     - +0.973
     - +0.411
     - +0.706
     - +0.706
   * - hold slack, fast corner (ns)
     - +0.059
     - +0.029
     - +0.032
     - +0.032
   * - IR drop, sign-off (worst rail)
     - 0.22%
     - 0.15%
     - 0.17%
     - 0.17%
   * - cells placed
     - 71,574
     - 67,613
     - 67,099
     - 67,141
   * - registers
     - 9,021
     - 8,878
     - 8,888
     - 8,888
   * - mutants caught, all and control
     - 26 of 30, 15 of 20
     - 25 of 30, 15 of 20
     - 25 of 30, 15 of 20
     - 25 of 30, 15 of 20

SRAM power is unchanged, as doc/plan.rst expects: the workload makes no memory test access, and
the macros' views charge a functional clock edge by MEN, WEN and REN. The other differences from
run 038 are those of a new layout from the same flow: 0.7 mW less combinational power with
207,000 um less wire, 0.7 mW more in the tree. Setup slack at the slow corner is 0.295 ns better.

Release runs
------------

The release runs followed in the same checkout, one after the other, with the lock beside it
this time:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   FAIL  mutants      1 of 2 items passed, 1161 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL fmd (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 241 s
   FAIL  mutants      1 of 2 items passed, 1404 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL fmd_revb (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

They took 1,285 and 1,555 s. Each fails on the mutants bar alone.

The sign-off's sdc check was tried once more on this layout for the ``tool:`` row of tb/pending:
a scratch copy of signoff/fmd_revb.toml that gives the functional mode revision A's
constraints/fmd_func.sdc passed it with 24 of 24 items (``--only sdc``, 195 s), so the check
still binds none of revision B's port budgets and ``make revb-budgets`` stands in. The same
scratch run on this layout on 2026-12-22, after the tool's notes asked for every ``tool:`` row to
be tried again, gave the same: ``PASS  sdc  24 of 24 items passed, 157 s``.

A CI dry run (``.ci/run`` in a clean checkout of 35df428 with an empty HOME) ended 14 passed, 0
failed in 822 s, and one of 4cb7c66, with the memory test entry at a group start and its
planted-fault test, 15 passed, 0 failed in 597 s.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - ``make check-floorplan``, ``-test``
     - passed, utilization 51.33% of the frozen outline
   * - ``make clocks``, ``-test``
     - insertion 2.278 ns, skew 0.421 ns, output interface registers 1.896 ns at the slow
       corner (limits 3.0, 0.6 and 2.0); 3,130 leaf gates and the two unit gates, 7,957 of 8,888
       flops behind a gate
   * - hold repair after routing
     - 19 cells at the fast corner, none at the slow one
   * - ``make revb-check``, ``-test``
     - 82 cells disturbed (42 added, 40 resized, none moved), 4,002 clock cells and 8,928 clock
       sinks unchanged
   * - ``make revb-budgets``, ``-test``
     - revision B's port delays held to 52/50/52%; revision A's constraints fail
   * - ``make ir``
     - VDD 0.31%, VSS 0.20% at activity 0.2
   * - ``make scan-shift``, ``scan-shift-revb``, ``-test``
     - 8 of 8 chains, 8,888 flops, no mismatch in either revision
   * - ``make equiv``, ``equiv-final``, ``equiv-revb``, ``equiv-revb-test``
     - placed and both final netlists equal to the RTL (about 60 s each); in each final netlist
       2,831 of 2,855 gate copies joined structurally and 24 by proof; both planted faults refused
   * - ``make xcheck``
     - 13 of 13 on the RTL and on the synthesized netlist; the planted fault is found
   * - ``make views-check``, ``-test``, ``views-readback``
     - 15 views in each revision, all eleven broken copies fail; setup and hold of every view
       equal to the project's within 1 ps at every mode and corner
   * - ``make bench-rds``
     - passed (480 s)
   * - ``make bench-extra``, ``bench-sram-pins-test``
     - both extra benches and the ten runs with the SRAM enable monitor pass, no enable without
       its MEN; the old enables planted in a copy fail the bist run (3 and 116,910)
   * - ``make lockstep``, ``lockstep-test``
     - seeds 1 to 3 pass (17 to 20 s each); the planted fault fails the bench at 96,781.55 ns

Mutants
-------

The survivors are 0, 3, 5, 7 and 14. Mutants 0, 3, 5 and 14 make the changes that run 038's
survivors of those numbers made, at the same places, and mutant 7 that of its survivor 6 (bit 1
of the audio limit value 0x7fff inverted, rtl/fmd_stereo_audio.sv:132). Since f8829c2 the stereo unit bench compares the audio limit
with the model from loaded states (doc/verification.rst, Audio output limit) and fails on that
same change, outside the sign-off. Mutant 3 (rtl/fmd_disc.sv:64) no longer raises ``u_loop0``'s
read enable at a memory test entry with the new wrappers, as read from the RTL; it still changes
that macro's address register, which is idle then. A scratch sweep after this run found that at
an entry in a group start the change also trips an assertion of the RTL, with no port changed,
and the memory test burst bench now makes that entry (16e740f; doc/verification.rst, Release
1.1). Both rows stay in tb/pending.

.. image:: 040-final-layout.png
   :alt: Routed layout of revision A, run 040
