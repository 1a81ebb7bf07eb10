Run 053: release 2.0 with the mended RTL, sign-off
==================================================

Run 053 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of b87b997 with an empty
HOME and the project's lock beside it, on 2026-12-23. It built release 2.0 from synthesis of the
mended RTL (eco/rtl-v12.patch, then eco/rtl-v20.patch) with the settings of flow/compact.mk,
which now place at a density of 0.52 (run 052), revision B by its ECO, the views of both
revisions, then ran the own checks beside revision A's sign-off and revision B's once A's design
rule check had reported. The routed timing reports of every mode and corner were completed after
the run with ``make -k compact-routed-timing compact-revb-timing`` in the same checkout, because
each target stops at its first failing report.

Layout
------

The layout repeats trial i of run 052: the global route ended 408 tracks over (1,822 before its
repair, 2,864 during it), and the detailed route closed with no violation. Revision B's ECO added
42 cells, moved none and left the clock tree as it was (``make compact-revb-check``).

.. list-table:: Routed timing, flow's extraction, worst slack in ns
   :header-rows: 1

   * - Report
     - Revision A
     - Revision B, own database and SPEF
   * - func, slow: setup / hold
     - -0.174 / +0.086
     - -0.174 / +0.086
   * - func, fast: setup / hold
     - +2.823 / -0.079
     - +2.698 / -0.079
   * - shift, slow: setup / hold
     - -0.147 / +0.086
     - -0.147 / +0.086
   * - shift, fast: setup / hold
     - +4.304 / -0.079
     - +4.304 / -0.079
   * - revb, slow: setup / hold
     -
     - -0.353 / +0.086 (total -4.041)
   * - revb, fast: setup / hold
     -
     - +1.968 / -0.079

