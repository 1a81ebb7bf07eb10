Own checks
==========

The project's own checks run beside sign-off and cover what the sign-off command does not
measure. The first proves that the netlist of the last layout stage equals the RTL. The second
simulates the block in four states and shows that no control output is unknown once a reset has
acted. Later sections cover the clock tree, the routed timing of each mode, the static IR drop,
the hand-off views and revision B. Both are make targets (``make equiv`` and
``make xcheck``), and the commands and job settings of the tools behind them are kept in
``tools/`` (the equivalence make include with its scripts, and the four-state run script).
Each target passes only on a clean result. A missing input, a tool that does not start, a time-out
or an undecided proof fails it.

Equivalence of the placed netlist
---------------------------------

The netlist is written from the placed database, after the scan flops have been swapped in and the
chains stitched, and after placement has buffered and resized. It is compared with a flat
word-level reference built from the same RTL that synthesis read. The synthesis stages guide the
proof. The registers are matched freely, so the claim is that every power-up of the netlist
behaves as some power-up of the RTL once all three resets have been asserted together. From then
on, every output and every pin of the 15 SRAMs is equal in every cycle of every clock.

The settings that narrow the claim are these.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Setting
     - Reason
   * - ``scan_en`` and ``test_mode`` held at 0
     - The proof covers the functional mode. Scan shift has its own simulation through every chain.
   * - ``scan_out`` removed from the reference and from a copy of the netlist
     - The RTL ties it low until the chains are stitched, so the two designs differ there by
       construction.
   * - All three clocks named, glitch and crossing rule off
     - With three asynchronous clocks the rule cannot hold. Crossings are judged by the sign-off
       crossing check instead.
   * - Reset of all three domains together, held 4 ticks
     - Four ticks cover the two-stage reset synchronizers and the synchronized foreign resets.
   * - Unknown values of the RTL taken as free
     - The reference holds x where the RTL reads past the end of an array (for example
       ``station_enable`` indexed by a station number above 47 in ``fmd_out``), and synthesis may
       give any value there. Without this setting the proof stays undecided.

The SRAMs are compared at their pins, so their contents and timing are outside the claim, and so
is timing in general.

To run it, the placed database must exist (``make place``). The target rebuilds it first if the
RTL or the scripts changed. The run writes its inputs and results to ``build/eq/placed/``, where
a verdict file holds the result. ``make equiv-fault`` repeats the proof with ``out_valid`` and
``reg_ack`` swapped at their output buffers in the netlist copy, and passes only if the difference
is found.

.. list-table:: Runs on the placed design of the RTL at commit 6be4252 (TAPS = 4), 3 threads
   :header-rows: 1

   * - Target
     - Netlist
     - Result
     - Time
   * - ``equiv``
     - 61,107 instances, 8,902 scan flops in 8 chains
     - equivalent (exit 0), 48,422 compare points
     - 62 s
   * - ``equiv-fault``
     - the same with ``out_valid`` and ``reg_ack`` swapped
     - not equivalent (exit 1), difference found at ``out_valid``
     - 109 s

Equivalence of the final netlists
---------------------------------

``make equiv-final`` and ``make equiv-revb`` run the same proof on the final netlists of revision A
and revision B. From release 1.1 the clock tree copies each register group's clock gate until
every copy drives at most four registers, so the final netlist of run 040 holds 3,130 gates where
the RTL has 275 (3,102 in run 037). Before the proof, the netlist copy has each copy joined back into its gate: its registers
move to the gate's output and the copy goes. A copy is joined only if its clock, enable and test
input carry the same function as its gate's. The first test is structural: the same source through
buffers and inverters of the same parity, or repair copies of one cell kind whose inputs match in
turn. A pin that fails it goes to a SAT proof in Yosys (``scripts/gate_enable_proof.py``) on the
logic cones of both nets, cut at registers, gate latches, macros and ports and built from the
kit's cell functions. The test inputs are left free there, which is stricter than the main proof.
A pin is joined only on a closed proof; a counterexample, a timeout or a tool error refuses it and
fails the target.

