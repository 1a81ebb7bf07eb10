Run 056: release 2.0 with the fourth patch, layout trials and the release build
============================================================================

The fourth RTL patch (eco/rtl-v22.patch) restores the schedule of run 053 at the front-end rate
bound. Its netlist, synthesized with the settings of run 055, changed the placement enough that
the compact flow no longer routed. These trials find the cause and test the fixes; the release
build of the chosen settings follows. Each trial is ``make compact-final COMPACT_WORK=build/NAME``
(and ``compact-revb``) with the settings named, on 8 threads unless noted; figures are the flow's
own reports or, where named, ``signoff run`` with ``--only`` on the trial's layout.

Global route failure on the new netlist
---------------------------------------

The first build (commit c7b06f0's flow, ``base``) stopped in the global route stage with
GRT-0232. The first global route ended 405 tracks over; the repairs then added 818 buffers and
resized 2,645 cells, and the incremental route after them ran to 920 tracks over, up to 207%
near (158, 1080) um, with 30 gcell edges short of free tracks. A full global route of the
repaired netlist gave 1,054 tracks over at the same place, so the incremental router was not
the cause. All of the new overflow was vertical, in a band at x 0 to 200 um and y 1,050 to
1,150 um: the west end of the 146 um gap between ``u_hist0`` (pins facing south) and ``u_hist1``
(mirrored, pins facing north), whose wires leave through the strip west of ``u_hist1``. The
placer had put the output FIFO there (1,132 cells centred at (263, 1147) um, 900 um from its
output port at (745, 1207) and its pins at x 1,209 to 1,293 um on the north edge), where the
channel density limit of flow/after_macros.tcl did not reach. Global placement reports the
top level at 80% of its free area, so the placement density setting of 0.52 is raised to 0.80
by the placer (GPL-0302) and takes no effect.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Trial
     - Settings
     - Result
   * - t1
     - base, global route allowed to end congested
     - The stage ended 10% of the die over 115%, 30 edges short of free tracks: not routable.
   * - t2
     - base, setup margin after the tree 0.3 ns (0.55)
     - Stopped as base (GRT-0232).
   * - tA
     - gaps of up to 150 um between stacked macros held to 35% in global placement, across both
       macros and on to the west edge (MACRO_GAP_CHANNELS)
     - FIFO beside its port (centred at (1138, 1193) um). Global route 58 tracks over, 55 after
       the repairs; routed clean, revision B's ECO with no overflow. Sign-off ``--only
       slack,clocks,electrical``: setup in func -0.786 ns (``u_poly.product_q``, 71 endpoints),
       hold and shift pass; electrical 18 of 19 (only ``rst_fe_n`` reaching a register with no
       buffer); clocks 20 of 22 (clock slew 162.9 ps at 8 pins at the typical corner, behind a
       leaf gate of ``u_poly.u_gate_operand``). ``scan_en`` into ``clk_core`` -0.547 ns.
   * - tB
     - tA with the channels held to 25%
     - Global route 387 tracks over: rejected.
   * - tD
     - tA with the layout tool's price of period raised from 1.2 to 20% of area for 1% of period
       from the floorplan on
     - Global route 94 tracks over, setup -0.606 ns there; routed -2.113 ns: rejected.
   * - tE
     - tD with the layout tool's sign-off aim
     - Global route failed (GRT-0116): rejected.
   * - tF
     - tA with the routed ECO's port buffers, cells locked around legalization, and a copy for each
       leaf clock gate over 0.22 ns of clock slew at the slow corner
     - The first version of the port rule buffered 80 ports whose loads were delay cells, and
       legalization moved 3,600 cells; with the rule limited to loads other than buffers, delay
       cells, inverters and antenna diodes, and unchanged cells locked, the first slow pass
       changed 30 cells. The gate copies (7, then 6) took setup before the last slow pass from
       -0.807 ns (tA) to -1.160 ns, so they were taken out.
   * - tG
     - tF with eight-way test trees
     - Global route 174 tracks over after the repairs; not finished in time, not used.
   * - tH
     - tF with a setup margin of 0.2 ns after the tree and at the global route
     - Global route 80 tracks over; routed -1.409 ns: rejected.

The setup misses of tA lie in the filter lanes' products (``u_poly.coef_mul`` to
``u_poly.product_q``, 6.4 ns of logic from the register's output at the slow corner) and the
RDS mixer's product. The routed ECO's setup repair made no step (every step taken back as
gaining less than it cost), also with the tool's price of period at 10 and 30; the tool's own
routed repair gained 0.025 ns in one round. Global route estimated the worst path at -0.058 ns,
the routed extraction at -0.863 ns.

Release build
-------------

Settings of commit db40b1b: tA's, with the routed ECO's port buffers and locking (tF without the
gate copies).
``make signoff SIGNOFF_FLAGS=--record`` ran in a clean checkout of db40b1b with an empty HOME and
the project's lock beside it, on 2026-12-24, from 02:13, with a CI dry run of the same commit
beside it for its first 48 minutes (30 passed, 0 failed in 2,902 s). It rebuilt revision A
exactly as trial tA up to the routed ECO (global route 58 tracks over, 55 after the repairs;
-0.863 ns setup and +0.030 ns hold before the first ECO pass, as in tA). The ECO's first slow pass gave
``rst_fe_n`` its buffer; the four passes changed 23, 165, 5 and 96 cells and routed clean.
Revision B's ECO ended its global route with no overflow and its detailed route with no
violation; it disturbed 83 cells of revision A (43 added, 40 resized, none moved), with the
clock tree unchanged.

So that both sign-offs ended within the session, revision B's was started by hand in the same
checkout at 03:37, while revision A's design rule check ran, and the waiting loop of ``make
signoff`` was stopped; ``make signoff`` therefore reports revision B's sign-off as failed for
that reason alone.

Own checks: every check of OWN_CHECKS passed but the seven with pending rows:
``compact-clocks`` (skew 0.645 ns against 0.6; insertion 2.494 ns; output interface registers
1.855 ns), ``compact-routed-timing`` (-0.813 ns), ``compact-revb-timing`` (-0.813 ns; ``out_ready``
-0.06 ns under revision B's 50% budget), ``compact-revb-budgets`` and its test (stopped on those
reports), ``scan-en-timing`` (-0.553 ns from ``scan_en`` to a write gate of ``u_hist2``, -0.409
ns from ``test_mode`` through the reset bypass) and ``scan-en-timing-test``. Scan shift passed 8
of 8 chains on both netlists, IR drop 0.26% (VDD) and 0.28% (VSS), and the new rate-bound
targets passed with their tests.

Revision A's sign-off ended ``SIGNOFF FAIL fmd_compact`` (25 passed; failed electrical; open
mutants, slack and clocks). Electrical failed only because nothing failed under its pending
row any longer: slew, load and port buffers pass, and the row was removed. Slack fails only
on setup in func at the slow corner (-0.812 ns, 71 endpoints); hold and shift pass. Clocks
fail on clock slew at the typical corner (162.94 ps at 8 of 8,896 register pins), mutants on
25 of 30. DRC passed 3 of 3 with no marker, LVS 13 of 13, gate-level simulation 22 of 22.
Revision B's sign-off had reported all but gate-level simulation and mutants when it was
stopped at 05:14 to end the session between runs: the same slack, clocks and electrical
results, DRC 3 of 3, LVS, frozen (5 of 5) and equivalence passed. runs/signoff.csv holds both
revisions' figures as the record flag wrote them (revision B's from run 053, as its run did
not reach the record).

