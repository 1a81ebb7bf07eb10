Runs
====

Every run that decided something, with its record. Timing is at the slow
corner (1.08 V, 125 C) with 5% derates and ideal clocks, from the placed
database with estimated wires, so hold before the clock tree is shown but not
yet repaired. Overflow and DRC belong to routing, which these runs did not
reach. Area is standard-cell area as placed, cells are standard cells
as placed (macros, fill and taps left out). The commit is the one whose RTL
was built.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (mm2)
     - Cells
   * - `001 <001-pdn-channels.rst>`_
     - bc1edb8
     - floorplan failed, then placement
     - +0.351
     - 0
     - -0.693
     - not routed
     - not routed
     - not counted
     - not counted
   * - `002 <002-first-full-synthesis.rst>`_
     - 17d5c96
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 0.935 (synthesis)
     - 60,543 (synthesis)
   * - `003 <003-first-placement.rst>`_
     - 17d5c96
     - placement
     - +0.187
     - 0
     - -0.705
     - not routed
     - not routed
     - not counted
     - not counted
   * - `003 <003-first-placement.rst>`_, loop regions
     - 17d5c96
     - placement
     - +0.292
     - 0
     - -0.704
     - not routed
     - not routed
     - not counted
     - not counted
   * - `003 <003-first-placement.rst>`_, interface bands
     - 17d5c96
     - placement
     - -0.026
     - -0.026
     - -0.725
     - not routed
     - not routed
     - not counted
     - not counted
   * - `003 <003-first-placement.rst>`_, TAPS 4
     - f680591
     - placement
     - +0.360
     - 0
     - -0.720
     - not routed
     - not routed
     - 1.070
     - 64,525
   * - `004 <004-read-bands-and-repair.rst>`_, all interface flops in bands
     - 01c24c9
     - placement
     - -2.893
     - -4.810
     - -0.725
     - not routed
     - not routed
     - not counted
     - not counted
   * - `004 <004-read-bands-and-repair.rst>`_, read data bands
     - 01c24c9
     - placement
     - -1.017
     - -7.948
     - -0.693
     - not routed
     - not routed
     - not counted
     - not counted
   * - `004 <004-read-bands-and-repair.rst>`_, setup repair
     - 01c24c9
     - placement
     - +0.627
     - 0
     - -0.697
     - not routed
     - not routed
     - 1.034
     - 61,286
   * - `005 <005-reset-inputs.rst>`_
     - 01c24c9
     - placement
     - +0.742
     - 0
     - -0.689
     - not routed
     - not routed
     - 1.035
     - 61,092
