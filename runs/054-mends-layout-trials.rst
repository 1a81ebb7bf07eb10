Run 054: layout trials for the mends after run 053
==================================================

Run 053's layout of the mended RTL missed setup in func and shift, hold at the fast corner, the
timing of ``scan_en`` and ``test_mode`` and the insertion limit of the output interface
registers. These trials look for the causes and test the fixes, on the RTL of eco/rtl-v21.patch
from v1 on. Each is ``make compact-final COMPACT_WORK=build/compact-NAME`` with the settings
named; figures are the flow's extraction of the final DEF (flow/extract.tcl) timed with the
sign-off's constraints of each mode, or with constraints/fmd_flow_compact.sdc for ``scan_en``,
at the slow corner for setup and the fast one for hold.

Causes, read on a rebuild of run 053
------------------------------------

The RTL of run 053, rebuilt with 8 threads (``base``), gave run 053's figures exactly: -0.174 ns
(func), -0.147 ns (shift), -0.079 ns hold, -1.035 ns from ``scan_en``. The paths showed three
causes:

- ``scan_en``, ``test_mode`` and the reset bypass reached their pins through chains of up to 25
  buffers (``load_slew*`` and ``rebuffer*``): 3.2 ns from ``scan_en`` to ``u_gate_chan``'s test
  input, and 3.5 ns from ``test_mode`` to the output port's reset pins.
- Hold at ``u_out.word`` missed by the skew between ``u_stereo.u_audio`` (0.876 ns) and the
  output FIFO (1.253 ns) at the fast corner. The routed ECO had mended it to 0.03 ns on its
  own extraction, and the routes after that repair moved it again.
- The slew of 1.69 ns at ``u_hist1``'s ``A_MEN`` came from a hold delay cell placed 320 um
  from the pin, driving the wire to it.

.. code-block:: text

   scan_en (in)               5.423   input delay 2.920 on a clock arrival of 2.466
   input10063/X               5.560
   rebuffer15399 ... (21 cells)
   load_slew25557/X           8.361
   u_gate_chan.u_cell/SCE     8.57    required 7.53, slack -1.035

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - Trial
     - Settings
     - Result
   * - v1
     - mended RTL, run 053's settings, routed ECO with a hold margin of 0.12 ns
     - Global route 125 tracks over; after the ECO's slow pass -0.382 ns with the flow
       constraints. Its fast pass took 1,028 cells and left 65 shorts, so the final report's
       extraction refused the layout.
   * - v2
     - v1 with balanced trees for the test and reset nets (flow/test_trees.tcl, four ways at
       every level, a buffer straight from the root for the four worst pins of every tree)
     - Global route 72 tracks over; setup -0.186 ns after the tree and -1.752 ns once routed.
       The fast pass took 748 cells and left 2 shorts after 18 minutes; the extraction refused
       it. On the estimated wires the upper levels of the ``scan_en`` tree took 0.5 to 0.7 ns
       each (0.43 pF), and the straight buffers loaded its root.
   * - v3
     - trees halving across the longer side while the spread is over 400 um, no straight
       buffers on ``scan_en``; routed ECO in four passes (slow, fast, fast, slow) with a hold
       margin of 0.05 ns and a slew and load repair in the last; output registers aimed at
       1.88 ns
     - Global route 245 tracks over. The first fast pass took 287 cells and ended with 65
       violations, and make stopped there.
   * - v4
     - v3 without the trees
     - Routed clean in every pass. Hold +0.035 ns, slew over at one pin (0.77 ns), but setup
       -0.557 ns in func and -1.421 ns in shift: the hold repair put 1.8 ns of delay cells on
       the net from ``u_core_reset.stage[1]`` to the bypass, and the last pass's slew repair
       buffered the reset net as a chain again.
   * - v3b
     - v3 again from its global route, with the ECO routing the nets of any violation again,
       up to three times
     - Each pass routed clean. The first fast pass left 128 violations, then 10 and 16 after
       the first two rounds of routing their nets again, and none after the third.
       Figures below.

.. list-table:: Trial v3b against run 053 (own reports, flow's extraction)
   :header-rows: 1

   * - Figure
     - Run 053
     - v3b
   * - Setup, func, slow
     - -0.174 ns
     - -0.267 ns (``u_rds.u_mixer.accumulator_i[23]``, 14 endpoints in ``u_rds``)
   * - Setup, shift, slow
     - -0.147 ns
     - +0.404 ns
   * - Hold, fast
     - -0.079 ns
     - +0.011 ns
   * - ``scan_en`` and ``test_mode`` into ``clk_core``, slow
     - -1.035 ns
     - -0.429 ns (``test_mode`` through the bypass to ``u_out.drop``'s reset)
   * - Output interface registers' insertion
     - 2.022 ns
     - 1.867 ns
   * - Clock skew
     - 0.900 ns
     - 0.942 ns
   * - Slew over the limit
     - 11 pins, worst 1.676 ns at ``u_hist1``'s ``A_MEN``
     - 7 pins, worst 1.74 ns at ``u_coef2``'s ``A_BIST_DIN[0]``, and hold cells at 2.7 to 3.1
       ns against 2.51

The trees, the two hold passes and the lower output aim mended shift, hold and the output
insertion. Setup in func moved to the RDS mixer's accumulators, which the last slow pass left at
-0.446 ns with the flow constraints: it stopped as further steps gained less than they cost. The
``test_mode`` path still crosses the 1,966-pin reset tree. The last pass's slew repair mended 82
pins but its reroute left new slews at hold cells. These settings go to the release run as they
are; the figures that count are those of its sign-off.

Not run: the sign-off on any trial, revision B of any trial, and the own checks other than the
timing and clock reports above.

.. image:: 054-trial-v3-layout.png
