003: first placement of the full RTL
====================================

.. image:: 003-first-placement.png
   :alt: Placed fmd at TAPS 4: filter banks on the north edge, the SRAM tower on the east edge, the two loop regions in the middle

The floorplan script sized the core from the netlist of f680591 (TAPS 4)::

    floorplan: standard cell area um2 = 866983.8
    floorplan: macro area um2 = 1047212.6
    floorplan: core width um = 2328.00
    floorplan: core height um = 1553.58
    floorplan: utilization pct = 52.93
    macros: tower channels 100.0 um, 257.0 um below the tower, 366.4 um between north row and tower

The first placement on 17d5c96 met setup by 0.187 ns. Regions for the two
six-cycle loops, built after the first global placement around the loop
registers and the logic that serves them alone, took that to 0.292 ns. The
worst paths then ran from the SRAMs' read data to their capture flops, placed
far from the macros' pins (0.9 ns of buffers and wire after a 5.55 ns
clock-to-output).

We then gave each SRAM's interface flops a band along its pin edge. Global
placement refused it::

    [ERROR GPL-0303] Region u_binbuf_u_bin0_interface has no free row area for its instances.

The macro placer, which the flow runs even when every macro is fixed, had
left 23 soft blockages over the macros' halos and over each tower channel.
They kept the channels empty of flops in the earlier runs too. The flow now
removes them after macro placement; the rows cut 10 um around each macro keep
the cells clear of the macros. That run ended at -0.026 ns on the output
FIFO's read multiplexer into ``u_out.u_port.out_data``, a path that placement
alone does not repair.

On f680591, with TAPS 4 and the narrower transform kernel, placement met
setup everywhere. Worst path into each unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Slack (ns)
     - Worst path
   * - ``u_stereo``
     - 0.360
     - ``u_bist.bus_sel[1]`` to ``u_stereo.u_dec0.bist_read_d1``
   * - ``u_binbuf``
     - 0.406
     - ``u_bist.bus_sel[0]`` to ``u_binbuf.u_bin1.bist_b_men_q``
   * - ``u_disc``
     - 0.530
     - ``u_disc.step_q[2]`` to ``u_disc.u_loop.u_derotate.sum_q[15]``
   * - ``u_xform``
     - 0.571
     - ``u_xform1`` read data to ``u_xform.u_xform1.rdata_q[54]``
   * - ``u_rds``
     - 0.615
     - ``u_dec2`` read data to ``u_rds.u_dec2.rdata_q[15]``
   * - ``u_poly``
     - 0.633
     - ``u_poly.step[0]`` to ``u_poly.path_im[19]``
   * - ``u_regs``
     - 0.704
     - ``u_regs.u_monitor.burst_count[1]`` to ``burst_count[29]``
   * - ``u_bist``
     - 0.857
     - ``u_stereo.u_dec1.bist_read_d3`` to ``u_bist.bist_rdata[1]``
   * - ``u_out``
     - 1.163
     - ``u_out.read_pointer[2]`` to ``u_out.u_port.out_data[38]``
   * - ``u_fifo``
     - 3.129
     - ``u_fifo.u_read.read_gray[2]`` to ``read_bin[2]``

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
   * - 17d5c96, no regions
     - +0.187
     - 0
     - -0.705
   * - 17d5c96, loop regions
     - +0.292
     - 0
     - -0.704
   * - 17d5c96, interface bands, blockages removed
     - -0.026
     - -0.026
     - -0.724
   * - f680591, TAPS 4
     - +0.360
     - 0
     - -0.720

Revision B's budgets on the same database gave the same worst slack
(+0.360 ns), and scan shift at 20 MHz +2.71 ns. The hold misses are the
SRAMs' input hold with ideal clocks, which the clock tree and hold repair
are to take up. The floorplan check passed: 8 chains (6 of 1,491 or 1,492
flops on clk_core, 472 on clk_fe, 69 on clk_reg), every macro R0 or MX on the
site and row grid, every pin on its interface's edge. Placed utilization is
58.6%. The early sign-off run passed its lock, exceptions, constrained and
sdc checks on the DEF of 17d5c96. Not run here: clock tree, routing, IR drop,
and the timing of the fast corner.
