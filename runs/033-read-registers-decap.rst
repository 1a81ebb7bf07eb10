033: read registers at their pins, decoupling fill
=================================================

Run 033 is the layout of release 1.0.1, built by the flow of b7ece3d from the RTL of 1.0. It
changes three things against run 013: each SRAM's read registers stand at fixed sites by their
data pins, every free gap of the core is filled with decoupling cells ahead of detailed routing,
and the repairs after the clock tree aim at a setup margin of 0.55 ns.

Read registers
--------------

In the sign-off of run 013, the worst setup path in every mode at the slow corner ran from
``u_stereo.u_loop1``'s SRAM (5.49 ns clock to ``A_DOUT[0]``) through one sg13g2_buf_1 driving
113 fF at 0.72 ns of slew into ``u_stereo.u_loop1.rdata_q[0]``, which stood about 390 um east of
its pin. The placement region of run 013 only held a macro's 64 read registers in a band along
its pin edge, 600 um long, and the placer spread them along it by their loads. From the routed
report of run 013 (``worst_paths.py``)::

   013 func slow: slack +0.515 ns, 2 cells deep
     from u_stereo.u_loop1.g_64x64.u_macro (RM_IHPSG13_1P_64x64_c2_bm_bist) at (1519, 881) um
     to u_stereo.u_loop1.rdata_q[0]$_DFF_P_ (sg13g2_sdfrbpq_1) at (1923, 964) um

``flow/read_registers.tcl`` now runs after the first global placement. It finds each macro's
read registers by query (the one flop on each data output, 816 in all, and it stops if an output
drives none or several), and puts each in one of the two rows nearest the pin edge, centred on
its pin and in bit order, as FIRM, so that the placers leave it. The flops are 16.8 um wide and
the pins about 11 um apart, so neighbouring bits alternate between the two rows, and each flop
keeps room for the widest drive strength of its cell (17.28 um), since the repairs may resize
it. Every register ended within 7.8 um of its pin along the edge. The band regions are gone.
Scan stitching runs after the move, so the chains follow the new places.

Two tries failed first. The registers were also marked dont_touch, which stopped scan stitching
(``ODB-0369``: the stitch changes their scan pins), and ``filler_placement`` with decoupling cells
alone stopped at the first gap of one to three sites (``DPL-0002 Could not fill gap of 3
sites``), so the plain fill cells join the same list.

Decoupling fill
---------------

``FILL_CELLS`` is now sg13g2_decap_8, sg13g2_decap_4, sg13g2_fill_2 and sg13g2_fill_1, placed
widest first by ``flow/fill.tcl`` ahead of detailed routing, so that the router sees the
decoupling cells' Metal1. The fill stage after routing then finds no gap. The hold ECO and
revision B's ECO take the fill out, place their cells and fill again before they route.
``make decap`` (``scripts/decap_report.py``) takes each cell's capacitance from an AC simulation
of the kit's transistor netlist at the typical corner and 1.2 V (17.92 fF for decap_4, 35.46 fF
for decap_8) and its leakage from the typical Liberty:

.. list-table::
   :header-rows: 1

   * - Region
     - Cells
     - Capacitance
     - Leakage (typical)
   * - Discriminator loop region
     - 5,073
     - 0.164 nF
     - 3.7 uW
   * - Pilot loop region
     - 2,623
     - 0.085 nF
     - 1.9 uW
   * - SRAM tower (macros and channels, 11 um round)
     - 11,421
     - 0.384 nF
     - 8.6 uW
   * - Filter row (the polyphase SRAMs and the logic between them)
     - 9,853
     - 0.331 nF
     - 7.4 uW
   * - Elsewhere
     - 61,745
     - 2.068 nF
     - 46.1 uW
   * - Total (80,203 decap_8, 10,512 decap_4)
     - 90,715
     - 3.033 nF
     - 67.6 uW

Setup margin
------------

A first layout with the read registers and the fill (build/flow-d1, margins as in run 013) came
out at +0.495 ns of routed setup: the read paths had left the top of the list, and the worst path
now ran from the memory test's ``clear_active`` through an 18-stage fanout tree into the stereo
decimator, repaired only to the 0.45 ns margin. The paths that bind are now long logic and fanout
paths, whose routed slack follows the margin that the repair aims for, so the repairs after the
tree and at global route aim at 0.55 ns (``TREE_SETUP_MARGIN``). The floorplan's repair, on the
netlist before placement, keeps 0.45 ns, so that the placement stays that of the first layout.

Results
-------

The own checks' figures, on OpenROAD's extraction of the DEF (slow corner unless named):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 013
     - First layout (d1)
     - Run 033
   * - Global route: edges over capacity, tightest area
     - 0, 118%
     - 1 edge by 1 track, 118%
     - 0, 117%
   * - Worst setup, functional
     - +0.515 ns (SRAM read)
     - +0.495 ns (fanout)
     - +0.970 ns (discriminator loop)
   * - Worst hold, fast corner
     - +0.035 ns
     - +0.044 ns
     - +0.059 ns
   * - Hold ECO
     - 21 cells
     - none
     - 2 cells
   * - Clock insertion and skew
     - 2.308, 0.403 ns
     - 2.403, 0.499 ns
     - 2.405, 0.493 ns
   * - Standard cells, fill aside
     - 72,160
     - 70,895
     - 71,564
   * - Own IR check, activity 0.2
     - 0.21% VDD, 0.28% VSS
     -
     - 0.28% VDD, 0.26% VSS

