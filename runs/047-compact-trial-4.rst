Run 047: compact outline, fourth floorplan trial (150 um route channel)
=====================================================================

Run 047 widens the route channel west of ``u_hist1`` and ``u_hist2`` from 100 to 150 um
(``ROUTE_CHANNEL`` in flow/compact.mk), which moves ``u_coef2`` 50 um east, to 200 um from the
tower. Everything else is run 046's. ``make compact-final`` in build/compact-dev on 2026-12-22,
eight threads, 15 minutes.

.. list-table:: Figures of run 047
   :header-rows: 1

   * - Figure
     - Value
   * - Global route overflow
     - 27 tracks (Metal4 25, Metal2 2), between ``u_coef2`` and the tower, y 960 to 1,050 um
   * - Detailed route
     - 0 violations
   * - Routed setup, slow corner, func / shift / revb (``make compact-routed-timing``)
     - +0.029 / +1.736 / +0.029 ns
   * - Routed hold, slow / fast
     - +0.164 / +0.010 ns, after 5 and 316 cells of hold ECO
   * - ``make compact-clocks``
     - FAIL: ``clk_core`` insertion 2.790 ns, skew 1.038 ns against 0.6

The route channel cured the history banks' paths. The skew came from 14 registers of ``u_coef2``
at 2.60 to 2.79 ns, against a mean of 2.07 ns. After the clock tree they stood beside their gate
copies at the macro's pins (``u_poly.u_coef2.addr_q[6]`` at (952.8, 1130.2) um). The setup repair
at the global route, which may move cells along late paths, took them to (937.4, 975.2) um, behind
the 119 um tall macro, where placement's wire model still sees them close to the pins. Routed, the
gate copy's net to such a register had 713 um of wire and 1.02 ns of slew, and the register's own
net to the macro 657 um. Run 048 keeps every cell in place in the repairs after the tree.

A fifth variant with a 125 um route channel (build/compact-dev2, global route only) also ended 27
tracks over, in the same place, and was not taken further.
