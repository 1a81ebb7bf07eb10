# fmd: 48-station FM demodulator bank

fmd is the FM demodulator bank of a broadcast monitoring receiver, in IHP SG13G2 at 137 MHz. It
takes a 12.8 MHz segment of the FM band as 14-bit complex samples at 12.8 MS/s, splits it into
64 channels of 200 kHz with a 2x oversampled polyphase channelizer and a 64-point transform, and
demodulates 48 stations as stereo FM with RDS: a time-shared PLL discriminator, a 19 kHz pilot
loop, L+R and L-R decimated to 50 kS/s with de-emphasis, and an RDS decoder with its own carrier,
bit and block sync. Audio and RDS leave as 40-bit words on a valid/ready stream. The block has 15
SRAMs and is laid out flat as one level. It is delivered in two revisions from one RTL: revision A
with the output stream on the north edge, and revision B, made from A's routed database by an ECO,
with the output stream on the north half of the east edge. Release 2.0 lays the 1.2 RTL out in a
compact outline of 2,121.60 by 1,413.72 um (3.0 mm2, 18% under release 1.x).

![Routed layout of revision A, release 2.0 (run 051): filter SRAMs on the north edge, the four-group SRAM tower on the east edge, the transform pair south, the two loop regions in the middle; fill and decoupling cells hidden](runs/051-final-layout.png)

## Release 2.0

Release 2.0 is the 1.2 RTL (rtl/ with eco/rtl-v12.patch, applied by make to a copy in
build/rtl-v12) in a 3:2 outline of at most 3,000,000 um2, with the function, clocks, modes,
corners, port budgets and power limits of release 1.x (signoff/fmd_compact.limits.toml). The
same flow scripts build it with the settings of flow/compact.mk in build/compact (`make
compact-TARGET`), and revision B is made by the same ECO on revision A's routed compact
database. doc/plan.rst (Release 2.0: compact outline) derives the outline, the macro
arrangement and the channels. The tower of release 1.x does not fit a core 1,391 um tall with
channels the pins need, so the transform pair stands south, west of a four-group tower with
channels of 160 um. The channels and the strips by the core's edges are held to 35% of cells in
global placement, the route channel west of the history banks is 150 um, and setup is repaired
once more on the routed wires. The flow constraints now time setup and hold of `scan_en` and
`test_mode` in all three clock domains (`make scan-en-timing`).

Release 2.0 is built and checked by run 051, `make signoff SIGNOFF_FLAGS=--release` in a clean
checkout of 63c863b with the lock beside it (runs/051-release-2.0.rst). Its layout repeats run
047's. Every own check of `make signoff` passed except `make compact-clocks`, whose skew is over
its limit (open, below). Release 2.0 is not signed off. Revision A's sign-off failed
on two checks and stopped on a third: electrical (slew up to 2.048 ns at 35 SRAM inputs of
`u_hist1`, against 0.595, where the hold ECO's buffers stand far from the pins), clocks (675 ps of
clock slew at 18 register clock pins of `u_coef2`, against 150, on the moved registers' long gated
clock nets) and ir, which named release 1.x's feed points, outside the compact die (the compact
ones are now in signoff/fmd_compact_power.toml). Lock, design, size, placement, structure,
grid, antenna, equiv, crossings, parasitics, corners, slack (39 of 39), bench, lvs, constrained,
exceptions, sdc, drc, routing, coverage, macros, power, rtl and mutants passed, and ir passes
with the compact feed points on the same layout (`--only ir`, 2 of 2). The session's time ran
out before A's gate-level check and revision B's sign-off ended (B had passed its first eleven
checks, frozen among them), so the run was stopped and runs/signoff.csv holds no 2.0 figures.

