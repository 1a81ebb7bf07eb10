Run 055: release 2.0 after the mends of run 054, build and revision A's sign-off
================================================================================

Run 055 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of 74d0289 with an empty
HOME and the project's lock beside it, on 2026-12-23. It built release 2.0 from synthesis of
the RTL with all three patches and the settings of flow/compact.mk (trial v3b of run 054,
repeated exactly: the same slacks before and after every pass of the routed ECO), and stopped
after 5,660 s in revision B's ECO.

Revision B
----------

Revision B's ECO moved the 42 output pins to the east edge and repaired its ports, and its
incremental global route then ended with 6 gcell edges over their adjusted capacity by 6 tracks,
all with free tracks. ``eco/eco.mk`` stops on any such overflow ahead of the detailed route, so
revision B, the views of both revisions, the own checks and both sign-offs of ``make signoff``
did not run. In run 053 the same ECO ended with none; revision A's global route is now 245
tracks over (408 in run 053), and the detailed route and every pass of the routed ECO closed with
no violation.

Revision A's sign-off
---------------------

The layout is that of trial v3b (runs/054-trial-v3-layout.png, the same picture). After the stop,
``signoff run signoff/fmd_compact.toml --record`` ran in the same checkout on
revision A's layout, beside a CI dry run. Its report lines follow; the own checks were not run
on this layout.

.. code-block:: text

   PASS  lock, design, size, placement, structure, antenna, equiv (6 of 6), crossings (12 of 12),
         parasitics, corners, grid, lvs (13 of 13), exceptions, constrained, sdc, coverage,
         power, rtl, bench (16 of 16), macros, routing, ir, drc (3 of 3, 5,797 s)
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   OPEN  electrical   7 of 19 items passed
           fail slew/func/slow_1p08V_125C: 7 pins over; worst u_poly.u_coef2.g_256x16.u_macro/A_BIST_DIN[0]
                1.745 ns (at most 0.5952), load_slew49622/A 3.052 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 3 pins over; worst hold34796/X 436 fF (at most 300)
   OPEN  slack        38 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.26669 ns (at least 0), u_rds.u_mixer.accumulator_q[3]$_DFF_P_/Q
                to u_rds.u_mixer.accumulator_i[23]$_DFF_P_/D; 16 of 22763 endpoints miss, by 2.007 ns in all
   FAIL  clocks       20 of 22 items passed
           fail slew/func/typ_1p20V_25C: 382.95 ps (at most 150), u_poly.u_coef2.bist_en_q$_DFF_P_/CLK;
                57 of 8896 pins over

Hold passes at every corner in both modes, and so does setup in shift, which run 053 missed at
-0.172 ns. Setup in func misses at the RDS mixer's accumulators, as in trial v3b. The clock slew
at 57 register pins at the typical corner is new: run 053 passed it. The slews and loads over
their limits are at the memory test data inputs of ``u_coef2`` and at hold cells that the routed
ECO's last pass left driving long wires.

The mutants check failed because 74d0289's tb/pending had no row for it yet; the row was added
after CI's dry run of 93d6c2b found the same 25 of 30. After 5,806 s, gatesim and goals had not
reported and the verdict line was not printed; the run was stopped there, ahead of the end of the
session.

Not run: revision B, the views, the own checks of ``make signoff`` on this layout, and revision
B's sign-off.
