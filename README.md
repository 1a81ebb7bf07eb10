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
the 1.2 RTL and three faults found after run 053 mended.

![Routed layout of revision A, release 2.0 (run 057): filter SRAMs on the north edge, the four-group SRAM tower on the east edge, the transform pair south, the two loop regions in the middle; fill and decoupling cells hidden](runs/057-layout.png)

## Release 2.0

Release 2.0 is the 1.2 RTL with its faults mended (rtl/ with eco/rtl-v12.patch, then
eco/rtl-v20.patch, eco/rtl-v21.patch and eco/rtl-v22.patch, applied by make to a copy in
build/rtl-v12) in a 3:2 outline of at most 3,000,000 um2, with the function, clocks, modes,
corners, port budgets and power limits of release 1.x (signoff/fmd_compact.limits.toml). The
mends (doc/plan.rst, Release 2.0: mends of the 1.2 RTL) keep the samples that wait in the sample
FIFO through a pause and drop exactly those presented in it, acknowledge a read met by a core
reset with its data, do not repeat a write acknowledged as a core reset falls, let a register
port reset release an access the core holds, and assert the core reset on the clock with every
SRAM enable held low in reset, so that a core reset can no longer corrupt a stored coefficient.
Each has a test that fails on the 1.2 RTL as released (doc/verification.rst, Release 2.0's
mends). The third and fourth patches (doc/plan.rst, Mends after run 053) let a block that ends
before the discriminator is ready for the next station group, as the frame that spans a pause
can, wait until the running group has read its last sample and is within the copy's ten cycles
of its end, so that blocks keep run 053's schedule at the front-end rate bound; and they open
`bist_rdata`'s clock gate for its own reset, so that no memory test word is left on the port
after a core reset. Their tests fail on the RTL of run 053 (build/rtl-v20) or, for the rate
bound, on the RTL of the third patch alone (build/rtl-v21; doc/verification.rst, Mends after
run 053). The same flow scripts build the layout with the settings of flow/compact.mk in
build/compact (`make compact-TARGET`), and revision B is made by the same ECO on revision A's
routed compact database. doc/plan.rst (Release 2.0: compact outline) derives the outline, the
macro arrangement and the channels. The channels, and the gap between `u_hist0` and `u_hist1`,
take standard cells up to 50% in global placement; at 35% the filter lanes' multipliers spread
along the west strip and missed setup by 0.81 ns (run 056). After the clock tree the flow builds
balanced trees for `scan_en`, `test_mode`, `rst_core_n` and the reset bypasses
(flow/test_trees.tcl), with leaves of up to eight pins within 300 um, halves above 800 um and
drive 16 above 200 um. The routed ECO mends hold in two passes at the fast corner and then slew
and load at the slow one, gives a bare input port a buffer, legalizes with unchanged cells
locked, and routes again every net that its repairs left without wires; the output interface
registers aim at 1.88 ns of insertion.

Run 057 is `make signoff SIGNOFF_FLAGS=--record` in a clean checkout of 9984f7e with the lock
beside it (runs/057-channel-density-test-trees.rst). Both sign-offs pass: `SIGNOFF PASS
fmd_compact: 29 passed` and `SIGNOFF PASS fmd_compact_revb: 30 passed`, and every own check of
OWN_CHECKS passed. Setup and hold are met in func and shift at every corner (+0.350 ns setup at
the slow corner, +0.051 ns hold at the fast one), clock slew at the typical corner is 116.2 ps,
DRC has no marker, LVS, equivalence, crossings, gate-level simulation (22 of 22), coverage and
the mutants check pass. The mutants check passes with the extra bench `bench-ack-reset` (26 of
30); the sign-off's release bars (`--release`) count the testbench alone, which catches 25 of 30,
so a run with `--release` would stop on mutants (below, Open).

Revision B's layout comes from revision A's by the ECO, as before, and its sign-off checks frozen
against revision A's layout. runs/signoff.csv holds both revisions' figures of run 057.

