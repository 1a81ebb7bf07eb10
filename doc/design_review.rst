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
     - No change to the design then. Release 2.0 changed the rule: a read completed just before a
       core reset was acknowledged with 0, because the core reset cleared ``core_rdata`` while its
       acknowledge crossed. ``core_rdata`` now has no reset, and ``reg_rdata`` loads only for a
       read and keeps its value through a core reset, so the case no longer applies.
     - ``tests/extra/fmd_regs_reset_tb.sv`` (``make bench-regs-reset``: reads met by a core reset,
       and a monitor of ``reg_rdata`` for the whole run); testbench run ``reset_core``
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

Release 1.2 review
------------------

This review read the interface specification and the plan's Release 1.2 section and worked
through scan shift, a capture with a gate closed, function, the first cycle after each reset, a
memory test entry at a port load with ``out_ready`` low and high, and a pause around it.

Each finding was checked against the patched RTL before it was acted on. The RTL of 1.2 is
frozen with the ECO, so every fix is made in the documents, as a statement of what the design
does or as a rule for the tester and pattern generation. The last column names the target or run
that shows the behaviour, and says what no run covers.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Shift, capture and shift again with a group whose enable is low. The gate's latch is
       transparent while its clock is low, so ``scan_en`` must still be high at its test input
       when the last shift edge arrives there (up to about 2.6 ns after the port on
       ``clk_core``), low before the capture edge arrives, and high again only after the capture
       edge and before the first shift-out edge. If it falls early at one gate, that group misses
       the last shift edge and loads the wrong bits. If it rises before the capture edge reaches
       a gate or a scan enable, the group takes that edge or the chain input against the
       pattern. The specification gives ``scan_en`` no clock and no budget, and the plan's
       "within one cycle" covers only the setup side. The sign-off's case analysis and the ECO
       leave all 3,132 test inputs and every scan enable untimed, now behind 857 buffers that
       were sized for a static ``test_mode``.
     - high
     - The interface specification (Ports, Scan, Test timing) gives ``scan_en`` the clock
       ``clk_core`` and the budget of the other inputs (40% of the period, minimum 0), with one
       front-end period into ``clk_fe``. The tester changes ``scan_en``, ``test_mode`` and the
       reset ports only in the low phase of its clock, at least 19.53 ns before the next rising
       edge, and the specification gives the order of shift, capture and shift-out. The plan
       (Release 1.2, Timing) states what times these paths. No design change.
     - ``make routed-timing-v12``: the flow's constraints time ``scan_en`` on both routed 1.2
       layouts at both corners, setup and hold at the 2,924 gate test inputs and every scan
       enable on ``clk_core`` (worst setup +0.039 ns at the slow corner, at a gate's SCE pin,
       worst hold +0.157 ns slow and +0.033 ns fast, +0.032 ns in revision B). The sign-off's
       electrical check passes on revision A's 1.2 layout (run of its subset of checks), and on
       revision B it is run by ``make signoff``. Not covered: hold of ``scan_en`` at the 208 test
       inputs on ``clk_fe`` and at the scan enables of chains 6 and 7, which the constraints do
       not check, and a timed gate-level simulation, which was not run.
   * - E2
     - A capture edge, which all three clock ports take together, at which a crossing's source
       changes. In 1.2 a sample FIFO entry on ``clk_fe`` whose write enable is true loads at that
       edge. The core's read path and pointer synchronizers on ``clk_core``, with up to 2.6 ns
       of insertion against a small local tree, can take the old or the new value. The same holds
       for the request, acknowledge and read-data crossings of the register port. These paths are
       asynchronous in ``func`` and cut by ``scan_en`` in ``shift``, so no mode times them, and the
       captured value depends on the part.
     - medium
     - The interface specification (Scan, Crossings in capture) says that a capture edge pulsing
       more than one clock port leaves the 159 registers that take a crossing unknown, lists them
       by group with their counts, and has pattern generation mask them, or pulse one clock port
       alone. No design change.
     - Not covered by a run: a rule for pattern generation. The 158 receivers of release 1.2 are
       read from the crossing table of the sign-off's crossing check on revision A's 1.2 layout,
       and release 2.0 adds the first stage of the FIFO's running synchronizer on ``clk_fe``. ``make
       scan-capture-v12`` pulses the three ports together with zero-delay models, so it shows no
       race.
   * - E3
     - A pattern that releases ``rst_core_n`` in the capture cycle. With ``test_mode`` high the
       port reaches the registers directly, and through the reset term of the unit enable it also
       reaches the latches of both unit gates and of every group gate that carries the term.
       If the port rises early in the low phase, the units miss the edge as the specification
       says. If it rises near the edge, each gate's decision and each flop's recovery rest on an
       untimed path. This is new in 1.2, since in 1.1 the gates were open in capture whatever
       their enables were. The Scan section also says that the first edge after release is the
       first at which the domain's registers load, and then says that the units miss it.
     - medium
     - The interface specification (Scan) says that at the first edge after a release in
       ``test_mode`` the ungated registers load and the gated ones follow their enables. A
       pattern may drive a reset port low in the low phase before the capture edge and releases
       it in the low phase after it, so that no reset changes near an edge and every reset port
       is high at every shift edge. No design change.
     - Not covered by a run: a rule for the test program. The sign-off's shift mode bounds the
       reset ports to 7.30 ns through the bypasses, with setup at the gate enables (+1.649 ns)
       and recovery (+1.833 ns) met at the slow corner on revision A, and checks no removal.
       ``make scan-capture-v12`` holds the resets inactive.
   * - E4
     - The chip's test controller raises ``scan_en`` before ``test_mode`` at test entry, or drops
       ``test_mode`` first at the end. In between, ``scan_en`` high with ``test_mode`` low now
       opens every gate and shifts every flop while the resets go through their synchronizers.
       ``test_mode`` high with ``scan_en`` low runs the block in capture on whatever clock is
       present, with the resets bypassed. The specification calls the first combination invalid
       but gives no order for the two inputs, no clock state while they change and no recovery.
     - medium
     - The interface specification (Scan, Test timing) gives the order. ``test_mode`` rises
       before ``scan_en`` and falls after it, at least one tester period apart, with the reset
       ports high, and it says what each invalid combination does. Every test ends with the
       resets of E5, which also recover from a time spent with ``scan_en`` high and ``test_mode``
       low. No design change.
     - Not covered by a run: a rule for the test program. No simulation enters or leaves test
       mode. The capture test starts with both inputs high and ends there.
   * - E5
     - Function after a scan test. Shift opens the unit gates, so every SRAM is clocked at each
       shift edge with chain data in its wrapper's request registers (enables, address, data and
       BIST_EN). The documents name nothing that blocks those requests, so the coefficient banks
       take random writes and BIST_EN changes next to accesses. Afterwards every register holds
       chain data, BIST_EN and ``RUN`` included. The specification says that the coefficients
       survive a core reset and says nothing about a scan test, so a chip team can expect them
       kept.
     - medium
     - The interface specification (Scan, After a scan test) says that shift clocks every SRAM
       with chain data, so any macro may be written, that their contents and outputs are unknown
       to pattern generation, and that a scan test is followed by all three resets for at least
       200 ns with the clocks running and by a coefficient reload. Clocks and resets says that
       the coefficients do not survive a scan test. No design change: the wrappers do not block
       requests in shift, in 1.1 as in 1.2.
     - In part: ``make xcheck-v12`` starts the patched RTL with every register unknown, as a scan
       test may leave it, and shows every control output known and output words after the resets
       and a coefficient load. Not covered: it reads the ports, not BIST_EN at the macros, and no
       simulation of shift followed by function was run.
   * - E6
     - ``RUN`` cleared in the cycle of a ``block_done`` (as in G2) with a station write pending,
       then a memory test entry in the pause. Memory test opens the unit clocks, so the units
       get edges from about E2 on and ``gated_tick`` is high after each, while the datapath is
       said to have stopped at E1. The documents do not say what holds the units then, nor
       whether the register file takes any unit event after E1. A ``block_done`` or
       ``burst_done`` taken there would apply the pending entry to a group, stamp TABLE_FRAME
       and move BURST_COUNT or BURST_CYCLES, which the clear sequence does not reset. The
       specification also says without exception that setting ``RUN`` again resumes exactly
       where the datapath stopped, while a memory test or core reset in the pause loses the
       state and clears ``RUN``.
     - medium
     - Read from the RTL. From E2 on the units are clocked with ``dp_clear`` high, which clears
       their sequencers and event registers, so they make no event. The interface specification
       (Entry and exit) says that the register file takes no unit event after E2, what the
       station table, TABLE_FRAME and the burst counters read after an entry in a pause, and when
       a pending station write takes effect. The pause paragraph (Front-end interface) gains the
       exception for memory test and core reset. The plan (Clocks, resets and modes) says what
       holds the units.
     - In part: ``make bench-extra-v12`` (memory test in a burst) enters memory test in a pause
       on the patched RTL, reads BURST_COUNT as it was in the pause and restarts bit-exact. Not
       covered: a pause that began at a block_done with a station write pending, and TABLE_FRAME,
       BURST_CYCLES and the station table after it.
   * - E7
     - Memory test entry at a port load, worked three ways. With ``out_valid`` and ``out_ready``
       high and a word behind, the offered word is transferred at E2 and the next one is flushed.
       With ``out_valid`` low and a word reaching the port, nothing is transferred or loaded.
       With ``out_ready`` low, the offered word is lost and neither release loads. No word is
       lost or duplicated beyond what the specification says, but its Entry table has the stream
       flushed at E1 while the flush acts at E2 (1.1 could load at E2 only because the FIFO and
       skid word still held words). It does not say whether flushed words count in DROP_COUNT.
       The planned lockstep comparison names only cycles in which the port loads.
     - low
     - The interface specification's Entry table has the port still load at E1, and the FIFO, the
       word behind the offered one and ``out_valid`` clear at E2. The Output stream section and
       Requests that meet say that flushed words are not counted in DROP_COUNT, as the RTL does
       (``drop`` is masked by the flush in ``fmd_out``). The design is not changed beyond the
       ECO's output hold.
     - ``make out-hold`` (four entries in port loads under the hold monitor, passes on 1.2) and
       ``make out-hold-test`` (fails on 1.1 at all four); ``make lockstep-v12``, 40 entries in
       load cycles over four seeds with every port equal to 1.1 except ``out_data`` after the
       flush. Not covered: no run aims at a load at E1 or at the form with ``out_ready`` low, and
       DROP_COUNT after a flush is read only by the lockstep's random reads, against the same
       rule in 1.1.
   * - E8
     - The plan says that ``gated_tick`` is set by ``unit_clock_enable | scan_en`` so that it
       stays true to the unit clocks in shift. Every flop is a scan flop, so in shift
       ``gated_tick`` takes the chain and the term has no effect in any valid mode. In capture it
       holds a pattern value before the edge and takes ``unit_clock_enable`` at it, which agrees
       with the unit gates because ``scan_en`` is low. The result is deterministic, but a test team
       reading the plan would expect ``gated_tick`` forced high after shift.
     - low
     - The plan (Release 1.2, Clock gate test inputs) now says that ``gated_tick`` is a scan flop
       whose D is not taken in shift, that in function and capture it takes ``unit_clock_enable``
       as the unit gates do, and that the ``scan_en`` term is redundant in 1.2 and stays because
       the RTL is frozen.
     - In part: ``make scan-capture-v12`` checks that ``gated_tick``, an ungated register, loads
       its D at the capture edge and that the unit gates follow their enable. The two are not
       compared with each other.
   * - E9
     - The specification names three reset synchronizers, one of them for ``rst_fe_n`` with
       ``rst_core_n`` on ``clk_fe``, and the ECO keeps three bypass multiplexers. The plan
       (Clocks, resets and modes) says that on ``clk_fe`` each of the two resets is released
       through a synchronizer. If there are two there, one has no bypass, and in capture the
       FIFO's write half would not be controlled from the ports.
     - low
     - The plan (Clocks, resets and modes) was wrong: on ``clk_fe`` both resets are combined
       ahead of one synchronizer (``u_reset`` of ``fmd_fifo_write``), so the three synchronizers
       of the specification each have a bypass. The plan also names the three foreign level
       synchronizers, which carry data and need none. No design change.
     - Read from the RTL. The sign-off's crossing check on revision A's 1.2 layout lists both
       resets reaching ``clk_fe`` only at the two stages of that synchronizer, and ``make
       v12-ref`` and the ECO logs keep three bypass multiplexers on ``test_mode``. No check lists
       every synchronizer with its bypass.
   * - E10
     - Figures without a source. The ECO's timing table and "the first ECO run of each revision"
       cite no run, revision A's proof gives 46 s with no run, and revision B's proof has no
       result. The 857 buffers in 16 levels and the 4,002 clock tree cells and 4,005 clock nets
       name no run. The 1.1 slack into ``out_data`` is given for revision A only and from the
       sign-off's parasitics, so the cost of the new gates is not shown like for like. Revision
       B's +0.78 ns into ``out_data`` and +0.785 ns for the design read as if the design's worst
       path were better than its worst ``out_data`` path.
     - low
     - The plan (Release 1.2) cites the log of ``make v12`` for each revision for the layout and
       timing figures, gives the ``out_data`` slack before and after the ECO for both revisions
       on that extraction (A +1.89 and +1.67 ns, B +0.81 and +0.78 ns), explains B's +0.785 and
       +0.78 ns as one path, gives the source of the 857 buffers, and says why the sign-off
       counts 11 changed nets against the ECO's 10. The log prints the ``out_data`` slacks to two
       decimals only. The proof part gives each result with its target.
     - The run logs of ``make v12`` for both revisions, ``make equiv-v12`` (passed, 46 s) and
       ``make equiv-v12-ref`` (passed, 47 s). ``make equiv-revb-v12`` is run by ``make signoff``
       and has no result yet.
   * - E11
     - The aim of the change, that the 991 enable-only cells and about 10,700 faults become
       testable, is argued from structure alone. The plan's three checks (shift, capture
       simulation and ``make enable-cone``) show that the gates follow their enables, but none
       shows that capture patterns detect those faults.
     - low
     - The plan (Release 1.2, Proof and tests) gives the gain as a structural expectation and
       says that coverage is not measured in 1.2. No patterns were generated.
     - Not covered: no ATPG or fault simulation was run. ``make enable-cone-v12`` gives the
       structural count (0 enable-only cells on revision A's 1.2 netlist against 991 with 10,738
       faults in 1.1), and ``make scan-capture-test`` shows one stuck enable changing 198
       captured bits.

