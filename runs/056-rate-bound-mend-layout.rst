Run 056: release 2.0 with the fourth patch, layout trials and the release build
============================================================================

The fourth RTL patch (eco/rtl-v22.patch) restores the schedule of run 053 at the front-end rate
bound. Its netlist, synthesized with the settings of run 055, changed the placement enough that
the compact flow no longer routed. These trials find the cause and test the fixes; the release
build of the chosen settings follows. Each trial is ``make compact-final COMPACT_WORK=build/NAME``
(and ``compact-revb``) with the settings named, on 8 threads unless noted; figures are the flow's
own reports or, where named, ``signoff run`` with ``--only`` on the trial's layout.

Global route failure on the new netlist
---------------------------------------

The first build (commit c7b06f0's flow, ``base``) stopped in the global route stage with
GRT-0232. The first global route ended 405 tracks over; the repairs then added 818 buffers and
resized 2,645 cells, and the incremental route after them ran to 920 tracks over, up to 207%
near (158, 1080) um, with 30 gcell edges short of free tracks. A full global route of the
repaired netlist gave 1,054 tracks over at the same place, so the incremental router was not
the cause. All of the new overflow was vertical, in a band at x 0 to 200 um and y 1,050 to
1,150 um: the west end of the 146 um gap between ``u_hist0`` (pins facing south) and ``u_hist1``
(mirrored, pins facing north), whose wires leave through the strip west of ``u_hist1``. The
placer had put the output FIFO there (1,132 cells centred at (263, 1147) um, 900 um from its
output port at (745, 1207) and its pins at x 1,209 to 1,293 um on the north edge), where the
channel density limit of flow/after_macros.tcl did not reach. Global placement reports the
top level at 80% of its free area, so the placement density setting of 0.52 is raised to 0.80
by the placer (GPL-0302) and takes no effect.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Trial
     - Settings
     - Result
   * - t1
     - base, global route allowed to end congested
     - The stage ended 10% of the die over 115%, 30 edges short of free tracks: not routable.
   * - t2
     - base, setup margin after the tree 0.3 ns (0.55)
     - Stopped as base (GRT-0232).
   * - tA
     - gaps of up to 150 um between stacked macros held to 35% in global placement, across both
       macros and on to the west edge (MACRO_GAP_CHANNELS)
     - FIFO beside its port (centred at (1138, 1193) um). Global route 58 tracks over, 55 after
       the repairs; routed clean, revision B's ECO with no overflow. Sign-off ``--only
       slack,clocks,electrical``: setup in func -0.786 ns (``u_poly.product_q``, 71 endpoints),
       hold and shift pass; electrical 18 of 19 (only ``rst_fe_n`` reaching a register with no
       buffer); clocks 20 of 22 (clock slew 162.9 ps at 8 pins at the typical corner, behind a
       leaf gate of ``u_poly.u_gate_operand``). ``scan_en`` into ``clk_core`` -0.547 ns.
   * - tB
     - tA with the channels held to 25%
     - Global route 387 tracks over: rejected.
   * - tD
     - tA with the layout tool's price of period raised from 1.2 to 20% of area for 1% of period
       from the floorplan on
     - Global route 94 tracks over, setup -0.606 ns there; routed -2.113 ns: rejected.
   * - tE
     - tD with the layout tool's sign-off aim
     - Global route failed (GRT-0116): rejected.
   * - tF
     - tA with the routed ECO's port buffers, cells locked around legalization, and a copy for each
       leaf clock gate over 0.22 ns of clock slew at the slow corner
     - The first version of the port rule buffered 80 ports whose loads were delay cells, and
       legalization moved 3,600 cells; with the rule limited to loads other than buffers, delay
       cells, inverters and antenna diodes, and unchanged cells locked, the first slow pass
       changed 30 cells. The gate copies (7, then 6) took setup before the last slow pass from
       -0.807 ns (tA) to -1.160 ns, so they were taken out.
   * - tG
     - tF with eight-way test trees
     - Global route 174 tracks over after the repairs; not finished in time, not used.
   * - tH
     - tF with a setup margin of 0.2 ns after the tree and at the global route
     - Global route 80 tracks over; routed -1.409 ns: rejected.

The setup misses of tA lie in the filter lanes' products (``u_poly.coef_mul`` to
``u_poly.product_q``, 6.4 ns of logic from the register's output at the slow corner) and the
RDS mixer's product. The routed ECO's setup repair made no step (every step taken back as
gaining less than it cost), also with the tool's price of period at 10 and 30; the tool's own
routed repair gained 0.025 ns in one round. Global route estimated the worst path at -0.058 ns,
the routed extraction at -0.863 ns.

Release build
-------------

Settings of commit db40b1b: tA's, with the routed ECO's port buffers and locking (tF without the
gate copies).