| Target (specification) | Limit | Revision A | Revision B | Where |
|---|---|---|---|---|
| Die area, 3:2 | <= 3,000,000 um2 | 2,999,348 um2 (2,121.60 x 1,413.72 um) | same | sign-off goals |
| Utilization, cells and macros over the core | | 62.95% at the floorplan (51.4% in 1.x) | same | flow/floorplan.tcl |
| Setup, slow corner, func / shift / revb constraints, flow's extraction | slack >= 0 | +0.029 / +1.736 ns | +0.029 ns (revb) | make compact-routed-timing |
| Hold, slow / fast corner | slack >= 0 | +0.164 / +0.010 ns | same | make compact-routed-timing |
| `scan_en` and `test_mode` into `clk_core`, `clk_fe`, `clk_reg`: setup, slow | slack >= 0 | +0.318, +6.651, +19.170 ns | same | make scan-en-timing |
| The same: hold, fast | slack >= 0 | +0.067, +0.437, +0.369 ns | same | make scan-en-timing |
| Clock insertion delay, slow corner | <= 3.0 ns | 2.790 ns | same tree | make compact-clocks |
| Clock skew, slow corner | <= 0.6 ns | 1.038 ns, over | same tree | make compact-clocks (open) |
| Output interface registers' insertion | <= 2.0 ns | 1.779 ns | same tree | make compact-clocks |
| Static IR drop per rail, own analysis at activity 0.2 | <= 3% | 0.30% | | make compact-ir |
| Cells disturbed by revision B's ECO, against A | <= 1,500 | | 42 added, clock tree unchanged | make compact-revb-check |
| Port budgets of revision B | output and front end 52%, `out_ready` 50% | | applied | make compact-revb-budgets |
| Scan chains shift, capture cycle | all chains, no failure | 8 of 8, capture passed | same | make compact-scan-shift, compact-scan-capture |
| Final netlist equal to the 1.2 RTL | proved | proved | proved | make compact-equiv-final, compact-equiv-revb; sign-off equiv, rtl |
| DRC, LVS | clean | 0 markers, clean | not run | sign-off drc, lvs, routing |
| Slew and capacitance | library and sign-off limits | 35 SRAM inputs and 1 output over, 18 clock pins over | not run | sign-off electrical, clocks (open) |

## Release 1.2

Release 1.2 is a functional ECO on the signed layouts of release 1.1 (doc/plan.rst, Release
1.2): the output port loads no word in a flush, and the clock gates' test input is `scan_en`.
It is signed off by run 043, `make signoff SIGNOFF_FLAGS=--release` in a clean checkout of
7e81944 with the lock beside it (`SIGNOFF PASS fmd_v12` and `SIGNOFF PASS fmd_revb_v12`, 31
checks each, every own check passed), and is built from commit 859182f. In this checkout its
sign-off is `make signoff-v12`, which has not been run since the 2.0 changes. Its figures are
in runs/043-release-1.2.rst.

## What is closed and what is open

Closed: the specification (doc/), the bit-exact reference model with its cases, the RTL at full
size with register clock gating, the top-level testbench (eleven runs in the sign-off's list, the
rds run with its committed case among them), the unit benches, the extra testbenches with the
SRAM enable and output hold monitors, the front-end rate bound, the lockstep testbenches of 1.2
against 1.1 and of 1.1 against 1.0.1, constraints by mode, synthesis, the layout flow from
synthesis to GDS for both outlines from one set of scripts, revision B by a scripted ECO on
revision A's routed database, releases 1.1 and 1.2, the compact outline's floorplan, its review
(doc/design_review.rst, C1 to C5) and the timing of `scan_en` in every clock domain, the
hand-off views of both compact revisions (`make compact-views`, read back against the project's
constraints), scan shift and a capture-cycle simulation on both compact netlists, equivalence of
each compact final netlist with the 1.2 RTL, and the project's own checks.

Open:

- The slew misses of the compact layout in the sign-off's electrical and clocks checks (above),
  listed in tb/pending. Both come from full rows beside the filter lanes and behind `u_coef2`,
  where the repairs after the tree place cells far from their pins. No slew repair runs on the
  routed wires yet.
