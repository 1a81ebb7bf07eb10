# fmd: 48-station FM demodulator bank

fmd is the FM demodulator bank of a broadcast monitoring receiver, in IHP SG13G2 at 137 MHz. It
takes a 12.8 MHz segment of the FM band as 14-bit complex samples at 12.8 MS/s, splits it into
64 channels of 200 kHz with a 2x oversampled polyphase channelizer and a 64-point transform, and
demodulates 48 stations as stereo FM with RDS: a time-shared PLL discriminator, a 19 kHz pilot
loop, L+R and L-R decimated to 50 kS/s with de-emphasis, and an RDS decoder with its own carrier,
bit and block sync. Audio and RDS leave as 40-bit words on a valid/ready stream. The block has 15
SRAMs and is laid out flat as one level. It is delivered in two revisions from one RTL: revision A
with the output stream on the north edge, and revision B, made from A's routed database by an ECO,
with the output stream on the north half of the east edge. Release 2.0 lays the RTL out in a
compact outline of 2,121.60 by 1,413.72 um (3.0 mm2, 18% under release 1.x), with five faults of
the 1.2 RTL and two faults found after run 053 mended.

![Routed layout of revision A, release 2.0 (run 054, trial v3b, which run 055 repeated): filter SRAMs on the north edge, the four-group SRAM tower on the east edge, the transform pair south, the two loop regions in the middle; fill and decoupling cells hidden](runs/054-trial-v3-layout.png)

## Release 2.0

Release 2.0 is the 1.2 RTL with seven faults mended (rtl/ with eco/rtl-v12.patch, then
eco/rtl-v20.patch and eco/rtl-v21.patch, applied by make to a copy in build/rtl-v12) in a 3:2 outline of at most
3,000,000 um2, with the function, clocks, modes, corners, port budgets and power limits of
release 1.x (signoff/fmd_compact.limits.toml). The mends (doc/plan.rst, Release 2.0: mends of
the 1.2 RTL) keep the samples that wait in the sample FIFO through a pause and drop exactly those
presented in it, acknowledge a read met by a core reset with its data, do not repeat a write
acknowledged as a core reset falls, let a register port reset release an access the core holds,
and assert the core reset on the clock with every SRAM enable held low in reset, so that a core
reset can no longer corrupt a stored coefficient. Each has a test that fails on the 1.2 RTL as
released (doc/verification.rst, Release 2.0's mends). The third patch (doc/plan.rst, Mends after
run 053) lets a block that ends while the discriminator still runs the last station group, as
the frame that spans a pause can, wait for that group, and opens `bist_rdata`'s clock gate for
its own reset, so that no memory test word is left on the port after a core reset. Their tests
fail on the RTL of run 053 (build/rtl-v20; doc/verification.rst, Mends after run 053). The same flow scripts build the layout
with the settings of flow/compact.mk in build/compact (`make compact-TARGET`), and revision B is
made by the same ECO on revision A's routed compact database. doc/plan.rst (Release 2.0: compact
outline) derives the outline, the macro arrangement and the channels. With the mended RTL the
compact core no longer routed at release 1.x's placement density, so the release places at 0.52
(runs/052-mended-rtl-trials.rst). After the clock tree the flow builds balanced trees for
`scan_en`, `test_mode`, `rst_core_n` and the reset bypasses (flow/test_trees.tcl), the routed ECO
mends hold in two passes at the fast corner and then slew and load at the slow one, and the
output interface registers aim at 1.88 ns of insertion (run 054).

Release 2.0 is not signed off. The layout of the current flow and RTL was built as trial v3b of
run 054 (commit bcb14b1 with the routed ECO of 74d0289, runs/054-mends-layout-trials.rst). Run
055, `make signoff SIGNOFF_FLAGS=--record` in a clean checkout of 74d0289, rebuilt revision A
exactly and stopped in revision B's ECO, whose global route ended 6 tracks over, so revision B,
the views, the own checks and the sign-offs of `make signoff` did not run
(runs/055-release-2.0-mends.rst). Revision A's sign-off, run after the stop on that layout, had
reported when the run was stopped: every slack item passes but setup in func at the slow corner
(-0.267 ns, 16 endpoints in `u_rds`), so hold and shift setup now pass; clocks fail on a clock
slew of 383 ps at 57 register pins at the typical corner, new in this layout; electrical stays
open (7 slews, 3 loads); equivalence, crossings, LVS, IR drop, power, routing, coverage and the
testbench pass, and so does DRC (0 markers); mutants missed its bar as in CI (25 of 30, now a
pending row), and gate-level simulation and goals had not reported. Trial v3b's own
timing reports, with the flow's extraction, give:

