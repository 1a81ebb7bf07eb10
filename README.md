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

![Routed layout of revision A, run 033: filter SRAMs on the north edge, the SRAM tower on the east edge, the two loop regions in the middle; fill and decoupling cells hidden](runs/033-final-layout.png)

## Release 1.0.1

This is release 1.0.1, commit 7dec15a. Its layouts are those of run 033 (revision A and, by the
ECO, revision B), built by the flow of b7ece3d from the RTL of release 1.0, and its figures come
from the full sign-off of run 033 that 7dec15a recorded in runs/signoff.csv. Later commits add
records and notes only. Against release 1.0 (commit 23e3701, runs 013 and 020) the SRAM read
registers stand at their data pins, the free area is filled with decoupling cells, the repairs
after the clock tree aim at a wider setup margin, the unit benches run in CI, and a testbench run
outside the sign-off's list reaches RDS block sync (runs 031 to 034). The RTL is frozen at d1fd9f2
with one change that the closure asked for, the memory test's read register of 40c677b.

The design is signed off. The full sign-off of run 033 ends `SIGNOFF PASS fmd` (29 checks
passed) and `SIGNOFF PASS fmd_revb` (30 passed), and the project's own checks pass on both
revisions. The release runs (`--release`) end `SIGNOFF PASS fmd: 30 passed` and `SIGNOFF PASS
fmd_revb: 31 passed`, the record check included, and `make signoff` from a clean checkout of
7dec15a ends with the same two verdicts and no own check failing, with DEFs equal to those of run
033 (runs/034).

| Target (specification) | Limit | Revision A | Revision B | Where |
|---|---|---|---|---|
| Core clock setup, every mode and corner, 5% OCV | 7.30 ns, slack >= 0 | +0.973 ns (func, slow) | +0.737 ns (func, slow) | sign-off slack |
| Hold, every mode and corner | slack >= 0 | +0.059 ns (fast) | +0.059 ns (fast) | sign-off slack |
| Port budgets, functional mode | A: 40%, front end 45%; B: output and front end 52%, `out_ready` 50% | constraints/fmd_func.sdc | applied (make revb-budgets) | sign-off sdc; own check for B |
| Clock insertion delay, slow corner | <= 3.0 ns | 2.405 ns | same tree | make clocks |
| Clock skew, slow corner (registers and SRAM clock pins) | <= 0.6 ns | 0.493 ns | same tree | make clocks |
| Output interface registers' insertion | <= 2.0 ns | 1.920 ns | same tree | make clocks |
| Static IR drop per rail | <= 3% | 0.22% VDD, 0.14% VSS (workload), 0.28% (activity 0.2) | 0.22% VDD, 0.14% VSS (workload) | sign-off ir; make ir |
| DRC, LVS | clean | 0 markers, clean | 0 markers, clean | sign-off drc, lvs |
| Die area, outline frozen with the RTL | <= 3,667,000 um2 | 3,666,993 um2 | 3,666,993 um2 | sign-off goals |
| Discriminator capacity | >= 20.2 M station samples/s | 20.308 | same RTL | testbench run workload |
| Utilization at the floorplan, outline 3:2 | 53% | 53.03%, aspect 1.499 | same outline | make check-floorplan |
| Cells as placed, fill and decoupling aside | 68,065 corrected plan (first estimate 31,000) | 71,574 (53,466 synthesized) | 71,616 | sign-off placement |
| Decoupling capacitance | | 3.03 nF in 90,715 cells | 3.03 nF in 90,721 cells | make decap |
| Line and branch coverage | >= 90% | 98.8%, 98.6% | same | sign-off coverage |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | same | sign-off mutants |
| Final netlist equal to the RTL | proved | proved | proved | sign-off equiv and rtl; make equiv, equiv-revb |
| Scan chains shift | all chains | 8 of 8, 9,021 flops | 8 of 8, 9,021 flops | make scan-shift, scan-shift-revb |
| Cells disturbed by the ECO | <= 1,500 | | 83 (42 added, 41 resized) | make revb-check |
| Clock tree frozen by the ECO | unchanged | | 1,926 clock cells and 9,061 leaves unchanged | make revb-check; sign-off frozen |
| Power on the testbench's workload | | 81.8 mW | 81.8 mW | sign-off power |

