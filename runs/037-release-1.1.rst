Run 037: release 1.1, register clock gating
===========================================

Run 037 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit 8f821ff: revision
A built from the RTL of 06b275d with the leaf clock gates of run 036, revision B by its ECO on
it, the views of both, the project's own checks, and the full sign-off of both revisions side by
side. The sign-off of revision A ends ``SIGNOFF FAIL fmd: 28 passed; failed: mutants``, the power goal
of at most 65.0 mW included, and wrote revision A's rows of runs/signoff.csv; revision B's rows there are still those of
run 033. The mutants check missed its bar by one
(25 of 30 caught, 26 needed); the item went into tb/pending after the run (8e9372b), and the CI
dry run of that commit reads the same check as open. The sign-off of revision B was killed by the
system after 45 minutes, when the two runs and a CI dry run beside them had taken all memory. By
then it had passed lock, design, size, structure, equiv, placement, bench, antenna, crossings,
frozen, grid, coverage, electrical, parasitics, slack, corners, exceptions, constrained, clocks,
sdc, power, macros, lvs and gatesim. Its remaining checks (ir, routing, rtl, drc, goals) were started again on
their own in build/so-revb-rest of that checkout; they had not ended when this record was
written, and revision B's figures were not recorded.

.. image:: 037-final-layout.png
   :alt: revision A of run 037, fill and decoupling cells hidden

Power
-----

.. list-table:: Sign-off power on the workload, typical corner (mW)
   :header-rows: 1

   * - Figure
     - Run 033 (1.0.1)
     - Run 037 revision A
   * - total
     - 81.79
     - 46.63
   * - clock
     - 18.21
     - 23.95
   * - sequential
     - 43.96
     - 12.17
   * - combinational
     - 9.46
     - 8.54
   * - SRAM macros
     - 10.16
     - 1.96
   * - leakage
     - 0.09
     - 0.08

Against run 033 the flops' power fell from 43.96 to 12.17 mW and the SRAMs' from 10.16 to
1.96 mW, as their address and data inputs now move only with an access. The clock tree's share
rose from 18.21 to 23.95 mW: it now ends in 3,102 clock gates, whose clock pins toggle in every
cycle, in place of buffers. The plan expected about 33 mW less from the flops; the sign-off
shows 35.2 mW less in all.

By unit, the register file fell most (8.80 to 2.20 mW), as the station table's copies now load
only when they change, followed by the polyphase filter (13.73 to 6.87 mW) and the stereo
decoder (12.69 to 7.29 mW). The shared cells rose from 5.66 to 8.84 mW, nearly all of it clock
tree (5.19 to 8.26 mW), which now drives the leaf gates' clock pins. The full tables of both layouts, with every register group, are
035-power-table.rst and 037-power-table.rst, both written by ``make power-table``.

.. list-table:: Power by unit on the workload, typical corner (mW), from 035-power-table.rst and 037-power-table.rst
   :header-rows: 1

   * - Unit
     - Flops, 033
     - Flops, 037
     - Flop power, 033
     - Flop power, 037
     - Clock tree, 033
     - Clock tree, 037
     - SRAM, 033
     - SRAM, 037
     - Total, 033
     - Total, 037
   * - u_poly
     - 1,410
     - 1,320
     - 6.90
     - 2.19
     - 2.53
     - 2.99
     - 2.86
     - 0.39
     - 13.73
     - 6.87
   * - u_xform
     - 1,265
     - 1,267
     - 6.77
     - 3.27
     - 1.45
     - 2.75
     - 3.10
     - 1.13
     - 14.88
     - 9.96
   * - u_binbuf
     - 656
     - 594
     - 2.83
     - 0.39
     - 0.69
     - 0.90
     - 1.18
     - 0.11
     - 4.81
     - 1.50
   * - u_disc
     - 688
     - 689
     - 3.42
     - 0.79
     - 1.20
     - 1.17
     - 0.21
     - 0.02
     - 6.34
     - 2.80
   * - u_stereo
     - 1,405
     - 1,410
     - 7.34
     - 3.01
     - 1.90
     - 2.27
     - 1.86
     - 0.12
     - 12.69
     - 7.29
   * - u_rds
     - 806
     - 807
     - 3.80
     - 1.18
     - 0.72
     - 1.28
     - 0.95
     - 0.20
     - 5.99
     - 3.10
   * - u_out
     - 775
     - 775
     - 3.72
     - 0.49
     - 1.61
     - 1.64
     - 0.00
     - 0.00
     - 5.36
     - 2.15
   * - u_regs
     - 1,285
     - 1,285
     - 6.84
     - 0.37
     - 1.95
     - 1.82
     - 0.00
     - 0.00
     - 8.80
     - 2.20
   * - u_fifo
     - 499
     - 499
     - 0.95
     - 0.29
     - 0.36
     - 0.66
     - 0.00
     - 0.00
     - 1.36
     - 0.96
   * - u_bist
     - 229
     - 229
     - 1.37
     - 0.18
     - 0.60
     - 0.20
     - 0.00
     - 0.00
     - 2.04
     - 0.46
   * - clock gates
     - 0
     - 0
     - 0.00
     - 0.00
     - 0.02
     - 0.02
     - 0.00
     - 0.00
     - 0.02
     - 0.02
   * - top level
     - 3
     - 3
     - 0.02
     - 0.02
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.09
     - 0.49
   * - shared
     - 0
     - 0
     - 0.00
     - 0.00
     - 5.19
     - 8.26
     - 0.00
     - 0.00
     - 5.66
     - 8.84
   * - total
     - 9,021
     - 8,878
     - 43.96
     - 12.17
     - 18.21
     - 23.95
     - 10.16
     - 1.96
     - 81.79
     - 46.63

