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

![Routed layout of revision A, run 040: filter SRAMs on the north edge, the SRAM tower on the east edge, the two loop regions in the middle; fill and decoupling cells hidden](runs/040-final-layout.png)

## Release 1.1

This is release 1.1. It adds register clock gating to release 1.0.1 (commit 7dec15a, which stays
buildable from its own checkout): every register group that holds for most of the workload's
cycles is clocked through a gate on its load condition, the SRAM wrappers assert their enables
and reload their registers only with an access, the memory test path included, and the gates are
the clock tree's leaves (doc/plan.rst, Clock gating; runs 035 to 040). The RTL was changed for
this alone and is frozen again at 59ceef0, whose change to the SRAM wrappers' enables completed
the SRAM item.

Release 1.1 is signed off by run 042, `make signoff SIGNOFF_FLAGS=--release` in a clean checkout
of commit 154e33b with the lock beside it: `SIGNOFF PASS fmd` with 30 checks passed and
`SIGNOFF PASS fmd_revb` with 31, the power goal, lock and record included, and every own
check of `make signoff` passed (96 minutes in all). Its final DEFs are byte for byte those of
run 040, `make signoff SIGNOFF_FLAGS=--record` in a clean checkout of befcee5, whose sign-off
wrote runs/signoff.csv; the record checks of run 042 compared all 16 figures of each revision
with it. The layout figures below are therefore run 040's. Commits after befcee5 change checks,
the sign-off's list of testbench runs, the order in which `make signoff` runs the two
sign-offs, a comment in the flow, records and documents only. The testbench's rds run
joined that list in run 042, and the mutants check then catches 27 of 30 mutants over all
modules and 16 of 20 in control logic, where run 040 caught 25 of 30 against a bar of 26
(doc/verification.rst, The rds run in the list).

The workload power is 46.60 mW in revision A and 46.62 mW in revision B against the goal of
65.0 mW (81.79 mW in 1.0.1).

| Target (specification) | Limit | Revision A | Revision B | Where |
|---|---|---|---|---|
| Workload power, typical corner | <= 65.0 mW | 46.60 mW (81.79 in 1.0.1) | 46.62 mW | sign-off power, goal power_mw |
| Core clock setup, every mode and corner, 5% OCV | 7.30 ns, slack >= 0 | +0.706 ns | +0.706 ns | sign-off slack |
| Hold, every mode and corner | slack >= 0 | +0.032 ns (fast) | +0.032 ns (fast) | sign-off slack |
| Port budgets, functional mode | A: 40%, front end 45%; B: output and front end 52%, `out_ready` 50% | constraints/fmd_func.sdc | applied (make revb-budgets) | sign-off sdc; own check for B |
| Clock insertion delay, slow corner | <= 3.0 ns | 2.278 ns | same tree | make clocks |
| Clock skew, slow corner (registers and SRAM clock pins) | <= 0.6 ns | 0.421 ns | same tree | make clocks |
| Output interface registers' insertion | <= 2.0 ns | 1.896 ns | same tree | make clocks |
| Static IR drop per rail | <= 3% | 0.17% (worst rail) | 0.17% | sign-off ir; make ir |
| DRC, LVS | clean | 0 markers, clean | 0 markers, clean | sign-off drc, lvs |
| Die area, outline frozen | <= 3,667,000 um2 | 3,666,993 um2 | 3,666,993 um2 | sign-off goals |
| Discriminator capacity | >= 20.2 M station samples/s | 20.308 | same RTL | testbench run workload |
| Front-end rate bound (doc/interface.rst) | 4% above 12.8 MS/s against `clk_core` | workload exact at 4% (fails at 5%) | same RTL | make bench-rate, bench-rate-test |
| Utilization at the floorplan, outline 3:2 | 53% at the outline's freeze | 51.33% (frozen outline, gating removed the hold multiplexers) | same outline | make check-floorplan |
| Cells as placed, fill and decoupling aside | 68,065 corrected plan (first estimate 31,000) | 67,099 | 67,141 | sign-off placement |
| Clock gates | | 275 in the RTL, 3,130 leaf gates in layout; 7,957 of 8,888 flops gated | same | make clocks |
| Line and branch coverage | >= 90% | 99.3%, 98.3% (run 042) | same | sign-off coverage |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 (run 042) | same | sign-off mutants |
| Final netlist equal to the RTL | proved | proved (sign-off equiv and rtl; make equiv-final) | proved (sign-off equiv and rtl; make equiv-revb) | sign-off equiv and rtl; make equiv (placed), equiv-final, equiv-revb |
| Views read back against the project's constraints | within 1 ps | slow, typical and fast equal | slow, typical and fast equal | make views-readback |
| Scan chains shift | all chains | 8 of 8, 8,888 flops | 8 of 8, 8,888 flops | make scan-shift, scan-shift-revb |
| Cells disturbed by the ECO | <= 1,500 | | 82 (42 added, 40 resized) | make revb-check |
| Clock tree frozen by the ECO | unchanged | | 4,002 clock cells and 8,928 leaves unchanged | make revb-check; sign-off frozen |