| Figure (specification) | Limit | Run 053 (b87b997) | Run 054, trial v3b |
|---|---|---|---|
| Setup, slow corner, func | slack >= 0 | -0.174 ns | -0.267 ns, over (14 endpoints in `u_rds`) |
| Setup, slow corner, shift | slack >= 0 | -0.147 ns | +0.404 ns |
| Hold, fast corner | slack >= 0 | -0.079 ns | +0.011 ns |
| `scan_en` and `test_mode` into `clk_core`, setup, slow | slack >= 0 | -1.035 ns | -0.429 ns, over (`test_mode` through the reset bypass) |
| Output interface registers' insertion | <= 2.0 ns | 2.022 ns | 1.867 ns |
| Clock skew | <= 0.6 ns | 0.900 ns | 0.942 ns, over |
| Slew over its limit | none | 11 pins, worst 1.676 ns | 7 pins, worst 1.74 ns at `u_coef2`'s `A_BIST_DIN[0]` |

The rest of this section gives run 053's sign-off, on the RTL and flow before these changes.

Run 053 is `make signoff
SIGNOFF_FLAGS=--record` in a clean checkout of b87b997 with the lock beside it
(runs/053-release-2.0.rst). Revision A's sign-off fails on slack: setup at the slow corner misses
by 0.174 ns in func (6 endpoints in `u_stereo` and `u_rds`), hold at the fast corner by 0.079 ns
(24 endpoints into the output FIFO's words), and setup in shift by 0.172 ns (from `rst_core_n`
through the reset bypass to the block of the SRAM enables). Slew and load over their limits at
`u_hist1`'s enables (1.676 ns against 0.595) stand open under the pending row. The clock slew
that run 051 failed now passes, and its pending row goes. Revision A's verdict is `SIGNOFF FAIL
fmd_compact` (25 passed; failed gatesim, slack and clocks; open electrical). Its gate-level check
failed only because three of the four gate-level rds runs had no verdict within the time-out
beside revision B's sign-off, and clocks only because nothing failed any longer under its
pending row. Revision B's is `SIGNOFF FAIL fmd_compact_revb` (27 passed; failed slack and clocks,
open electrical), with the same hold and shift misses and setup -0.376 ns in func from
`out_ready` under its 50% budget; its gate-level check passed, 22 of 22, and frozen passed. DRC,
LVS, equivalence, crossings, power, IR drop, mutants, coverage and the testbench passed on both.
Every own check passed except the seven of tb/pending: `compact-clocks`, `compact-routed-timing`,
`compact-revb-timing`, `compact-revb-budgets`, `compact-revb-budgets-test`, `scan-en-timing` and
`scan-en-timing-test`. runs/signoff.csv holds the figures of both revisions. With a patience of 6, revision A's gate-level check
alone (`signoff run signoff/fmd_compact.toml --only gatesim`, on run 053's layout after the run)
passed, 22 of 22, so the time-out is the only cause of its failure.

| Target (specification) | Limit | Revision A | Revision B | Where |
|---|---|---|---|---|
| Die area, 3:2 | <= 3,000,000 um2 | 2,999,348 um2 (2,121.60 x 1,413.72 um) | same | sign-off goals |
| Utilization, cells and macros over the core | | 62.95% at the floorplan (51.4% in 1.x) | same | flow/floorplan.tcl |
| Setup, slow corner, func / shift, flow's extraction | slack >= 0 | -0.174 / -0.147 ns, over | -0.174 / -0.147 ns, and -0.353 ns in revb, over (sign-off: -0.376 ns in func from `out_ready`) | make compact-routed-timing, compact-revb-timing (open) |
| Hold, slow / fast corner | slack >= 0 | +0.086 / -0.079 ns, over | same | make compact-routed-timing, compact-revb-timing (open) |
| `scan_en` and `test_mode` into `clk_core`, `clk_fe`, `clk_reg`: setup, slow | slack >= 0 | -1.035, +6.698, +20.012 ns | same | make scan-en-timing (open) |
| The same: hold, fast | slack >= 0 | +0.105, +0.274, +0.194 ns | same | make scan-en-timing |
| Core reset's block of the SRAM enables, slow corner | slack >= 0 | +1.883 ns (40 enable registers) | | make compact-reset-assert-timing |
| Clock insertion delay, slow corner | <= 3.0 ns | 2.866 ns | same tree | make compact-clocks |
| Clock skew, slow corner | <= 0.6 ns | 0.900 ns, over | same tree | make compact-clocks (open) |
| Output interface registers' insertion | <= 2.0 ns | 2.022 ns, over | same tree | make compact-clocks (open) |
| Static IR drop per rail, own analysis at activity 0.2 | <= 3% | 0.34% | | make compact-ir |
| Cells disturbed by revision B's ECO, against A | <= 1,500 | | 42 added, clock tree unchanged | make compact-revb-check |
| Port budgets of revision B | output and front end 52%, `out_ready` 50% | | applied on B's own report; the target stops on its setup miss | make compact-revb-budgets (open) |
| Scan chains shift, capture cycle | all chains, no failure | 8 of 8, capture passed | same | make compact-scan-shift, compact-scan-capture |
| Final netlist equal to the RTL of release 2.0 | proved | proved | proved | make compact-equiv-final, compact-equiv-revb; sign-off equiv, rtl |
| No asynchronous reset into the coefficient banks | none | none (615 asynchronous nets, none reaching them) | same netlist | make compact-coef-reset |
| DRC, LVS | clean | 0 markers, clean | 0 markers, clean | sign-off drc, lvs, routing |
| Slew and capacitance | library and sign-off limits | 11 SRAM enable pins and 4 loads over, at `u_hist1` | same | sign-off electrical (open) |
| Clock slew at register pins | 150 ps | within | within | sign-off clocks |

## Release 1.2

Release 1.2 is a functional ECO on the signed layouts of release 1.1 (doc/plan.rst, Release
1.2): the output port loads no word in a flush, and the clock gates' test input is `scan_en`.
It is signed off by run 043, `make signoff SIGNOFF_FLAGS=--release` in a clean checkout of
7e81944 with the lock beside it (`SIGNOFF PASS fmd_v12` and `SIGNOFF PASS fmd_revb_v12`, 31
checks each, every own check passed), and is built from commit 859182f, where `make signoff-v12`
runs its sign-off. Its ECO scripts (eco/v12.mk, eco/v12.tcl, eco/v12_procs.tcl,
eco/v12_synth.tcl) and configurations stay in the tree, but build/rtl-v12 now holds release
2.0's RTL, so they apply at 859182f only, and neither `make signoff` nor CI runs them. Release 1.2
keeps the five faults that release 2.0 mends. Its figures are in runs/043-release-1.2.rst.

## What is closed and what is open

The sign-off figures above are those of run 053 (a clean checkout of b87b997) and of run 055's
revision A (a clean checkout of 74d0289), and the own timing figures of the current layout those
of trial v3b of run 054, which run 055 repeated. CI's dry
run of 93d6c2b, in a clean clone with an empty HOME, ended 28 passed, 0 failed in 3,134 s, over
its aim of 20 minutes because run 055's sign-off ran beside it (the last idle dry run, of
664f47e, took 1,101 s). The commits after 93d6c2b change documents, run records and tb/pending
only.

Closed: the specification (doc/), the bit-exact reference model with its cases, the RTL at full
size with register clock gating, the top-level testbench (eleven runs in the sign-off's list, the
rds run with its committed case among them), the unit benches, the extra testbenches with the
SRAM enable and output hold monitors, the front-end rate bound, the lockstep testbenches of 1.2
against 1.1 and of 1.1 against 1.0.1, constraints by mode, synthesis, the layout flow from
synthesis to GDS for both outlines from one set of scripts, revision B by a scripted ECO on
revision A's routed database, releases 1.1 and 1.2, the compact outline's floorplan, its review
(doc/design_review.rst, C1 to C5), the five mends of the 1.2 RTL in release 2.0 with a test of
each that fails on the 1.2 RTL, true reasons for every crossing waiver, the timing of revision B
on its own routed database, the two mends after run 053 with a test of each that fails on the
RTL of run 053 (review finding M1 among them), shift setup, fast-corner hold and the output
registers' insertion on the layout of trial v3b, the hand-off views of both compact revisions (`make compact-views`,
read back against the project's constraints), scan shift and a capture-cycle simulation on both
compact netlists, equivalence of each compact final netlist with the RTL of release 2.0, and the
project's own checks.

Open:

- Clock slew at the typical corner on run 055's layout: 383 ps against 150 at 57 register pins,
  around `u_coef2` (tb/pending fmd_compact:clocks); not traced to its cause yet.
- Revision B of the current layout: its ECO's global route ended 6 tracks over in run 055, and
  the flow stops there ahead of the detailed route, so revision B, the views of both revisions
  and the own checks of `make signoff` were not run on the current layout.
- The sign-off's mutants check misses its bar on the current RTL: 25 of 30 caught in its draw of
  all mutants (83.333% against 85%), since the third patch's lines drew another set than run 053.
  Its five survivors have no test yet; tb/pending gives what each needs.
- Setup at the slow corner in func: -0.267 ns in trial v3b (RDS mixer and tracker accumulators),
  -0.174 ns in run 053, and -0.376 ns from `out_ready` in run 053's revision B. The routed ECO's
  setup repair stops where further steps gain less than they cost (runs 053 and 054, tb/pending
  fmd_compact:slack and the own timing rows).
- `scan_en` and `test_mode` timing with the flow constraints (`make scan-en-timing`): -0.429 ns
  in trial v3b from `test_mode` through the reset bypass and the 1,966-pin reset tree to
  `u_out.drop`'s reset (-1.035 ns in run 053).
- Slew over its limit at 7 pins in trial v3b (worst 1.74 ns at `u_coef2`'s `A_BIST_DIN[0]`, and
  hold cells that the last reroute left at up to 3.06 ns); run 053 had 11 at `u_hist1`.
- Clock skew of the compact layout: 0.942 ns against 0.6 in trial v3b (0.900 ns in run 053;
  run 051: 1.038 ns, from registers of `u_coef2` that the setup repair at the global route had
  moved behind the macro; three attempts without those moves, runs 048 to 050, missed routed
  setup).
- The compact layout is routed in detail from a global route over its adjusted capacity (245
  tracks in trial v3b, 408 in run 053), against the rule of routing only with none, because every
  layout of the mended RTL with a lower count stopped at the global route (run 052). The detailed
  route and every ECO pass ended with no violation.
- The sign-off's sdc check cannot bind revision B's port budgets: it passes revision A's
  constraints under revision B's configuration too (tried again on run 053's layout), so `make
  revb-budgets` (`make compact-revb-budgets` on release 2.0) holds the timer's port delays of
  revision B to them, and is seen to fail on revision A's constraints (tb/pending, a `tool:`
  row). In run 053 the target stopped on the setup miss of the report it reads, and the check
  passes on that report.
- The first size estimate of 31,000 cells is not reachable at any TAPS. The plan's corrected
  estimate by unit is 68,065 cells as placed (doc/plan.rst, Planned size).
- The slow and fast SPEF of the views are the nominal extraction with capacitance scaled by 1.12
  and 0.88, because the kit's calibrated extraction rules have one corner, as the sign-off does
  (doc/integration.rst).
- Review findings not acted on (doc/design_review.rst): no check holds a loop region clear of a
  pin face outside the tower (C1), none reports channel density after the repairs (C3), and no
  dynamic drop is analyzed (C4).
- Not run: a formal sequential equivalence of 1.2 against 1.1 or of 1.1 against 1.0.1 (the
  lockstep testbenches stand in for both), and a lockstep comparison of release 2.0, whose mends
  change the ports' behaviour where those testbenches' traffic meets a change of RUN or a core
  reset; fault simulation or ATPG of the capture patterns (the enable-cone figure is structural);
  a timed gate-level simulation of capture; a simulation of a synchronizer resolving late, on
  which the dividing edge of a pause and the third-edge cases of the core reset depend.

The block is one level, so the flat timing check across a hierarchy has nothing to join.

## Building and testing

The test command is `make check`, which CI runs. It checks the model's cases, runs the five unit
benches against the model and each on a planted fault, on the 1.1 RTL and on the RTL of release
2.0, the extra testbenches with the SRAM enable and output hold monitors on the 2.0 RTL, the
monitors and the memory test burst testbench on planted faults, the pause and register port
testbenches of the 2.0 mends and each on the 1.2 RTL as released (where it must fail), the
jittered pause and `bist_rdata` reset testbenches and each on the RTL of run 053 (where it must
fail), the output
hold testbench on the 2.0 RTL and on the 1.1 RTL (where it must fail), the workload run at the
front-end rate bound and past it, the sign-off command's function checks of release 2.0 (lock,
design description, testbench, coverage and mutants), the flow through placement with the
floorplan check and the early sign-off run for both outlines (release 1.x's and the compact one
of release 2.0), the check that no asynchronous reset reaches the coefficient banks on the
compact synthesis and on the 1.2 RTL (where it must fail), the equivalence proof of the placed
netlist against the RTL, the four-state reset checks and the enable-only logic report's
self-test, and ends with a count of passed and failed checks.

| Target | Does |
|---|---|
| `make check` | everything CI runs |
| `make rtl-v12` | the RTL of release 2.0: rtl/ with eco/rtl-v12.patch, eco/rtl-v20.patch and eco/rtl-v21.patch, in build/rtl-v12 |
| `make rtl-1.2` | the RTL of release 1.2 as released: rtl/ with eco/rtl-v12.patch, in build/rtl-1.2 |
| `make bench-pause-run`, `bench-regs-reset` and their `-test` targets | the testbenches of release 2.0's mends, and each on the 1.2 RTL, where it must fail |
| `make bench-pause-jitter`, `bench-bist-reset` and their `-test` targets | the testbenches of the mends after run 053, and each on the RTL of run 053 (`make rtl-v20`, build/rtl-v20), where it must fail |
| `make coef-reset`, `coef-reset-test` | no asynchronous reset into the coefficient banks on the synthesized netlist, and the same on the 1.2 RTL, where it must fail |
| `make reset-assert-timing`, `reset-assert-timing-test` | the core reset's block of the SRAMs' access enables timed on the routed layout, and the same with a 1.0 ns clock, where it must fail |
| `make bench`, `make bench-NAME`, `make bench-v12` | the top-level testbench, all runs of the sign-off's list or one, and all on the RTL of release 2.0 |
| `make out-hold`, `out-hold-test` | memory test entries in port loads with the output hold monitor, on the RTL of release 2.0, and on the 1.1 RTL where it must fail |
| `make bench-extra`, `bench-extra-v12` | the extra testbenches and the testbench's runs with the monitors (tests/extra) |
| `make lockstep-v12`, `lockstep-v12-test`, `lockstep`, `lockstep-test` | the 1.2 RTL as released beside 1.1, and 1.1 beside 1.0.1 (from git, commit 7dec15a), every port compared in every cycle, and each on planted faults; neither runs on release 2.0, whose mends change the ports' behaviour where these testbenches' traffic meets a change of RUN or a core reset |
| `make unit`, `unit-faults`, `unit-v12`, `unit-faults-v12` | the unit benches, and each on a planted fault, on each RTL |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `revb` | release 1.1 by stage, and its revision B; each stage saves its database and restarts when its inputs change |
| `make views-v12` | GDS, LEF, Liberty at three corners, netlist, SPEF and SDC of both 1.2 revisions, in build/views-v12 |
| `make compact-TARGET` | any target of the flow or its checks on release 2.0's compact build (build/compact), e.g. `compact-final`, `compact-revb`, `compact-clocks`, `compact-routed-timing`, `compact-ir`, `compact-views`, `compact-equiv-final`, `compact-scan-capture` |
| `make scan-en-timing`, `scan-en-timing-test` | setup and hold of `scan_en` and `test_mode` into all three clock domains of both compact revisions, at both corners, and the same on release 1.x's constraints, where it must fail |
| `make signoff` | release 2.0: builds both compact revisions and their views, runs the own checks (OWN_CHECKS in the Makefile) beside revision A's sign-off and starts revision B's once A's design rule check has reported (`SIGNOFF_FLAGS=--record` or `--release` reaches both) |
| `make xcheck-v12` | the four-state reset check on the RTL of release 2.0 |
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
