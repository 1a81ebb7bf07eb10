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

![Routed layout of revision A, run 037: filter SRAMs on the north edge, the SRAM tower on the east edge, the two loop regions in the middle; fill and decoupling cells hidden](runs/037-final-layout.png)

## Release 1.1

This is release 1.1, commit 8f821ff. It adds register clock gating to release 1.0.1 (commit
7dec15a, which stays buildable from its own checkout): every register group that holds for most of
the workload's cycles is clocked through a gate on its load condition, the SRAM wrappers assert
their enables and reload their registers only with an access, and the gates are the clock tree's
leaves (doc/plan.rst, Clock gating; runs 035 to 037). The RTL was changed for this alone and is
frozen again at 06b275d. Its layouts are those of run 037, `make signoff
SIGNOFF_FLAGS=--record` in a clean checkout of 8f821ff, whose sign-off wrote runs/signoff.csv;
later commits add records, notes and pending rows only.

The workload power is 46.63 mW against the goal of 65.0 mW (81.79 mW in 1.0.1). Revision
A's full sign-off ends `SIGNOFF FAIL fmd` with 28 checks passed and one failed: the mutants
check misses its bar on the new RTL by one mutant (25 of 30 caught, 26 needed). That item was put
in tb/pending after the run (commit 8e9372b), with which the same check reads open. Revision B's full sign-off was killed by the system for want of memory after its first
24 checks had passed, so its figures were not recorded and it is open (runs/037). The release
runs, which allow nothing open, were not run. Three of the project's own checks fail on this
layout and are listed below.

| Target (specification) | Limit | Revision A | Revision B | Where |
|---|---|---|---|---|
| Workload power, typical corner | <= 65.0 mW | 46.63 mW (81.79 in 1.0.1) | not recorded | sign-off power, goal power_mw |
| Core clock setup, every mode and corner, 5% OCV | 7.30 ns, slack >= 0 | +0.411 ns | not recorded | sign-off slack |
| Hold, every mode and corner | slack >= 0 | +0.029 ns (fast) | not recorded | sign-off slack |
| Port budgets, functional mode | A: 40%, front end 45%; B: output and front end 52%, `out_ready` 50% | constraints/fmd_func.sdc | applied (make revb-budgets) | sign-off sdc; own check for B |
| Clock insertion delay, slow corner | <= 3.0 ns | 2.490 ns | same tree | make clocks |
| Clock skew, slow corner (registers and SRAM clock pins) | <= 0.6 ns | 0.586 ns | same tree | make clocks |
| Output interface registers' insertion | <= 2.0 ns | 1.908 ns | same tree | make clocks |
| Static IR drop per rail | <= 3% | 0.15% (worst rail) | not recorded | sign-off ir; make ir |
| DRC, LVS | clean | 0 markers, clean | 0 markers, clean | sign-off drc, lvs |
| Die area, outline frozen | <= 3,667,000 um2 | 3,666,993 um2 | 3,666,993 um2 | sign-off goals |
| Discriminator capacity | >= 20.2 M station samples/s | 20.308 | same RTL | testbench run workload |
| Utilization at the floorplan, outline 3:2 | 53% at the outline's freeze | 51.30% (frozen outline, gating removed the hold multiplexers) | same outline | make check-floorplan |
| Cells as placed, fill and decoupling aside | 68,065 corrected plan (first estimate 31,000) | 67,613 | not recorded | sign-off placement |
| Clock gates | | 275 in the RTL, 3,102 leaf gates in layout; 7,947 of 8,878 flops gated | same | make clocks |
| Line and branch coverage | >= 90% | 98.7%, 97.9% | same | sign-off coverage |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 25 of 30, 15 of 20 (all: missed by one, pending) | same | sign-off mutants |
| Final netlist equal to the RTL | proved | proved by the sign-off (equiv, rtl); own proof of the final netlist refused (pending) | sign-off equiv passed, rtl not run; own proof refused | sign-off equiv and rtl; make equiv (placed), equiv-final, equiv-revb |
| Scan chains shift | all chains | 8 of 8, 8,878 flops | 8 of 8, 8,878 flops | make scan-shift, scan-shift-revb |
| Cells disturbed by the ECO | <= 1,500 | | 76 (42 added, 34 resized) | make revb-check |
| Clock tree frozen by the ECO | unchanged | | 4,010 clock cells and 8,918 leaves unchanged | make revb-check; sign-off frozen |