## What is closed and what is open

Closed: the specification (doc/), the bit-exact reference model with its cases, the RTL at full
size, the top-level testbench (ten runs in the sign-off's list, bit-exact on the RTL and on the
final netlists, and the RDS run beside them), the unit benches, constraints by mode, synthesis,
the layout flow from synthesis to GDS with the project's own floorplan, grid, read register
placement, decoupling fill, clock trunk, scan, hold ECO and extraction, revision B by a scripted
ECO on revision A's routed database, the hand-off views of both revisions (`make views`, read back
by `make views-readback`), and the project's own checks. Every sign-off check passes on both
revisions.

Open:

- The sign-off's sdc check cannot bind revision B's port budgets: under signoff/fmd_revb.toml it
  passes revision A's constraints as well (tried again with signoff 1.6d), so the
  entries of signoff/fmd_revb_ports.toml bind nothing over the locked limits. `make
  revb-budgets` holds the timer's port delays of revision B to them instead and is seen to fail
  on revision A's constraints (tb/pending, a `tool:` row).
- Mutants that survive the sign-off's mutants check: 4 of 30 and 5 of 20. Three of them (0, 4
  and 100) act only once RDS block sync is held. The RDS run (`make bench-rds`, run 032) catches
  all three, but it takes about as long as the sign-off allows for all runs together, so it runs
  in `make signoff` and not in the sign-off's bench list. The others change no output or have no
  effect that the runs reach (doc/verification.rst).
- The first size estimate of 31,000 cells is not reachable at any TAPS. The plan's corrected
  estimate by unit is 68,065 cells as placed (doc/plan.rst, Planned size).
- The slow and fast SPEF of the views are the nominal extraction with capacitance scaled by 1.12
  and 0.88, because the kit's calibrated extraction rules have one corner, as the sign-off
  does (doc/integration.rst).

The block is one level, so the flat timing check across a hierarchy has nothing to join.

## Building and testing

The test command is `make check`, which CI runs. It checks the model's cases, runs the five unit
benches against the model, the sign-off command's function checks (lock, design description,
testbench, coverage and mutants), the flow through placement with the floorplan check and the
early sign-off run, the equivalence proof of the placed netlist against the RTL and the
four-state reset check, and ends with a count of passed and failed checks.

| Target | Does |
|---|---|
| `make check` | everything CI runs |
| `make bench`, `make bench-NAME` | the top-level testbench, all runs of the sign-off's list or one |
| `make bench-rds` | the RDS run, with its case written from the model into build/ |
| `make unit`, `make unit-NAME`, `make unit-faults` | the unit benches, and each on a planted fault |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | revision A by stage; each stage saves its database and restarts when its inputs change |
| `make revb` | revision B, the ECO on revision A's final database (eco/) |
| `make views` | GDS, LEF, Liberty at three corners, netlist, SPEF and SDC of both revisions, in build/views |
| `make signoff` | builds both revisions and the views, runs the project's own checks and the sign-off of both |
| `make clocks`, `routed-timing`, `revb-timing`, `revb-budgets`, `ir`, `scan-shift`, `scan-shift-revb`, `equiv`, `equiv-revb`, `xcheck`, `check-floorplan`, `revb-check`, `views-check`, `views-readback` | the project's own checks, each with a `-test` target where one applies |
| `make decap` | decoupling capacitance of the final layout, by region |
| `python3 model/make_cases.py` | regenerates tests/cases from the model |

The project needs the `signoff` command, which is the sign-off, OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, the IHP SG13G2 PDK in `$PDK_ROOT`, KLayout, Verilator and Python 3 with
NumPy. The tools that run synthesis, layout, simulation and equivalence, with their versions and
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
