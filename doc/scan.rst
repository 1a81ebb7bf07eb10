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
``scan_chains.rpt`` among its reports.

Shift mode
----------

In shift mode all three clock ports carry the tester's 20 MHz clock (50 ns), and ``scan_en`` and
``test_mode`` are high. ``test_mode`` holds every clock gate open through the gate's test input and
makes each reset synchronizer pass its reset port straight through, so the resets stay inactive as
long as the ports are high. A chain of length L then shows the bit shifted in at edge n on
``scan_out[i]`` after edge n + L - 1, and the tester samples it before edge n + L. Shift timing is
checked against ``constraints/fmd_shift.sdc``.

Release 1.1 has a clock gate in front of most register groups. Their test input is ``test_mode``
too, so shift and capture clock every flop as in release 1.0. The price is that in capture the
gates' enable logic decides nothing, and its stuck-at faults are not observed by a scan test.
Taking the test input from ``scan_en`` instead would test them, but it changes the interface
specification's test mode and is not done in 1.1.

``make enable-cone`` measures that logic on the final netlist that the shift test reads
(scripts/enable_cone.py, with pin directions from the kit's Liberty). A combinational cell counts
as observed when a path leads from it to a data pin of a flop, a pin of an SRAM or an output
port, and as enable-only when its paths end at the gates' GATE pins alone. On revision A of run
040 (2026-12-22):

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

``make scan-shift-test`` shows that the check fails on a broken chain. ``broken_chain.sh`` takes a
copy of the netlist from the last passing run and breaks chain 7 at its middle flop in two ways.
In the first, that flop takes its scan input from the net before its neighbour, so one flop drops
out and the trace must report a fork. In the second, the flop's scan enable is tied low. The trace
still passes, and the simulation must fail on chain 7 alone (39 of 85 bits mismatched on run 033)
while the other seven pass.

What is not checked
-------------------

* Capture. ``scan_en`` never falls, so the paths into the functional inputs of the flops are not
  exercised.
* ATPG and fault coverage. No patterns are generated.
* Timing. The models have no delays, and shift timing and hold on the chain links belong to the
  static timing run in shift mode.
* Unknown values. The build is two-state, so flops start from random values instead of
  X, and a floating net shows as 0 or 1.
* Resets through the ports, which stay inactive for the whole test.
* The SRAMs and their test port, which are black boxes here.
