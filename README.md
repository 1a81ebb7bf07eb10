# fmd: 48-station FM demodulator bank

fmd is the FM demodulator bank of a broadcast monitoring receiver, in IHP SG13G2 at 137 MHz. It
takes a 12.8 MHz segment of the FM band as 14-bit complex samples at 12.8 MS/s, splits it into
64 channels of 200 kHz with a 2x oversampled polyphase channelizer and a 64-point transform, and
demodulates 48 stations as stereo FM with RDS: a time-shared PLL discriminator, a 19 kHz pilot
loop, L+R and L-R decimated to 50 kS/s with de-emphasis, and an RDS decoder with its own carrier,
bit and block sync. Audio and RDS leave as 40-bit words on a valid/ready stream. The block has 15
SRAMs and is laid out flat as one level. It is delivered in two revisions from one RTL: revision A
with the output stream on the north edge, and revision B, made from A's routed database by an ECO,
with the output stream on the north half of the east edge.

![Routed layout of revision A, release 1.2 (run 043): filter SRAMs on the north edge, the SRAM tower on the east edge, the two loop regions in the middle; fill and decoupling cells hidden](runs/043-final-layout.png)

## Release 1.2

This is release 1.2, a functional ECO on the signed layouts of release 1.1 (RTL 59ceef0, layouts
of run 040, signed off by run 042 in a checkout of 154e33b, and buildable from the checkout of
639becc). It fixes two faults (doc/plan.rst, Release 1.2):

- Output stream. At a memory test entry in a load cycle, `out_data` took the new word while
  `out_valid` fell. The port now loads no word in a flush, so `out_data` holds the last word
  offered while `out_valid` is low, as doc/interface.rst, Output stream, says.
- Scan capture. Every clock gate's test input was `test_mode`, which is high through the whole
  test, so 991 logic cells (1.9%) fed gate enables that no capture observed. The gates' test
  input is now `scan_en`: open in shift, following the enable in capture. `test_mode` keeps the
  reset synchronizers' bypass.

The RTL change stands as a patch, eco/rtl-v12.patch, which make applies to a copy of rtl/ in
build/rtl-v12; rtl/ stays as in 1.1, so make still rebuilds 1.1's databases. eco/v12.tcl makes the
change on each revision's routed 1.1 database: three gates between out_data's three select roots
and their inverter trees add the flush, and three pins move test_mode's buffer tree below its
second buffer onto a net of scan_en's tree. In each revision 3 cells are added, none resized,
moved or removed, and 10 nets routed again (11 differ in the DEF), with the clock tree's 4,002
cells and 8,928 sinks unchanged (make v12-check). Revision B's 1.2 is B's 1.1 with the same ECO,
and against revision A's 1.2 it differs by 83 cells (42 added, 41 resized) with the clock tree
unchanged (make revb-check-v12).

Release 1.2 is signed off by run 043, `make signoff SIGNOFF_FLAGS=--release` in a clean checkout
of 7e81944 with the lock beside it (93 minutes): `SIGNOFF PASS fmd_v12` and `SIGNOFF PASS
fmd_revb_v12`, 31 checks passed each, frozen against each revision's 1.1 layout, power goal, lock
and record included, and every own check of `make signoff` passed. Later commits change CI's
order of steps, records and documents only.

| Target (specification) | Limit | Revision A | Revision B | Where |
|---|---|---|---|---|
| Workload power, typical corner | <= 65.0 mW | 46.60 mW (81.79 in 1.0.1) | 46.62 mW | sign-off power, goal power_mw |
| Core clock setup, every mode and corner, 5% OCV | 7.30 ns, slack >= 0 | +0.706 ns | +0.706 ns | sign-off slack |
| Hold, every mode and corner | slack >= 0 | +0.032 ns (fast) | +0.032 ns (fast) | sign-off slack |
| Slack into `out_data`, slow corner, ECO's extraction | >= 0 | +1.89 ns before, +1.67 after | +0.81 before, +0.78 after | eco/v12.tcl log |
| `scan_en` to the gates' test inputs, flow constraints | slack >= 0 | setup +0.039 ns, hold +0.033 ns | same | make routed-timing-v12 |
| Port budgets, functional mode | A: 40%, front end 45%; B: output and front end 52%, `out_ready` 50% | constraints/fmd_func.sdc | applied (make revb-budgets-v12) | sign-off sdc; own check for B |
| Clock insertion delay, slow corner | <= 3.0 ns | 2.278 ns, as 1.1 | 2.278 ns | make clocks-v12, clocks-revb-v12 |
| Clock skew, slow corner (registers and SRAM clock pins) | <= 0.6 ns | 0.421 ns, as 1.1 | 0.421 ns | make clocks-v12, clocks-revb-v12 |
| Output interface registers' insertion | <= 2.0 ns | 1.896 ns, as 1.1 | 1.896 ns | make clocks-v12, clocks-revb-v12 |
| Static IR drop per rail | <= 3% | 0.17% (worst rail) | 0.17% | sign-off ir; make ir-v12 (0.31% at its own activity of 0.2) |
| DRC, LVS | clean | 0 markers, clean | 0 markers, clean | sign-off drc, lvs |
| Die area, outline frozen | <= 3,667,000 um2 | 3,666,993 um2 | 3,666,993 um2 | sign-off goals |
| Discriminator capacity | >= 20.2 M station samples/s | 20.308 | same RTL | testbench run workload |
| Cells as placed, fill and decoupling aside | 68,065 corrected plan (first estimate 31,000) | 67,102 | 67,144 | sign-off placement |
| Clock gates | | 275 in the RTL, 3,132 in layout, test inputs on `scan_en` | same | make scan-capture-v12 |
| Enable-only logic cells, unobserved in capture | | 0 (991 in 1.1) | | make enable-cone-v12, enable-cone |
| Line and branch coverage | >= 90% | 99.3%, 98.3% | same | sign-off coverage |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | same | sign-off mutants |
| Final netlist equal to the patched RTL | proved | proved (sign-off equiv and rtl; make equiv-v12) | proved (make equiv-revb-v12) | sign-off equiv against the reference of make v12-ref, itself proved by make equiv-v12-ref |
| Views read back against the project's constraints | within 1 ps | slow, typical and fast equal | slow, typical and fast equal | make views-readback-v12 |
| Scan chains shift | all chains | 8 of 8, 8,888 flops | 8 of 8, 8,888 flops | make scan-shift-v12, scan-shift-revb-v12 |
| Capture cycle, 3,132 gates over 96 states | closed gates hold, open ones load | no failure (1.1 netlist fails) | no failure | make scan-capture-v12, scan-capture-revb-v12, scan-capture-test |
| Cells disturbed by revision B's ECO, against A | <= 1,500 | | 83 (42 added, 41 resized) | make revb-check-v12 |
| Clock tree frozen | unchanged | 4,002 clock cells and 8,928 sinks as 1.1 | same, and as A | make v12-check, revb-check-v12; sign-off frozen |

