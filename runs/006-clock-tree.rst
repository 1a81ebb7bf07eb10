006: own clock trunk and tree roots
===================================

The tree builder's stock run on the placed database of 55f15b0 built one
tree for clk_core from the pin at the south-west corner, 44 levels deep::

    [INFO CTS-0010]  Clock net "clk_core" has 8401 sinks.
    [INFO CTS-0017]     Max level of the clock tree: 44.
    [INFO CTS-0901]  Latency 2466.0 - 3819.2 ps, skew 1353.2 ps, largest slew at a register 91.6 ps, wire 196587 um

That misses both the 3.0 ns insertion limit and the 0.6 ns skew limit, and
puts the output interface registers nowhere in particular.

``flow/clock_trunk.tcl`` now builds the structure of the plan before the tree
builder runs. A chain of five sg13g2_buf_16, one for each 450 um of wire, on
Metal4 and Metal5 at double width and spacing, carries clk_core from the pin
to a tap at the centroid of all its sinks (1,120 by 755 um on that database).
Both clock gates are moved to the tap. The tap drives a root buffer for the
ungated registers, one for the 82 output interface registers
(``u_out.u_port.*``), and each gate drives a root buffer for its registers.
The tree builder gets ``-clk_nets`` with these root nets and the two other
clocks, so the trunk is not buffered again, and leaves of at most eight sinks.

The first such run left the SRAM clock pins on the gated trees, and the tree
builder gave them deep trees of their own (ten levels for 30 pins), 0.7 to
1.3 ns behind their interface registers. The SRAMs now get chains of large
buffers from each gate, one chain for every group of macros whose clock pins
lie within 300 um of each other. ``flow/clock_balance.tcl`` then measures
each tree at the slow corner and puts delay cells in front of its root
buffer: the three register trees are brought to the latest of them, the
output registers 0.35 ns ahead of that, and each SRAM chain 0.3 ns ahead of
the mean of its macros' interface registers (the offset of the plan's read
timing).

.. list-table::
   :header-rows: 1

   * - clk_core at the slow corner, placement estimates
     - Registers (ns)
     - Output registers (ns)
     - SRAM clock pins (ns)
     - Skew (ns)
     - SRAM lead (ns)
   * - stock tree
     - 2.47 to 3.82
     -
     -
     - 1.35
     -
   * - trunk, SRAMs on the tree builder's trees
     - 1.73 to 2.21
     - 1.36
     - 2.61 to 3.49
     - 2.13
     - -1.34 to -0.68
   * - SRAM chains from the gates
     - 1.72 to 2.33
     - 1.36
     - 1.56 to 1.90
     - 0.97
     - 0.36 to 0.73
   * - delays at the roots
     - 2.24 to 2.47
     - 1.98
     - 1.95 to 2.07
     - 0.52
     - 0.25 to 0.35

The tree cells, and the nets of the trunk and of the SRAM chains, are then
marked dont_touch, the constraints are read again with ``::clock_tree_built``
set (port budgets count from the mean arrival from here on), and setup and
hold are repaired at both corners with a hold margin of 0.1 ns. On this
database the hold repair added 2,668 buffers, nearly all on SRAM inputs, and
setup ended at +0.465 ns.

``flow/report_clocks.tcl`` reports insertion and skew of each clock over the
registers and SRAM clock pins, the output registers' insertion and each
SRAM's lead, and fails on a missed limit. It was seen to fail on the placed
database, which has no tree (``make clocks-test``)::

    FAIL clk_core insertion 102.592 ns, over 3.0
    FAIL clk_core skew 88.555 ns, over 0.6
    FAIL output interface registers at 27.281 ns, over 2.0

The routed figures are in run 008. Not checked here: the fast corner's skew
(the limits are set at the slow corner), and whether the tree builder's own
non-default rules route clean (run 008 routes them).