Several cases were found correctly specified. These are scan shift with the test inputs on
``scan_en`` (every gate open and every flop shifting, reset synchronizers included, with the
timing of E1 aside) and function with both test inputs low, which differs from release 1.1 only
in the output hold from E2 on. They also include the first cycle after each reset in function,
where the unit gates miss the edge that ends it and a pending register access is still served,
and memory test exit and restart with ``RUN`` cleared at X4. The polarities of the three select
gates, the three moved pins and the ten nets routed again agree with each other.

Release 2.0 review
------------------

This review read the interface specification and the plan's Release 2.0 section, with the kit's
SRAM LEF views and standard-cell Liberty files for sizes, pin positions and delays. It worked six
cases through the compact outline: the macros and channels against the core, the routing supply
at the tower channels' mouths, clock insertion to the top of the tower, IR drop with less
decoupling, revision B's output pins on the east edge and hold at the fast corner. The clock
case, the output pins and the static part of the IR drop case gave no finding.

No run was made for this review. Every figure below is arithmetic on the section's numbers or an
estimate from the kit's data, with 0.2 fF per um of wire from the Liberty wire-load tables, and
the last column names the target or run that would show it. In the clock case the farthest
``clk_core`` sinks are the registers at the east end of the top channel, about 2,054 + 1,271 =
3,325 um of wire from the clock pin, not the 2,940 um to ``A_CLK`` of ``u_dec0``. Seven
``sg13g2_buf_16`` stages of about 500 um (0.19 to 0.21 ns each at the slow corner), a clock gate
(0.33 to 0.38 ns) and two or three leaf levels still put the insertion at about 2.3 to 2.5 ns,
and the near sinks can be padded to keep the skew under 0.6 ns. Revision B's pins stand 8 Metal3
tracks (3.36 um) apart, and its output wire runs about 870 to 1,000 um from the registers at the
top channel's west mouth. With the early branch at its 2.0 ns cap, about 0.42 ns from clock to Q
and one or two buffer stages of 0.2 ns bring the path to about 2.8 to 2.9 ns against a budget
of 7.30 x 0.48 - 0.219 = 3.285 ns. The static drop scales with the current density in the area
the macros leave free, 1.35 rather than 1.23, to about 0.30% on VDD.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The 15 macros fit the core as placed. Every edge lies inside 10.08 to 2,111.52 um by 11.34
       to 1,402.38 um, neighbours stand 3.2 to 6.67 um apart, the tower channels measure 160.9,
       162.4 and 157.9 um and the corridor east of the tower 23.8 um. The north face of
       ``u_xform0`` gets no such channel. Its pins face north at y = 276.04 um, and the
       ``discriminator_loop`` box starts 56.56 um above them, which is all that the regions' 50 um
       clearance asks. After the 10 um keep-out the strip is 46.56 um tall, or 210 tracks of Metal3
       and Metal5. Of the macro's 213 wired pins, 109 lie under the box (x = 708.9 to 1,099.7 um).
       If each has its wrapper register at the pin (scan flops of about 69 um2), the 107 registers
       there fill 40% of the strip before any other cell. The whole face would need 47.1 um of
       tracks for its pins alone, the case of release 1.x's 100 um channels. The mouth bands
       protect only the tower channels and the space below the tower, and one of the three tracks
       still over in runs/046 lies at the north-east corner of ``u_xform0``.
     - medium
     - flow/regions.tcl holds each loop box out of a band in front of every macro face that carries
       pins, as deep as the 120 um that the plan asks of a tower channel. Here a box of about 394
       by 385 um from (708.9, 396.0) to (1,103.2, 781.0) keeps 55% density, stands 120 um over
       ``u_xform0`` and 54 um under ``u_hist2``, and stays clear of the pilot loop's box and of the
       mouth bands.
     - In part by run 051, whose global and detailed route show that corner. Not covered: no check
       measures the space between a loop box and a pin face outside the tower, so a later move of a
       box goes unseen until routing.
   * - C2
     - The outline table gives 62.95% of cells and macros over the core, and ``make
       compact-check-floorplan`` holds 63% as a ceiling. That leaves 1,400 um2, about 20 scan
       flops, against 58,700 um2 under release 1.x's 53%. Any change to the synthesized netlist
       larger than that stops the compact flow at the floorplan, although the limits that matter in
       this core are the cell densities in the free area and in the channels.
     - low
     - Set the compact ceiling with a stated margin, for example 64%, which leaves 30,600 um2 and
       43.9% cell density in the free area, and say in the plan what the ceiling protects.
     - ``make compact-check-floorplan``, which fails as soon as the netlist grows past the ceiling.
   * - C3
     - Mouths of the tower channels. At 4.52 tracks per um the top channel (160.9 um) has 728
       tracks, the middle one (162.4 um) 735 and the lowest (157.9 um) 714, about 20 fewer each
       under the via stacks if they take the share that run 007 found. The wired pins take 434, 430
       and 422, and revision B adds its 42 output nets to the top channel (476). That leaves 230 to
       290 tracks, twice the spare of release 1.x's 125 um channels, as long as the channels stay
       as sparse as in runs/046. Each channel already holds the wrapper registers at its pins and
       their tie cells, up to 416 to 430 scan flops of about 69 um2 and 258 to 292 tie cells of 7.3
       um2, which is about 31,000 um2 or 28% of the 110,000 um2 that the keep-outs leave (784.48 x
       140.9 um in the top channel). The 35% limit leaves about 7 points for everything else and
       acts in global placement only. Clock tree synthesis, repair and hold buffering run after
       flow/repair_placed.tcl has removed it, and nothing keeps their cells out of the channels,
       while trial 2 showed 445 to 512 tracks over at 47 to 56%. The global route of runs/046 (3
       tracks over) was taken before those steps.
     - medium
     - Cut each channel's partial blockage back to the rows between the register rows (10 um
       keep-out and about five rows, 29 um, from each macro face), so that legalization never sees
       it over a fixed register and it can stay through clock tree synthesis and repair. Report
       each of the seven areas' cell density after repair and fail above a stated limit, for
       example 40%.
     - Run 048, whose global and detailed route show the mouths with every cell placed. Not
       covered: no target reports the channels' cell density after clock tree synthesis or repair.
   * - C4
     - Decoupling in the compact core. At the 65.0 mW limit the block draws 54.2 mA at 1.2 V, or
       0.40 nC per 7.30 ns cycle, a switched capacitance of about 0.33 nF. The section's estimate
       of 1.3 nF of decoupling is 3.9 times that, against 9.2 times (3.03 nF) in run 033, and the
       free area caps it at 0.51 mm2 x 2.78 nF/mm2 = 1.42 nF. If a third of a cycle's charge is
       drawn in the few hundred picoseconds after the edge and comes from the decoupling, the droop
       is about 0.13 / 1.3 = 0.10 V (8.4%) against 0.043 V (3.6%) in release 1.x, before the idle
       logic's own capacitance is counted. The section states that no dynamic drop is analyzed, and
       the 3% limit of the sign-off applies to the static drop only.
     - medium
     - Add a dynamic drop analysis of the compact layout at the 65 mW activity with a stated limit,
       or at least give ``make compact-decap`` a floor in nF overall and per area at the loop
       regions and the tower channels. If the floor cannot be met in 0.51 mm2, release 2.0 needs
       another source of decoupling or a larger outline. The static estimate should scale by the
       free area (1.35, about 0.30%).
     - ``make compact-ir`` (static drop) and ``make compact-decap`` (amount of decoupling), both on
       run 051. Not covered: the dynamic drop, which no target analyzes and which the sign-off's
       static limit does not see.
   * - C5
     - Hold at the fast corner with shorter wires. Nets in the free area shorten by about 14% (the
       square root of 31.3 / 42.3) and the longest clock path by 11% (3,311 to 2,940 um). At the
       fast corner a scan flop takes about 0.16 to 0.19 ns from clock to Q and has a hold time of
       about -0.10 ns at D, SI and SE, so a chain hop keeps about 0.26 ns before skew and loses
       only a few picoseconds when its wire shortens. The SRAM inputs keep their registers at the
       pins. Port inputs timed with a minimum delay of 0, as the section gives for ``scan_en``,
       need about the fast insertion as data delay. That is roughly 1.2 ns (0.53 of the 2.3 ns
       estimated at the slow corner, from the ratio of ``sg13g2_buf_16`` delays), or three to four
       ``sg13g2_dlygate4sd3_1`` cells of 0.29 ns a bit, and it shrinks with the tree. The losses
       are thus small, but the section gives no hold margin to set them against. The sign-off's
       limits carry an uncertainty for setup only, ``make scan-en-timing`` fails only on negative
       slack from the flow's own parasitics, and the sign-off's modes hold ``scan_en`` by case
       analysis.
     - low
     - State the hold margin that the flow repairs to at the fast corner, let ``make
       scan-en-timing`` fail below that margin rather than below zero, and give the worst hold
       slack of each group (port inputs, SRAM inputs, chain hops and ``scan_en``) on run 051 beside
       release 1.x's.
     - The sign-off of both compact revisions (hold at the slow and fast corners in func and shift)
       and ``make scan-en-timing``, both on run 051. Not covered: hold of ``scan_en`` on the
       sign-off's extraction, and any margin above zero.

