009: frozen RTL, hold ECO on the routed database, full sign-off
===============================================================

The RTL was frozen at d1fd9f2 after two changes that runs had called for: the units' one-cycle
pulses into the ungated register file and output stream are taken only after an edge of the unit
clocks (the testbench's pause run repeated a frozen pulse), and the station table's enable and
de-emphasis bits became packed vectors (sign-off's rtl check had compared 194 registers wrongly
as arrays). The flow rebuilt everything from synthesis in about two minutes.

The first full sign-off of that layout failed one item::

   fail hold/func/fast_1p32V_m40C: -0.008526 ns (at least 0), u_poly.u_hist0.a_addr_q[5]$_DFF_P_/Q
        to u_poly.u_hist0.g_256x32.u_macro/A_ADDR[5]; 1 of 19747 endpoints miss

Hold into the SRAMs had been repaired on wires estimated at global route, with 0.15 ns of margin,
and the flow's own timing of the routed database read +0.044 ns there, about 50 ps kinder than
sign-off's minimum-RC corner. The hold ECO (flow/eco_hold.tcl, run after detailed routing)
extracts the routed wires, repairs hold at 0.08 ns of margin, legalizes, strips the wires of every
net whose cells were added or moved, and routes them again. It inserted 1,082 hold buffers and
resized 206 cells for 54 endpoints, and the router ended with no violation::

   [INFO RSZ-0046] Found 54 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1082 hold buffers.
   eco: 1961 nets to route again
   [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO
     - After the ECO
   * - Sign-off hold slack, fast corner
     - -0.009 ns
     - +0.074 ns
   * - Sign-off setup slack, slow corner
     - +0.42 ns (run 008)
     - +0.028 ns
   * - Standard cells as placed
     - 66,984 (run 008)
     - 68,052
   * - Router violations, DRC
     - 0, 0
     - 0, 0

Global routing of this layout did not end clean: after the repair at global route, 21 gcell
edges near (1526, 1051) um, at the west mouth of a tower channel, held 11 tracks more than they
have::

   [WARNING GRT-1288] Incremental routing left 11 tracks of overflow above the least that the
   routes held; 21 gcell edges have more wires than free tracks, and the tightest area is near
   (1526.4, 1051.2) um.

Detailed routing found its way round them and ended with no violation, and the decks agree, but
the rule that detailed routing starts only from a clean global route was not met here. The
channel mouths stay the tightest spot of the floorplan (run 007).

The setup slack fell because the worst path is now the memory test's read data: the select
register of u_stereo.u_dec1 at the tower drives the read multiplexer across the die to
u_bist.bist_rdata at the south edge in one cycle (8.75 ns of arrival against 8.78 required). It
meets, but with little to spare.

The full sign-off (``signoff run signoff/fmd.toml --record``, 46 minutes) then ended::

   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   fail all: 66.667 % (at least 85), 20 of 30 caught
   fail control: 60 % (at least 70), 12 of 20 caught
   SIGNOFF OPEN fmd (not signed off): 28 passed; open: mutants

Its figures are in runs/signoff.csv. ``make signoff`` on a clean checkout of e105d16 then rebuilt
everything from the RTL (about 4 minutes to GDS, 43 minutes in all), ran the project's own checks
without a failure and ended ``SIGNOFF OPEN fmd (not signed off): 29 passed; open: mutants``, with
every figure equal to the recorded ones (the record check passed), so the flow repeats exactly. The project's own checks passed on the same layout: clock
insertion 2.116 ns and skew 0.466 ns at the slow corner, output registers at 1.733 ns, revision
B budgets at +0.482 ns of setup, all eight scan chains shifting, equivalence of the placed
netlist and the four-state reset check.

.. image:: 009-final-layout.png
   :alt: Routed layout with fill: filter SRAMs on the north edge, the SRAM tower on the east edge, the two loop regions in the middle
