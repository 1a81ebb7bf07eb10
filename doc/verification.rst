fmd verification
================

The top-level testbench (``fmd_tb``) checks the block at its ports against :doc:`interface` and
against the reference model. It holds one instance of ``fmd``, named ``dut``, with the default
parameters, and never looks inside it. The model's output words for a case come from
tests/cases/, and every word that leaves ``out_data`` is compared with them bit for bit. The
assertions in the RTL run in every run, so a failed assertion fails the run.

Bench structure
---------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - File
     - Contents
   * - tb/fmd_tb.sv
     - Clocks and resets, the instance, the front-end source, the memory test driver, case
       loading and the runs
   * - tb/fmd_tb_host.sv
     - Register port host with the four-phase handshake and its checks
   * - tb/fmd_tb_sink.sv
     - Output receiver: ``out_ready`` patterns, the comparison with the expected words and the
       valid/ready checks
   * - tb/fmd_tb_pkg.sv
     - Strict reader for the case files
   * - tb/bench.mk
     - Build and runs in Verilator, included by the Makefile

The three clocks run at their nominal periods with different start phases: ``clk_core`` at the
period given by ``+period_ns`` (7.3 ns), ``clk_fe`` at 19.53125 ns and ``clk_reg`` at 40 ns. Every
process of the bench acts 1 ns after a rising edge of its clock, where the outputs of that edge
have settled, and drives its inputs for the next edge. Sequence steps that must come after the
receiver act 2 ns after the edge. This keeps the bench free of races with the design's registers
in any simulator and on a netlist without delays.

A run starts with all three resets low for 240 ns, releases them at different times and waits
until STATUS shows the clear sequence ended. TAPS is read from STATUS, and the case must load
32 x TAPS coefficients. The case's register writes follow, then RUN, and the first sample is
presented only after STATUS reads running, so that it is sample 0 of frame 0. Samples arrive one
in every four ``clk_fe`` cycles (12.8 MS/s).

Checks in every run
~~~~~~~~~~~~~~~~~~~

* Every output word equals the next expected word. In the backpressure run the received words
  must be an in-order subsequence of the expected ones instead.
* All expected words arrive within 40 us of the last sample fed, and no further word arrives in
  the 8 us after that.
* ``out_valid`` never falls and ``out_data`` never changes while a word waits, except on a core
  reset or memory test entry. While ``out_valid`` is low, ``out_data`` holds the last word
  offered (0 after a core reset). ``out_valid`` stays low from power-on to the first word, during
  every clear sequence and from edge E2 of a memory test entry on.
* ``reg_ack`` rises only for a request, is low while ``rst_reg_n`` is low, and is low after at
  most the fourth ``clk_reg`` edge of a core reset. It must rise within 5,000 ``clk_reg`` cycles of
  a request and fall within as many after the request drops. After a write, ``reg_rdata`` still
  holds the previous read's data.
* At the end: FRAME_COUNT equals the frames fed, STATUS reads running only, TABLE_FRAME is the
  frame of the last station-table change, DROP_COUNT is 0 unless words were dropped on purpose,
  and PILOT_PRESENT and RDS_SYNC equal the case's count file.
* A watchdog ends the run after 400 us plus three times the case's length in simulated time.

Runs
----

