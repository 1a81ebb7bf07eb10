008: first routed layout and sign-off runs
==========================================

The flow now runs from the placed database through the clock tree (run
006), global and detailed routing with antenna repair, fill cells
(sg13g2_fill_1 to _8, no decap cells), the final database, DEF and netlist,
and the GDS merge. ``make final`` builds it, each stage restarting only when
the hash of its inputs changes. On the RTL of 0d6e8ca the stages behind
placement took, on 8 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - clock tree, root delays, repair
     - 18
     - setup +0.25 ns, hold +0.10 ns on estimated wires
   * - global route with repair
     - 7
     - one tile over after the first route, none at the end
   * - detailed route
     - 8
     - 0 violations, 0 antenna violations, 5,098,770 um of wire
   * - fill, final database and DEF
     - 4
     - 118,522 fill cells
   * - GDS merge (KLayout) and pin check
     - 13
     - 379 pin shapes, all on drawn metal

A clean ``make`` from the netlist to GDS takes about 1.5 minutes.

The first full ``signoff run`` on that layout (42.6 minutes) found three
faults of the flow:

* Every hand-placed clock buffer had the name of the net it drove, so the
  sign-off netlist reader stopped::

      ERROR: Cannot add cell `\clk_chan' because a signal with the same name was already created

  and rtl, structure, crossings, equiv, power, ir and gatesim could not run,
  while parasitics found 46 clock nets unannotated. The buffers are now
  named ``NAME_buf``.
* ``check_placement`` found three repair buffers of the band above u_loop0
  inside the pilot loop's region as well, since that region, placed round
  the loop's cells, reached over the tower's west edge. Loop regions now keep
  50 um from every macro.
* The decks found the wells of side-by-side SRAMs too close, where the
  north row stood abutted::

      fail rule/NBL.c: 11 of '5.3.NBL.c : Min. PWell width between nBuLay regions (different net) is 3.2 um'
      fail rule/NBL.d: 12 of '5.3.NBL.d : Min. PWell width between nBuLay and NWell (different net) is 2.2 um'
      fail rule/NW.b1: 4 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'

  SRAMs side by side or back to back now stand 3.2 um apart.

The same run passed lvs, routing, antenna, grid, macros, clocks (clock-pin
slew, tree and port skew), slack, electrical, sdc, constrained, exceptions
and size. mutants and record failed for reasons outside the layout.

The rebuilt layout then missed hold at an SRAM input by 5 ps once routed::

    u_binbuf.u_bin1.g_256x32.u_macro/A_BIST_DIN[1] (RM_IHPSG13_2P_256x32_c2_bm_bist)    2.62    2.62   -0.01 (VIOLATED)

Hold repair at global route works on estimated wires, which came out up to
0.1 ns kinder to the SRAM inputs than extraction, so that stage now aims
0.05 ns further (0.15 ns). It added 552 hold buffers where 280 had been
added before. The routed SRAM chains also came out faster than estimated
(leads of 0.28 to 0.48 ns for an aim of 0.3 ns, and 0.596 ns of skew), so
the chains are now aimed 0.25 ns ahead.

.. list-table::
   :header-rows: 1

   * - Routed, extracted
     - WNS slow (ns)
     - Hold slow (ns)
     - Hold fast (ns)
     - clk_core skew (ns)
     - Output registers (ns)
   * - first routed layout
     - +0.512
     - +0.038
     - +0.032
     - 0.533
     - 1.716
   * - rebuilt with the fixes above
     - +0.552
     - -0.005
     -
     - 0.569
     - 1.627
   * - hold 0.05 ns further at global route, SRAMs aimed 0.25 ns ahead
     - +0.539
     - +0.050
     - +0.051
     - 0.535
     - 1.730

Timing of the final layout, extracted, from ``make routed-timing`` (every
check passes):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow (ns)
     - Hold slow (ns)
     - Setup fast (ns)
     - Hold fast (ns)
   * - functional
     - +0.539
     - +0.050
     - +3.122
     - +0.051
   * - scan shift
     - +1.062
     - +0.050
     - +4.658
     - +0.051
   * - revision B budgets
     - +0.539
     - +0.050
     - +2.392
     - +0.051

Revision B's output stream keeps about 2 ns on its own path group with the
revision A pins; its own pins come with the ECO.

``make clocks`` on the routed database, at the slow corner:

.. code-block:: text

    clock     group                          pins     min    mean     max
    clk_core  registers                      8332   1.875   1.985   2.183
    clk_core  output interface registers       82   1.726   1.727   1.730
    clk_core  SRAM clock pins                  20   1.648   1.746   1.830
    clk_core  all                            8434   1.648   1.982   2.183
    clk_fe    all                             472   0.395   0.402   0.410
    clk_reg   all                              69   0.395   0.396   0.397

The SRAMs lead their interface registers by 0.18 to 0.41 ns. The layout has
66,984 standard cells (38 antenna diodes, 1,530 clock inverters and 110
clock buffers among them) on 1.111 mm2, without fill and macros.

The flow's own vectorless IR analysis (266 mW, fed at every TopMetal1
strap) reads 5.9% on VDD and 9.3% on VSS, on the rails of the first row
above u_bin0 and beside u_hist1, which have no via stack to TopMetal1 over
two strap pitches::

    [WARNING PDN-0257] Rails beside macro u_binbuf.u_bin0.g_256x32.u_macro have no via up over two pitches of the straps: VSS (1542.0800, 699.0800) - (2327.5200, ...

Cutting the rows 14 um from the macros instead of 10 um left the same rail
without vias. Sign-off's analysis, at the workload's 80.9 mW and fed at the
assumed TopMetal2 crossings, passes, but these rails stay open for the grid.

A sign-off run of the groups that the fixes touch, on the final layout
(``--only``, 10 minutes):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - placement, structure, grid, antenna, crossings, equiv, macros
     - pass
   * - electrical, parasitics, slack (setup +0.421 ns, hold +0.024 ns)
     - pass
   * - clocks, routing, gatesim, power (80.9 mW), ir
     - pass
   * - rtl
     - fail: 194 of 8,950 registers' next states differ from the RTL
       (``u_regs.core_rdata``, ``u_regs.u_table.pending_deemph`` and more),
       while equiv proves the outputs equal

The decks on the final layout (``--only drc,lvs``, 43 minutes) pass: no DRC
marker in any table, main or extra rules, and LVS clean with the SRAMs as
black boxes. Density was not checked. Not run on the final layout: the full
sign-off in one run.
