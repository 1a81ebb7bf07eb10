Run 043: release 1.2, a functional ECO on both signed 1.1 layouts
=================================================================

Run 043 is ``make signoff SIGNOFF_FLAGS=--release`` in a clean checkout of commit 7e81944 with an
empty build folder and the project's lock beside the checkout, on 2026-12-22. make rebuilt
release 1.1's databases from synthesis, ran the ECO of eco/v12.tcl on revision A's and revision
B's routed 1.1 databases, built the views of both 1.2 revisions and signed both off.
It took 5,606 s and exited 0. Both release runs end ``SIGNOFF PASS`` with 31 checks passed,
lock, frozen, power goal and record (16 of 16 figures against runs/signoff.csv) included, and
every own check of ``make signoff`` passed. Both 1.2 DEFs are byte for byte those of the scratch
build from which runs/signoff.csv was recorded (SHA-256 a9f60fa2... and d587f00c...). A first
attempt from 9433309 was stopped: its sign-off started before make had written the 1.2 RTL copy,
so the design check found none (fixed in 7e81944). The log of run 043 also holds five lines of a
testbench process left over from that attempt (a failed ``bench-v12`` rds run, whose folder had
been deleted); run 043's own ``bench-v12`` passed, rds included (349.7 s).

What changed
------------

Release 1.1 left two faults (doc/plan.rst, Release 1.2). At a memory test entry in a load cycle
the output port took the new word into ``out_data`` while ``out_valid`` fell, and every clock
gate's test input was ``test_mode``, which holds the gates open through capture. The RTL change,
eco/rtl-v12.patch, loads ``out_data`` only when no flush is under way and puts the gates' test
inputs on ``scan_en``. make applies it to a copy of rtl/ in build/rtl-v12.

In each revision the ECO left every 1.1 cell in place and changed this much (build/flow/v12/v12.log
and build/flow/revb-v12/v12.log):

.. list-table:: ECO of each revision
   :header-rows: 1

   * - Change
     - Revision A
     - Revision B
   * - Cells added
     - 3 (``eco12_take_fifo_gate`` or2_1, ``eco12_take_skid_gate`` and ``eco12_hold_gate`` nor2b_1)
     - 3, with ``eco12_hold_gate`` sized up to nor2b_2 by the repair
   * - 1.1 cells resized, moved or removed
     - 0
     - 0
   * - Pins rewired
     - 6 select-tree inverters onto the new gates, 3 gate inputs onto the flush net ``net23854``;
       ``load_slew20318/A`` and ``rebuffer15767/A`` onto scan_en's ``net14487``, ``_073424_/S``
       onto test_mode's ``net15724``
     - the same
   * - Nets routed again
     - 10 (11 differ in the DEF, one of them with its wire alone moved)
     - 10
   * - Clock tree
     - 4,002 cells and 8,928 sinks as in 1.1
     - the same

The ECO ran in 18 s a revision. Its global route had no overflow, and the router ended with no
violation and no antenna fault. ``make v12-check`` compares each 1.2 DEF with its own 1.1 DEF
(3 cells added, nothing else disturbed, clock tree unchanged in both), and ``make
revb-check-v12`` compares revision B's 1.2 with revision A's: 83 cells disturbed (42 added, 41
resized) against the limit of 1,500, clock tree unchanged.

Timing, power and clocks
------------------------

.. list-table:: Figures beside run 040 (release 1.1)
   :header-rows: 1

   * - Figure
     - 040, A
     - 043, A
     - 040, B
     - 043, B
   * - setup slack, every mode and corner (ns)
     - +0.706
     - +0.706
     - +0.706
     - +0.706
   * - hold slack, every mode and corner (ns)
     - +0.032
     - +0.032
     - +0.032
     - +0.032
   * - slack into ``out_data``'s D pins, slow corner, the ECO's extraction (ns)
     - +1.89
     - +1.67
     - +0.81
     - +0.78
   * - workload power, typical corner (mW)
     - 46.60
     - 46.60
     - 46.62
     - 46.62
   * - clock insertion, skew, output registers, slow corner (ns)
     - 2.278, 0.421, 1.896
     - 2.278, 0.421, 1.896
     - same tree
     - 2.278, 0.421, 1.896
   * - cells as placed
     - 67,099
     - 67,102
     - 67,141
     - 67,144
   * - wire length (um)
     - 5,105,460
     - 5,106,049
     - 5,151,040
     - 5,151,640
   * - enable-only logic cells, unobserved in capture
     - 991
     - 0
     -
     -