On run 037's layouts the structural test refused ten enable pins in each revision, in four gate
groups where timing repair had rebuilt an ``and2`` enable as a ``nand2`` and an inverter, with the
inverters split differently along the chain, so both targets failed in that run. With the proof,
2,817 of the 2,827 copies are joined structurally and 10 by proof, and both final netlists prove
equal to the RTL (4,737 compare points, about 80 s each). ``make equiv-revb-test`` plants two
faults that the proof must refuse with a counterexample: a copy whose enable is its test input,
and a copy whose enable cone differs only by an inverter six logic cells down. Without the join
the proof of revision B ran out of its 900 s with 1,211 gate latches unpaired.

Reset check in four states
--------------------------

The testbench ``tests/xcheck/fmd_xcheck_tb.sv`` is small and separate from the sign-off
testbench. It keeps all three clocks running at their own rates with unaligned edges, memory test
and scan idle, and a broadband sample stream from a linear feedback shift register on the front
end. The output sink holds ``out_ready`` low around every reset and otherwise takes about three
words in four. We hold it low on purpose, because a ready sink would flush an output stage that had
lost its reset and hide the fault.

Every reset is held 250 ns, above the 200 ns that the interface specification asks for. The
sequence is as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Step
     - What is driven
   * - Power-up
     - All three resets asserted together, then released one by one
   * - Start
     - All coefficients loaded, 48 stations enabled, ``RUN`` set, 24 words taken
   * - Core reset alone
     - Asserted in mid-traffic, then the stations and ``RUN`` are written again
   * - Front-end reset alone
     - Asserted in mid-traffic
   * - Register port reset alone
     - Asserted in the middle of a register read, then the ID register is read
   * - All resets together
     - Asserted in mid-traffic and released together

The check is armed 250 ns after the first reset is asserted and stays armed to the end. At every
cycle of its clock it flags these outputs if any bit is x or z.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Output
     - Clock
     - Why it counts as control
   * - ``reg_ack``
     - ``clk_reg``
     - The host's handshake. An unknown value can end or repeat an access.
   * - ``out_valid``
     - ``clk_core``
     - The stream's handshake, taken by the receiver without qualification.
   * - ``out_data[39:32]`` while ``out_valid`` is high
     - ``clk_core``
     - The kind and station tag decide where the receiver sends the word.

The remaining outputs are data and are not judged. ``reg_rdata`` is qualified by ``reg_ack``, the
payload of ``out_data`` by ``out_valid``, ``bist_rdata`` is read only under memory test, and
``scan_out`` carries the last flop of a chain, which need not be reset. Thirteen checkpoints, one
after each reset has acted and one after traffic has resumed, pass only if no unknown output was
seen since the previous one. A step that does not get its 24 output words fails too.

``make xcheck`` runs three simulations.

.. list-table:: Runs with the RTL at commit 428b5c6 and the netlist synthesized from commit 6be4252
   :header-rows: 1

   * - Run
     - Design
     - Result
     - Time
   * - ``xcheck-rtl``
     - RTL with the SRAM models
     - 13 passed, 0 failed, 121 words out
     - under 1 s
   * - ``xcheck-fault``
     - RTL with the reset of ``fmd_out_port`` held inactive (define ``FMD_XCHECK_FAULT``)
     - ``out_valid`` unknown from 255.5 ns on, so the run fails as it should
     - under 1 s
   * - ``xcheck-netlist``
     - synthesized netlist with the PDK's cell models, without timing
     - 13 passed, 0 failed, 121 words out
     - 2 s

The netlist from the placed database, with the scan chains stitched, also passed once with 13
checkpoints. On the synthesized netlist the same fault was seen once by forcing the reset pin of
the ``out_valid`` flop inactive, which gave ``out_valid`` unknown from 255.5 ns. That form of the
fault depends on a cell name, so it is not kept.

The reset check never enters memory test or scan, and it runs one seed. The random input decodes
no RDS block, so only audio words reach the output and the RDS kind code is not seen. Before the
first reset every output is unknown by design and is not judged.

