011: grid, channel mouths, hold ECO and setup margin of revision A
==================================================================

Run 009 signed off everything but the mutants, but with little to spare: +0.028 ns of setup at
the slow corner, a hold ECO of 1,082 buffers and 206 resized cells after routing, a global route
that ended 11 tracks over at a tower channel mouth, and two rails with no via stack up to the
straps. Each was taken back to its cause in experimental layouts r1 to r10 (build folders of their
own, all from the RTL of 40c677b, eight threads). The flow that came out of them is b4811e7, and
the layout it builds on a clean checkout is the one signed off in run 012.

Memory test read path
---------------------

The worst path of run 009 ran from the read select of ``u_stereo.u_dec1`` at the tower across the
die to ``u_bist.bist_rdata`` at the south edge in one cycle, with small gates on long wires::

   u_stereo.u_dec1.bist_read_d3/Q -> a22oi_1 (1.00 ns slew) -> nand3_1 -> a21oi_1 (1.42 ns)
   -> u_bist.bist_rdata[26]/D          8.750 arrival, 8.778 required, slack 0.028 (MET)

``fmd_bist`` now registers the OR of the 15 wrappers' read data once before ``bist_rdata``
(40c677b), so the read latency is five edges (:doc:`../doc/interface`, Memory test). On the same
flow this path went to +0.23 ns, and with the slew limit below to +0.42 ns. It is no longer among
the worst paths.

Hold ECO
--------

The ECO after routing had repaired every end under 0.08 ns on the nominal extraction, with both
corners loaded. In r1 that view read +0.017 ns before the ECO, and the repair went on to
+0.122 ns with 1,505 buffers for 163 ends, most of them SRAM data, memory test and scan inputs::

   eco: before the repair  worst slack min 0.017
   [INFO RSZ-0046] Found 163 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1505 hold buffers.

Three causes were found, each in its own run:

* The repair aims past its margin and pads ends that meet it. With ``-hold_beyond 0`` and
  ``-hold_missed_only`` it mends only the ends under the margin, and no further (r4).
* The flow's extraction was nominal, while the sign-off scales wire capacitance by 1.12 at the
  slow corner and 0.88 at the fast one. The ECO and the routed timing report now read the
  extracted SPEF with the same scaling (r3).
* With both corners in one session, the port budgets count from a register that is picked for
  both corners, and port hold at the fast corner read 0.09 ns kinder than in a session with the
  fast corner alone, as the sign-off runs it. In r4 the two-corner view saw nothing to repair,
  while the fast corner alone read -0.003 ns at ``scan_in[0]`` and +0.001 ns at
  ``bist_wdata[61]``. The ECO now runs in one session per corner, fast first (r7).

The margin at global route decides how much is left for the ECO. With 0.1 ns over the clock tree
stage the global route stage added 3,900 hold buffers and crowded the channel mouths; with
0.05 ns it added about 700, and the ECO then resized one cell (r9, r10).

Setup margin
------------

Once the memory test path was cut, the worst paths were logic that met on estimated wires with
small gates driving 50 to 120 fF, for example ``u_regs.pilot_threshold[0]`` to
``u_stereo.u_loop1.din_q[63]`` through an a221oi_1 at 1.26 ns of slew and a nor4_1 at 1.60 ns
(+0.17 ns in r9). The library allows 2.5 ns of slew, so repair never touched them. Repair now holds
nets to 0.75 ns at the clock tree and global route stages, with a setup margin of 0.45 ns
(``SETUP_SLACK_MARGIN``), and the same paths come out at +0.46 ns (r10).

Grid
----

pdngen stops the core TopMetal1 straps at each macro's 10 um halo, and a Metal1 rail closer than
about 0.7 um to that end got no via stack (PDN-0257 beside ``u_bin0`` and ``u_hist1``).
``cut_rows`` takes the instances' halos and not its own arguments, so the first attempt with
``-halo_width_y 11`` changed nothing. ``flow/rows.tcl`` now widens the halos to 11 um for the cut
alone, and the grid step prints no PDN-0257 since r4.

The flow's stock analysis still read 5.6% on VDD in r5. Two things separate it from the sign-off:
it feeds the grid from one bump in three on a 140 um grid, where the chip feeds it at every
TopMetal2 crossing, and it carries the timer's default input activity through the logic, which
gave the CORDIC's XOR chains up to 0.3 mW a cell (322 mW in all, against 81 mW for the
testbench's workload). Fed at the crossings with that activity, the drop was 7.2% at one spot
between two VDD straps above the CORDIC. The project's own check (``make ir``,
``flow/ir_drop.tcl``) feeds the grid at the crossings, as the sign-off does, at the typical corner
with every net switching in a fifth of the cycles (194 mW), and reads 1.05% on VDD and 0.63% on
VSS.

Channel mouths
--------------

The global route of r2 ran 8 to 12 tracks over in the corridor east of the transform pair, where
33 hold delay cells and 70 buffers of the transform's wrappers had been placed, and in r3 the
channel mouths took the 3,900 hold buffers of the larger margin. The corridor east of the tower is
now 22 um wide and has no rows, and with the margins above the first global route of r10 ran 12
gcell edges one track over at the west mouth of the loop pair's channel (123% at (1512, 965) um).
The router's own rip-up cleared them, and the incremental routes after repair ended with no edge
over, so detailed routing starts from a clean global route. Widening the channels was tried in
the same run, but the height below the tower that the transform needs leaves them at 125 um.

.. list-table:: Slow corner setup and fast corner hold as the sign-off reads them (flow's routed timing)
   :header-rows: 1

   * - Run
     - Change
     - Setup (ns)
     - Hold (ns)
     - Hold ECO
     - Global route at the end
   * - 009
     - signed layout
     - +0.028 (sign-off)
     - +0.074 (sign-off)
     - 1,082 buffers, 206 resized
     - 21 edges, 11 tracks over
   * - r1
     - memory test read registered
     - not read
     - +0.017 before the ECO
     - 1,505 buffers, 465 resized
     - 12 edges over
   * - r3
     - scaled parasitics, margin 0.03, 22 um corridor, global route margin +0.1
     - +0.233
     - +0.090 (two corners)
     - 693 buffers, 257 resized
     - 1 edge over
   * - r4
     - mend only the ends that miss, setup margin 0.3 ns
     - +0.254
     - -0.003 (fast corner alone)
     - none (two corners)
     - 1 edge over
   * - r7
     - one session per corner
     - +0.254
     - +0.032
     - 19 buffers, 8 resized
     - 24 edges over
   * - r9
     - global route margin +0.05, corridor without rows
     - +0.172
     - +0.034
     - 1 resized
     - 1 edge over
   * - r10
     - slew limit 0.75 ns, setup margin 0.45 ns
     - +0.458
     - +0.040
     - 1 resized
     - none

r10 and the clean build of b4811e7 in run 012 are the same layout, cell for cell. Not checked here:
the sign-off's own figures, which run 012 gives.
