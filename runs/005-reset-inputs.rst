005: unconstrained endpoints at the reset ports
===============================================

The floorplan step's ``check_setup`` on the flow's constraints found::

    Warning: There are 3 input ports missing set_input_delay.
    Warning: There are 3 unconstrained endpoints.
      u_fifo.u_read.u_fe_reset_sync.stage[0]$_DFF_PP0_/D
      u_regs.u_host.u_core_reset_sync.stage[0]$_DFF_PP0_/D
      u_regs.u_reg_reset_sync.stage[0]$_DFF_PP0_/D

These are the level synchronizers that carry one domain's reset into
another as data. The ``set_max_delay`` on the reset ports bounds a path only
once the path has an arrival, and a port without an input delay gives none.
Each reset now has a zero input delay on its own domain's clock, in the flow's
and the shift mode's constraints; the ``set_max_delay`` and
``set_false_path -hold`` from the ports still govern all their paths, so no
port budget applies to them. The early sign-off run still notes them as
timed by ``set_max_delay`` alone.

The flow now stops after the floorplan if ``check_setup`` reports anything
(``flow/after_floorplan.tcl``). It was seen to stop on a copy of the
constraints without ``rst_fe_n``'s delay, naming ``rst_fe_n`` and the
``u_fe_reset_sync`` endpoint.

The change of constraints reran synthesis (53,024 cells, 8,902 registers)
and layout on 01c24c9:

.. list-table::
   :header-rows: 1

   * - Placement on 01c24c9
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Cells
   * - before (run 004)
     - +0.627
     - 0
     - -0.697
     - 61,286
   * - reset ports with input delays
     - +0.742
     - 0
     - -0.689
     - 61,092

Worst path into each unit, in ns: ``u_xform`` 0.742, ``u_rds`` 0.752,
``u_poly`` 0.786, ``u_binbuf`` 0.799, ``u_disc`` 0.805, ``u_stereo`` 0.807,
``u_bist`` 1.045, ``u_regs`` 1.272, ``u_out`` 1.734, ``u_fifo`` 2.936.
Revision B leaves 2.452 ns on the output stream, 1.404 ns from ``out_ready``
and 5.163 ns from the front end, scan shift 3.188 ns, all with ideal clocks.
The early sign-off run passed lock, exceptions, constrained and sdc on this
DEF. A fresh clone of the repository with this change ran ``make ci`` in
1 minute 52 seconds, with the same checks passing.
