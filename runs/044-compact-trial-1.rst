Run 044: compact outline, first floorplan trial (130 um tower channels)
=====================================================================

Run 044 is the first layout of release 2.0, ``make compact-grt`` on the 1.2 RTL with the
settings of flow/compact.mk (core 2,101.44 x 1,391.04 um, die 2,121.60 x 1,413.72 um), on
2026-12-22, eight threads. The flow constraints were still those of release 1.x, with ``scan_en``
and ``test_mode`` referenced to ``clk_core`` alone.

The tower of release 1.x (five groups, 915.6 um of macros) leaves four channels of 86.4 um in a
core 1,391 um tall, under the 120 um that release 1.x routed, so the floorplan script took the
transform pair out of the tower as a south pair west of its foot. The four-group tower then got
channels of 130 um, the script's cap from release 1.x. The discriminator loop's region, moved
away from the bin pair by the rules of release 1.x, landed outside the core (GPL-0301), so the
region script now takes the nearest free place when its moves leave a box outside the core or on
a macro; the discriminator moved 713 um and the pilot loop 342 um.

.. list-table:: Figures of run 044
   :header-rows: 1

   * - Figure
     - Value
   * - Utilization, cells and macros over the core
     - 62.95%
   * - Placed timing, slow corner, ideal clocks (``make compact-timing``)
     - setup -0.217 ns (RDS tracking loop), hold -0.708 ns before the tree
   * - Worst setup after the tree repair
     - -0.61 ns, ``scan_en`` to a gate's test input on ``clk_core``
   * - Global route overflow
     - 90 tracks (Metal5 73, Metal3 11, Metal4 5, Metal2 1)
   * - Tightest area
     - (1368.0, 590.4) um, 127%, 5.9% of the die over 100%

Of the 81 overflowing edges, 69 lie at the west ends of the tower channels between ``u_bin0`` and
``u_loop0`` (y 500 to 640 um) and between ``u_loop1`` and ``u_dec2`` (y 770 to 900 um), each
horizontal and one to two tracks over a capacity of 28 to 30. The channels were full along their
whole height at the mouth, so they were too narrow. The next trial (run 045) lets a channel take
up to 160 um where the core has room, which the four-group tower has. It was not routed in detail.