Hand-off views
--------------

``make views-check`` reads back the views that ``make views`` wrote for each revision (see
:doc:`integration`, Views). It builds nothing, so a view that is missing stays missing and fails
the check. ``scripts/check_views.py`` fails a revision's folder on any of these.

* One of the fifteen views is missing or empty.
* The GDS file does not start with a GDSII header record.
* A port bit of the netlist's module ``fmd`` has no pin, or a pin without a shape, in the LEF, the
  LEF has a signal pin that is no port, or VDD or VSS is missing as a power or ground pin.
* A Liberty file has no cell ``fmd``, its library name or nominal voltage is not that of its
  corner (1.08, 1.20 and 1.32 V), a clock pin is missing or not marked as a clock, or the
  ``out_data`` bus lacks a bit or a bit has no timing arc. The voltage catches a model written
  in a session that had another corner loaded.
* The clock-to-output of ``out_valid``, ``out_data[0]``, ``reg_ack`` or ``bist_rdata[0]`` (the
  first entry of its first rise table) does not fall from the slow model to the typical one and
  from the typical to the fast one. A model written with several corners loaded carries the slow
  delays whatever its header says, and a fast model with slow clock-to-output would hide hold
  misses at the top.
* A SPEF file has no ``*DESIGN "fmd"`` header or no net.
* A mode's SDC of a corner has no ``create_clock`` for one of the three clocks, no port delay
  with a reference pin on one of them, or a reference pin on a register that is no instance of
  the netlist.

``make views-check-test`` takes the first revision's folder, which must pass, and breaks a copy
of it in eleven ways, one at a time: a Liberty file removed, a SPEF file emptied, ``out_data``
renamed in the slow model, ``clk_fe`` renamed in the typical model, the pin ``out_data[7]``
taken out of the LEF, the fast model's voltage set to the slow corner's, the fast functional SDC
removed, ``clk_reg``'s clock taken out of the typical shift SDC, the reference pins stripped from
the slow functional SDC, a reference register of the fast shift SDC renamed, and the slow
model copied in as the fast one under the fast corner's name and voltage. On the views of run
039 the first entry for ``out_valid`` is 2.673, 1.711 and 1.185 ns at slow, typical and fast in
revision A, and 3.087, 1.946 and 1.317 ns in revision B. The copies link to
the unchanged views, so the test takes a few seconds. It passes only if every broken copy fails
for the reason expected.

On revision A of run 009 the check passed with 318 ports in the netlist and the LEF, and the six
broken copies of that time failed as they must. In run 040 both revisions pass with 15 views
each, and all eleven broken copies fail.

Views read back
---------------

``make views-readback`` reads each revision's SDC view of each mode and corner back on the final
database at that corner with the view's own SPEF, and the project's constraints of the same mode
the same way, each in a session of its own with the SPEF read before the constraints.
``scripts/compare_readback.py`` fails when a reading is missing, lacks its setup or hold line, or
when the two differ by more than 1 ps (see :doc:`integration`, Views). Its first run on the layouts of run 033 failed with seven
readings apart by up to 45 ps, because the sessions read the constraints before the SPEF, so the
project's constraints took their reference registers from unextracted clocks. With the SPEF first
it passed with the slow and fast corners read, and fast setup within 20 ps. On the layouts of
run 037 that margin was exceeded (22 to 31 ps), because a single SDC written at the slow corner
fixes the slow corner's reference registers. Each corner's SDC is now written at its own corner,
and on run 037's layouts all twelve readings agree exactly with a tolerance of 1 ps everywhere.
Read the old way, the same layouts fail with four readings apart. A copy of the readings with
one hold figure changed, and one with a reading removed, both fail.

Revision B against revision A
-----------------------------

Revision B is an ECO on revision A's final database (``make revb``), and the clock tree is shared
between the two revisions. ``make revb-check`` runs ``scripts/eco_compare.py`` on the two final
DEFs and fails on any of these.

* More than 1,500 cells are added, resized, moved or removed. Fill cells are left out of the
  count, and the kit has no tap cells. A resized cell counts once, and the script says how many
  of the resized cells also moved.