## What is closed and what is open

Closed: the specification (doc/), the bit-exact reference model with its cases, the RTL at full
size with register clock gating, the top-level testbench (eleven runs in the sign-off's list, the
rds run with its committed case among them, bit-exact on the RTL and on the final netlists), the
unit benches, a testbench of memory test entries in a burst and one of coefficient accesses in
pauses, a monitor of every SRAM port's enables bound into the testbench's runs and both of those
testbenches, a unit bench of the audio output limit, the front-end rate bound of doc/interface.rst with the
workload run at and past it, a lockstep testbench against the RTL of
release 1.0.1, constraints by mode, synthesis, the layout
flow from synthesis to GDS with the project's own floorplan, grid, read register placement,
decoupling fill, clock trunk with leaf clock gates, scan, hold ECO and extraction, revision B by a
scripted ECO on revision A's routed database, the hand-off views of both revisions with an SDC for
each mode and corner (`make views`, read back within 1 ps by `make views-readback`), the power
analysis by register group (`make power-table`, runs/035 and runs/037), and the project's own
checks, which all pass in runs 040 to 042, the equivalence of both final netlists included. The power
goal is met in both revisions, and both release runs end SIGNOFF PASS (run 042).

Open:

- The sign-off's sdc check cannot bind revision B's port budgets: under signoff/fmd_revb.toml it
  passes revision A's constraints as well (tried again on the layouts of 1.1 of runs 037 and 040
  with signoff 1.6d, the last on 2026-12-22, 24 of 24 items each time), so the entries of signoff/fmd_revb_ports.toml bind nothing over the
  locked limits. `make revb-budgets` holds the timer's port delays of revision B to them instead
  and is seen to fail on revision A's constraints (tb/pending, a `tool:` row).
- The output port changes `out_data` while `out_valid` is low when a memory test entry falls in
  the cycle in which it would load a new word, where doc/interface.rst, Output stream, says
  `out_data` holds the last word offered. The word is never transferred. The port has done so
  since release 1.0 and the RTL is frozen for 1.1, so the mismatch stays open
  (doc/verification.rst, Memory test in a burst; doc/integration.rst, Known deviations).
- The first size estimate of 31,000 cells is not reachable at any TAPS. The plan's corrected
  estimate by unit is 68,065 cells as placed (doc/plan.rst, Planned size).
- The slow and fast SPEF of the views are the nominal extraction with capacitance scaled by 1.12
  and 0.88, because the kit's calibrated extraction rules have one corner, as the sign-off
  does (doc/integration.rst).
- CI takes longer than its 20-minute aim since the rds run joined the sign-off's list: a dry run
  of 154e33b took 39 minutes beside run 042, and one of 4f09e8c, alone on the machine, 29 minutes
  (19 passed, 0 failed), 20 of them in the sign-off's function checks.
