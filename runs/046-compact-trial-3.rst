Run 046: compact outline, third floorplan trial (channels held to 35% in placement)
==================================================================================

Run 046 keeps run 045's floorplan and puts partial placement blockages at 35% over the channels
that carry the macros' pin wires, in global placement only (flow/after_macros.tcl, removed before
legalization by flow/repair_placed.tcl, since the legalizer takes them as full over the read
registers fixed at the pins). Release 1.x's channels held 30 to 37% of their own accord. Runs on
2026-12-22 in build/compact-dev, eight threads.

With the four tower channels held, the global route came to 40 tracks over, all vertical on
Metal4 and Metal2 in the route channel west of ``u_hist1`` and ``u_hist2`` (x 0 to 200 um, y 800
to 1,100 um). That channel held 56.0% of cells at placement, against 0.6% in release 1.x. With the
strips between a macro and a core edge less than 150 um away held as well (seven blockages in
all), the overflow fell to 3 tracks, one each at three macro corners (``u_xform0``, ``u_hist2``,
``u_coef2``), all within the layers' 5% reserve. The design was routed in detail from there:

.. list-table:: Figures of run 046
   :header-rows: 1

   * - Figure
     - Value
   * - Global route overflow
     - 3 tracks (Metal4 2, Metal2 1)
   * - Worst setup after the tree repair (by the repair's margin of 0.55 ns)
     - +0.57 ns
   * - Detailed route
     - 0 violations after the fifth pass
   * - Routed setup, slow corner, functional mode
     - -1.391 ns, TNS -14.6 ns, 27 ends in ``u_poly``
   * - The same after a setup repair by sizing on the routed wires
     - -0.43 ns
   * - Routed hold, slow and fast
     - +0.166 ns; -0.032 ns at the fast corner before its ECO (32 cells)

Every failing end was a write data, address or read enable register of the three history banks.
The worst path ran from ``u_bist.clear_active`` through logic that the placer had put in the
route channel, and its last net, between an inverter at (77.8, 824.0) um and one at (345.6,
1141.6) um, had 2,198 um of wire for 635 um between its ends: the router took it round the banks,
because the channel's vertical tracks were full with the samples and write controls going up to
the filter lanes beside ``u_hist2``'s read data. At the global route this path still had +0.30
ns on estimated wires. Run 047 widens that channel. The post-route setup repair stays in the flow
for the compact outline (flow/eco_hold.tcl, ``ECO_SETUP_MARGIN``), ahead of the fast corner's
hold ECO.