Each run is one ``+test=NAME`` plusarg and uses the ``workload`` case (128 frames, all 48
stations) unless said otherwise.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Run
     - What it does and checks
     - Covers
   * - workload
     - The whole case at full ``out_ready``. The performance counters are cleared by a write to
       BURST_COUNT once FRAME_COUNT reads 2 and read at the end, BURST_COUNT first. The run prints
       ``FIGURE station_msps`` as 8 x BURST_COUNT x 137 / BURST_CYCLES and checks that bursts
       average 54 cycles. It gives the activity for the power analysis.
     - R6, station schedule, the specification's throughput goal
   * - reset_core
     - A core reset in mid-traffic with samples still arriving. A STATION write issued during
       the reset gets no acknowledge until the release and then takes effect. STATUS shows the
       clear sequence, every register reads its reset value and the coefficients read back
       unchanged. After a restart, a second core reset follows, and the first access after its
       release, in the first ``clk_reg`` cycle, sets RUN during the clear sequence. RUN holds and
       the whole case is then bit-exact from zero state, with the coefficients never reloaded.
     - R1, R3, S3, core reset alone, register access during a core reset, RUN written in the
       clear sequence
   * - reset_fe
     - The input pauses after frame 5. While the core still works on that frame, ``rst_fe_n``
       goes low and junk samples keep arriving. Frame 5's words must come out during the reset.
       Junk is presented at the first four ``clk_fe`` edges after the release and must be
       ignored, and the next sample, presented at the sixth edge, must be taken. The rest of the
       case is then bit-exact, which shows that no junk sample was taken. A second front-end reset
       falls in mid-frame with the FIFO holding samples. The core must keep running and sending
       words, which are only counted, and a core reset afterwards restarts exactly (32 frames).
     - R1, S1, front-end reset alone
   * - reset_reg
     - ``rst_reg_n`` goes low while a read is in flight and the stream runs. The host drops the
       request with the reset and repeats the read in the first ``clk_reg`` cycle after the
       release. CONTROL, STATUS and the station table are unchanged, and the whole case is
       bit-exact.
     - R1, S1, register port reset alone
   * - backpressure
     - ``out_ready`` follows a random pattern (high about 70% of cycles) and is held low for five
       frames. The 18 words kept through the stall must be the next 18 in order and leave in 18
       consecutive cycles at full ready. The gap after them must equal DROP_COUNT, and words
       received plus DROP_COUNT must equal the words expected. A write then clears DROP_COUNT.
     - output stream, full FIFO
   * - coef_run
     - Reset values of every register, writes to read-only, reserved and unmapped addresses
       (including the first address past the coefficients), and every coefficient written and
       read back with a pattern and its complement. Samples presented before RUN move nothing
       (FRAME_COUNT stays 0, no word leaves). After RUN, 24 frames are bit-exact. Clearing RUN
       then stops the datapath, and three more frames of samples leave FRAME_COUNT unchanged.
     - R3 run bit, register map
   * - bist
     - Memory test is entered in mid-traffic. STATUS shows memory test, ``out_valid`` is low from
       E2, and a coefficient write issued in test is held until the exit. Every word of all 15
       SRAMs is written and read back with a pattern and then with its complement, back to back
       at one access a cycle, with the read data checked exactly four edges after the request
       and held afterwards. A two-port SRAM is written on one port and read on the other, and the
       ports swap for the complement. ``bist_sel`` 15 reads 0, and a 64-word SRAM ignores
       ``bist_addr[7:6]``. After the exit, RUN reads 0, FRAME_COUNT and the flags read 0, the
       station table is kept, the held coefficient write has landed, and after reloading the
       coefficients the whole case is bit-exact. Then a memory test entry raised during the
       clear sequence after a core reset must wait for its end, and a core reset in memory test
       must end it.
     - R4, S2, memory test entry and exit, coefficient access during memory test
   * - collisions
     - The ``retune`` case. While frames 0 to 63 run, every coefficient is written again with
       its own value and read back while the filter reads the banks. The case's STATION writes
       land while FRAME_COUNT reads 64 (the input pauses after frame 63), and TABLE_FRAME then
       reads 64. Station 20 is disabled at frame 80 and enabled again at frame 100. Its words
       must vanish from the stream from its first burst at or after frame 80 to its first burst
       at or after frame 100, without counting as drops, and continue from the state it kept.
       All words are bit-exact, the moved stations from zero state.
     - S4, coefficient write while the filter reads, station-table change in mid-frame,
       enable change alone

The assertions in the RTL cover R5 (at most two coefficient reads a cycle), R7 (no history slot
written before its last read) and R4 (no SRAM access next to a BIST_EN edge), and run in every
run above.

Running
-------

``make bench`` builds the bench in build/bench/ and runs every run, printing a verdict and the
time for each, and fails if any run fails. ``make bench-NAME`` runs one. Each run's log is
build/bench/NAME.log. The build follows sign-off: Verilator with ``--binary --timing``, the RTL
files of rtl/ with the package first, the library clock gate model in sim/ and the SRAM models of
the PDK with ``FUNCTIONAL`` defined. A run passes when its last line before the simulator's report
is ``BENCH PASS`` and its log holds no ``BENCH FAIL``, error or failed assertion.

A failed check prints ``BENCH FAIL`` with the simulated time and what differed, for example::

  BENCH FAIL 286093.0 ns output stream: word 500 (frame 83) is 0x140d700d70, expected 0x140d700d71

The bench reads the case files strictly. Every line must hold exactly the stated number of hex
digits, lines that start with ``//`` are the generator's comments, and the line counts must agree
with NAME.count.hex. A missing file, a bad line or a wrong count fails the run.