- Clock skew of the compact layout: `make compact-clocks` gives 1.038 ns against 0.6 (insertion
  2.790 ns against 3.0). Fourteen registers of `u_coef2` are 0.5 to 0.7 ns late, because the setup
  repair at the global route moved them from beside their gate copies at the macro's pins to
  behind the 119 um tall macro. Three attempts kept the cells in place after the tree (runs 048,
  049, 050) and missed routed setup by 1.644, 1.860 and 0.025 ns, the last with 1.161 ns of skew.
  The release takes run 047's settings, which meet setup and hold (tb/pending, compact-clocks).
- The compact layout was routed in detail from a global route 27 tracks over its adjusted
  capacity (between `u_coef2` and the tower, within the layers' 5% reserve), against the rule of
  routing only with none, because every layout with less overflow missed setup (doc/plan.rst,
  Release 2.0). The detailed route ended with no violation.
- The sign-off's sdc check cannot bind revision B's port budgets: it passes revision A's
  constraints under revision B's configuration too, so `make revb-budgets` (`make
  compact-revb-budgets` on release 2.0) holds the timer's port delays of revision B to them, and
  is seen to fail on revision A's constraints (tb/pending, a `tool:` row).
- The first size estimate of 31,000 cells is not reachable at any TAPS. The plan's corrected
  estimate by unit is 68,065 cells as placed (doc/plan.rst, Planned size).
- The slow and fast SPEF of the views are the nominal extraction with capacitance scaled by 1.12
  and 0.88, because the kit's calibrated extraction rules have one corner, as the sign-off does
  (doc/integration.rst).
- CI aims at 20 minutes and is not shown to meet it. A dry run of 63c863b beside run 051 ended 24
  passed, 0 failed in 3,933 s, on a machine shared with the release run. Within the sign-off's function
  checks, which start first and run beside the other steps, the mutants check's rds runs set the
  time; the committed RDS case is already the shortest that still catches mutants 0, 5 and 102.
- Review findings not acted on (doc/design_review.rst): no check holds a loop region clear of a
  pin face outside the tower (C1), none reports channel density after the repairs (C3), and no
  dynamic drop is analyzed (C4).
- Not run: a formal sequential equivalence of 1.2 against 1.1 or of 1.1 against 1.0.1 (the
  lockstep testbenches stand in for both); fault simulation or ATPG of the capture patterns (the
  enable-cone figure is structural); a timed gate-level simulation of capture.

The block is one level, so the flat timing check across a hierarchy has nothing to join.

## Building and testing

The test command is `make check`, which CI runs. It checks the model's cases, runs the five unit
benches against the model and each on a planted fault, on the 1.1 RTL and on the patched 1.2 RTL,
the extra testbenches with the SRAM enable and output hold monitors on the 1.2 RTL, the monitors
and the memory test burst testbench on planted faults, the output hold testbench on the 1.2 RTL
and on the 1.1 RTL (where it must fail), the workload run at the front-end rate bound and past
it, the lockstep comparison of 1.2 with 1.1 and its planted faults, the sign-off command's
function checks of release 1.2 (lock, design description, testbench, coverage and mutants), the
flow through placement with the floorplan check and the early sign-off run for both outlines
(release 1.x's and the compact one of release 2.0), the equivalence proof
of the placed netlist against the RTL, the four-state reset checks and the enable-only logic
report's self-test, and ends with a count of passed and failed checks.

| Target | Does |
|---|---|
| `make check` | everything CI runs |
| `make rtl-v12` | the 1.2 RTL: rtl/ with eco/rtl-v12.patch, in build/rtl-v12 |
| `make v12`, `v12-a`, `v12-b` | the release 1.2 ECO (eco/v12.tcl) on each revision's routed 1.1 database, in build/flow/v12 and build/flow/revb-v12 |
| `make v12-ref` | the sign-off's equivalence reference: 1.1's synthesized netlist with the two changes (eco/v12_synth.tcl) |
| `make bench`, `make bench-NAME`, `make bench-v12` | the top-level testbench, all runs of the sign-off's list or one, and all on the 1.2 RTL |
| `make out-hold`, `out-hold-test` | memory test entries in port loads with the output hold monitor, on the 1.2 RTL, and on the 1.1 RTL where it must fail |
| `make bench-extra`, `bench-extra-v12` | the extra testbenches and the testbench's runs with the monitors (tests/extra) |
| `make lockstep-v12`, `lockstep-v12-test`, `lockstep`, `lockstep-test` | 1.2 beside 1.1, and 1.1 beside 1.0.1 (from git, commit 7dec15a), every port compared in every cycle, and each on planted faults |
| `make unit`, `unit-faults`, `unit-v12`, `unit-faults-v12` | the unit benches, and each on a planted fault, on each RTL |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `revb` | release 1.1 by stage, and its revision B; each stage saves its database and restarts when its inputs change |
| `make views-v12` | GDS, LEF, Liberty at three corners, netlist, SPEF and SDC of both 1.2 revisions, in build/views-v12 |
| `make compact-TARGET` | any target of the flow or its checks on release 2.0's compact build (build/compact), e.g. `compact-final`, `compact-revb`, `compact-clocks`, `compact-routed-timing`, `compact-ir`, `compact-views`, `compact-equiv-final`, `compact-scan-capture` |
| `make scan-en-timing`, `scan-en-timing-test` | setup and hold of `scan_en` and `test_mode` into all three clock domains of both compact revisions, at both corners, and the same on release 1.x's constraints, where it must fail |
| `make signoff` | release 2.0: builds both compact revisions and their views, runs the own checks (OWN_CHECKS in the Makefile) beside revision A's sign-off and starts revision B's once A's design rule check has reported (`SIGNOFF_FLAGS=--record` or `--release` reaches both) |
| `make signoff-v12` | release 1.2's sign-off, as run 043 ran it |
| `make clocks-v12`, `routed-timing-v12`, `revb-budgets-v12`, `ir-v12`, `v12-check`, `revb-check-v12`, `scan-shift-v12`, `scan-capture-v12`, `enable-cone-v12`, `equiv-v12`, `equiv-revb-v12`, `equiv-v12-ref`, `xcheck-v12`, `views-check-v12`, `views-readback-v12` | the project's layout and netlist checks of release 1.2, with the `-test` targets where one applies; `make signoff-v12` runs them |
| `make decap` | decoupling capacitance of the final layout, by region |
| `make power-table` | workload power by unit, kind and register group from a sign-off's per-instance power and a trace of the workload run |
| `python3 model/make_cases.py` | regenerates tests/cases from the model |

The project needs the `signoff` command, which is the sign-off, OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, the IHP SG13G2 PDK in `$PDK_ROOT`, KLayout, Verilator (which the sign-off command runs), git with the repository's history (for the lockstep testbench), Yosys (for the
proofs of gate copies in the equivalence checks) and Python 3 with NumPy. The tools that run synthesis, layout, simulation and equivalence, with their versions and
the step each runs, are listed in [tools/README.rst](tools/README.rst). The decoupling report
also needs ngspice with the kit's models.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with each unit's section in doc/plan/
- [doc/interface.rst](doc/interface.rst): ports, registers, resets and collision outcomes
- [doc/design_review.rst](doc/design_review.rst): review findings and what covers them
- [doc/integration.rst](doc/integration.rst) and [doc/pins.rst](doc/pins.rst): notes and pin
  tables for the chip team, both revisions
- [doc/verification.rst](doc/verification.rst), [doc/checks.rst](doc/checks.rst),
  [doc/scan.rst](doc/scan.rst): testbench and own checks
- [runs/runs.rst](runs/runs.rst): every run that decided something
