020: revision B by ECO on revision A's routed database
======================================================

The ECO was first written and tried on run 009's database, below. The section "On run 013" at
the end gives the build and sign-off of the released revision B.

Revision B moves the output stream (``out_valid``, ``out_ready``, ``out_data[39:0]``) from the
north edge to the north half of the east edge and tightens its budgets to 52% (outputs) and 50%
(``out_ready``), with the front-end inputs at 52%. The RTL and the clock tree stay as they are.
``make revb`` runs ``eco/revb.tcl`` on revision A's ``6_final.odb`` with
constraints/fmd_revb.sdc, and writes odb, DEF, netlist, SDC and the merged GDS to
``$(FLOW_WORK)/revb``. This run used a copy of run 009's results under ``build/eco-dev``
(``make FLOW_WORK=build/eco-dev -o .../6_final.gds revb``), so revision A was not rebuilt.

The ECO removes the fill, places the 42 pins on Metal3 at the east mouth of the top tower channel
(between u_dec0 and u_dec1, y from 1426.5 um down to 1323.0 um, 2.52 um apart, ``out_valid``
first and ``out_data`` in bit order), and puts a new buffer beside each pin inside the core, so
that no cell of revision A has to move. Revision A padded its output ports with delay cells for
hold at the north edge. With about a millimetre of new wire they only slowed the outputs: the
first version of the ECO, which kept them, left +0.269 ns of output setup at the slow corner
(``build/eco-so1``). The 37 of them are now made ``sg13g2_buf_2`` where they stand, which gives
+0.862 ns, and output hold stays above the scan outputs' +0.188 ns at the fast corner. All other cells and nets are marked
dont_touch while ``repair_design`` and ``repair_timing`` run on global-route estimates, because a
repair elsewhere would only chase the estimates of wires that are already routed. The repairs
found nothing to do. Unchanged and resized-in-place cells are locked around
``detailed_placement``, the 121 nets whose pins changed lose their wires, and the incremental
global route and the detailed route finish them::

   revb: 42 pins on the east edge from y 1426.49 down, pitch 2.52 um
   revb: 37 delay cells at the output ports made buffers
   revb: 121 nets to route again
   [WARNING GRT-1279] This global route stored no congestion markers. ...
   [INFO DRT-0199]   Number of violations = 0.
   revb: global route, no overflow

The router's own antenna cure bridged four nets, and ``check_antennas`` then found none. The
whole ECO, GDS merge included, takes under a minute on 4 threads.

.. list-table:: Revision B against revision A (``make revb-check``, sign-off frozen)
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added, resized, moved, removed
     - 42, 37, 0, 0 (79 of 1,500)
   * - Clock cells compared (master, place, orientation)
     - 1,750, no difference
   * - Clock sinks on their revision A leaf
     - 8,996 of 8,996
   * - Sign-off frozen (clock_tree, placement, logic, ports, outline)
     - 5 of 5 passed, 0 changes, 129 nets rerouted
   * - Detailed route violations, global route overflow
     - 0, none

Slack from sign-off's ``--only`` runs: before is revision A's final layout timed with revision
B's constraints (``build/eco-so-before``), after is the ECO's layout (``build/eco-so3``).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - func, slow
     - +0.028 ns
     - +0.028 ns
     - +0.316 ns
     - +0.320 ns
   * - func, fast
     - +2.566 ns
     - +2.425 ns
     - +0.074 ns
     - +0.074 ns
   * - shift, slow
     - +1.153 ns
     - +1.153 ns
     - +0.316 ns
     - +0.320 ns
   * - shift, fast
     - +4.704 ns
     - +4.704 ns
     - +0.074 ns
     - +0.074 ns
   * - Output setup, func, slow
     - +2.131 ns (north pins)
     - +0.862 ns (east pins)
     -
     -

The worst setup path is still revision A's memory test read data into u_bist, and the worst
hold end is still an SRAM input of u_hist0 at the fast corner, neither of which the ECO touched.

``make equiv-revb`` proved the final netlist of this ECO equal to the RTL of d1fd9f2 (EQUIVALENT,
59 s), as it had the first version (62 s).

Not run: the full sign-off, so DRC, LVS, IR drop, power, gate simulation and the rtl check of
revision B are not judged here, and neither is the sign-off's equiv check. The views
(``make views``) of revision B were not written. The flow was run on run 009's database only.
Revision A is to be rebuilt with the memory test's extra read stage, and the ECO finds the
ports, port buffers and clock cells by query, so it should repeat on that database, but this
has not been tried. The port budgets of revision B are in signoff/fmd_revb_ports.toml, included ahead of the locked
limits. They were seen not to bind: a copy of the configuration whose ``func`` mode reads
constraints/fmd_func.sdc (40% and 45%) passed sign-off's sdc check, with the budget file
included first and again with it included last. So the 52%, 50% and 52% budgets rest on
constraints/fmd_revb.sdc alone until that is settled, and the sdc check's pass on revision B
says nothing about them.

On run 013
----------

``make revb`` ran the same scripts on revision A of run 013 (flow of a32efce) without a change:
the ports, port buffers and clock cells were found by query. It made 40 of revision A's output
delay cells buffers, added 42 buffers beside the moved pins and routed 124 nets again, and the
global and detailed routes ended clean::

   revb: 42 pins on the east edge from y 1426.49 down, pitch 2.52 um
   revb: 40 delay cells at the output ports made buffers
   revb: 124 nets to route again
   revb: global route, no overflow

.. list-table:: Revision B of run 013 against revision A
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added, resized, moved, removed (``make revb-check``)
     - 42, 40, 0, 0 (82 of 1,500)
   * - Clock cells compared, clock sinks on their revision A leaf
     - 1,825 with no difference, 9,061 of 9,061
   * - Routed timing with revision B's constraints (``make revb-timing``)
     - setup +0.515 ns (slow), hold +0.035 ns (fast)
   * - Port budgets as applied (``make revb-budgets``)
     - front end 52%, ``out_ready`` 50%, output stream 52%
   * - Equivalence of the final netlist with the RTL (``make equiv-revb``)
     - equivalent
   * - Scan shift through the final netlist (``make scan-shift-revb``)
     - 8 of 8 chains, 9,021 flops, no mismatch
   * - Full sign-off (``signoff run signoff/fmd_revb.toml --record``)
     - SIGNOFF PASS fmd_revb, 30 checks passed: setup +0.521 ns (slow), hold +0.035 ns (fast), 81.9 mW, static drop 0.16%, 0 DRC markers, LVS clean, 72,203 cells placed

The sign-off's frozen check compared the clock tree, placement, logic, ports and outline with
revision A's final DEF and passed all five without an exception. Its sdc check cannot judge the
revision B budgets (tb/pending), so ``make revb-budgets`` stands in for it.