| Target (specification) | Limit | Revision A | Revision B | Where |
|---|---|---|---|---|
| Die area, 3:2 | <= 3,000,000 um2 | 2,999,348 um2 (2,121.60 x 1,413.72 um) | same | sign-off goals |
| Utilization, cells and macros over the core | | 62.95% at the floorplan (51.4% in 1.x) | same | flow/floorplan.tcl |
| Setup, slow corner, func and shift, sign-off | slack >= 0 | +0.350 ns (func), +1.366 ns (shift) | +0.350 ns (func), +1.366 ns (shift) | sign-off slack |
| Hold, fast corner, sign-off | slack >= 0 | +0.051 ns | +0.051 ns | sign-off slack |
| Setup in revb, `out_ready` under its 50% budget, flow's extraction | slack >= 0 | | +0.468 ns | make compact-revb-timing |
| `scan_en` and `test_mode` into `clk_core`, `clk_fe`, `clk_reg`: setup, slow | slack >= 0 | +0.063, +8.479, +20.127 ns | same | make scan-en-timing |
| The same: hold, fast | slack >= 0 | +0.543, +0.609, +0.679 ns | same | make scan-en-timing |
| Clock insertion delay, slow corner | <= 3.0 ns | 2.419 ns | same tree | make compact-clocks |
| Clock skew, slow corner | <= 0.6 ns | 0.599 ns (own report); 0.537 ns (sign-off) | same tree; 0.535 ns (sign-off) | make compact-clocks, sign-off clocks |
| Output interface registers' insertion | <= 2.0 ns | 1.891 ns | same tree | make compact-clocks |
| Clock slew at register pins, typical corner | <= 150 ps | 116.2 ps | 116.2 ps | sign-off clocks |
| Slew, capacitance, fanout, port buffers | library and sign-off limits | within | within | sign-off electrical |
| Cells disturbed by revision B's ECO, against A | <= 1,500 | | 82: 42 added, 40 resized, clock tree unchanged | make compact-revb-check |
| Final netlist equal to the RTL of release 2.0 | proved | proved | proved | sign-off equiv, rtl; make compact-equiv-final, compact-equiv-revb |
| DRC, LVS | clean | 0 markers, clean | 0 markers, clean | sign-off drc, lvs |
| Mutants caught, all modules and control logic | >= 85%, >= 70% | 86.7% and 85% with the extra bench; 83.3% (25 of 30) by the testbench alone | same | sign-off mutants |
| Static IR drop per rail, own analysis at activity 0.2 | <= 3% | 0.29% (VDD), 0.29% (VSS) | | make compact-ir |
| Scan chains shift | all chains, no failure | 8 of 8 | 8 of 8 | make compact-scan-shift, compact-scan-shift-revb |
| Port budgets of revision B | output and front end 52%, `out_ready` 50% | | within | make compact-revb-budgets |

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

The figures of release 2.0 above are those of run 057, a clean checkout of 9984f7e (later
commits change documents and run records only). CI's dry run of 63d9799, in a clean clone with an
empty HOME on an otherwise idle machine, ended 31 passed, 0 failed in 1,102 s, within its aim of
20 minutes (1,449 s for 6958c40 beside the start of a sign-off); the commits after it change
documents only.

