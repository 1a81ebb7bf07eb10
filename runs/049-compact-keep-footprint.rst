Run 049: compact outline, no cell moves and resized cells on their footprint
===========================================================================

Run 049 is run 048 with ``ECO_KEEP_FOOTPRINT = 1``, which gives the post-route ECO's setup and hold
repairs ``-match_cell_footprint``, so that no resized cell needs a new place. Placement was run
048's (restarted from the clock tree), on 2026-12-22, eight threads.

.. list-table:: Figures of run 049
   :header-rows: 1

   * - Figure
     - Value
   * - Fast corner hold ECO (hold -0.129 ns before)
     - 398 cells added, resized or moved
   * - Routed setup, slow corner, func
     - -1.860 ns, TNS -6.242 ns
   * - Routed hold, slow corner
     - -0.034 ns

Resizing no longer moved cells, but the hold buffers that the ECO added at ``u_hist1``'s inputs
found no room by the pins either (``hold40890`` and ``hold41010`` each drove about 0.40 pF, with
2.5 ns of slew). The rows along the filter lanes are full once no cell may move, so both kinds of
hold repair push cells far. Run 050 allows moves in the tree repair again.
