Run 057: channels at 50%, new test trees, and both revisions signed off again
===========================================================================

Run 056 left release 2.0 with setup in func missed by 0.812 ns in the filter lanes' products and
the RDS mixer's product, ``scan_en`` and ``test_mode`` late into ``clk_core``, clock slew over
150 ps at the typical corner at eight pins, and revision B's sign-off unfinished. These trials
find the causes on the RTL of run 056 (rtl/ with the four patches, unchanged) and test the fixes;
the release build of the chosen settings follows. Each trial is a clone of main with the
settings named on make's command line, ``make compact-final`` or ``compact-signoff-inputs``, on 4
threads. A check of two trials built alike on 4 and 8 threads (E1 and E1b) gave the same
6_final.odb, byte for byte. Timing figures of the trials are the routed ECO's own reports (flow
constraints, so ``scan_en`` paths are in them) or, where named, ``signoff run --only
slack,clocks,electrical`` on the trial's layout.

Cause of the func misses
------------------------

The layout tool's failing path report (its ``report_failing_paths``) on run 056's routed layout
put 2.2 ns of the worst path's 7.4 ns into wires. The path from ``u_poly.sample_i[1]`` to
``u_poly.product_i[1][28]`` runs between registers 162 um apart over 1,126 um of wire, at 2.4 ns
per mm against the 0.15 ns per mm that the best wires would take. The fan-in of the four lane
multipliers (4,250 cells) lay in a column 200 um wide and 600 um tall at the west edge, x 0 to
200 um and y 600 to 1,200 um: the multipliers read all three history banks, whose pins face the
gap above ``u_hist1`` and the space below ``u_hist2``, so the placer put them in the strip west
of the stack, which flow/after_macros.tcl held to 35%. The RDS mixer's fan-in lay in the band
of 100 um between ``u_hist2`` and the pilot loop's region, with the same slow wires. The
estimate at the global route (-0.058 ns in run 056) missed most of this.

``scan_en``'s worst path passed 16 stages of its tree. The tree split the pins in two down to
spans of 400 um and ended leaves at 120 um, so the sparse write gates of ``u_hist2`` got a
binary chain of buffers of drive 8 with one or two pins at the bottom, and the repairs had taken
the leaf buffer down to drive 1 (0.36 ns). ``test_mode``'s path through the reset bypass passed
the reset tree's inverter, taken down from drive 8 to drive 2 by the repairs.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Trial
     - Settings
     - Result
   * - base
     - commit 1a62972 as it stands
     - Same as run 056: global route 58 tracks over, routed -0.863 ns, -0.803 ns after the ECO.
   * - S1, S2, S3
     - synthesis at high effort; synthesis with 0.6 ns more setup uncertainty on ``clk_core``;
       both
     - Routed -0.662, -0.781 and -0.763 ns, -0.898, -0.795 and -0.590 ns after the ECO; 87, 150
       and 65 tracks over. The cause is not in synthesis: rejected.
   * - R1
     - a placement region at 55% for the lanes' operand and product registers and the logic
       that serves them alone (flow/regions.tcl's loop regions)
     - The region found room 310 um from the lanes' centre, below ``u_hist2``. The lanes left the
       list of failing paths, but the RDS mixer was pushed along the band above the loop regions
       and missed by 1.805 ns; 171 tracks over.
   * - R2 to R6
     - R1 at 70%, or with a region for the mixer too, made before or after the lanes' one, at 55%
       or 70%, with and without S3's synthesis
     - The mixer's region found room only 292 to 711 um away. Each global route failed (GRT-0116
       or GRT-0232), or no place was left for the lanes' region: rejected.
   * - B1
     - strips between a macro and the west edge not held
     - 55 tracks over, routed -3.452 ns: rejected.
   * - C1
     - channels held to 50% in place of 35%
     - 7 tracks over; routed -0.233 ns, and every failing path starts at ``scan_en`` (the lanes and
       the mixer met). The final extraction refused the layout: 190 nets open (next section).
   * - D1
     - C1, with test trees of leaves within 300 um, halves above 800 um, and leaf buffers and
       inverters kept at their size
     - 53 tracks over; ECO -0.078 ns. Sign-off slack +0.122 ns setup, +0.053 ns hold; clocks with
       nothing failing; ``scan_en`` -0.072 ns into a read gate of ``u_bin1``, whose last four
       buffers of drive 8 and 4 took 0.31 to 0.39 ns each; skew 0.642 ns.
   * - D2, D3
     - D1 with channels at 60%; D1 with S3's synthesis
     - 131 tracks over and -0.340 ns; 253 tracks over with 15 edges short of tracks: rejected.
   * - E1
     - D1 with drive 16 for every buffer of the test trees over more than 200 um
     - 8 tracks over; ECO +0.063 ns. Sign-off slack +0.350 ns setup, +0.051 ns hold (fast);
       clocks and electrical with nothing failing, clock slew 116.2 ps at the typical corner;
       skew 0.599 ns, output interface registers 1.891 ns; ``scan_en`` and ``test_mode`` +0.063 ns;
       revision B's ``out_ready`` +0.468 ns.
   * - E2, E3
     - E1 with drive 16 at every level; E1 with halves above 1,000 um
     - Sign-off setup +0.115 and +0.133 ns. E3: ``test_mode`` -0.103 ns, skew 0.626 ns.