Sign-off report lines:

.. code-block:: text

   revision A (signoff/fmd_compact.toml --record)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  structure    7 of 7 items passed, 73 s
   PASS  antenna      1 of 1 items passed, 132 s
   PASS  placement    3 of 3 items passed, 136 s
   PASS  grid         7 of 7 items passed, 528 s
   PASS  equiv        6 of 6 items passed, 560 s
   PASS  parasitics   3 of 3 items passed, 806 s
   FAIL  electrical   19 of 20 items passed, 807 s
   PASS  corners      12 of 12 items passed, 813 s
   OPEN  slack        38 of 39 items passed, 814 s
   PASS  crossings    12 of 12 items passed, 817 s
   PASS  lvs          13 of 13 items passed, 1863 s
   PASS  bench        16 of 16 items passed, 2277 s
   PASS  coverage     31 of 31 items passed, 2371 s
   PASS  exceptions   3 of 3 items passed, 2544 s
   OPEN  clocks       20 of 22 items passed, 2544 s
   PASS  constrained  19 of 19 items passed, 2544 s
   PASS  sdc          24 of 24 items passed, 2545 s
   PASS  power        5 of 5 items passed, 2618 s
   PASS  routing      6 of 6 items passed, 2667 s
   PASS  macros       19 of 19 items passed, 2982 s
   PASS  ir           2 of 2 items passed, 3361 s
   PASS  rtl          7 of 7 items passed, 3809 s
   PASS  drc          3 of 3 items passed, 5124 s
   OPEN  mutants      1 of 2 items passed, 5402 s
   PASS  gatesim      22 of 22 items passed, 8940 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL fmd_compact (not signed off): 25 passed; failed: electrical; open: mutants, slack, clocks

   revision B (signoff/fmd_compact_revb.toml --record, stopped at 05:14 with gatesim and
   mutants running)
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 1 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 27 s
   PASS  structure    7 of 7 items passed, 119 s
   PASS  placement    3 of 3 items passed, 195 s
   PASS  antenna      1 of 1 items passed, 205 s
   PASS  grid         7 of 7 items passed, 336 s
   PASS  equiv        6 of 6 items passed, 346 s
   PASS  frozen       5 of 5 items passed, 1124 s
   PASS  crossings    12 of 12 items passed, 1329 s
   FAIL  electrical   19 of 20 items passed, 1468 s
   PASS  parasitics   3 of 3 items passed, 1471 s
   OPEN  slack        38 of 39 items passed, 1475 s
   PASS  corners      12 of 12 items passed, 1475 s
   PASS  bench        16 of 16 items passed, 1711 s
   PASS  lvs          13 of 13 items passed, 1991 s
   PASS  exceptions   3 of 3 items passed, 2152 s
   OPEN  clocks       20 of 22 items passed, 2153 s
   PASS  constrained  19 of 19 items passed, 2153 s
   PASS  sdc          24 of 24 items passed, 2154 s
   PASS  coverage     31 of 31 items passed, 2645 s
   PASS  routing      6 of 6 items passed, 2708 s
   PASS  power        5 of 5 items passed, 2824 s
   PASS  macros       19 of 19 items passed, 2933 s
   PASS  rtl          7 of 7 items passed, 4025 s
   PASS  ir           2 of 2 items passed, 4140 s
   PASS  drc          3 of 3 items passed, 5488 s

.. image:: 056-layout.png
   :alt: Routed layout of revision A in run 056