The new gates lengthen the worst ``out_ready`` to ``out_data`` path by 0.22 ns in A and 0.03 ns in B, which
leaves the worst path of each revision where it was. The sign-off's two modes hold ``scan_en``
and ``test_mode`` by case analysis, so the new ``scan_en`` paths to the gates' test inputs are
timed by ``make routed-timing-v12`` with the flow's constraints, which leave both free as
core-clock inputs: setup +0.039 ns at the slow corner (at a gate's SCE pin), hold +0.157 ns slow
and +0.033 ns fast over every endpoint in both revisions. Hold of ``scan_en`` into the
``clk_fe`` and ``clk_reg`` domains is bounded by a maximum delay alone and not timed.

Equivalence
-----------

A fresh synthesis of the patched RTL is restructured throughout (46,316 cells against 46,189),
and a first sign-off equivalence run against it (scratch, 2026-12-22) could not decide 40
registers, lane 0's products ``u_poly.product_i[0][8..27]`` and ``product_q[0][8..27]``, after 21
minutes. The reference netlist of both 1.2 configurations is therefore 1.1's synthesized netlist
with the two changes made in it (``make v12-ref``: a multiplexer in front of each of the 40
``out_data`` registers, and 277 gate test inputs and gated_tick's set moved to ``scan_en``),
which ``make equiv-v12-ref`` proves equal to the patched RTL (47 s). The sign-off's equiv check
then passed in 21 s. ``make equiv-v12`` and ``equiv-revb-v12`` prove each final netlist equal to
the patched RTL directly (46 s and 52 s, 2,855 gate copies joined into their gates).

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 103 s
   PASS  frozen       5 of 5 items passed, 199 s
   PASS  slack        39 of 39 items passed, 559 s
   PASS  power        5 of 5 items passed, 1133 s
   PASS  lvs          13 of 13 items passed, 1176 s
   PASS  drc          3 of 3 items passed, 1439 s
   PASS  mutants      2 of 2 items passed, 1933 s
   PASS  gatesim      22 of 22 items passed, 3620 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fmd_v12: 31 passed; not applicable: rebuilt, levels, faults

   PASS  frozen       5 of 5 items passed, 117 s
   PASS  drc          3 of 3 items passed, 862 s
   PASS  mutants      2 of 2 items passed, 1806 s
   PASS  gatesim      22 of 22 items passed, 3601 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS fmd_revb_v12: 31 passed; not applicable: rebuilt, levels, faults

Checks of the test change
-------------------------

.. code-block:: text

   eco_compare: disturbed 3: added 3, resized 0, moved 0, removed 0 (limit 1500)    (A 1.2 against A 1.1)
   eco_compare: disturbed 3: added 3, resized 0, moved 0, removed 0 (limit 1500)    (B 1.2 against B 1.1)
   eco_compare: disturbed 83: added 42, resized 41, moved 0, removed 0 (limit 1500) (B 1.2 against A 1.2)
   clk_core      2.278     0.421      (both revisions; output interface registers 1.896)
   worst setup slack 0.039            (flow constraints, slow corner, scan_en at the gates' test inputs)
   scan capture: gates checked: 3132 of 3132
   scan capture: gate states closed: 217553, open: 83119
   scan capture: closed gate, register loaded: 0
   scan capture: PASS                 (each revision; the 1.1 netlist fails, make scan-capture-test)
   enable-only cells: 0               (991 on the 1.1 netlist)
   out-hold: PASS                     (out-hold-test: fails on the 1.1 RTL at all 4 entries)
   lockstep-v12: PASS, out_data differed while out_valid was low in 233634 clk_core cycles
   equivalence proved                 (equiv-v12, equiv-revb-v12, equiv-v12-ref)

What was not run
----------------

No fault simulation or ATPG of capture patterns: the enable-cone figure is structural. No timed
gate-level simulation of capture, and no capture with one clock port pulsed at a time. No formal
sequential equivalence of 1.2 against 1.1, for which ``make lockstep-v12`` stands in. Hold of
``scan_en`` into ``clk_fe`` and ``clk_reg`` is not timed (above).

.. image:: 043-final-layout.png
   :alt: Routed layout of revision A, release 1.2
