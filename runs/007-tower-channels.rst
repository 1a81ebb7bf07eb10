007: global route overflow at the tower channel mouths
======================================================

.. image:: 007-channels-before.png
   :alt: Cell density in grey, SRAMs in blue, overflowed global route tiles in red, at the west mouths of the 100 um tower channels

The first global route behind the new clock tree (placed database of
55f15b0, 100 um tower channels) ended with overflow on 53 tiles, each one
track over the router's reserve of 5%::

    [INFO GRT-9010] 47 gcell edges exceed the adjusted capacity by 47 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1612.8, 835.2) (1641.6, 864.0) um: 123% of what detailed routing can fill; 2.3% of the die is above 100%.

The detailed router finished it with no violations in 18 s, but the overflow
sat at the west mouths of the tower channels, where it would grow with any
change. Its congestion report names the nets that cross there: the read and
write data of the two macros whose pins face each channel, and their
interface registers. A channel carries the wires of about 430 to 460 pins
(two 64-bit single-port macros, or a 64-bit one and a two-port 256x32) out of
its mouth on Metal3 and Metal5, at 0.42 um a track. At 100 um, with the via
stacks of the supply rails under each TopMetal1 strap taking a share of the
tracks, that is the whole capacity.

Changes were judged at global route, one at a time from the placed database
or the floorplan. Overflow is counted in tiles after the first route and at
the end of the global route step (after its repair and incremental routes).

.. list-table::
   :header-rows: 1

   * - Change
     - First route
     - End of step
     - Where the overflow stayed
   * - 100 um channels (start)
     - 47
     - 53
     - mouths of channels 2 and 3
   * - cells at the mouths held to 40%
     - 87
     - 123
     - inside channel 3, next to the blockage
   * - cells in the channels held to 70%
     - failed
     - failed
     - the byte-mask tie cells (one for each tied SRAM pin) left the channels, and 18.7% of the die went over 100%
   * - every interface register of a tower SRAM in its band
     - failed
     - failed
     - 24.2% of the die over 100%, wires along the channels and over the tower
   * - channels of 125 um
     - 26
     - 55
     - mouth of channel 2, and wires going round a pair along the east edge
   * - and the TopMetal1 straps moved off the mouths
     - 9
     - 6
     - corners of the pairs
   * - and a 15 um corridor east of the tower
     - 1
     - 3
     - tiles along the tower's west edge
   * - and via stacks of four cuts under the straps, straps back in place
     - 1
     - 1
     - tile at the corner of the loop pair
   * - and the loop pair turned, u_loop0 facing south
     - 0
     - 0
     -
   * - and slew repair at the clock tree stage
     - 0
     - 0
     -
   * - same flow on the RTL of 0d6e8ca
     - 4
     - 4
     - tiles over the tower's west edge (six tracks where the macro covers most of a tile)
   * - and the tower's west edge on the router's 7.2 um tiles
     - 3
     - 1
     - one tile at the north-west corner of u_xform0

The flow keeps these changes:

* Tower channels of 125 um (``flow/macros.tcl``), with 147 um below the
  tower, still more than u_xform1 and the transform need.
* A corridor of 15 um or more between the tower and the core's east edge,
  for the few wires that pass from one channel to the next round a pair.
* The loop pair turned, so that u_loop0's pins face the discriminator to the
  south-west, as the plan asks of every macro.
* The tower's west edge on the global router's 7.2 um tiles.
* Via stacks of at most four cuts between the rails and the TopMetal1 straps
  (``flow/pdn.tcl``). The router's vertical resources on Metal2 and Metal4
  rose from 656,737 to 700,015 tracks. Four cuts carry a rail's share of the
  current (about 15 uA at each crossing) many times over.
* Slew and capacitance repair right after the clock tree, ahead of the
  timing repair there. It left the overflow as it was (the global route
  step's own repair still buffers about 300 nets).

Placement blockages over the channels or their mouths were dropped: the tie
cells of the SRAMs' byte masks, one for each tied pin, must sit next to their
pins, and the blockages pushed them out. Bands for every interface register
were dropped too, since they lay 200 registers a macro along the whole
channel.

.. image:: 007-channels-after.png
   :alt: The same map for the final flow: 125 um channels and one overflowed tile at the north-west corner of u_xform0

On the RTL of 0d6e8ca the final flow leaves one tile, one track over the
reserve, at the north-west corner of u_xform0, and the detailed router
finishes with no violations. That tile is not closed; the runs above show
that each change of the placement moves one to four such tiles around the
tower's corners.