E1's settings are the release's: flow/compact.mk holds the channels to 50% and sets
``TEST_TREE_SPANS = 300 800 200``.

Open nets after the routed ECO
------------------------------

Trial C1's final extraction stopped on 190 open nets (RCX-0577). Repeating its ECO a pass at a
time showed 96 nets open after a slow pass that had changed no cell. The setup repair on the
routed wires drops the wires of every net that it tries, also of the steps it takes back
(GRT-1347), and flow/eco_hold.tcl routed again only when a cell had changed. It now counts the
signal nets without wires and routes whenever there are any.

Release build
-------------

Settings of commit 9984f7e: trial E1's. ``make signoff SIGNOFF_FLAGS=--record`` ran in a clean
checkout of 9984f7e with an empty HOME and the project's lock beside it, on 2026-12-25 from 20:27.
The build reproduced trial E1's layout byte for byte (the same 6_final.odb). Revision B's
sign-off started when revision A's testbench check had reported, 16 minutes into A's, under the
new schedule of ``make signoff``, and both ran to the end. Two earlier starts were stopped: one
of 245c0ee after four minutes, to take in the extra bench, and one of 6958c40 after 20 minutes,
to take up that schedule, since B's sign-off would otherwise have ended past the working
session, as in run 056. A CI dry run of 6958c40 ran beside the second (31 passed, 0 failed in
1,449 s).

Revision B's ECO disturbed 82 cells of revision A (42 added, 40 resized, none moved), with the
clock tree unchanged. Every own check of OWN_CHECKS passed: ``compact-clocks`` (insertion 2.419
ns, skew 0.599 ns, output interface registers 1.891 ns), ``scan-en-timing`` (+0.063 ns into
``clk_core``) and its test, ``compact-routed-timing`` (+0.351 ns), ``compact-revb-timing`` and
``compact-revb-budgets`` (``out_ready`` +0.468 ns), IR drop 0.29% on each rail, scan shift 8 of
8 chains on both netlists, and the tests of the mends.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 056
     - Run 057
   * - Setup, func, slow corner (sign-off)
     - -0.812 ns, 71 endpoints
     - +0.350 ns
   * - Hold, fast corner (sign-off)
     - +0.050 ns
     - +0.051 ns
   * - ``scan_en`` and ``test_mode`` into ``clk_core``, setup (own)
     - -0.553 ns
     - +0.063 ns
   * - Clock slew at register pins, typical corner (sign-off)
     - 162.94 ps at 8 pins
     - 116.2 ps
   * - Clock skew (own report; sign-off)
     - 0.645 ns
     - 0.599 ns; 0.537 ns
   * - ``out_ready`` in revision B (own)
     - -0.06 ns
     - +0.468 ns
   * - Global route overflow
     - 58 tracks
     - 8 tracks
   * - Wire length (sign-off)
     - 5.68 m
     - 5.41 m
   * - Cell area (sign-off)
     - 1.238 mm2
     - 1.270 mm2
   * - Mutants, all modules
     - 25 of 30
     - 26 of 30 with the extra bench (25 by the testbench alone)