* A clock cell is missing, added, resized, moved or turned. Clock cells are the buffers,
  inverters, delay cells and clock gates reached from ``clk_core``, ``clk_fe`` and ``clk_reg``
  through the DEF's nets.
* A clock sink (a flop's or SRAM's clock pin, or any other pin on a clock net) is on a leaf
  driven by another clock cell, has left the tree, or is new.

The script prints the count by class, so the run record can quote it. ``make revb-check-test``
writes two broken copies of revision B's DEF, one with the first clock cell moved by one site
and one with a flop's clock pin moved to another leaf, and runs the comparison on each and on
the real DEF with a limit of 0. It passes only if all three fail.

The sign-off's frozen check judges the same database against revision A as well, in
signoff/fmd_revb.toml. The script is kept beside it because it runs in seconds and names each
clock cell that changed, where the frozen check gives counts.

Clock insertion and skew
------------------------

``make clocks`` times the final database at the slow corner with the routed parasitics that
``flow/extract.tcl`` writes from the DEF (the sign-off's extraction, capacitance times 1.12). For
each clock it takes the latency of every register clock pin and SRAM clock pin, midway between
early and late arrival, and fails when the latest is over 3.0 ns (insertion), when the latest
less the earliest is over 0.6 ns (skew), or when the output interface registers of ``u_out.u_port``
stand later than 2.0 ns. The SRAM clock pins count in the skew, although each SRAM is clocked
ahead of its interface registers on purpose, because the plan's 0.6 ns covers every sink of the
tree. The report also gives each SRAM's lead over the mean of its own interface registers.
``make clocks-test`` runs the check on the placed database, which has no tree, and passes only if
the check fails there.

Routed timing
-------------

``make routed-timing`` times revision A's final database in the modes ``func`` and ``shift``,
at the slow and the fast corner, one corner a session, with the same parasitics as the clock
check and the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one. Any
negative setup or hold slack fails. ``make revb-timing`` times revision B's own final database
with its own SPEF in the same way, in ``func``, ``shift`` and its own mode ``revb``
(``constraints/fmd_revb.sdc``), and writes its reports under the revision's folder. The check was seen to fail in run 011
on a layout whose hold ECO had run with both corners in one session (-0.003 ns at ``scan_in[0]``).

Timing of ``scan_en``
---------------------

``make scan-en-timing`` times ``scan_en`` and ``test_mode`` into all three clock domains of both
compact revisions, with release 2.0's flow constraints (constraints/fmd_flow_compact.sdc, see
:doc:`plan`, Release 2.0: compact outline, Timing of scan_en). The sign-off's modes hold both
ports by case analysis, so the sign-off does not time them. ``flow/report_scan_en.tcl`` reads
each final database at the slow and the fast corner, one corner a session, with the same
parasitics as the routed timing check and propagated clocks. It stops on a database without a
clock tree. The endpoints are the test inputs of the clock gates and the scan enables of the scan
flops, and the script stops if it finds none of either. For each port, clock and check (setup
and hold) it reports the worst path to a gate test input, to a scan enable and to any endpoint.

``scripts/check_scan_en_timing.py`` prints the worst slacks by revision, corner, clock and check,
and fails on any of these.

* A negative slack.
* A clock domain in which no setup path, or no hold path, from ``scan_en`` to a gate test input
  or a scan enable is timed.
* A report that is missing, was timed with other constraints or at another corner, lacks the
  count of endpoints, ends early, lacks a section or has one twice, or holds a line the script
  does not parse.
* A path that does not start at its port, is of the other check, is captured by another clock,
  or ends at a pin of another kind than its section asks for.

``make scan-en-timing-test`` times revision A with the flow constraints of release 1.x
(constraints/fmd_flow.sdc) at both corners. The check must fail there on the untimed hold from
``scan_en`` into ``clk_fe`` and ``clk_reg`` at each corner, and must still find setup in every
domain and hold in ``clk_core``. The test then writes six broken copies of the slow report (a
section removed, the last line removed, a stray line, a slack line removed, a slack set to
-0.123 ns, and the other corner in the header) and passes only if each copy is refused for the
reason expected. The check passed on run 051's layouts and fails on run 053's (tb/pending,
scan-en-timing), and there the test's copy with a slack of -0.123 ns is refused only for the
worse slacks already in the report.

