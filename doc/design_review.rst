Design review
=============

The plan was reviewed before design work by reading it against the requirements, with each
finding worked through as a concrete failing case. A second set of cases came from a later
reading of the plan. Every finding below changed the plan or the specification except R11, which
gives its reason. The last column names the test, assertion or run that covers it, and says so
where that is not yet in place.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Each half of a crossing was reset by its own domain alone. A core reset in mid-traffic
       cleared the FIFO read pointer (Gray 11010 to 00000, three bits at once), so the write side
       saw 21 entries in a 16-entry FIFO and overwrote unread slots. A front-end reset made the
       core read 22 stale samples, and ``reg_ack`` could still rise 80 ns after the core entered
       reset.
     - high
     - Each crossing is reset as a unit: every half takes both resets, and the write side ignores
       ``fe_valid`` while either side is in reset. The read side shows empty until both are out,
       and the core reset clears the acknowledge path. The lost samples are stated in the
       interface specification.
     - testbench runs ``reset_core``, ``reset_fe``, ``reset_reg`` (each reset alone in
       mid-traffic, access in the first cycle after); FIFO occupancy assertion in
       ``fmd_fe_fifo``
   * - R2
     - Revision B leaves the output 7.30 x 0.48 - 0.219 = 3.285 ns. After clock-to-output, a
       buffer and 785 um of wire (about 0.99 ns), the output registers need at most about
       2.2 ns of insertion, and a tree balanced to the tower's far end gives up to 3.0 ns. The
       ECO can't change the frozen tree.
     - high
     - The output interface registers sit on an early branch (at most 2.0 ns) at the north-east
       corner, within reach of both pin sites. Revision B's port budgets are timed on every
       revision A database.
     - constraints/fmd_revb.sdc timed on every database (make revb-timing): setup +0.970 ns at
       the slow corner on the routed layout of run 033; output registers at 1.920 ns of insertion
       (make clocks); revision B built by its ECO and signed off with its own configuration
       (runs/033)
   * - R3
     - SRAM words start unknown and only registers were reset. After reset the RDS decoder loaded
       an unknown sync state, the output FIFO went unknown, and a core reset alone joined seven
       old bin blocks to one new one.
     - high
     - A clear sequence writes zero to every word of the history, bin, loop and decoder SRAMs
       after every core reset (256 cycles), with ``out_valid`` low and input discarded. A run
       bit, reset to 0, gates the channelizer. A core reset restarts every station from zero
       state.
     - testbench run ``reset_core`` (output bit-exact with the model from zero state); the
       four-state check after every reset (make xcheck) on the RTL and the synthesized netlist
   * - R4
     - The macro forbids an access in the cycle before and after BIST_EN changes. Raised from
       ``bist_en`` at a random cycle, some macro had its enable high next to the edge more than
       half the time. In test the datapath sent words with valid tags, and after exit it resumed
       on test data.
     - medium
     - ``bist_en`` goes through a sequencer that stops the datapath, holds ``out_valid`` low,
       keeps every functional enable low for one cycle and then raises BIST_EN on all macros.
       Exit drops BIST_EN, keeps enables low one more cycle, runs the clear and clears the run
       bit. The clock gates stay open in test.
     - testbench run ``bist`` (entry in mid-traffic, every macro and port, exit, restart);
       assertion in both SRAM wrappers that no access stands next to a BIST_EN edge
   * - R5
     - At TAPS = 8 four lanes each owning a coefficient bank needed four single-port banks, but
       there are three (512 reads in 171 cycles, not 128). Odd TAPS gave fractional lanes.
     - medium
     - TAPS is even and the filter has TAPS/2 lanes. Paths p and 63-p share a coefficient and are
       computed together, so there are at most two coefficient reads a cycle.
     - channelizer model at TAPS 4, 6, 8 against the unit bench; assertion of at most two
       coefficient reads a cycle in ``fmd_polyphase``
   * - R6
     - Each lane was to own one history bank, but a stored sample serves every lane over its life,
       so two thirds of the products would have read the wrong bank.
     - medium
     - History slots are spread over the banks (bank = (slot div 64) mod 3) and reach the lanes
       through a three-way rotator, reading on both ports.
     - testbench run ``workload`` (bins reach the output bit-exact over 128 frames, more than a
       full turnover of the history)
   * - R7
     - With no spare slots and paths in ascending order, new samples of the next frame overwrote
       slots before the filter read them.
     - low
     - The commutator writes only in cycles that the filter leaves free, from the sample FIFO.
     - assertion in ``fmd_polyphase`` that no slot is written before its last read in the frame
   * - R8
     - RDS took its carrier only from the tripled pilot. A mono station with RDS has no pilot, and
       a stereo station may carry RDS in quadrature to the tripled pilot, where a single-phase
       mixer has zero gain.
     - high
     - RDS mixes to I and Q with its own 57 kHz NCO, seeded from the tripled pilot when present
       and at nominal frequency otherwise, and tracks the carrier with a per-station Costas loop.
       A pilot-present flag is reported.
     - model cases with a mono station carrying RDS 5 Hz off 57 kHz and a stereo station with RDS
       in quadrature (quality figures in the model section); the testbench workload carries both
       stations bit-exact
   * - R9
     - The stereo and RDS decoder was to sit in two tower channels at 84% density before halos,
       with 1,380 macro pins facing them.
     - medium
     - The tower channels hold only SRAM interface registers and hold cells. Stereo and RDS get
       a region west of the tower, with the pilot loop in its own placement region.
     - density by region in run 005 (runs/density-by-region.rst): tower channels 31 to 35%;
       rerun on the final layout of run 033: tower channels 42 to 50% with every repair and
       hold cell, fill and decoupling cells aside
   * - R10
     - The second filter row was 1,642 um wide with only 1,415 um west of the tower.
     - medium
     - ``u_hist1`` (MX) and ``u_hist2`` (R0) stack back to back with ``u_coef2`` beside them,
       about 940 um.
     - floorplan check in CI and in make signoff (scripts/check_floorplan.py: legal macros,
       orientations, halos), with its bad-input DEFs; passed on the final layout of run 033
   * - R11
     - The block takes all of the 3% IR-drop limit, while the chip's own drop adds to it.
     - medium
     - No change. The project has one level, so there is nothing to share between levels. The 3%
       is the block's own, measured from the chip's TopMetal2 crossings, and the integration
       notes state it with the crossing pitch assumed.
     - ``signoff run`` ir check with the crossings as sources (signoff/fmd_power.toml, pitch in
       the integration notes) and the project's own ``make ir`` with the same sources, both
       passed on the final layout of run 033
   * - R12
     - The outline was given as 2,200 by 1,470 um for 1.65 mm2, which is 51%, not 53%.
     - low
     - The outline is derived at 53% (about 2,160 by 1,440 um) and the floorplan script
       computes it from the synthesized netlist.
     - utilization and outline check in CI (scripts/check_floorplan.py): 52.96% and aspect 1.499
       at the floorplan of run 009

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ``rst_fe_n`` falling alone near a core clock edge cleared the FIFO's read half
       asynchronously while the commutator kept running, so one counter could count a sample and
       the next not, leaving every later frame one sample off. ``rst_reg_n`` could cut a write
       strobe the same way.
     - high
     - On ``clk_core`` the foreign resets are synchronized, assertion included, and used as
       synchronous clears, and the pointer and request synchronizers are one stage longer, so the
       clear arrives first. ``rst_core_n`` reaches ``reg_ack`` the same way on ``clk_reg``.
     - testbench runs ``reset_fe`` and ``reset_reg``, on the RTL and, in sign-off's gate-level
       simulation, on the final netlist of run 033; the crossings check of sign-off, passed on
       that layout
   * - S2
     - The memory test wrote two-port SRAMs through port A and read them through port B. The
       filter reads the history banks on both ports, so a stuck port A sense amplifier would pass
       the test.
     - medium
     - A ``bist_port`` input selects port A or B of a two-port SRAM for each read and write, so
       every port that the function uses can be tested.
     - testbench run ``bist`` (both ports of every two-port SRAM), on the RTL and on the final
       netlist of run 033
   * - S3
     - The plan said coefficients survive a core reset, but an asynchronously reset address or
       enable register could change a macro input inside its hold window and disturb a stored
       word.
     - medium
     - The SRAM interface registers carry no reset, so reset assertion never changes a macro
       input between clock edges and the coefficients do survive.
     - testbench run ``reset_core`` (no reload after reset, output bit-exact), on the RTL and on
       the final netlist of run 033; the timing of the interface registers is static and needs no
       reset check
   * - S4
     - A station-table change in mid-frame mixed two stations in one burst and carried the old
       station's loop, audio and RDS state into the new one.
     - medium
     - Table writes go to a pending copy that is applied when a block is complete, before the
       oldest samples are copied, and a changed station restarts from zero state at its next
       burst.
     - testbench run ``collisions`` with the ``retune`` case (unchanged stations bit-exact,
       moved stations from zero state), on the RTL and on the final netlist of run 033

