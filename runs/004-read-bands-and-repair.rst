004: read data bands and setup repair in placement
==================================================

.. image:: 004-read-bands-and-repair.png
   :alt: Placed fmd on 01c24c9: read data bands along the SRAM pin edges, loop regions in the middle

On the RTL of 01c24c9 (RDS decoder at 5,377 cells) the bands of run 003,
which held every interface flop of an SRAM at its pin edge, left the
polyphase filter's address logic a long way from ``u_hist0``'s request flops
at the north edge, driven by a one-size gate::

    2    0.206    1.922    1.403    4.890 v _079017_/Y (sg13g2_nand2_1)
    1    0.201    3.959    3.713    8.603 ^ _085262_/Y (sg13g2_a221oi_1)
    ...  u_poly.u_hist0.a_addr_q[7]$_DFF_P_/D          -2.893   slack (VIOLATED)

A request flop has a full cycle for its wire to the macro, so only the read
data flops (``*rdata_q*``) now stay in a band. That moved the worst path to
the other side of the band, from ``u_xform.u_xform0.rdata_q[0]`` into the
transform kernel, where a one-size gate again drives the long wire::

    3    0.062    0.328    0.549    0.549 v u_xform.u_xform0.rdata_q[0]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
    1    0.099    1.304    1.150    1.698 ^ _058758_/Y (sg13g2_a22oi_1)
    ...  u_xform.u_kernel.stage1_im[24]$_DFFE_PP_/D      -1.017   slack (VIOLATED)

The flow's placement step only repairs slew, capacitance and fanout. We
added a setup repair (``repair_timing -setup``) after that repair and before
legalization, so that the clock tree starts from a placement that meets
setup. It resized 9,325 cells, inserted 925 buffers and removed 1,668, in
9 seconds.

.. list-table::
   :header-rows: 1

   * - Placement on 01c24c9
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
   * - bands for all interface flops
     - -2.893
     - -4.810
     - -0.725
   * - bands for read data flops
     - -1.017
     - -7.948
     - -0.693
   * - read data bands and setup repair
     - +0.627
     - 0
     - -0.697

Worst path into each unit after the repair, in ns: ``u_xform`` 0.627,
``u_poly`` 0.772, ``u_disc`` 0.773, ``u_rds`` 0.784, ``u_binbuf`` 0.816,
``u_stereo`` 0.823, ``u_regs`` 0.961, ``u_bist`` 1.366, ``u_out`` 1.737,
``u_fifo`` 2.104. Revision B's budgets leave 2.285 ns on the output stream,
1.161 ns from ``out_ready`` and 4.741 ns from the front end (3.161, 1.891 and
6.108 ns under revision A), all with ideal clocks. Scan shift has 3.076 ns.

The placed design has 61,286 standard cells (1.034 mm2) from a netlist of
53,291, and the floorplan check passed. The repair's hold buffers (13) and the
hold misses that remain, all into the SRAMs, are for the clock tree step.
The transform kernel's first stage, which takes ``rdata_q`` straight into a
deep adder tree, still depends on sizing to cover its wire from the tower.
