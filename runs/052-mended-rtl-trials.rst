Run 052: the compact layout of the mended RTL, trials
=====================================================

Release 2.0's RTL changed after run 051 (doc/plan.rst, Release 2.0: mends of the 1.2 RTL), so the
compact layout was built again from synthesis. These trials were run in scratch folders with
make's compact targets (``make compact-final COMPACT_WORK=...``), with run 047's settings unless
the table says otherwise, and read at the global route, after the routed ECO and with the
layout's own reports. Only the last decided the release settings. Figures are at the slow corner,
setup with the flow constraints (constraints/fmd_flow_compact.sdc) in the ECO's lines and with
constraints/fmd_func.sdc where marked.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Trial
     - RTL and settings
     - Result
   * - a
     - 1.2 RTL, run 047's settings, 6 threads
     - Repeats run 047: global route 27 tracks over, setup +0.230 ns before the ECO, clock skew
       1.038 ns (``make compact-clocks``). Slew at ``u_hist1``'s ``A_DIN[25]`` 2.050 ns: the
       routed ECO's hold repair resized buffers beside the pins (``sg13g2_buf_1`` to
       ``sg13g2_dlygate4sd3_1``), found no room for the larger cells and legalized them at the
       west edge, 230 to 400 um from their pins.
   * - b
     - 1.2 RTL, the channels between SRAMs that face each other across less than 200 um also held
       to 35% in global placement
     - Global route 35 tracks over, setup -0.289 ns before the ECO; dropped.
   * - c
     - 1.2 RTL, gate copies split again in the routed ECO where the repair had spread their
       registers
     - 125 copies added and 47 moved in the slow corner's session; the fast corner's hold then
       read -0.977 ns and took 1,074 cells, and a copy on a trunk net was refused as the net is
       kept as built. Dropped.
   * - d
     - RTL of the first three mends and the synchronous core reset, run 047's settings
     - Global route 32 tracks over, routed setup -0.241 ns (func) at
       ``u_rds.u_mixer.product[22]``; the ECO's setup repair took back every step. On this layout
       the paths from the core reset's last stage through the clear arcs into the SRAMs'
       interface registers ran up to 2.489 ns over the period (1,121 of 1,589 endpoints), which
       led to the block of the SRAMs' enables in reset.
   * - e
     - d with the output port's own reset, run 047's settings
     - Stopped at the global route: 1,431 tracks over, up to 262% of the capacity west of
       ``u_hist1`` (158, 1080 um).
   * - f
     - e with 0.1 ns more hold in hand at the SRAMs' inputs before the route
     - Global route 318 tracks over; setup -1.411 ns and hold -1.355 ns before the ECO; dropped.
   * - g
     - release RTL (enables blocked in reset), run 047's settings, 8 threads
     - Stopped at the global route: 1,931 tracks over before its repair and 5,252 after it, up to
       236% west of ``u_hist1``.
   * - h
     - g with 0.1 ns more hold in hand at the SRAMs' inputs
     - Stopped at the global route, up to 154% between ``u_coef2`` and the tower.
   * - i
     - g with a placement density of 0.52
     - Global route 408 tracks over; detailed route with no violation. Routed setup -0.174 ns
       (func) at ``u_stereo.u_audio.step[21]``, -0.465 ns total; slew up to 1.685 ns at
       ``u_hist1``'s ``A_MEN``. Taken for the release (flow/compact.mk).
   * - j
     - g with the setup margin after the tree at 0.35 ns instead of 0.55
     - Global route about 390 tracks over; stopped before its end, as trial i had routed.

The mended RTL leaves the compact core more crowded at the global route than the 1.2 RTL did:
three of four layouts at a density of 0.60 stopped there, each after the repair at the global
route had raised the overflow. The cells of the mends are few (46,387 cells after synthesis
against 46,331), so the cause is the layout's margin, not the logic: run 047 closed with 27
tracks over a 5% reserve. The release takes a density of 0.52, which routed, and its setup miss,
slews and clock skew stand open.

Not run: a layout of the mended RTL that meets setup, and any of the sign-off's checks on these
trials.