Sign-off report lines:

.. code-block:: text

   revision A (signoff/fmd_compact.toml --record)
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  placement    3 of 3 items passed, 21 s
   PASS  antenna      1 of 1 items passed, 60 s
   PASS  structure    7 of 7 items passed, 63 s
   PASS  grid         7 of 7 items passed, 67 s
   PASS  crossings    12 of 12 items passed, 93 s
   PASS  equiv        6 of 6 items passed, 118 s
   PASS  parasitics   3 of 3 items passed, 145 s
   PASS  corners      12 of 12 items passed, 147 s
   PASS  electrical   19 of 19 items passed, 148 s
   PASS  slack        39 of 39 items passed, 150 s
   PASS  clocks       22 of 22 items passed, 291 s
   PASS  constrained  19 of 19 items passed, 291 s
   PASS  exceptions   3 of 3 items passed, 292 s
   PASS  sdc          24 of 24 items passed, 292 s
   PASS  routing      6 of 6 items passed, 843 s
   PASS  macros       19 of 19 items passed, 845 s
   PASS  bench        16 of 16 items passed, 942 s
   PASS  lvs          13 of 13 items passed, 958 s
   PASS  power        5 of 5 items passed, 1031 s
   PASS  coverage     31 of 31 items passed, 1103 s
   PASS  ir           2 of 2 items passed, 1531 s
   PASS  rtl          7 of 7 items passed, 1540 s
   PASS  mutants      2 of 2 items passed, 3460 s
   PASS  drc          3 of 3 items passed, 3669 s
   PASS  gatesim      22 of 22 items passed, 5779 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fmd_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   revision B (signoff/fmd_compact_revb.toml --record)
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  placement    3 of 3 items passed, 64 s
   PASS  structure    7 of 7 items passed, 76 s
   PASS  antenna      1 of 1 items passed, 115 s
   PASS  grid         7 of 7 items passed, 177 s
   PASS  frozen       5 of 5 items passed, 623 s
   PASS  equiv        6 of 6 items passed, 774 s
   PASS  crossings    12 of 12 items passed, 806 s
   PASS  electrical   19 of 19 items passed, 867 s
   PASS  parasitics   3 of 3 items passed, 868 s
   PASS  slack        39 of 39 items passed, 871 s
   PASS  corners      12 of 12 items passed, 871 s
   PASS  bench        16 of 16 items passed, 944 s
   PASS  constrained  19 of 19 items passed, 1350 s
   PASS  clocks       22 of 22 items passed, 1350 s
   PASS  exceptions   3 of 3 items passed, 1351 s
   PASS  sdc          24 of 24 items passed, 1352 s
   PASS  lvs          13 of 13 items passed, 1360 s
   PASS  coverage     31 of 31 items passed, 1504 s
   PASS  power        5 of 5 items passed, 1939 s
   PASS  routing      6 of 6 items passed, 2248 s
   PASS  macros       19 of 19 items passed, 2478 s
   PASS  rtl          7 of 7 items passed, 2987 s
   PASS  ir           2 of 2 items passed, 3109 s
   PASS  drc          3 of 3 items passed, 3601 s
   PASS  mutants      2 of 2 items passed, 3846 s
   PASS  gatesim      22 of 22 items passed, 6001 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fmd_compact_revb: 30 passed; not applicable: rebuilt, levels, faults, record

Not run: ``signoff run --release``, whose mutants bar counts the testbench alone and would stop
at 25 of 30.

.. image:: 057-layout.png
   :alt: Routed layout of revision A in run 057