## What is closed and what is open

Closed: the specification (doc/), the bit-exact reference model with its cases, the RTL at full
size with register clock gating, the top-level testbench (ten runs in the sign-off's list,
bit-exact on the RTL and on the final netlists, and the RDS run beside them), the unit benches,
constraints by mode, synthesis, the layout flow from synthesis to GDS with the project's own
floorplan, grid, read register placement, decoupling fill, clock trunk with leaf clock gates,
scan, hold ECO and extraction, revision B by a scripted ECO on revision A's routed database, the
hand-off views of both revisions (`make views`, read back by `make views-readback`), the power
analysis by register group (`make power-table`), and the project's own checks. Every sign-off
check but the mutants bar passes on revision A, the power goal included, and revision B's
sign-off is incomplete (runs/037).

Open:

- The sign-off's sdc check cannot bind revision B's port budgets: under signoff/fmd_revb.toml it
  passes revision A's constraints as well (tried again on the layout of 1.1 with signoff 1.6d: 24 of 24 items pass on revision A's constraints),
  so the entries of signoff/fmd_revb_ports.toml bind nothing over the locked limits. `make
  revb-budgets` holds the timer's port delays of revision B to them instead and is seen to fail
  on revision A's constraints (tb/pending, a `tool:` row).
- The sign-off's mutants check on the 1.1 RTL catches 25 of 30 mutants over all modules, one
  under its bar, and 15 of 20 in control logic. Survivors 0, 5 and 14 act only once RDS block
  sync is held, which no run of the list reaches in its time; 3 and 6 were not examined further.
  The testbench is locked and the RTL frozen, so the miss stays pending (tb/pending).
- The first size estimate of 31,000 cells is not reachable at any TAPS. The plan's corrected
  estimate by unit is 68,065 cells as placed (doc/plan.rst, Planned size).
- The slow and fast SPEF of the views are the nominal extraction with capacitance scaled by 1.12
  and 0.88, because the kit's calibrated extraction rules have one corner, as the sign-off
  does (doc/integration.rst).
- The own equivalence proofs of the final netlists (`make equiv-final`, `make equiv-revb`) fail
  on the layout of 1.1: before the proof each layout copy of a clock gate is joined into its gate
  only if its enable is built like its gate's, and timing repair rebuilt some copies' enable
  logic in other cells, so the join refuses them. Revision A's final netlist is proved equal to
  the RTL by the sign-off's equiv and rtl checks, revision B's by its equiv check, and the placed
  netlist by `make equiv` (tb/pending).
- Revision B's full sign-off of run 037 did not complete: the system killed it for want of
  memory after lock, design, size, structure, equiv, placement, bench, antenna, crossings,
  frozen, grid, coverage, electrical, parasitics, slack, corners, exceptions, constrained,
  clocks, sdc, power, macros, lvs and gatesim had passed. Its ir, routing, rtl, drc and goals
  checks and its figures are open.
- `make views-readback` fails at the fast corner: setup read through the views' constraints
  differs from the project's by 22 to 31 ps, over the check's 20 ps, from the port budgets'
  reference register (doc/integration.rst), where setup slack is over 2.2 ns (tb/pending).
- `make signoff` from a clean checkout of 8f821ff therefore ends with those three own checks
  failing and both sign-off verdicts open on the mutants bar (runs/037).
- Not run: a sequential equivalence check of the 1.1 RTL against release 1.0.1's, and a
  coefficient access during a pause (doc/verification.rst); the gates' enable logic is not
  observed by a scan test, since `test_mode` holds every gate open (doc/scan.rst).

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
| `make signoff` | builds both revisions and the views, runs the project's own checks and the sign-off of both side by side (`SIGNOFF_FLAGS=--record` or `--release` reaches both) |
| `make clocks`, `routed-timing`, `revb-timing`, `revb-budgets`, `ir`, `scan-shift`, `scan-shift-revb`, `equiv`, `equiv-final`, `equiv-revb`, `xcheck`, `check-floorplan`, `revb-check`, `views-check`, `views-readback` | the project's own checks, each with a `-test` target where one applies |
| `make decap` | decoupling capacitance of the final layout, by region |
| `make power-table` | workload power by unit, kind and register group from a sign-off's per-instance power and a trace of the workload run (`POWER_RELEASE` names the RTL's commit) |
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