Clock gating review
-------------------

The clock gating of release 1.1 (doc/plan.rst, Clock gating) was reviewed from the specification
and that plan alone, with concrete cases worked cycle by cycle: scan shift with every gate, the
gating check at the slow corner, groups that must load in the first cycle after a reset, a pause
and restart, and the memory test on every macro. Several findings asked for what the RTL already
did but the plan did not say. Those changed the plan's text, and the last column names the run
that shows the behaviour.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A core reset in the middle of a memory test write. If the wrapper gates opened on
       BIST_OPEN alone while the unit enable, which they also take, were low from reset until the
       clear sequence, BIST_EN and the last BIST_MEN and BIST_WEN would stay high, and the macro
       would repeat the stale write at the first clear cycle.
     - high
     - No change to the design: the unit enable includes the core reset (``~rst_core_sync_n``),
       so both the unit gates and every gate that takes the unit enable are open throughout a
       core reset, and BIST_OPEN is set then too. The plan now says so.
     - testbench run ``bist``, which asserts a core reset in memory test and checks the clear
       sequence that follows, and restarts from zero state bit-exact after a normal exit; run
       ``reset_core``
   * - G2
     - RUN cleared in the cycle of a ``block_done``: with the channelizer clock stopped, the
       pulse would be seen by the ungated register file in every cycle of the pause, counting
       FRAME_COUNT, retaking a station group and pushing the same output word again.
     - high
     - No change to the design: every one-cycle event that leaves a unit behind a unit gate is
       taken only in a cycle that follows an edge of the unit clocks (``gated_tick``), as in
       release 1.0. The new gates of the register file, station table and output FIFO open on
       those qualified events. The plan now says so.
     - testbench run ``pause`` (RUN cleared at a different point of each frame, counters held
       in the pause, every word compared with the model)
   * - G3
     - A memory test read: if the read register's gate opened only on a functional read, it
       would keep the last functional word, and a mask taken from the same flag would fall
       before the OR stage samples.
     - medium
     - No change to the design: the flag is registered from both the functional and the memory
       test access (MEN and REN, or BIST_MEN and BIST_REN), and the memory test result is still
       masked by the separate three-stage read pipeline. A selection of 15 hits no wrapper. The
       plan now gives both.
     - testbench run ``bist`` (writes and reads on all 15 macros and both ports of the five
       two-port ones, each read compared); unit bench ``control`` (``tb_macros``)
   * - G4
     - Memory test writes through port B of a two-port SRAM, now that port B has no functional
       write registers.
     - medium
     - No change to the design: the memory test registers, including BIST_WEN and BIST_DIN, are
       shared by both ports and stay. The plan now says so.
     - testbench run ``bist`` (``bist_port`` = 1 writes and reads on every two-port SRAM)
   * - G5
     - The bin buffer's group bins load with the copy reads, three cycles before the holding
       copies take their data, so one enable for both would load one of them at the wrong time.
     - medium
     - No change to the design: each has its own gate on its own window. The plan now names
       both.
     - unit bench ``channelizer`` (group samples compared with the model); testbench run
       ``workload``
   * - G6
     - ``reg_rdata`` after a core reset and a write with no read since must read 0. If the
       register port's read data loaded only on reads, it would keep the value from before the
       reset.
     - medium
     - No change to the design: the gated register is the core's copy of the read data
       (``core_rdata``), whose gate is open in reset, so its asynchronous reset applies; the
       register port's own copy still loads at every acknowledge. The plan's table now names the
       core copy, and each group's clock.
     - unit bench ``control`` (``tb_regs``, core reset then write); testbench run ``reset_core``
   * - G7
     - With the hold multiplexers removed, a missing term in an enable (a clear that must win over
       a write, a counter that loads on a write as well as on its event) silently changes a
       register.
     - medium
     - Each enable is the register's old load condition, written next to the register in the
       RTL, and the plan's table gives each group's enable. The function is held by the
       bit-exact benches rather than by a sequential equivalence proof against release 1.0.1,
       which was not run.
     - every testbench run bit-exact on the RTL and on both final netlists; the five unit
       benches; the sign-off's mutants check on the new RTL
   * - G8
     - The reset term in the enables: a reset held low from time zero sets no register behind a
       closed gate in simulation, and the plan's reason for the term was worded as if
       simulators waited for a clock edge in every case.
     - low
     - The term stays and the reason is stated exactly: with no edge of either the reset or the
       gated clock, the simulator never applies the reset. The reset reaching the enables is the
       synchronized one, and the gate's latch is closed while the clock is high, so its change
       cannot shorten a clock pulse.
     - unit bench ``control`` (``tb_regs`` reads the reset values of the settings, which failed
       before the term); the four-state reset check
   * - G9
     - The plan gave no margin for the gating checks and did not say where the gates stand in the
       tree. A gate ahead of a buffered group gets its clock earlier than its registers, which
       takes time from the enable.
     - medium
     - Every group gate is copied in layout until each copy drives at most four registers,
       next to them, so the gates are the tree's leaves and the enable has the full period less
       the leaf's delay. The unit enable is the same combinational signal at the unit gates and
       at the group gates, so no group stops a cycle after its unit. The plan's Clock tree
       section gives the structure, and the sign-off times the gating checks in both modes at
       both corners.
     - sign-off timing (gating setup and hold, func and shift, slow and fast); make clocks
   * - G10
     - The channelizer section said that the units finish their work while the clock runs
       during a pause, while the interface specification says that the unit clocks stop at the
       next edge and the datapath resumes exactly. A coefficient access in a pause opens the
       unit clocks for its cycles.
     - medium
     - The channelizer section now follows the interface specification, and the interface
       specification states that a coefficient access during a pause runs the datapath for the
       cycles of the access, as it has since release 1.0.
     - testbench run ``pause``; make bench-pause-coef (coefficient accesses in five pauses,
       three of them inside a filter burst, bit-exact)
   * - G11
     - The gates' test enable is ``test_mode``, so in capture the enable logic of every gate is
       unobserved and its faults are untestable.
     - low
     - Kept: ``test_mode`` keeps shift and capture equal to release 1.0 for every flop. The loss
       of coverage on the enable cones is listed in doc/scan.rst.
     - make scan-shift, scan-shift-revb (every chain shifts)
   * - G12
     - The plan said BIST_EN is low from power-up on, which reset-less flops cannot give before a
       reset, and gated the 6 to 8-bit SRAM address registers against its own rule of no gate
       under about 16 flops.
     - low
     - BIST_EN is low from the first core reset with the clock running. The rule now reads: no
       gate for a group under about 8 flops, and none under 16 flops unless it holds in most
       cycles.
     - testbench run ``reset_core``; the four-state reset check
