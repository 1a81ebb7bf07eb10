013: revision A signed off
==========================

The flow of a32efce (RTL of 40c677b) built revision A from synthesis to GDS in about four minutes
on eight threads, revision B from it by the ECO, and the views of both. The full sign-off
(``signoff run signoff/fmd.toml --record``) ended::

   PASS  slack        39 of 39 items passed
   PASS  coverage     31 of 31 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 3254 s
   PASS  goals        2 of 2 items passed
   SIGNOFF PASS fmd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are in runs/signoff.csv: setup +0.521 ns at the slow corner, hold +0.035 ns at the fast
one, 81.9 mW on the workload, a static drop of 0.16% at most, 98.8% of lines and 98.6% of branches
covered, 26 of 30 and 15 of 20 mutants caught, 0 DRC markers, LVS clean, and 72,161 cells placed
(53,466 synthesized) on the die of 3,666,993 um2. The layout is the one of run 012's a4: the global route ended
with no overflow, the first route included, the router with no violation, and the hold ECO after
routing added or resized 21 cells at the fast corner and none at the slow one::

   eco: fast corner, 21 cells added, resized or moved, 41 nets to route again
   eco: slow corner, 0 cells added, resized or moved, 0 nets to route again

The project's own checks passed on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clocks`` (slow corner, sign-off extraction)
     - insertion 2.308 ns, skew 0.403 ns, output interface registers at 1.909 ns
   * - ``make routed-timing``, func
     - setup +0.515 ns (slow), hold +0.035 ns (fast)
   * - ``make routed-timing``, shift
     - setup +1.711 ns (slow), hold +0.035 ns (fast)
   * - ``make revb-timing``, ``make revb-budgets``
     - setup +0.515 ns, hold +0.035 ns; budgets 52%, 50%, 52% applied
   * - ``make ir`` (typical corner, activity 0.2, 194 mW)
     - VDD 0.21%, VSS 0.28%
   * - ``make scan-shift``
     - 8 of 8 chains, 9,021 flops
   * - ``make equiv``, ``make xcheck``
     - equivalent, four-state reset check passed
   * - ``make check-floorplan``
     - passed, utilization 53.03% at the floorplan

The tower channels hold 41 to 46% of cells and the two loop regions 58% and 54% (density by region
on the final DEF, ``scripts/density_map.py``), against the 84% that the review's case R9 found for
the first plan. A clean checkout of 4426e94 built the same layouts, with equal DEFs for both
revisions (runs/030).

.. image:: 013-final-layout.png
   :alt: Routed layout of revision A: filter SRAMs on the north edge, the SRAM tower on the east edge, the loop regions in the middle

Before and after the closure:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 009
     - Run 013
   * - Setup slack, slow corner (sign-off)
     - +0.028 ns
     - +0.521 ns
   * - Hold slack, fast corner (sign-off)
     - +0.074 ns
     - +0.035 ns
   * - Hold ECO after routing
     - 1,082 buffers, 206 resized
     - 21 cells
   * - Global route at its end
     - 21 edges, 11 tracks over
     - no overflow
   * - Rails without a via stack
     - 3 (PDN-0257)
     - none
   * - IR drop, sign-off, VDD and VSS
     - 0.11%, 0.41%
     - 0.12%, 0.16%
   * - Clock skew, slow corner
     - 0.466 ns (the layout tool's extraction)
     - 0.403 ns (the sign-off's extraction)
   * - Mutants, all and control
     - 20 of 30, 12 of 20
     - 26 of 30, 15 of 20
   * - Standard cells as placed
     - 68,052
     - 72,161