Of these, C2 needs no change, since the floorplan check allows 0.5 points over the starting
utilization, so the ceiling is 63.5% against 62.95%. C1, C3 and C4 were not acted on in release
2.0: no check keeps a loop region clear of a pin face outside the tower, none reports channel
density after the repairs, and no dynamic drop is analyzed. Run 051's sign-off found slew misses
where the rows beside the filter lanes and behind ``u_coef2`` are full after the repairs, which
is C3's concern seen from the other side (README, What is closed and what is open). C5's figures
are run 051's ``make scan-en-timing``: hold +0.067 ns on ``clk_core``, +0.437 ns on ``clk_fe`` and
+0.369 ns on ``clk_reg`` at the fast corner.

Review of release 2.0's mends
-----------------------------

This review read the requirements, the plan's section on the mends of the 1.2 RTL, the interface
specification's sections on clocks and resets, the register port, the front end and memory test
entry and exit, and eco/rtl-v20.patch with the RTL around it. It worked a core reset at each phase
of a register access and of a coefficient write, a pause at each point of the filter's run, a
register port reset in memory test and in the clear sequence, scan with ``test_mode`` high, the
two reset synchronizers of ``clk_core`` against each other and the timing of the reset's block of
the SRAM enables. Finding M1 was shown in a small simulation of ``fmd_bist`` with both reset
synchronizers, the others by working the RTL by hand.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - M1
     - A memory test reads a word, then ``rst_core_n`` falls and rises, and ``u_core_reset``
       resolves the release one edge later than ``u_port_reset``, as each may. ``bist_rdata``
       leaves its own reset first while its clock gate is still held open by the core reset
       (``read_delay[3] | ~rst_n``), so it loads the stale word of ``read_data``, against
       "After release, every register holds its reset value".
     - medium
     - Mended: the gate's enable is ``read_delay[3] | ~rst_port_n``, so it opens only for
       ``bist_rdata``'s own reset (eco/rtl-v21.patch).
     - ``make bench-bist-reset`` forces each synchronizer's release an edge late, and
       ``bench-bist-reset-test`` fails on the RTL of run 053 with the stale word.
   * - M2
     - A coefficient write acknowledged in the edges after a core reset's assertion: Core reset
       alone said such a write is undone by the reset, and also that the coefficients are kept.
     - low
     - The specification now says that a register write acknowledged so is undone and a
       coefficient write is kept. The RTL keeps it.
     - Not covered: no test writes a coefficient into that window and reads it back.
   * - M3
     - The plan said the paths from the reset through the clear arcs into the interface registers
       must settle within one period, the RTL's comment that they settle after the next edge, and
       the interface specification that a reset never changes an interface register's input
       between edges.
     - low
     - The documents now say the RTL's reason: those paths may settle after the next edge, and
       only the block of the enables must settle within the period, which ``make
       reset-assert-timing`` times.
     - ``make compact-reset-assert-timing`` (run 053, +1.883 ns)
   * - M4
     - Front-end interface gave the running synchronizer's change at most 59 ns after the STATUS
       read's edge, leaving out the late case (78.1 ns against ``reg_ack`` at 80 ns or later).
     - low
     - The figure now gives both cases and the 1.9 ns left in hand. The conclusion holds.
     - Not covered: the late case cannot be shown in simulation.

The review found no fault in the withdrawal of an acknowledged request (it falls within about
160 ns, before the core can leave a 200 ns reset), the reset-less ``core_rdata``, a coefficient
write issued one edge before, at or after the reset's edge, a register port reset at each step of
the access sequence, memory test entry and a core reset in memory test, pauses at each point of
the filter's run and the dividing edges, the front-end reset, the sample FIFO's halves taking the
core reset at different times, the output port released an edge before or after the core, and
scan with ``test_mode`` high.