Closed: the specification (doc/), the bit-exact reference model with its cases, the RTL at full
size with register clock gating, the top-level testbench (eleven runs in the sign-off's list, the
rds run with its committed case among them), the unit benches, the extra testbenches with the
SRAM enable and output hold monitors, the front-end rate bound on the RTL of release 2.0 (even,
fixed and jittered sources, and the testbench's workload run), the lockstep testbenches of 1.2
against 1.1 and of 1.1 against 1.0.1, constraints by mode, synthesis, the layout flow from
synthesis to GDS for both outlines from one set of scripts, revision B by a scripted ECO on
revision A's routed database, releases 1.1 and 1.2, the compact outline's floorplan, its review
(doc/design_review.rst, C1 to C5), the five mends of the 1.2 RTL in release 2.0 with a test of
each that fails on the 1.2 RTL, true reasons for every crossing waiver, the timing of revision B
on its own routed database, the mends after run 053 with a test of each that fails on the RTL
before it (review finding M1 among them), hold at the fast corner, shift setup, slew, load and
port buffers, setup in func and shift at every corner, clock slew and skew, `scan_en` and
`test_mode` timing, revision B's port budgets and the output registers' insertion on run 057's
layout, the hand-off views of both compact revisions (`make compact-views`, read back against
the project's constraints),
scan shift and a capture-cycle simulation on both compact netlists, equivalence of each compact
final netlist with the RTL of release 2.0, and the project's own checks.

Open:

- The mutants check at a release: with `--release` only the testbench counts, and it catches 25
  of 30 mutants over all modules (83.3% against 85%). None of the five survivors can be caught
  by a run of the locked testbench, a case folder included (doc/verification.rst, Mutants of
  release 2.0): one never acts, two change no output while `scan_en` is 0, one shows only in an
  assertion that the check removes, and mutant 24 needs a host that holds `reg_req` after a
  write acknowledged in a core reset, as the handshake allows. The extra bench
  `bench-ack-reset` catches mutant 24 at the ports, so the mutants check of `make signoff`
  (`--record`) passes with 26 of 30.
- The compact layout is routed in detail from a global route over its adjusted capacity (8
  tracks in run 057, all on edges with free tracks), against the rule of routing only with
  none. The detailed route and every ECO pass ended with no violation.
- Clock skew meets its limit by 1 ps in run 057 (0.599 ns against 0.6 ns, own report; the
  sign-off reads 0.537 ns), so a change of the clock tree or of the registers' places can break it.
- The sign-off's sdc check cannot bind revision B's port budgets: it passes revision A's
  constraints under revision B's configuration too, so `make revb-budgets` (`make
  compact-revb-budgets` on release 2.0) holds the timer's port delays of revision B to them,
  and is seen to fail on revision A's constraints (tb/pending, a `tool:` row). It passes on run
  057's layout.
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
register writes acknowledged in a core reset with the host holding `reg_req` as long as the
handshake allows, and the same on a copy whose request flop never sets (where it must fail), the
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
| `make rtl-v12` | the RTL of release 2.0: rtl/ with eco/rtl-v12.patch, eco/rtl-v20.patch, eco/rtl-v21.patch and eco/rtl-v22.patch, in build/rtl-v12 |
| `make rtl-1.2` | the RTL of release 1.2 as released: rtl/ with eco/rtl-v12.patch, in build/rtl-1.2 |
| `make bench-pause-run`, `bench-regs-reset` and their `-test` targets | the testbenches of release 2.0's mends, and each on the 1.2 RTL, where it must fail |
| `make bench-ack-reset`, `bench-ack-reset-test` | register writes acknowledged in a core reset, with the host holding `reg_req` as long as the handshake allows, driven and read at the ports (an extra bench of the compact sign-off's mutants and coverage checks), and the same on a copy whose request flop never sets, where it must fail |
| `make bench-pause-jitter`, `bench-bist-reset` and their `-test` targets | the testbenches of the mends after run 053, and each on the RTL of run 053 (`make rtl-v20`, build/rtl-v20), where it must fail |
| `make bench-rate-bound`, `bench-rate-v12` and their `-test` targets | the front-end rate bound on the RTL of release 2.0 (even, fixed and jittered sources at TAPS 4 and 8, and the testbench's workload run), and each on the RTL of the third patch (`make rtl-v21`, build/rtl-v21), where it must fail |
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
| `make signoff` | release 2.0: builds both compact revisions and their views, runs the own checks (OWN_CHECKS in the Makefile) beside revision A's sign-off and starts revision B's once A's testbench check has reported (`SIGNOFF_FLAGS=--record` or `--release` reaches both) |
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