Results
-------

Run with ``make bench`` on the RTL at TAPS = 4 as committed in d58e12e, in Verilator 5.046.

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 40 18

   * - Run
     - Result
     - Wall time (s)
     - Figures
     - Simulated (us)
   * - workload
     - pass
     - 0.3
     - 768 words bit-exact, ``station_msps`` 20.308 (BURST_COUNT 761, BURST_CYCLES 41,070)
     - 409
   * - reset_core
     - pass
     - 0.4
     - 768 words bit-exact after two core resets
     - 557
   * - reset_fe
     - pass
     - 0.5
     - 768 words bit-exact across the front-end reset, 192 after the exact restart
     - 583
   * - reset_reg
     - pass
     - 0.3
     - 768 words bit-exact
     - 408
   * - backpressure
     - pass
     - 0.3
     - 756 words received in order, 12 dropped, 768 expected
     - 409
   * - coef_run
     - pass
     - 0.3
     - 977 register accesses, 144 words bit-exact
     - 483
   * - bist
     - fail
     - 0.4
     - 6,144 writes and 6,149 reads correct, 768 words bit-exact after the exit; fails at the
       core reset in memory test (see Open misses)
     - 594
   * - collisions
     - pass
     - 0.3
     - 765 words bit-exact (768 less station 20's three disabled bursts)
     - 421

All eight runs take about 3 s together, well inside the 40 s that sign-off allows. Building the
bench takes about three minutes. The design and bench checks of ``signoff run --only
design,bench`` gave the same verdicts (14 of 14 design items, every bench item but the bist run,
2.3 s of simulation in all, ``bench_station_msps`` 20.308).

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each of these was run once on a bad input, in a scratch copy, and failed as it should.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Bad input
     - Outcome
   * - One bit flipped in word 500 of workload.expect.hex
     - workload fails with the word mismatch above
   * - A non-hex digit in a register file
     - The load fails and names the file and line
   * - Cases for TAPS = 6 against the RTL at TAPS = 4
     - The TAPS check fails, and so do the words from frame 4 on
   * - Case files missing (bench started outside the repository root)
     - Every run fails at the load
   * - ``bist_rdata`` registered one cycle early in ``fmd_bist``
     - bist fails on the read data
   * - Output FIFO full at 15 words in ``fmd_out``
     - backpressure fails: the words kept through the stall are not 18 in a row
   * - Junk also presented at the fifth ``clk_fe`` edge after the front-end reset
     - reset_fe fails from frame 7 on, because the junk sample is taken

Not checked
-----------

* RDS words and the flags. Block sync needs at least two blocks of 26 bits at 1187.5 bit/s
  (about 44 ms of signal, 17,500 frames), while the bench simulates about 1 ms of signal a
  second. The cases therefore hold no RDS word and expect PILOT_PRESENT and RDS_SYNC clear, which
  the bench does check. The R8 cases (a mono station with RDS 5 Hz off 57 kHz, a stereo station
  with RDS in quadrature) are run on the model alone, and the bench only shows those stations'
  audio bit-exact over 128 frames.
* Other values of TAPS and of the gain registers. The bench may not override parameters, and
  the cases keep the gains at their reset values.
* A de-emphasis change at a retune, which the model rejects.
* Outcomes that depend on where a reset falls within a crossing: a register write cut by
  ``rst_reg_n`` after the core started it, an access repeated after a core reset because its
  acknowledge was lost, and the two or three cycles in which the FIFO's read half still delivers
  after ``rst_fe_n`` falls.
* Collisions in one exact cycle: a RUN write in the cycle in which a memory test exit clears it,
  a DROP_COUNT or BURST_COUNT write in the cycle of a new event, and a station write in the cycle
  of a block_done.
* A sample that arrives at a full FIFO, which the block does not report.
* Clock frequencies off their nominal values, scan shift, and unknown values after reset (the
  four-state simulation covers those).

Open misses
-----------

These fail today and stay in the bench as they are. Each line gives the sign-off item and the
cause.

.. code-block:: text

   fmd:bench:run/test=bist   a core reset in memory test trips the SRAM wrapper assertion (fmd_sram_1p.sv
                             line 96, u_disc.u_loop0) five cycles after the release: the unit clock gates
                             close while the core is in reset, so the wrappers' BIST_EN registers never see
                             the fall and drop it next to the first clear-sequence access