Static IR drop
--------------

``make ir`` analyzes the grid of the final database at the typical corner, 1.2 V, with every net
switching in a fifth of the core cycles, and feeds it only where the chip's TopMetal2 straps cross
the block's TopMetal1 straps of the same net (``scripts/power_sources.py --vsrc``, the pitch of
:doc:`integration`). Every layer gets the resistance of the technology LEF first. The check fails
when either rail drops more than 3% of the supply, or when the analysis reports no worst-case drop
for a rail. It stands beside the sign-off's own analysis, which takes the testbench's workload
activity. The check was seen to fail in run 011, at 7.2% on VDD,
while it still carried the timer's default activity through the logic.

Resets into the coefficient banks
---------------------------------

``make coef-reset`` (``make compact-coef-reset`` on release 2.0) reads the synthesized netlist
with the cell and SRAM Liberty files (``scripts/check_coef_reset.py``) and holds ``test_mode``
and ``scan_en`` at 0, propagated through every cell by its Liberty function. A net is
asynchronous if it is one of the three reset ports, the output of a cell with a sensitized
asynchronous input, or the output of a flip-flop or latch whose set or clear is asynchronous. The
protected inputs are every input of the three coefficient macros and the data, enable and
clock-gate enable inputs of every reset-less cell whose output reaches one of them through logic
or as a clock. The check fails on any protected input that an asynchronous net reaches, and
prints each with one driver chain. A cell or Liberty it cannot read, or a count of coefficient
macros other than three, is a failure. ``make coef-reset-test`` synthesizes the 1.2 RTL as
released (``build/rtl-1.2``), whose core reset is asserted asynchronously, and passes only if the
check fails there with at least one finding (99 protected inputs when it was written).

Core reset assertion into the SRAMs' enables
--------------------------------------------

The core reset falls at the last stage of its synchronizer (``u_core_reset``) and clears the
core through the reset tree, and what the cleared registers drive settles only after the next
edge of ``clk_core``: on the layout of the merged RTL before the enables were blocked, paths
from the last stage through the clear arcs into the SRAMs' interface registers ran 2.5 ns over
the period. No SRAM may therefore be accessed in those cycles. ``make reset-assert-timing``
(``make compact-reset-assert-timing`` on release 2.0, ``flow/report_reset_assert.tcl``) reads the
final database at the slow corner with the extracted parasitics and finds every reset-less
register that drives an access enable (``A_MEN``, ``B_MEN``, ``A_BIST_MEN``, ``B_BIST_MEN``) of the
15 SRAMs. Each must have a plain data path from the last stage, with the clear arcs untimed, and
every such path must meet the period: that is the synchronized reset holding the enable low from
the edge after it falls. The check fails on a register without such a path, on an enable driven by
a register with a reset or by logic, on a path that starts elsewhere, on negative slack and on a
report section that is missing. ``make reset-assert-timing-test`` runs it with ``clk_core`` at
1.0 ns, where it must fail on negative slack.

Revision B's port budgets
-------------------------

``make revb-budgets`` reads the routed timing report of revision B's layout in its mode ``revb``
at the slow corner and takes the external delay of every path that starts at an input port or ends at an
output port. Each delay must be at least the share of its clock's period that the matching entry
of ``signoff/fmd_revb_ports.toml`` gives (52% for the front end and the output stream, 50% for
``out_ready``), and the front end, ``out_ready`` and ``out_data`` must each be judged on some
path. The sign-off's own sdc check cannot stand in for it: under ``signoff/fmd_revb.toml`` it
passes revision A's constraints as well, so the revision B entries bind nothing over the locked
ones (tb/pending). ``make revb-budgets-test`` runs the check on revision A's constraints, where it
must fail.
