001: power grid channels on the first floorplan
===============================================

The first floorplan that held all 15 SRAMs was built on the RTL of bc1edb8,
in which the stereo decoder was still a stub. The package then lacked the
pilot loop's reset constants, so for this trial only they were added to a
copy of ``fmd_pkg.sv`` outside the repository (kp 3, ki 8, threshold 512).
The netlist had 51,569 cells, and the floorplan script sized the core to
2,296.8 by 1,534.7 um at 52.86%.

The grid then had Metal5 straps over the standard cells as well as over the
SRAMs, each centred on a rail of its own net. pdngen stopped with::

    [WARNING PDN-0178] Remaining channel (10.0800, 41.3600) - (2306.8800, 60.7000) on Metal1 for nets: VDD, VSS
    ...
    [ERROR PDN-0179] Unable to repair all channels.

With the straps moved midway between two rails, the channels shrank to the
areas beside the macros but stayed::

    [WARNING PDN-0178] Remaining channel (823.2000, 1024.1600) - (2306.8800, 1047.2800) on Metal1 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

We took the Metal5 straps out of the core grid. The rails now join
TopMetal1 through via stacks at every crossing, as the kit's own grid does,
and Metal5 straps run east-west only over the SRAMs, where they cross the
macros' Metal4 supply pins. Two rails beside ``u_hist1`` and ``u_bin0`` were
then left without a via (PDN-0257) because the macro grids reached 10 um past
the macros, and ``-halo 0`` on the SRAM grid cleared them.

.. list-table::
   :header-rows: 1

   * - Grid
     - Result
   * - Metal5 core straps on rails
     - PDN-0179, 26 channels
   * - Metal5 core straps between rails
     - PDN-0179, 7 channels beside macros
   * - Metal5 over SRAMs only, SRAM grid halo 10 um
     - built, 2 rails unjoined (PDN-0257)
   * - Metal5 over SRAMs only, SRAM grid halo 0
     - built

The same trial showed that the stub netlist of 4c1445a had no SRAMs left
after synthesis, since nothing read them, so the flow was built on unit RTL
from here on. Placement of this trial reached WNS +0.351 ns and hold
-0.693 ns with ideal clocks. The grid's IR drop was not analysed.
