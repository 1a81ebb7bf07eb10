Scan chains
===========

fmd is full scan. The layout flow replaces every flop with its scan twin (``sg13g2_sdfrbpq_1`` or
``_2``) after the floorplan, with every scan enable on ``scan_en``, and stitches eight chains by
location after the first global placement. Each chain holds the flops of one clock only, so no
lockup latch is needed, and it runs from ``scan_in[i]`` to ``scan_out[i]``. The core flops are cut
into six strips of equal count from west to east. Within a strip the chain climbs the west half
in 30 um bands and comes back down the east half, so both ends lie near the scan pins on the south
edge.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops (run 040)
   * - 0 to 5
     - ``clk_core``
     - 1,391 or 1,392 each, 8,347 in all
   * - 6
     - ``clk_fe``
     - 472
   * - 7
     - ``clk_reg``
     - 69

That is all 8,888 flops of the design. Release 1.0.1 had 9,021: the two-port wrappers' port B
write registers went in 1.1, and a few read and load flags came, with a memory test read and
write enable for each port of the five two-port wrappers (59ceef0). The stitching writes the order
of every chain to ``scan_chains.txt`` beside the placed database and a summary to
``scan_chains.rpt`` among its reports. The release 1.2 ECO adds no flop and moves none, so its
chains are those of run 040.

Shift mode
----------

In shift mode all three clock ports carry the tester's 20 MHz clock (50 ns), and ``scan_en`` and
``test_mode`` are high. ``scan_en`` selects every flop's scan input and, from release 1.2, holds
every clock gate open through the gate's test input. ``test_mode`` makes each reset synchronizer
pass its reset port straight through, so the resets stay inactive as long as the ports are high. A
chain of length L then shows the bit shifted in at edge n on ``scan_out[i]`` after edge n + L - 1,
and the tester samples it before edge n + L. Shift timing is checked against
``constraints/fmd_shift.sdc``.

Capture
-------

A capture cycle is an edge of the tester's clock with ``scan_en`` low and ``test_mode`` still
high, so every flop takes its functional input and the resets still come straight from the ports.
:doc:`interface` (Scan) gives the order and timing of ``scan_en``, ``test_mode`` and the resets,
the registers that pattern generation masks when a capture pulses more than one clock port, and
the resets that follow a scan test.

Release 1.1 has a clock gate in front of most register groups, and their test input is
``test_mode``. Shift and capture therefore clock every flop as in release 1.0, but in capture the
gates' enable logic decides nothing, and its stuck-at faults are not observed by a scan test.
Release 1.2 takes the test input from ``scan_en``. A gate is then open in shift and follows its
enable in capture, so a register behind a gate whose enable is low keeps its shifted-in value
through the capture edge, and the enable logic is observed through the registers behind it.

