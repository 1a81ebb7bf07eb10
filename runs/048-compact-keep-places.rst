Run 048: compact outline, no cell moves after the clock tree
===========================================================

Run 048 is run 047's floorplan with the repairs behind the tree kept from moving cells, to keep
each register beside the gate copy that the tree step placed for it (run 047 lost 1.0 ns of skew
where the setup repair at the global route moved registers of ``u_coef2`` behind the macro).
``TREE_KEEP_PLACES = 1`` gives flow/after_cts.tcl's setup repair ``-skip_cell_moves``, and
``SETUP_MOVE_SEQUENCE = unbuffer,size,swap,buffer,clone`` gives the global route's repair a list
of moves without cell moves. ``make compact-final`` in build/compact-dev on 2026-12-22, eight
threads, 20 minutes.

.. list-table:: Figures of run 048
   :header-rows: 1

   * - Figure
     - Value
   * - Worst setup after the tree repair
     - -0.55 ns (+0.19 to +0.57 ns with moves)
   * - Global route overflow
     - 19 tracks
   * - Routed, slow corner, before the ECO
     - setup +0.022 ns, hold -0.415 ns
   * - Fast corner hold ECO
     - 453 cells added, resized or moved
   * - Routed setup, slow corner, func (``make compact-routed-timing``)
     - -1.644 ns, TNS -4.709 ns

The registers stayed by their gates, but the fast corner's hold ECO resized hold buffers at the
SRAM inputs to wider delay cells, and with no room beside the pins the legalizer put them far
away: ``hold36543`` went from (518.9, 1130.2) um to (678.7, 793.8) um as a ``dlygate4sd3_1``, and
its net to ``u_hist1``'s ``A_MEN`` then had 0.345 pF and 2.2 ns of slew. Run 049 keeps the
footprint of a resized cell in the ECO.
