Integration notes
=================

These notes are for the chip team that places two fmd instances in the receiver. The ports and
their behaviour are specified in :doc:`interface`, and the plan of record is :doc:`plan`.

Views
-----

Each revision is delivered as GDS, a LEF abstract, Liberty timing models for the slow, typical and
fast corners, the netlist, SPEF and the SDC by mode (``func`` and ``shift``). Revision A places the
output interface on the north edge just west of the SRAM tower, and revision B on the north half
of the east edge. The two revisions share their clock tree and everything but the output
interface's pins and the cells that the ECO touched.

Clocks and resets
-----------------

``clk_core`` enters at the south-west corner, ``clk_fe`` on the west edge and ``clk_reg`` on the
south edge. The three clocks are asynchronous, and the block holds its own synchronizers for every
crossing, so the chip needs no timing relation between them. The port budgets assume the chip's
launching and capturing registers see the same clock arrival as the mean of the block's port
registers, and use the specification's percentages of the period:

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Input budget
     - Output budget
   * - Front end (``fe_*``)
     - west
     - ``clk_fe``
     - 45% (revision B 52%)
     -
   * - Register port (``reg_*``)
     - south
     - ``clk_reg``
     - 40%
     - 40%
   * - Output stream (``out_*``)
     - north, west of the tower (revision B: east, north half)
     - ``clk_core``
     - 40% (revision B ``out_ready`` 50%)
     - 40% (revision B 52%)
   * - Memory test (``bist_*``)
     - south
     - ``clk_core``
     - 40%
     - 40%
   * - Scan (``scan_*``, ``test_mode``)
     - south
     - each chain's clock
     - 40%
     - 40%

Every port is driven by the equivalent of sg13g2_buf_4 and loaded with 20 fF. Resets are
asynchronous inputs and need no timing from the chip.

Power
-----

The block's supplies are VDD and VSS on TopMetal1 straps running north-south, 4.0 um wide, with
one strap of each net every 75.6 um. TopMetal2 belongs to the chip, whose own straps run
east-west and feed the block where they cross its TopMetal1 straps of the same net. The block's
static IR drop is analyzed with those crossings as the only sources and held to 3% of the supply
on each rail. The analysis assumes one VDD and one VSS strap of TopMetal2 every 150 um, VDD at
37.5 um and VSS at 112.5 um above the block's lower edge, which gives 330 VDD and 310 VSS feed
points (``scripts/power_sources.py`` writes them into the sign-off configuration). A coarser chip
grid raises the block's drop, so a chip that needs a wider pitch must tell the block team. The
block is one level, so this 3% is its own. The chip's drop down to the crossings adds to it and
must be budgeted at the chip level.

Test
----

The scan ports stand in the RTL and are stitched after placement into eight chains: six on
``clk_core``, one on ``clk_fe`` and one on ``clk_reg``, all shifted at 20 MHz with ``scan_en`` and
``test_mode`` high. The memory test port reaches all 15 SRAMs with a fixed latency, as stated in
:doc:`interface`.
