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

![Routed layout of revision A, run 013: filter SRAMs on the north edge, the SRAM tower on the east edge, the two loop regions in the middle](runs/013-final-layout.png)

## Release 1.0

This is release 1.0 (tag v1.0). Its figures come from commit 4426e94: run 013 (revision A) and
run 020 (revision B), whose layouts the flow of a32efce built and whose full sign-off that commit
recorded in runs/signoff.csv. A clean checkout builds the same layouts, with equal DEFs, and
signs them off again (runs/030). The RTL is frozen at d1fd9f2 with one change that the closure
asked for, the memory test's read register of 40c677b.

The design is signed off. The full sign-off of run 013 ends `SIGNOFF PASS fmd` (29 checks
passed) and `SIGNOFF PASS fmd_revb` (30 passed), and the project's own checks pass on both
revisions. The release runs end `SIGNOFF PASS fmd: 30 passed` and `SIGNOFF PASS fmd_revb: 31
passed`, the record check included, and `make signoff` from a clean checkout is recorded in
runs/030.

| Target (specification) | Limit | Revision A | Revision B | Where |
|---|---|---|---|---|
| Core clock setup, every mode and corner, 5% OCV | 7.30 ns, slack >= 0 | +0.521 ns (func, slow) | +0.521 ns (func, slow) | sign-off slack |
| Hold, every mode and corner | slack >= 0 | +0.035 ns (fast) | +0.035 ns (fast) | sign-off slack |
| Port budgets, functional mode | A: 40%, front end 45%; B: output and front end 52%, `out_ready` 50% | constraints/fmd_func.sdc | applied (make revb-budgets) | sign-off sdc; own check for B |
| Clock insertion delay, slow corner | <= 3.0 ns | 2.308 ns | same tree | make clocks |
| Clock skew, slow corner (registers and SRAM clock pins) | <= 0.6 ns | 0.403 ns | same tree | make clocks |
| Output interface registers' insertion | <= 2.0 ns | 1.909 ns | same tree | make clocks |
| Static IR drop per rail | <= 3% | 0.16% (workload), 0.28% (activity 0.2) | 0.16% (workload) | sign-off ir; make ir |
| DRC, LVS | clean | 0 markers, clean | 0 markers, clean | sign-off drc, lvs |
| Die area, outline frozen with the RTL | <= 3,667,000 um2 | 3,666,993 um2 | 3,666,993 um2 | sign-off goals |
| Discriminator capacity | >= 20.2 M station samples/s | 20.308 | same RTL | testbench run workload |
| Utilization at the floorplan, outline 3:2 | 53% | 53.03%, aspect 1.499 | same outline | make check-floorplan |
| Cells as placed | 68,065 corrected plan (first estimate 31,000) | 72,161 (53,466 synthesized) | 72,203 | sign-off placement |
| Line and branch coverage | >= 90% | 98.8%, 98.6% | same | sign-off coverage |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | same | sign-off mutants |
| Final netlist equal to the RTL | proved | proved | proved | sign-off equiv and rtl; make equiv, equiv-revb |
| Scan chains shift | all chains | 8 of 8, 9,021 flops | 8 of 8, 9,021 flops | make scan-shift, scan-shift-revb |
| Cells disturbed by the ECO | <= 1,500 | | 82 (42 added, 40 resized) | make revb-check |
| Clock tree frozen by the ECO | unchanged | | 1,825 clock cells and 9,061 leaves unchanged | make revb-check; sign-off frozen |
| Power on the testbench's workload | | 81.9 mW | 81.9 mW | sign-off power |

## What is closed and what is open

Closed: the specification (doc/), the bit-exact reference model with its cases, the RTL at full
size, the top-level testbench (ten runs, bit-exact on the RTL and on the final netlists),
constraints by mode, synthesis, the layout flow from synthesis to GDS with the project's own
floorplan, grid, clock trunk, scan, hold ECO and extraction, revision B by a scripted ECO on
revision A's routed database, the hand-off views of both revisions (`make views`), and the
project's own checks. Every sign-off check passes on both revisions.

Open:

- The sign-off's sdc check cannot bind revision B's port budgets: under signoff/fmd_revb.toml it
  passes revision A's constraints as well, so the entries of signoff/fmd_revb_ports.toml bind
  nothing over the locked limits. `make revb-budgets` holds the timer's port delays of revision B
  to them instead and is seen to fail on revision A's constraints (tb/pending, a `tool:` row).
- Mutants that still survive: 4 of 30 and 5 of 20. Three act only once RDS block sync is held,
  which needs 43.8 ms of signal and does not fit the testbench's time budget; the others change
  no output or have no effect that the runs reach (doc/verification.rst).
- The first size estimate of 31,000 cells is not reachable at any TAPS. The plan's corrected
  estimate by unit is 68,065 cells as placed (doc/plan.rst, Planned size); the released layout
  places 72,161 because of the closure's tighter repair settings.
- The slow and fast SPEF of the views are the nominal extraction with capacitance scaled by 1.12
  and 0.88, because the kit's calibrated extraction rules have one corner, as the sign-off
  does (doc/integration.rst).

The block is one level, so the flat timing check across a hierarchy has nothing to join.

## Building and testing

The test command is `make check`, which CI runs. It checks the model's cases, runs the sign-off
command's function checks (lock, design description, testbench, coverage and mutants), the flow
through placement with the floorplan check and the early sign-off run, the equivalence proof of
the placed netlist against the RTL and the four-state reset check, and ends with a count of
passed and failed checks.

| Target | Does |
|---|---|
| `make check` | everything CI runs |
| `make bench`, `make bench-NAME` | the top-level testbench, all runs or one |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | revision A by stage; each stage saves its database and restarts when its inputs change |
| `make revb` | revision B, the ECO on revision A's final database (eco/) |
| `make views` | GDS, LEF, Liberty at three corners, netlist, SPEF and SDC of both revisions, in build/views |
| `make signoff` | builds both revisions and the views, runs the project's own checks and the sign-off of both |
| `make clocks`, `routed-timing`, `revb-timing`, `revb-budgets`, `ir`, `scan-shift`, `scan-shift-revb`, `equiv`, `equiv-revb`, `xcheck`, `check-floorplan`, `revb-check`, `views-check` | the project's own checks, each with a `-test` target where one applies |
| `python3 model/make_cases.py` | regenerates tests/cases from the model |

The project needs the `signoff` command, which is the sign-off, OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, the IHP SG13G2 PDK in `$PDK_ROOT`, KLayout, Verilator and Python 3 with
NumPy. The tools that run synthesis, layout, simulation and equivalence, with their versions and
the step each runs, are listed in [tools/README.rst](tools/README.rst).

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with each unit's section in doc/plan/
- [doc/interface.rst](doc/interface.rst): ports, registers, resets and collision outcomes
- [doc/design_review.rst](doc/design_review.rst): review findings and what covers them
- [doc/integration.rst](doc/integration.rst) and [doc/pins.rst](doc/pins.rst): notes and pin
  tables for the chip team, both revisions
- [doc/verification.rst](doc/verification.rst), [doc/checks.rst](doc/checks.rst),
  [doc/scan.rst](doc/scan.rst): testbench and own checks
- [runs/runs.rst](runs/runs.rst): every run that decided something