Figures come from run 043 (`make signoff SIGNOFF_FLAGS=--release` in a clean checkout of
7e81944), whose sign-off compared them with runs/signoff.csv, written by `--record` runs of the
checks that give them on the same layouts (runs/043-release-1.2.rst).

## What is closed and what is open

Closed: the specification (doc/), the bit-exact reference model with its cases, the RTL at full
size with register clock gating, the top-level testbench (eleven runs in the sign-off's list, the
rds run with its committed case among them), the unit benches, the extra testbenches (memory test
entries in a burst and in port loads, coefficient accesses in pauses) with the SRAM enable and
output hold monitors bound into them and into the testbench's runs, the front-end rate bound, a
lockstep testbench of 1.2 against 1.1 (every port equal in every cycle but `out_data` after a
flush) and one of 1.1 against 1.0.1, constraints by mode, synthesis, the layout flow from
synthesis to GDS, revision B by a scripted ECO on revision A's routed database, the release 1.2
ECO on both revisions' routed databases, the hand-off views of both 1.2 revisions (`make
views-v12`, read back within 1 ps), scan shift and a capture-cycle simulation on both 1.2
netlists, the power analysis by register group, and the project's own checks. The known
deviation of 1.1 (doc/integration.rst) is closed.

Open:

- The sign-off's sdc check cannot bind revision B's port budgets: it passes revision A's
  constraints under revision B's configuration too (24 of 24 items, tried again on 2026-12-22
  under signoff/fmd_revb_v12.toml), so `make revb-budgets-v12` holds the timer's port delays of
  revision B to them instead, and is seen to fail on revision A's constraints (tb/pending, a
  `tool:` row).
- The first size estimate of 31,000 cells is not reachable at any TAPS. The plan's corrected
  estimate by unit is 68,065 cells as placed (doc/plan.rst, Planned size).
- The slow and fast SPEF of the views are the nominal extraction with capacitance scaled by 1.12
  and 0.88, because the kit's calibrated extraction rules have one corner, as the sign-off does
  (doc/integration.rst).
- CI aims at 20 minutes and is not shown to meet it. A dry run of 051215d (`.ci/run` in a clean
  checkout, empty HOME) ended 23 passed, 0 failed in 1,397 s beside run 043. Its length is that of
  the sign-off's function checks, which now start first and run beside the other steps. Within
  them the mutants check's rds runs set the time: 21 runs of 125 to 175 s of CPU, two of them one
  after the other before any mutant starts. The committed RDS case is already the shortest that
  still catches mutants 0, 5 and 102 (mutant 0 shows only once station 10 takes sync at frame
  26,649 of 26,664, and 5 and 102 need a third block). The same order on the steps of 639becc took
  1,038 s in a scratch measurement on the shared machine, against 1,700 s in the old order.
- Not timed: hold of `scan_en` at the 208 test inputs of the sample FIFO's gates and at the scan
  enables of the `clk_fe` and `clk_reg` chains, which the flow constraints bound by a maximum delay
  alone; the tester's rule in doc/interface.rst (Scan) keeps `scan_en`'s edges away from the clocks.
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
flow through placement with the floorplan check and the early sign-off run, the equivalence proof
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
| `make signoff` | builds 1.1's databases, the ECO on both revisions and the views, runs the own checks beside revision A's sign-off and starts revision B's once A's design rule check has reported (`SIGNOFF_FLAGS=--record` or `--release` reaches both) |
| `make clocks-v12`, `routed-timing-v12`, `revb-budgets-v12`, `ir-v12`, `v12-check`, `revb-check-v12`, `scan-shift-v12`, `scan-capture-v12`, `enable-cone-v12`, `equiv-v12`, `equiv-revb-v12`, `equiv-v12-ref`, `xcheck-v12`, `views-check-v12`, `views-readback-v12` | the project's layout and netlist checks of release 1.2, with the `-test` targets where one applies; `make signoff` runs them (OWN_CHECKS in the Makefile) |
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
