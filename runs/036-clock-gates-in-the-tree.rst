Run 036: the clock tree through the group clock gates
=====================================================

The RTL of release 1.1 has 275 register group gates, and with them the clock tree became the
limit. Every trial below was laid out from the same 1.1 RTL in a folder of its own, and judged
with ``make clocks`` on the CTS database (estimated wires) unless marked routed. The limits are
3.0 ns of insertion and 0.6 ns of skew over registers and SRAM clock pins at the slow corner,
with the output interface registers at 2.0 ns at most.

.. list-table::
   :header-rows: 1

   * - Trial
     - Structure
     - Registers min / mean / max (ns)
     - Skew (ns)
   * - g2
     - one gate per group at the centroid of its registers, a tree built behind each gate first
     - 2.95 / 3.08 / 3.31 (routed)
     - 1.42
   * - g2b
     - each gate copied to at most eight registers (leaf gates), under the unit gates
     - 2.44 / 2.75 / 3.03 (routed)
     - 1.16
   * - g3
     - leaf gates on ``clk_core`` with the unit enable in their own (RTL 06b275d)
     - 2.53 / 2.76 / 3.17 (routed)
     - 1.28
   * - g7
     - g3, and no tree delayed for the hold of paths into another
     - 2.58 / 2.73 / 2.96
     - 1.00
   * - g8
     - g7, leaf gates within 60 um, tree of drive 4 to 16 only
     - 2.18 / 2.29 / 2.59
     - 0.63
   * - g13
     - g8 with 80 um
     - 2.12 / 2.23 / 2.52; routed 2.42 max
     - 0.64; routed 0.52
   * - g14
     - g8 with 120 um
     - 2.08 / 2.21 / 2.51
     - 0.61
   * - flow, 9c42d47
     - g14 in the flow
     - 2.03 / 2.19 / 2.45 (routed)
     - 0.55
   * - flow, f5c59ac
     - at most four registers within 40 um a leaf gate
     - max 2.54 (routed)
     - 0.63
   * - flow, 8f821ff (run 037)
     - and each leaf gate in its registers' placement region
     - 2.08 / 2.25 / 2.49 (routed)
     - 0.59

Three causes were found in the paths. A gate at the centroid of a group of 64 registers along a
784 um SRAM edge needed about 1 ns of tree behind it, so the wide SRAM data groups got a gate for
each 16 bits (a04a934) and every gate is now copied in layout until each copy drives at most
eight registers, so that the gates are the tree's leaves. Behind the unit gate and a group gate
a register was two gates deep, so the group gates inside the units take ``clk_core`` and the
unit enable themselves (06b275d). Last, the worst path of g3 had 16 stages after the root, most
of them with a fanout of one or two and some of drive 1 and 2: the tree builder delayed the core
tree by up to 0.8 ns so that paths into a later tree would not miss hold (its CTS-0957), and
balanced through chains of weak buffers. Without that wait and with drive 4 to 16 only, the
mean fell by 0.45 ns. Copies within 120 um instead of 60 or 80 um left 1,452 leaf gates instead
of 2,051 or 1,682, with the same skew at CTS.

The sign-off then found the leaf gates' output slew at up to 260 ps at the typical corner on
2,886 of 8,878 clock pins, against its limit of 150 ps: the gate (sg13g2_slgcp_1, the kit's only
integrated gate with a test input) is weak for eight registers and 120 um of wire. Four registers
within 40 um keep it near 120 ps, for 3,102 leaf gates, and the skew rose to 0.63 ns. Its latest
leaves were the discriminator loop's: legalization had put their gates up to 200 um outside the
loop's placement region, where their registers stand. With each leaf gate in its registers'
region the skew is 0.59 ns.

The hold repair that the tree builder no longer does by waiting falls to the flow's hold repair
after the tree and the hold ECO: 24 cells at the fast corner, none at the slow.

Input registers by their SRAM pins
----------------------------------

The read registers stand by their macros' data pins since run 033. A trial placed every flop that
drives an SRAM input (address, write data, enables and memory test registers, 2,512 flops with
the read registers) in the 16 rows by its pin, with the same RTL and flow otherwise (a separate
work tree, through global route):

.. list-table::
   :header-rows: 1

   * - After the tree (repair included)
     - Flow as kept
     - Input registers by their pins
   * - Hold buffers inserted
     - 2,996 (12 + 2,984)
     - 3,029 (5 + 3,024)
   * - Worst setup slack, flow constraints
     - +0.65 ns
     - -0.58 ns (``scan_en`` to ``u_poly.u_hist1.b_read_done``)
   * - Global route wire length
     - 6.55 m
     - 6.42 m
   * - Gcell edges with more wires than tracks
     - 35
     - 11

The hold buffers into the macros did not fall, the wire fell by 2%, and the registers at the macro
edges left the scan enable path to them 1.2 ns shorter of time. The placement was not kept.