Timing and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 033
     - Run 037
   * - Setup slack, revision A (ns)
     - +0.973
     - +0.411
   * - Hold slack (ns)
     - +0.059
     - +0.029
   * - Clock insertion, skew (slow corner, ns)
     - 2.405, 0.493
     - 2.490, 0.586
   * - Output interface registers (ns)
     - 1.920
     - 1.908
   * - Clock gates
     - 2
     - 2 unit gates, 275 group gates in the RTL, 3,102 leaf gates in layout
   * - Flops, of them behind a group gate
     - 9,021, none
     - 8,878, 7,947
   * - Cells of the hold ECO
     - 2
     - 21
   * - Cells disturbed by the ECO (revision B)
     - 83
     - 76 (42 added, 34 resized); 4,010 clock cells and 8,918 clock sinks unchanged
   * - Cells as placed (revision A)
     - 71,574
     - 67,613
   * - IR drop, sign-off (VDD)
     - 0.22%
     - 0.15% (worst rail)

Own checks
----------

The project's own checks of ``make signoff`` in the same checkout: the floorplan check, make
clocks (insertion 2.490 ns, skew 0.586 ns, output interface registers 1.908 ns), routed timing,
revision B's timing and budgets, IR drop, scan shift of both revisions (8 chains, 8,878 flops),
equivalence of the placed netlist, the four-state reset check, revision B's ECO check (76 cells
disturbed, clock tree unchanged) and the views check passed, with every ``-test`` target failing
on its bad input as it must. ``equiv-final``, ``equiv-revb`` and ``views-readback`` failed, as
follows.

Equivalence of the final netlists joins each layout copy of a clock gate into its gate before the
proof, and only where the copy's clock, enable and test input are built like its gate's
(the equivalence scripts' netlist writer in tools/; ``make equiv-revb-test`` shows a planted enable refused). On
the layout of commit 9c42d47 (1,177 copies) the join and both proofs passed in under a minute.
On this layout's 2,827 copies timing repair rebuilt the enable logic of some copies in other
cells (a NAND and an inverter where the gate has an AND, for
``u_xform.u_xform0.g_slice[2].u_gate_write``), the join refuses them and both proofs fail. A proof
with the copies left in ran out of its 900 s with 1,211 gate latches unpaired, and a paired proof
refuses unpaired copies. The sign-off's equiv and rtl checks, which take cloned gates as enables,
prove both final netlists; ``make equiv`` proves the placed one.

``make views-readback`` reads fast-corner setup 22 to 31 ps apart between the views' constraints
and the project's, over its 20 ps: the views tie each port budget to the register nearest the
mean clock arrival at the slow corner, and the gated tree moved that register. Setup slack at the
fast corner is over 2.2 ns.

Sign-off excerpts
-----------------

::

   PASS  slack        39 of 39 items passed
   PASS  clocks       22 of 22 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   PASS  routing      6 of 6 items passed
   SIGNOFF FAIL fmd (not signed off): 28 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults, record