Worst setup path into each unit, functional mode, slow corner, in ns:

.. list-table::
   :header-rows: 1

   * - Unit
     - Run 013
     - Run 033
   * - ``u_stereo``
     - +0.52 (``u_loop1.rdata_q[0]``, a read register)
     - +1.10 (pilot amplitude)
   * - ``u_xform``
     - +0.67
     - +1.01
   * - ``u_rds``
     - +0.69
     - +1.03
   * - ``u_disc``
     - +0.72
     - +0.97
   * - ``u_binbuf``
     - +0.81 (``u_bin0.b_rdata_q[24]``, a read register)
     - +1.18 (``u_bin1.b_rdata_q[0]``, a read register)
   * - ``u_poly``
     - +0.93
     - +1.08
   * - ``u_out``
     - +0.98
     - +1.52

The clock tree's skew rose by 0.09 ns and stays within its 0.6 ns limit. The register with the
latest clock arrives at 2.405 ns, against 2.308 ns. Which leaves make the difference was not
analyzed.

Sign-off
--------

The full sign-off of both revisions on these layouts, with ``--record``, ended::

   PASS  slack        39 of 39 items passed, 1533 s
   PASS  power        5 of 5 items passed, 2624 s
   PASS  drc          3 of 3 items passed, 2682 s
   PASS  ir           2 of 2 items passed, 3064 s
   figures: ... cell_area_um2=1.1807e+06 wire_length_um=5.0112e+06 power_mw=81.788 period_ns=7.3
            setup_slack_ns=0.97267 hold_slack_ns=0.058686 ...
   SIGNOFF PASS fmd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  frozen       5 of 5 items passed, 420 s
   figures: ... power_mw=81.797 period_ns=7.3 setup_slack_ns=0.73686 hold_slack_ns=0.058686 ...
   SIGNOFF PASS fmd_revb: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 013 and 020
     - Run 033, revision A
     - Run 033, revision B
   * - Setup, slow corner
     - +0.521 ns (both)
     - +0.973 ns
     - +0.737 ns (``out_ready``)
   * - Hold, fast corner
     - +0.035 ns
     - +0.059 ns
     - +0.059 ns
   * - Static IR drop, workload, VDD and VSS
     - 0.12%, 0.16%
     - 0.22%, 0.14%
     - 0.22%, 0.14%
   * - Power, workload, typical corner
     - 81.90 mW, 81.91 mW
     - 81.79 mW
     - 81.80 mW
   * - Cell area, fill and decoupling aside
     - 1.188 mm2
     - 1.181 mm2
     - 1.181 mm2
   * - Wire length
     - 5.35 m
     - 5.01 m
     - 5.06 m
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
     - 0, clean

The decoupling cells add about 68 uW of leakage at the typical corner, and the workload's power
still fell by 0.11 mW, with 590 fewer logic cells and 6% less wire than run 013. Decoupling cells
placed before detailed routing left the kit's DRC deck with no marker, and the antenna, routing
and LVS checks pass.

Worst paths
~~~~~~~~~~~

From the sign-off's timing reports (``scripts/worst_paths.py`` on setup.rpt and hold.rpt of each
mode and corner, places from the final DEF):

* Functional setup, slow corner, +0.973 ns. From ``u_disc.u_loop.u_derotate.sum_q[3]`` at
  (1111, 189) um to ``u_disc.u_loop.u_cordic.angle_a_q[15]`` at (878, 495) um, both in the
  discriminator loop's region, 37 cells deep. The launching clock arrives at 2.421 ns and the
  capturing one at 2.155 ns, 0.19 ns of which the reconvergence credit gives back. This is the
  loop's derotation and the first CORDIC stage in one cycle.
* Shift setup, slow corner, +1.813 ns. From ``rst_core_n`` through the reset's fanout tree
  (18 cells) to ``u_stereo.u_decimator.ring[3][25]`` at (1492, 1270) um, under the 7.30 ns
  maximum delay of the reset inputs.
* Revision B's functional setup, +0.737 ns, runs from ``out_ready`` on the east edge through 9
  buffers to ``u_out.u_port.out_data[12]`` at (1344, 1501) um, against the 50% budget of the
  port.
* Hold, fast corner, +0.059 ns in both modes and both revisions. From
  ``u_poly.u_coef1.addr_q[0]`` at (823, 968) um through two buffers to the address pin of
  ``u_coef1`` on the north edge, 602 um away. The SRAMs' input hold is the one that binds.

If the period tightened, the first paths to give would be the discriminator loop's (a six-cycle
loop, whose stages are set by the RTL) and the long logic of the transform and RDS tracking, at
about +1.0 ns each. The next steps would be a denser loop region, then useful skew on the loop's
capture registers, and then a seventh loop stage in the RTL. The SRAM read paths now have
+1.18 ns and more.