``make enable-cone`` measures that logic on the final netlist that the shift test reads
(scripts/enable_cone.py, with pin directions from the kit's Liberty). A combinational cell counts
as observed when a path leads from it to a data pin of a flop, a pin of an SRAM or an output
port, and as enable-only when its paths end at the gates' GATE pins alone. The report also traces
every gate's test pin back to its port. On revision A of run 040 (release 1.1, 2026-12-22):

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
   * - Clock gates (``sg13g2_slgcp_1``), their test pins all driven from ``test_mode``
     - 3,132 on 729 enable nets
   * - Logic cells (tie, fill, decoupling, tap and clock network cells aside)
     - 51,327
   * - Observed in capture, 741 of them also feeding GATE pins
     - 49,495
   * - Enable-only, 646 of them buffers and 128 inverters
     - 991 (1.9% of logic cells, 1.4% of their pins)
   * - ``test_mode`` buffer tree, reaching test pins alone
     - 841

The enable-only cells and the GATE pins hold about 10,700 uncollapsed stuck-at faults (two a
pin) that no scan test observes. The count is structural: an observed cell that also feeds a
GATE pin may still have faults seen only through the enable, so the figure is a lower bound.
``make enable-cone-test`` runs the script on a small netlist with known answers and on broken
inputs, which it must refuse.

``make enable-cone-v12`` runs the same report on revision A's final netlist of release 1.2. A
GATE pin of a gate whose test pin is on ``scan_en``, not inverted, and whose output clocks flops is
seen in capture through the registers behind it, so those pins count as observed there. The
report traces all 3,132 test pins to ``scan_en``, finds all 3,132 gates following GATE in
capture, and leaves 0 enable-only cells, against 991 with 10,738 faults in release 1.1. The count
is not taken on revision B, whose ECO log reports the same rewiring of the 3,132 test inputs. It
is a count of structure. No patterns were generated and no fault simulation was run.

Capture test
------------

``make scan-capture-v12`` and ``make scan-capture-revb-v12`` simulate capture cycles on the final
netlists of release 1.2 (scripts/scan_capture), with the cell models and the chain trace of the
shift test. Each of 96 states is loaded by shift with random functional inputs. ``scan_en`` falls
at the falling edge after the last shift edge with ``test_mode`` high, one rising edge of the
tester's clock drives ``clk_core``, ``clk_fe`` and ``clk_reg`` together, and the captured state is
shifted out. Just before the capture edge every GATE pin and every flop's D is sampled. A register
behind a closed gate must keep its state, and every other register must load D.

.. list-table:: Capture on the 1.2 final netlists
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Gates sampled
     - 3,132 of 3,132
     - 3,132 of 3,132
   * - Registers behind gates
     - 8,598
     - 8,598
   * - Gate states closed, open
     - 217,553, 83,119
     - 217,553, 83,119
   * - Gates never seen open
     - 496
     - 496
   * - Failures
     - 0
     - 0

``make scan-capture-test`` shows the check failing in two ways. On the 1.1 netlist, where every
gate is open in capture, 179,650 captures had a register behind a low enable load D. In a copy of
the 1.2 netlist with the enable of one gate of sample FIFO entry 0 held high, the capture of the
4 registers behind it changed in 198 bits over 92 of the 96 states, and that copy still passes
the check itself, since a stuck enable is a fault for patterns to find, not a broken gate.

Shift test
----------

``make scan-shift`` simulates the shift on the netlist of the placed design, and later on the
routed one. It runs ``scripts/scan_shift/run.sh`` in these steps:

#. The layout tool reads the DEF and writes a flat Verilog netlist. A net that carries the name of
   an instance is renamed first, because Verilog keeps both in one name space.
#. ``cells.py`` writes a functional model of every cell type that the netlist uses, from the
   functions, flip-flop groups and state tables of the typical Liberty file. The SRAM macros become
   black boxes with their outputs at zero, which is safe because no chain flop sits inside a macro.
#. ``chains.py`` traces each chain from ``scan_in[i]`` through buffers and inverters to a scan data
   pin, then from that flop's output to the next, until it reaches ``scan_out[i]``. It stops with an
   error on an open end, a fork, a loop, the wrong output port, a chain on two clocks, or any flop
   that is on no chain. The lengths and the parity of inverters along each chain go to the
   testbench as plusargs.
#. The simulator builds ``scan_shift_tb.sv`` with the models and the netlist and runs it.

The testbench drives the tester clock on all three clock ports, holds the resets inactive and every
functional input low, and starts every flop from a random value. Each chain gets its own
pseudo-random pattern of 2L + 16 bits. After L edges the pattern starts to come out, and the
testbench compares the next L + 16 bits with what went in, so every flop passes every one of
those bits. For chain 7 that is 85 bits compared in 154 cycles. All chains shift together, for
2 x 1,414 + 16 = 2,844 cycles (142 us) on the netlist of run 033 and 2 x 1,392 + 16 = 2,800
cycles (140 us) on those of run 040.

.. list-table:: Final netlist of run 033
   :header-rows: 1

   * - Chain
     - Flops
     - Bits compared
     - Mismatches
   * - 0, 1, 3, 4
     - 1,413
     - 1,429
     - 0
   * - 2, 5
     - 1,414
     - 1,430
     - 0
   * - 6
     - 472
     - 488
     - 0
   * - 7
     - 69
     - 85
     - 0

The run takes about a minute with two threads, almost all of it the build. The trace matched the
stitching's own listing flop for flop. The same test also passed on a netlist taken after clock
tree synthesis, where the flops sit behind buffered clock trees, so the zero-delay cell models
show no race between a flop and the next one on a later clock branch.

``make scan-shift-revb`` runs the same shift through revision B's final netlist, whose chains are
revision A's (run 033: all eight chains, 9,021 flops, no mismatch).

``make scan-shift-v12`` and ``make scan-shift-revb-v12`` run the same shift through every chain
of both final netlists of release 1.2 (all eight chains, 8,888 flops, no mismatch in either).
Because ``scan_en`` and ``test_mode`` are both high in shift, it cannot tell which of the two
drives a pin. It shows that the chains and the open gates survive the ECO. The capture test shows
that each gate follows its enable with ``scan_en`` low, and the enable-only report traces every
gate's test pin.

``make scan-shift-test`` shows that the check fails on a broken chain. ``broken_chain.sh`` takes a
copy of the netlist from the last passing run and breaks chain 7 at its middle flop in two ways.
In the first, that flop takes its scan input from the net before its neighbour, so one flop drops
out and the trace must report a fork. In the second, the flop's scan enable is tied low. The trace
still passes, and the simulation must fail on chain 7 alone (39 of 85 bits mismatched on run 033)
while the other seven pass.

What is not checked
-------------------

* Capture in the shift test. ``scan_en`` never falls there, so the paths into the functional
  inputs of the flops are exercised only by the capture test of release 1.2.
* Timing of ``scan_en`` in the sign-off. Both of its timing modes hold ``scan_en`` constant. The
  layout flow's constraints time it as a ``clk_core`` input in ``make routed-timing-v12``, setup
  and hold on ``clk_core`` and setup alone into ``clk_fe`` and ``clk_reg``, so hold at the 208
  test pins of the sample FIFO's gates and at the scan enables of chains 6 and 7 is not checked
  (:doc:`plan`, Release 1.2, Timing).
* The order of capture edges across the clock domains. The capture test has no delays and drives
  the three clock ports from one net, so it shows no race at the crossings.
* The 496 gates that the capture test never sees open.
* ATPG and fault coverage. No patterns are generated and no fault simulation is run.
* Timing. The models have no delays, and shift timing and hold on the chain links belong to the
  static timing run in shift mode.
* Unknown values. The build is two-state, so flops start from random values instead of
  X, and a floating net shows as 0 or 1.
* Resets through the ports, which stay inactive for the whole shift and capture tests.
* The SRAMs and their test port, which are black boxes here, and the function after a scan test
  (:doc:`interface`, Scan, After a scan test).
