# fmd: 48-station FM demodulator bank

fmd is the FM demodulator bank of a broadcast monitoring receiver, in IHP SG13G2 at 137 MHz. It
takes a 12.8 MHz segment of the FM band as 14-bit complex samples at 12.8 MS/s, splits it into
64 channels of 200 kHz with a 2x oversampled polyphase channelizer and a 64-point transform, and
demodulates 48 stations as stereo FM with RDS: a time-shared PLL discriminator, a 19 kHz pilot
loop, L+R and L-R decimated to 50 kS/s with de-emphasis, and an RDS decoder with its own carrier,
bit and block sync. Audio and RDS leave as 40-bit words on a valid/ready stream. The block has 15
SRAMs and is laid out flat as one level.

![Placed layout, run 005](runs/004-read-bands-and-repair.png)

## Status

The design is **not signed off**. Figures below come from commit FIGURES_COMMIT unless a row
names another run.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV | 7.30 ns, setup slack >= 0 | placed, ideal clocks: +0.742 ns | runs/005 |
| Hold, slow and fast corners | slack >= 0 | placed, ideal clocks, not yet repaired: -0.689 ns | runs/005 |
| Discriminator capacity | >= 20.2 M station samples/s | 20.308 | bench run workload |
| Cells as placed | about 31,000 planned | 61,092 at TAPS = 4 | runs/005 |
| Utilization at the floorplan, outline 3:2 | 53% | 52.93%, 2,328.0 x 1,553.6 um | runs/005 |
| Clock insertion, skew (slow corner) | <= 3.0 ns, <= 0.6 ns | not yet built | |
| Static IR drop per rail | <= 3% | not yet analyzed | |
| DRC, LVS | clean | not yet run | |
| Placed netlist equal to RTL | proved | proved | make eqcheck |
| Scan: 8 chains shift | all chains | 8 of 8 chains, 8,902 flops | make scan-shift |

## What is closed and what is open

Closed: the specification (doc/), the bit-exact reference model and its test cases, the whole
RTL at full size, the top-level testbench (all runs pass bit-exact on the RTL), constraints by
mode, synthesis, and the layout flow through placement with scan swapped and stitched, held to
the floorplan targets by a check of its own.

Open: the clock tree, routing and GDS; the full sign-off run and its pending list; coverage and
mutants; the revision B ECO. The planned size of about 31,000 cells is not reachable at any TAPS
(see runs/002): TAPS = 4, the setting nearest the plan, gives 61,092 cells as placed.

## Building and testing

The test command is `make check`. It checks the model's cases, runs the sign-off command's
function checks (lock, design description, testbench), the flow through placement with the
floorplan check and the early sign-off run, the equivalence proof of the placed netlist against
the RTL and the four-state reset check, and ends with a count of passed and failed checks.

| Target | Does |
|---|---|
| `make check` | everything CI runs |
| `make bench`, `make bench-NAME` | the top-level testbench, all runs or one |
| `make synth`, `make floorplan`, `make place` | the flow by stage, each saving its database |
| `make eqcheck`, `make xcheck`, `make scan-shift` | the project's own checks |
| `python3 model/make_cases.py` | regenerates tests/cases from the model |

The project needs the `signoff` command, which is the sign-off, OpenROAD-flow-scripts in
`$FLOW_HOME`, the IHP SG13G2 PDK in `$PDK_ROOT`, Verilator and Python 3 with NumPy. The tools
that run synthesis, layout, simulation and equivalence, with their versions, are listed in
[tools/README.rst](tools/README.rst). The block is one level, so the flat timing check across a
hierarchy has nothing to join.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with each unit's section in doc/plan/
- [doc/interface.rst](doc/interface.rst): ports, registers, resets and collision outcomes
- [doc/design_review.rst](doc/design_review.rst): review findings and what covers them
- [doc/integration.rst](doc/integration.rst): notes for the chip team
- [doc/verification.rst](doc/verification.rst), [doc/checks.rst](doc/checks.rst),
  [doc/scan.rst](doc/scan.rst): testbench and own checks
- [runs/runs.rst](runs/runs.rst): every run that decided something