- Not run: a formal sequential equivalence check of the 1.1 RTL against release 1.0.1's. A
  lockstep testbench (`make lockstep`) compares the two at every port in every cycle under random
  traffic instead, and found no difference on 15 seeds. The gates' enable logic is not observed
  by a scan test, since `test_mode` holds every gate open: `make enable-cone` finds 991 logic cells
  (1.9%) that feed gate enables alone in run 040's final netlist, about 10,700 stuck-at faults
  with the gates' own enable pins (doc/scan.rst).

The block is one level, so the flat timing check across a hierarchy has nothing to join.

## Building and testing

The test command is `make check`, which CI runs. It checks the model's cases, runs the five unit
benches against the model and each on a planted fault, the two extra testbenches (memory test entries in a burst, coefficient accesses in pauses) and the testbench's runs with the SRAM enable monitor, the monitor and the memory test burst testbench on planted faults, the workload run at the front-end rate bound and past it, the lockstep comparison with the RTL of release 1.0.1 and its planted fault, the sign-off command's function
checks (lock, design description, testbench, coverage and mutants), the flow through placement with
the floorplan check and the early sign-off run, the equivalence proof of the placed netlist against
the RTL, the four-state reset check and the enable-only logic report's self-test, and ends with a count of passed and failed checks.

| Target | Does |
|---|---|
| `make check` | everything CI runs |
| `make bench`, `make bench-NAME` | the top-level testbench, all runs of the sign-off's list or one |
| `make bench-rds` | the rds run alone, with its committed case in tests/rds (`python3 model/make_rds_case.py --check` compares it with the model) |
| `make bench-extra` | memory test entered in the middle of a burst, paused and running, coefficient accesses in pauses, and the testbench's runs with the SRAM enable monitor (tests/extra; `bench-clear`, `bench-pause-coef` and `bench-sram-pins` run one) |
| `make bench-sram-pins-test` | the SRAM enable monitor on the wrappers' old enables, planted in a copy, where it must fail |
| `make bench-clear-test` | the memory test burst testbench on a copy whose clear misses the discriminator's lead counter, where it must fail |
| `make bench-rate`, `bench-rate-test` | the testbench's workload run with `clk_core` 4% slow, the front end at the bound of doc/interface.rst, where it must pass, and 5% slow, where it must fail |
| `make lockstep`, `lockstep-test`, `lockstep-rds` | the RTL beside release 1.0.1's (from git, commit 7dec15a), every port compared in every cycle: three random seeds, the same on a planted fault, and the RDS run's case (about 4 minutes) |
| `make unit`, `make unit-NAME`, `make unit-faults` | the unit benches, and each on a planted fault |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | revision A by stage; each stage saves its database and restarts when its inputs change |
| `make revb` | revision B, the ECO on revision A's final database (eco/) |
| `make views` | GDS, LEF, Liberty at three corners, netlist, SPEF and SDC of both revisions, in build/views |
| `make signoff` | builds both revisions and the views, runs the project's own checks beside revision A's sign-off and starts revision B's once A's design rule check has reported (`SIGNOFF_FLAGS=--record` or `--release` reaches both; 96 minutes in run 042) |
| `make clocks`, `routed-timing`, `revb-timing`, `revb-budgets`, `ir`, `scan-shift`, `scan-shift-revb`, `equiv`, `equiv-final`, `equiv-revb`, `xcheck`, `check-floorplan`, `revb-check`, `views-check`, `views-readback` | the project's layout and netlist checks, each with a `-test` target where one applies; `make signoff` runs them with the testbench checks above (OWN_CHECKS in the Makefile) |
| `make enable-cone`, `enable-cone-test` | the logic of the final netlist that feeds clock gate enables alone, which scan capture does not observe, and the script on known and broken netlists |
| `make decap` | decoupling capacitance of the final layout, by region |
| `make power-table` | workload power by unit, kind and register group from a sign-off's per-instance power and a trace of the workload run (`POWER_RELEASE` names the RTL's commit) |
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
