Run 050: compact outline, cell moves in the tree repair only
============================================================

Run 050 lets the setup repair after the tree move cells, as in runs 044 to 047, and keeps the
global route's repair to the move list of run 048; the ECO resizes freely, as in run 047. Full flow
from synthesis in build/compact-dev2 on 2026-12-22, seven threads, 13 minutes.

.. list-table:: Figures of run 050
   :header-rows: 1

   * - Figure
     - Value
   * - Global route overflow
     - 27 tracks
   * - Fast corner hold ECO
     - 160 cells added, resized or moved
   * - Routed setup, slow corner, func / shift
     - -0.025 ns (TNS -0.034 ns, ``u_poly.product_i``) / +1.714 ns
   * - Routed hold, slow / fast
     - +0.167 / +0.020 ns
   * - ``make compact-clocks``
     - FAIL: ``clk_core`` insertion 2.911 ns, skew 1.161 ns

The tree repair moved registers from their gates as the global route's repair had in run 047.
With runs 048 and 049, that makes three attempts at the skew of the compact layout, none within
0.6 ns with setup met. The release run (051) takes run 047's settings, which met setup and hold,
and the skew stays open.
