Run 051: release 2.0, compact outline, release run
==================================================

Run 051 is ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of 63c863b with an empty
HOME and the project's lock beside it, on 2026-12-22. It built release 2.0 from synthesis of the
1.2 RTL with the settings of flow/compact.mk (run 047's), revision B by its ECO, the views of
both revisions, then ran the own checks beside revision A's sign-off. The session's time ran out
before the run ended, so it was stopped at 21:17 (UTC), after revision A's sign-off had reported
the checks below but its gate-level check, and while revision B's was in its first checks. What
did not run is listed at the end.

Layout
------

Revision A's final DEF repeats run 047's layout (routed setup +0.230 ns and hold -0.343 ns at the
slow corner before the ECO, 20 cells in the slow corner's ECO, as in run 047). Revision B's ECO
moved the output pins with 42 cells added and the clock tree unchanged. MD5 of the final DEFs:
c914ce88... (A) and 63f0cde4... (B).

.. list-table:: Release 2.0 beside release 1.2 (run 043)
   :header-rows: 1

   * - Figure
     - Release 1.2, run 043
     - Release 2.0, run 051
   * - Die
     - 2,337.60 x 1,568.70 um, 3,666,993 um2
     - 2,121.60 x 1,413.72 um, 2,999,348 um2
   * - Utilization, cells and macros over the core, at the floorplan
     - 51.3%
     - 62.95%
   * - Global route overflow
     - 0
     - 27 tracks, within the layers' reserve
   * - Routed setup, slow corner, func (flow's extraction)
     - +0.706 ns
     - +0.029 ns (make compact-routed-timing); sign-off slack 39 of 39 items passed
   * - Hold, fast corner
     - +0.032 ns
     - +0.010 ns
   * - Clock insertion, skew, output registers (make clocks)
     - 2.278, 0.421, 1.896 ns
     - 2.790, 1.038 (over 0.6), 1.779 ns
   * - Static IR drop, own analysis at activity 0.2
     - 0.31%
     - 0.30% (make compact-ir)
   * - DRC, LVS
     - clean
     - clean (drc 3 of 3, lvs 13 of 13, routing 6 of 6)
   * - Cells disturbed by revision B's ECO
     - 83 (1.2 B against 1.2 A)
     - 42 added, none resized or moved

Sign-off of revision A
----------------------

.. code-block:: text

   PASS  lock, design, size, placement, structure, grid, antenna, equiv (6 of 6), crossings (11 of 11)
   FAIL  electrical   11 of 19 items passed
           fail slew/func/slow_1p08V_125C: 35 pins over; worst u_poly.u_hist1.g_256x32.u_macro/A_DIN[25] 2.048 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst hold36759/X 319.7 fF (at most 300)
   PASS  parasitics, corners, slack (39 of 39), bench (16 of 16), lvs (13 of 13), constrained, exceptions, sdc (24 of 24)
   FAIL  clocks       20 of 22 items passed
           fail slew/func/typ_1p20V_25C: 674.97 ps (at most 150), u_poly.u_coef2.g_slice[0].test_data[7]$_DFF_P_/CLK; 18 of 8888 pins over
   PASS  drc (3 of 3), routing (6 of 6), coverage (31 of 31), macros (19 of 19), power (5 of 5)
   ERROR ir           0 of 2 items passed
           error drop/VDD: power.sources: ['TopMetal1', 65.88, 1537.5] lies on no wire of VDD
   PASS  rtl (7 of 7), mutants (2 of 2)

The IR check stopped because the configuration still named release 1.x's feed points, which lie
outside the compact die. signoff/fmd_compact_power.toml now holds the compact outline's, made by
scripts/power_sources.py from this run's DEF, after 63c863b. With it, ``signoff run
signoff/fmd_compact.toml --only ir`` on this run's revision A passed, 2 of 2 items, with VDD fed
at 280 points and VSS at 252.

Revision B's sign-off had passed lock, design, size, structure, antenna, equiv, crossings, frozen
(5 of 5, against revision A's compact layout), lvs, placement and grid when the run was stopped.

Both slew failures come from the compact layout's full rows along the filter lanes and behind
``u_coef2``. The hold ECO's buffers at ``u_hist1``'s inputs stand far from the pins and drive long
wires, and the registers of ``u_coef2`` that the global route's setup repair moved behind the
macro hang on 700 um gated clock nets (runs 047 to 050). They stand in tb/pending with the
clock skew.

Own checks
----------

Every own check of ``make signoff`` passed except ``make compact-clocks`` (skew 1.038 ns):

.. code-block:: text

   scan-en-timing: PASS (4 reports)     slow setup clk_core +0.318, clk_fe +6.651, clk_reg +19.170 ns
                                        fast hold  clk_core +0.067, clk_fe +0.437, clk_reg +0.369 ns
   scan-en-timing-test: PASS (release 1.x's constraints leave hold into clk_fe and clk_reg untimed)
   eco_compare: disturbed 42: added 42, resized 0, moved 0, removed 0 (limit 1500)
   scan-shift: 8 passed, 0 failed       (each revision)
   scan capture: PASS                   (each revision; scan-capture-test 3 passed)
   equivalence proved                   (each final netlist against the 1.2 RTL, 77 and 81 s)
   xcheck: 13 passed, 0 failed
   VDD worst drop 3.60 mV, 0.30%; VSS 3.66 mV, 0.30%
   FAIL clk_core skew 1.038 ns, over 0.6

CI
--

A CI dry run of 63c863b (``.ci/run`` in a clean checkout with an empty HOME, beside this run)
ended 24 passed, 0 failed in 3,933 s. Its placement of the compact design with the floorplan
check and the early sign-off took 308 s. The time is over the 20-minute aim, with the machine
shared with this run.

Not run
-------

Revision A's gate-level check and the rest of revision B's sign-off, which were running when the
run was stopped, so no release verdict exists for either revision and runs/signoff.csv holds no
2.0 figures. The revb-budgets ``tool:`` row was not tried again, since revision B's sdc check had
not run. No dynamic IR drop analysis. No timed simulation of capture.

.. image:: 051-final-layout.png
   :alt: Routed layout of revision A, release 2.0, run 051
