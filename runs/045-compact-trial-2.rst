Run 045: compact outline, second floorplan trial (160 um channels)
=================================================================

Run 045 raises the cap of a tower channel from 130 to 160 um, which the four-group tower fills
(channels of 160 um, 132 um below the tower, the south pair 160 um west of it). Everything else is
run 044's. The global route was taken three times in build/compact-dev, on 2026-12-22, eight
threads:

.. list-table:: Global route overflow of run 045
   :header-rows: 1

   * - Variant
     - Overflow
     - Discriminator loop region
   * - Flow constraints of release 1.x
     - 6 tracks
     - 280 to 681 um in x, far west
   * - Release 2.0 constraints (``scan_en`` and ``test_mode`` on all three clocks)
     - 512 tracks
     - 859 to 1,250 um in x, at the mouth of the bin pair's channel
   * - The same, with the region kept out of a 200 um band in front of each channel mouth
     - 445 tracks
     - 709 to 1,099 um in x

The overflow was horizontal inside the channels' west ends (x 1,300 to 1,500 um) and vertical in
the corridor east of the bin pair. A count of standard cell area by channel on the placed
databases gave the cause:

.. list-table:: Cell density in the tower channels at placement
   :header-rows: 1

   * - Channel
     - Release 1.x (build/flow)
     - Run 045
   * - Below the tower
     - 33.6%
     - 56.4%
   * - Bin pair to loop pair
     - 34.5%
     - 47.3%
   * - Loop pair to decoder pair
     - 29.5%
     - 53.8%
   * - Top channel
     - 33.1% (37.0% in the fifth)
     - 52.6%

With less free area elsewhere, the placer filled the channels that carry the macros' pin wires.
The band in front of the mouths stays, since a loop region at 55% density there is no help, and
run 046 holds the channels' density down in global placement. No trial of run 045 was routed in
detail.
