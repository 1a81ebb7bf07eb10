010: size by unit
=================

The first estimate of about 31,000 cells as placed is out of reach at every TAPS, so the plan's
size was corrected by unit. Both syntheses ran on the RTL of ee8a839 at TAPS = 4 in build/size,
with 4 threads: ``make unit-counts`` for the cells by unit and ``make synth`` for the flat total.
Their counts include the 15 SRAMs::

   Note: [FLOW-040] 54759 cells, 9021 of them registers, area 1909337.2; the clock of 7.30 ns is
   met with 0.14 ns to spare, by an estimate of the layout (units kept)
   Note: [FLOW-040] 53481 cells, 9021 of them registers, area 1899492.3; the clock of 7.30 ns is
   met with 0.15 ns to spare, by an estimate of the layout (flat)

A second counting run (``make unit-counts FLOW_WORK=build/size/sub UNIT_MODULES=...``) also kept
the SRAM wrappers and the main submodules apart, for the figures inside each unit. It has 616
cells more than the first, at the extra module ports.

No layout of ee8a839 was run. The layout's additions were taken from the routed database of run
009 (RTL of d1fd9f2, which lacks only the extra memory test read register). Its 68,052 standard
cells were matched by instance name against its own synthesized netlist of 53,453. The 17,883 new
instances and the 3,284 removed ones were sorted by kind and assigned to units by connectivity. A
buffer or gate went to the units of the registers and SRAMs that it drives, in equal shares, and
a tie cell to the flop or macro that it serves.

.. list-table:: Standard cells at TAPS = 4
   :header-rows: 1

   * - Unit
     - First estimate
     - Synthesized, units kept
     - Added by the layout
     - Corrected, as placed
   * - ``fmd_fe_fifo``
     - 1,400 with the commutator
     - 2,147
     - 350
     - 2,497
   * - ``fmd_polyphase``
     - 3,500 at TAPS = 6
     - 7,682
     - 2,920
     - 10,602
   * - ``fmd_xform``
     - 6,000
     - 11,883
     - 2,153
     - 14,036
   * - ``fmd_binbuf``
     - 600
     - 2,164
     - 1,628
     - 3,792
   * - ``fmd_disc``
     - 5,000
     - 7,120
     - 1,210
     - 8,330
   * - ``fmd_stereo``
     - 6,500 with RDS
     - 7,628
     - 3,040
     - 10,668
   * - ``fmd_rds``
     - with the stereo decoder
     - 5,781
     - 1,122
     - 6,903
   * - ``fmd_out``
     - 1,200
     - 3,504
     - 607
     - 4,111
   * - ``fmd_regs``
     - 3,000
     - 6,065
     - 895
     - 6,960
   * - ``fmd_bist``
     - 2,200
     - 454
     - 615
     - 1,069
   * - top level and antenna diodes
     - 200
     - 316
     - 59
     - 375
   * - units joined in the flat synthesis
     -
     - -1,278
     -
     - -1,278
   * - total
     - 29,600
     - 53,466
     - 14,599
     - 68,065

The synthesis is 1.8 times the first estimate, and the layout adds 27% on top of it where the
estimate allowed about 5%. Arithmetic accounts for most of the units' growth: the lane
multipliers of the filter, the twiddle multipliers and kernel of the transform, and the
derotation, CORDIC and loop filters of the two loops. Storage kept in flops accounts for much of
the rest: the two FIFOs (1,088 flops), the station table with its pending and active copies
(816) and the bin buffer's holding register (192). The fifteen SRAM wrappers hold 2,737 registers
and 4,104 synthesized cells and draw about 8,900 of the layout's additions, 4,055 of the 4,249
hold buffers and 2,139 of the 2,771 tie cells among them. Of the tie cells, 1,652 serve the
macros' bit mask and delay pins one to a pin, and 1,053 serve the reset pins of 6,812 reset-less
flops. Only the memory test unit is smaller than estimated, because each macro's test registers
sit in its wrapper.

The corrected plan is 68,065 cells as placed. It is run 009's 68,052 plus the 13 cells by which
the flat synthesis of ee8a839 exceeds that of d1fd9f2.

Not checked: the assignment of repair and clock buffers to units follows connectivity and splits
shared nets evenly, so those per-unit figures are approximate, while the totals by kind are
exact. Hold buffers and tie cells go to their endpoints and are exact. The assignment script
stayed in the build folder and is not part of the repository. TAPS = 6 and 8 were not run again.
