# fmd: 48-station FM demodulator bank

fmd is the FM demodulator bank of a broadcast monitoring receiver, in IHP SG13G2 at 137 MHz. It
takes a 12.8 MHz segment of the FM band as 14-bit complex samples at 12.8 MS/s, splits it into
64 channels of 200 kHz with a 2x oversampled polyphase channelizer and a 64-point transform, and
demodulates 48 stations as stereo FM with RDS: a time-shared PLL discriminator, a 19 kHz pilot
loop, L+R and L-R decimated to 50 kS/s with de-emphasis, and an RDS decoder with its own carrier,
bit and block sync. Audio and RDS leave as 40-bit words on a valid/ready stream. The block has 15
SRAMs and is laid out flat as one level.

![Routed layout of run 009: history and coefficient SRAMs on the north edge, the SRAM tower on the east edge, the two loop regions in the middle](runs/009-final-layout.png)

## Status

The design is **not signed off**: `make signoff` on a clean checkout rebuilds the layout, passes
the project's own checks and ends SIGNOFF OPEN with 29 checks passed and only the mutant bars open
(tb/pending). Figures come from run 009, the layout of commit
5ddc6b3 (RTL frozen at d1fd9f2), and its full sign-off run, unless a row says otherwise.

| Target (specification) | Limit | Measured | Where |
|---|---|---|---|
| Core clock, setup, every mode and corner, 5% OCV | 7.30 ns, slack >= 0 | +0.028 ns (slow corner) | sign-off slack |
| Hold, slow and fast corners | slack >= 0 | +0.074 ns (fast corner) | sign-off slack |
| Revision B budgets on this layout | slack >= 0 | setup +0.482 ns, hold +0.106 ns | make revb-timing |
| Clock insertion delay, slow corner | <= 3.0 ns | 2.116 ns | make clocks |
| Clock skew, slow corner (registers and SRAM pins) | <= 0.6 ns | 0.466 ns | make clocks |
| Output interface registers' insertion (revision B) | <= 2.0 ns | 1.733 ns | make clocks |
| Static IR drop per rail | <= 3% | VDD 0.11%, VSS 0.41% | sign-off ir |
| DRC, LVS | clean | DRC clean (0 markers), LVS clean | sign-off drc, lvs |
| Discriminator capacity | >= 20.2 M station samples/s | 20.308 | bench run workload |
| Utilization at the floorplan, outline 3:2 | 53% | 52.96%, aspect 1.499 | check_floorplan |
| Cells as placed | about 31,000 planned | 68,052 at TAPS = 4 | sign-off placement |
| Line and branch coverage | >= 90% | 97.7% and 97.9% | sign-off coverage (899ecbb) |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 20 of 30, 12 of 20 (open) | sign-off mutants |
| Final netlist equal to the RTL | proved | proved | sign-off equiv and rtl; make equiv |
| Scan: 8 chains shift | all chains | 8 of 8 chains, 8,956 flops | make scan-shift |

RTL freeze is declared at commit d1fd9f2. At that commit 53% utilization gives a core of
2,317.44 by 1,546.02 um and a die of 2,337.60 by 1,568.70 um, a die area of 3,666,993 um2.

## What is closed and what is open

Closed: the specification (doc/), the bit-exact reference model with its quality figures and
test cases, the whole RTL at full size, the top-level testbench (nine runs, all bit-exact on the
RTL and on both netlists), constraints by mode, synthesis, and the layout flow from synthesis to
GDS with the project's own floorplan, grid, clock trunk, scan and hold ECO scripts. Every sign-off
check but mutants passes on the routed layout, and so do the project's own checks (floorplan,
clock insertion and skew, revision B budgets, scan shift, equivalence, four-state reset).

Open:

- Mutants: 20 of 30 and 12 of 20 caught against bars of 26 and 14. Most survivors act only once
  RDS block sync is held, which needs about 44 ms of signal, far longer than a testbench run can
  simulate in the time budget (doc/verification.rst).
- Size: the plan's 31,000 cells as placed are not reachable at any TAPS. Synthesis gives 54,715
  cells at TAPS = 4, 57,177 at 6 and 59,660 at 8 (runs/002), so TAPS = 4 is set, and the layout
  holds 68,052 cells with the clock tree and repair. The multipliers of the filter lanes,
  transform and loops, and the SRAM interface registers, account for most of the difference.
- The rails beside u_bin0 and u_hist1 have no via stack up to TopMetal1 (a warning of the grid
  step). Sign-off's IR analysis, fed at the TopMetal2 crossings, reads 0.41% at most, but the
  flow's own vectorless analysis reads 5.9% on VDD and 9.3% on VSS there, so the grid script is
  to be mended.
- Global routing of the signed layout left 21 gcell edges 11 tracks over at the west mouth of a
  tower channel. Detailed routing and the decks are clean, but the channel mouths have no margin
  (runs/007, runs/009).
- Revision B (the ECO that moves the output interface) is not built yet.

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
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | the flow by stage; each stage saves its database and restarts when the hash of its inputs changes |
| `make signoff` | builds everything, runs the project's own checks and the full sign-off |
| `make clocks`, `revb-timing`, `scan-shift`, `equiv`, `xcheck`, `check-floorplan` | the project's own checks |
| `python3 model/make_cases.py` | regenerates tests/cases from the model |

The project needs the `signoff` command, which is the sign-off, OpenROAD-flow-scripts in
`$FLOW_HOME`, the IHP SG13G2 PDK in `$PDK_ROOT`, KLayout, Verilator and Python 3 with NumPy. The
tools that run synthesis, layout, simulation and equivalence, with their versions and the step
each runs, are listed in [tools/README.rst](tools/README.rst).

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with each unit's section in doc/plan/
- [doc/interface.rst](doc/interface.rst): ports, registers, resets and collision outcomes
- [doc/design_review.rst](doc/design_review.rst): review findings and what covers them
- [doc/integration.rst](doc/integration.rst): notes for the chip team
- [doc/verification.rst](doc/verification.rst), [doc/checks.rst](doc/checks.rst),
  [doc/scan.rst](doc/scan.rst): testbench and own checks
- [runs/runs.rst](runs/runs.rst): every run that decided something