The setup misses in func are in long arithmetic paths of ``u_stereo.u_audio`` and
``u_rds.u_mixer`` (the sign-off's worst: ``u_stereo.u_audio.diff[3]`` to ``step[21]``). In the
routed ECO's setup repair, which times the flow constraints, the worst end was the ``scan_en``
path into ``u_gate_chan``'s test input (-1.018 ns, 248 ends under the margin); it resized 16 cells
and stopped, as further steps gained less than they cost, and warned that its changes could put
SRAM inputs over their slew limit. The hold misses at the
fast corner end at the output FIFO's words (``u_out.word``); the repair before the route reported
the rows packed where 80 of its hold fixes wanted their cells (RSZ-9481).

Own checks
----------

``make compact-reset-assert-timing`` passed: the synchronized core reset blocks the 40 enable
registers of the SRAMs with +1.883 ns to spare, and the test at a 1.0 ns clock fails with -4.417
ns. ``make compact-coef-reset`` passed (270 macro pins, 178 capture cells, 615 asynchronous nets,
none reaching them), and ``coef-reset-test`` failed the 1.2 RTL as it must. The mends' benches
passed and failed the 1.2 RTL as they must, and the unit benches, the extra benches with their
monitors, the output hold runs, the four-state check, scan shift and capture on both revisions,
the enable-only logic report, equivalence of both final netlists, the views and their read-back,
the floorplan check, the IR drop (0.34% on VSS) and the ECO comparison passed.

Seven failed:

- ``compact-clocks``: skew 0.900 ns against 0.6 (1.038 ns in run 051), and the output interface
  registers' insertion 2.022 ns against 2.0.
- ``compact-routed-timing`` and ``compact-revb-timing``: the setup misses above.
- ``compact-revb-budgets`` and ``compact-revb-budgets-test``: both stop because the report they
  read fails on setup. The budget check itself passes on revision B's revb report
  (``scripts/check_port_budgets.py`` on the failed report, run after the run).
- ``scan-en-timing``: setup at the slow corner -1.035 ns from ``scan_en`` to the test input of
  ``u_gate_chan``, -0.194 ns to a scan enable in ``u_stereo.u_pilot``, and -0.988 ns from
  ``test_mode`` through the reset bypass and the block of the SRAM enables into
  ``u_poly.u_coef1.ren_q``. Hold passes in every domain (worst +0.105 ns at the fast corner).
- ``scan-en-timing-test``: five of the six broken copies are refused for the reason expected, but
  the copy with a slack set to -0.123 ns is refused only for the worse slacks that the report
  already holds.

Sign-off
--------

Both sign-offs fail. The lines of their reports (build/signoff-fmd_compact.log and
build/signoff-fmd_compact_revb.log):

.. code-block:: text

   FAIL  slack        33 of 39 items passed, 409 s
           fail setup/func/slow_1p08V_125C: -0.17396 ns (at least 0), u_stereo.u_audio.diff[3]$_DFF_P_/Q
                to u_stereo.u_audio.step[21]$_DFF_P_/D; 6 of 22842 endpoints miss, by 0.4621 ns in all
           fail hold/func/fast_1p32V_m40C: -0.079111 ns (at least 0), u_stereo.u_audio.audio_left[14]$_DFF_P_/Q
                to u_out.word[30]$_DFF_P_/D; 24 of 22791 endpoints miss, by 1.238 ns in all
           fail setup/shift/slow_1p08V_125C: -0.1715 ns (at least 0), rst_core_n to u_poly.u_coef1.ren_q$_DFF_P_/D
   OPEN  electrical   9 of 19 items passed
           fail slew/func/slow_1p08V_125C: 11 pins over; worst u_poly.u_hist1.g_256x32.u_macro/A_MEN 1.676 ns
                (at most 0.5952)
   FAIL  clocks       22 of 23 items passed
           fail pending/*: nothing fails under the pending row fmd_compact:clocks: remove the row
   FAIL  gatesim      21 of 22 items passed, 4833 s
           fail final/test=rds,cases=rds: fails from seed1, seed2, seed3: no verdict after 20 minutes
   SIGNOFF FAIL fmd_compact (not signed off): 25 passed; failed: gatesim, slack, clocks; open: electrical

   FAIL  slack        33 of 39 items passed, 399 s
           fail setup/func/slow_1p08V_125C: -0.37611 ns (at least 0), out_ready to
                u_out.u_port.out_data[39]$_DFFE_PP0P_/D; 27 of 22842 endpoints miss, by 4.507 ns in all
   PASS  frozen       5 of 5 items passed
   PASS  gatesim      22 of 22 items passed
   SIGNOFF FAIL fmd_compact_revb (not signed off): 27 passed; failed: slack, clocks; open: electrical

Revision B's hold and shift lines are those of revision A. On both, lock, design, size, placement,
antenna, structure, grid, crossings (12 of 12, with the waivers' new reasons), equiv, parasitics,
corners, constrained, exceptions, sdc, bench, coverage, routing, lvs, power, macros, ir, rtl,
drc (0 markers), mutants and goals passed. The clock slew of run 051 is gone, so both clock rows
of tb/pending were removed after the run. Revision A's gate-level check failed only on time: the
rds runs at gate level took about an hour each beside revision B's sign-off, past the time-out,
and the one that ended passed. The configurations now give a patience of 6, and with it revision A's gate-level check alone
(``signoff run signoff/fmd_compact.toml --only gatesim`` in the same checkout after the run, with
no other sign-off beside it) passed, 22 of 22 items, in 3,475 s, the gate-level rds runs ending
in about 50 minutes each.

Not run or not measured
-----------------------

A layout of the mended RTL that meets setup and hold. Mutant survivors of the sign-off's mutants
check are listed by its report; the testbenches of the mends are not among the runs that the
check uses. The sdc check's binding of revision B's port budgets was tried again on this layout
(``--only sdc`` with revision A's constraints under revision B's configuration) and again passed
them, 24 of 24 items (tb/pending, revb-budgets).
