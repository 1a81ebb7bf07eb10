Density by region (run 005)
===========================

The plan's review found that the stereo and RDS decoder, put in the tower channels, would have
stood at 84% density before halos (finding R9). The fix keeps only SRAM interface registers and
their repair cells in the channels and places the decoder west of the tower. This record measures
the result on the placed database of run 005 (RTL 01c24c9, TAPS = 4) with
``scripts/density_map.py``, which sums standard-cell area over the free area of each region.

.. image:: density-by-region.png
   :alt: Density map of the placed design in 50 um bins: macros in purple, cell density from dark blue (empty) to yellow (full)

.. list-table::
   :header-rows: 1

   * - Region
     - Free area (um2)
     - Density
     - Cells
   * - Tower channel, y 1,336 to 1,436 um
     - 79,854
     - 31.5%
     - 887
   * - Tower channel, y 998 to 1,096 um
     - 78,041
     - 31.2%
     - 932
   * - Tower channel, y 768 to 866 um
     - 77,413
     - 33.8%
     - 920
   * - Tower channel, y 393 to 491 um
     - 78,041
     - 34.7%
     - 1,033
   * - Discriminator loop region
     - 157,009
     - 55.1%
     - 6,606
   * - Pilot loop region
     - 73,188
     - 53.3%
     - 2,826
   * - SRAM read-data bands (15)
     - 3,552 to 11,767 each
     - 28.6% to 40.7%
     - 16 to 106 each

Over the whole core, in 50 um bins, the median density is 42.1%, the 90th percentile 60.4% and
the highest bin 75.1%. The tower channels stand at about a third of the review's figure. The
registers named in them belong to the SRAM wrappers of the macros beside them (for example 623
registers of ``u_stereo`` in the top channel, beside ``u_dec0``), as planned. The numbers come
from a placement before the clock tree and hold repair, which will add cells in the channels
because the SRAM inputs need hold delay.

Command::

   python3 scripts/density_map.py --def build/flow/fmd_placed.def \
     --lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
           $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_*_c2_bm_bist.lef \
     --png runs/density-by-region.png
