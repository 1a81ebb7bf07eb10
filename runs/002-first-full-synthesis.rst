002: first synthesis of the full RTL
====================================

The first netlist with every unit's RTL came from 17d5c96 at TAPS 6:

.. code-block:: text

    Note: [FLOW-040] 60558 cells, 9491 of them registers, area 1982726.1; the clock of 7.30 ns is
    missed by 1.05 ns, at clk_core, by an estimate of the layout (wires, clock tree, buffers at
    the ports); that is with ideal clocks, and with their trees the slack comes to 0.10 ns

That is 60,543 standard cells and the 15 SRAMs, about twice the 31,000 cells
that the plan expects as placed. Registers alone are 9,491, against a plan
that counted 29,600 cells in all.

A synthesis with the units kept apart (``make unit-counts``) gave the cells
by unit, SRAMs included, against the plan's estimate:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, 17d5c96, TAPS 6
     - Cells, f680591, TAPS 4
     - Plan
   * - ``fmd_xform``
     - 13,458
     - 11,870
     - 6,000
   * - ``fmd_polyphase``
     - 10,234
     - 7,666
     - 3,500
   * - ``fmd_stereo``
     - 9,445
     - 7,713
     - 6,500 with RDS
   * - ``fmd_rds``
     - 6,929
     - 6,940
     - (with stereo)
   * - ``fmd_disc``
     - 7,032
     - 7,097
     - 5,000
   * - ``fmd_regs``
     - 6,090
     - 6,094
     - 3,000
   * - ``fmd_out``
     - 3,508
     - 3,515
     - 1,200
   * - ``fmd_binbuf``
     - 2,228
     - 2,180
     - 600
   * - ``fmd_fe_fifo``
     - 2,149
     - 2,150
     - 1,400 with the commutator
   * - ``fmd_bist``
     - 389
     - 396
     - 2,200
   * - top level
     - 300
     - 275
     - 200

The tap count moves the total by about 2,500 cells a step. Counts of the
flat netlist at each value, made with ``make synth TAPS=N`` in side folders:

.. list-table::
   :header-rows: 1

   * - RTL
     - TAPS 4
     - TAPS 6
     - TAPS 8
   * - 17d5c96
     - 58,452
     - 60,558
     - 63,357
   * - f680591
     - 54,715
     - 57,177
     - 59,660

TAPS 4 comes nearest 31,000 and became the default in f680591. No tap count
reaches the plan, and at TAPS 4 the placed design of run 003 already has
64,525 cells, over the ceiling of 62,000 in the specification's limits, so
the units themselves have to shrink.
