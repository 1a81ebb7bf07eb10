012: sign-off extraction, clock skew, the frozen outline and the SRAM slots
==========================================================================

The first full sign-off of the flow of run 011 (b4811e7, layout ``build/flow-a1``) passed every
check but one hold item and the mutants' pending rows, which the new ``state`` run had made
empty::

   fail hold/func/fast_1p32V_m40C: -0.003396 ns (at least 0),
        u_poly.u_hist1.bist_din_q[19]$_DFF_P_/Q to u_poly.u_hist1.g_256x32.u_macro/B_BIST_DIN[19];
        2 of 19877 endpoints miss

The flow's own timing of the same endpoint read +0.047 ns. The capture clock of ``u_hist1``
comes through ``clk_chan_sram_chain_1_2``, a 1.8 mm SRAM clock chain on the trunk's
double-width rule, and the sign-off read that net at 1,322 ohm and 0.234 pF where the flow
read 879 ohm and 0.266 pF. Extracting the same DEF in OpenROAD gave the sign-off's figures to
the last digit, while the layout tool's own extraction, of the database or of the DEF, gave the
flow's. Over all nets the two agree in resistance within 1% (median), and only the nets on the
trunk's rule differ, by 1.3 to 1.5 times. The databases also carried the platform's estimate
resistances on every layer (Via1 to Via4 at 2 ohm against the LEF's 20).

Since 6bef580 the flow extracts routed layouts in OpenROAD from the DEF (``flow/extract.tcl``)
for the hold ECO, the routed timing and clock reports and the views' SPEF, and sets every layer
to the technology LEF's resistance before an extraction or a grid analysis. The hold ECO then saw
-0.003 ns before its repair, as the sign-off did, and mended it.

Clock skew
----------

Timed with that extraction, the clock tree of the same layout reads 0.664 ns of skew at the slow
corner, over the 0.6 ns limit, where the flow's earlier extraction had read 0.547 ns. The
latest registers are the ``clk_chan`` leaves at the second filter row (``u_hist1``,
``u_hist2``, ``u_coef2``), 0.32 ns after the registers' mean, behind eleven levels of the tree
with 0.14 to 0.19 pF on some inverters. The earliest sinks are the output interface registers
and the SRAM clock pins, both ahead of the mean on purpose. Four attempts, each from the clock
tree stage:

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Registers (ns)
     - Output registers (ns)
     - SRAM pins, earliest (ns)
     - Skew (ns)
   * - r11
     - flow of run 011, sign-off extraction
     - 2.160 to 2.550
     - 1.924
     - 1.885
     - 0.664
   * - r12
     - tree builder held to 0.15 ns of skew
     - 2.081 to 2.563
     - 1.897
     - 1.881
     - 0.682
   * - r13
     - SRAM lead aimed at 0.18 ns, output lead at 0.2 ns
     - 2.150 to 2.582
     - 1.992
     - 1.974
     - 0.608
   * - r14
     - buffers every 200 um in the tree
     - 2.425 to 2.667
     - 2.279, over its 2.0 ns limit
     - 2.280
     - 0.392
   * - r15
     - buffers every 300 um, output registers at 1.95 ns at most
     - 2.321 to 2.658
     - 1.915
     - 2.187
     - 0.748

A tree built with shorter buffer distances is better balanced but later, and revision B needs
the output interface registers at 2.0 ns or earlier, so the skew between them and the latest
registers grows again. The flow keeps the leads of r13, with the output registers capped at
1.95 ns (789b2f4). None of these reached the cause, which the global route of the next layout
showed (below).

The outline
-----------

The rebuild of 789b2f4 came out 1.44 um wider than the frozen outline, because the memory test's
extra read register (64 flops) raised the netlist's area and the floorplan was still sized from
it at 53%. The die of 2,339.04 by 1,568.70 um would break the locked die area of 3,667,000 um2.
``FLOOR_CORE_WIDTH`` and ``FLOOR_CORE_HEIGHT`` now hold the core at the 2,317.44 by 1,546.02 um of
the RTL freeze, and the floorplan only reports its utilization (53.03%).

The slots between SRAMs
-----------------------

The layout of the frozen outline (a3) ended its global route with one gcell edge a track over,
in the 3.7 um slot between ``u_hist1`` and ``u_coef2`` at (817, 1264) um, with 11 wires on 10
tracks. Among them was ``clk_chan_sram_chain_1_2``, and the slot sits beside the second filter
row, whose ``clk_chan`` leaves were the latest registers of every layout above. The same slot had
been one or two tracks over in every global route since r2. ``flow/after_macros.tcl`` now blocks
Metal2 to Metal5 in the eight slots under 10 um between neighbouring SRAMs (a32efce).

.. list-table::
   :header-rows: 1

   * - Layout
     - Global route at the end
     - Registers (ns)
     - Output registers (ns)
     - SRAM pins, earliest (ns)
     - Skew (ns)
     - Hold ECO
   * - a3, before
     - 1 edge, 1 track over
     - not timed
     - not timed
     - not timed
     - not timed
     - 70 cells
   * - a4, slots blocked
     - no overflow, first route included
     - 2.116 to 2.308
     - 1.909
     - 1.968
     - 0.403
     - 21 cells

With the slots blocked the registers spread over 0.19 ns instead of 0.39 to 0.48 ns, and the skew
is within its limit with 0.2 ns to spare. a4 is the layout signed off in run 013.
