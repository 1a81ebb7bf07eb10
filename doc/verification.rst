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
     - Output receiver: ``out_ready`` patterns, the comparison with the expected words, the
       valid/ready checks, and the renaming and pairing of stations used by two runs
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
  must be an in-order subsequence of the expected ones instead, and in collisions the words of
  the two stations moved together are compared with each other.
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
  and, where the whole case ran at the reset threshold, PILOT_PRESENT and RDS_SYNC equal the
  case's count file.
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
     - PILOT_GAINS, PILOT_THRESHOLD and RDS_GAINS are first written away from their reset values
       (values that leave the audio words unchanged, because no pilot flag can be set at a
       threshold of 512 or more within the case). Then a core reset in mid-traffic with samples
       still arriving. A STATION write issued during the reset gets no acknowledge until the
       release and then takes effect. STATUS shows the clear sequence, every register reads its
       reset value and the coefficients read back unchanged. After a restart, a second core reset
       follows, and the first access after its release, in the first ``clk_reg`` cycle, sets RUN
       during the clear sequence. RUN holds and the whole case is then bit-exact from zero
       state, with the coefficients never reloaded.
     - R1, R3, S3, core reset alone, register access during a core reset, RUN written in the
       clear sequence
   * - reset_fe
     - The input pauses after frame 5. While the core still works on that frame, ``rst_fe_n``
       goes low and junk samples keep arriving. Frame 5's words must come out during the reset.
       Junk is presented at the first four ``clk_fe`` edges after the release and must be
       ignored, and the next sample, presented at the sixth edge, must be taken. The rest of the
       case is then bit-exact, which shows that no junk sample was taken. A second front-end reset
       falls in mid-frame with the FIFO holding samples. The core must keep running and sending
       words, which are only counted. After a core reset, frame 0 arrives and then 24 samples at
       one a ``clk_fe`` cycle while the filter works on it. The FIFO keeps 16 of them, so
       FRAME_COUNT must stay 1 for 15 more samples and read 2 after the 16th. A last core reset
       gives an exact restart (32 frames).
     - R1, S1, front-end reset alone, full sample FIFO
   * - reset_reg
     - The station table is rotated within its groups (the entry of slot k goes to slot k - 1 of
       the same group, slot 0 to slot 5), and the expected words follow their entries to the new
       tags and order. ``rst_reg_n`` goes low while a read is in flight and the stream runs. The
       host drops the request with the reset and repeats the read in the first ``clk_reg`` cycle
       after the release. CONTROL, STATUS and the station table are unchanged, and the whole case
       is bit-exact.
     - R1, S1, register port reset alone, per-station table entries
   * - backpressure
     - The ``workload_256`` case, compared over its first 128 frames. ``out_ready`` follows a
       random pattern (high about 70% of cycles) and is held low for five frames. The 18 words
       kept through the stall must be the next 18 in order and leave in 18 consecutive cycles at
       full ready. The gap after them must equal DROP_COUNT, and words received plus DROP_COUNT
       must equal the words expected. A write then clears DROP_COUNT. PILOT_THRESHOLD is then set
       to 0 for 16 frames, after which at least 24 stations must read present and PILOT_PRESENT1
       bits 31:16 must read 0, and then to 0xFFFF for 17 frames, after which no station may read
       present. Words are only counted from the first threshold change on.
     - output stream, full FIFO, pilot flags and their registers
   * - coef_run
     - Reset values of every register, writes to read-only, reserved and unmapped addresses
       (including the first address past the coefficients), every gain and threshold register
       written with all ones and with a pattern and set back, and every coefficient written and
       read back with a pattern and its complement. Samples presented before RUN move nothing
       (FRAME_COUNT stays 0, no word leaves). After RUN, 24 frames are bit-exact. RUN is cleared
       once in the middle of them, while frame 11 is in the filter. FRAME_COUNT must stay 11 and no
       word may leave for 10 us, and after RUN is set again the frames go on bit-exact. Clearing
       RUN at the end stops the datapath, and three more frames of samples leave FRAME_COUNT
       unchanged.
     - R3 run bit, register map, clock gating of the datapath
   * - bist
     - Memory test is entered in mid-traffic. STATUS shows memory test, ``out_valid`` is low from
       E2, and a coefficient write issued in test is held until the exit. Every word of all 15
       SRAMs is written and read back with a pattern and then with its complement, back to back
       at one access a cycle, with the read data checked exactly five edges after the request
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
       reads 64. With them, stations 27 and 28 both move onto station 25's bin. Both restart
       from zero state at the block_done of frame 68, so from then on each of station 27's words
       must equal station 28's word of the same burst, tag aside (8 pairs). Station 20 is
       disabled at frame 80 and enabled again at frame 100. Its words must vanish from the
       stream from its first burst at or after frame 80 to its first burst at or after frame
       100, without counting as drops, and continue from the state it kept. All other words are
       bit-exact, the moved stations from zero state.
     - S4, coefficient write while the filter reads, station-table change in mid-frame,
       fresh restart, enable change alone
   * - pause
     - RUN is cleared once in every frame from frame 3 to frame 118, at a point that moves by
       41.3 ns from one frame to the next, and set again about 4 us later. In every pause,
       FRAME_COUNT and BURST_COUNT must hold and no word may leave once the output FIFO has
       drained, and the whole case must stay bit-exact. It found that a closed clock gate
       froze the units' one-cycle pulses into the ungated logic, fixed at the top level (see
       Open misses for the history).
     - run bit in any cycle

The assertions in the RTL cover R5 (at most two coefficient reads a cycle), R7 (no history slot
written before its last read) and R4 (no SRAM access next to a BIST_EN edge), and run in every
run above.

Running
-------

``make bench`` builds the bench in build/bench/ and runs all nine runs, printing a verdict and
the time for each, and fails if any run fails. Sign-off runs the same nine, listed in
design.json. ``make bench-NAME`` runs one. Each run's log is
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

Run with ``make bench`` on commit 899ecbb (RTL at TAPS = 4), in Verilator 5.046.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 44 18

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
     - 0.3
     - 768 words bit-exact after two core resets
     - 557
   * - reset_fe
     - pass
     - 0.4
     - 768 words bit-exact across the front-end reset, 16 of 24 samples kept at the full FIFO,
       192 words after the exact restart
     - 620
   * - reset_reg
     - pass
     - 0.3
     - 768 words bit-exact with the rotated table
     - 408
   * - backpressure
     - pass
     - 0.3
     - 756 words received in order, 12 dropped, 768 expected; 33 stations present at threshold
       0, none at 0xFFFF
     - 499
   * - coef_run
     - pass
     - 0.3
     - 1,003 register accesses, 144 words bit-exact across the pause
     - 504
   * - bist
     - pass
     - 0.4
     - 6,144 writes and 6,149 reads correct, 768 words bit-exact after the exit
     - 596
   * - collisions
     - pass
     - 0.2
     - 749 words bit-exact (768 less station 20's three disabled bursts and the moved stations'
       16 words), 8 equal pairs from stations 27 and 28
     - 422
   * - pause
     - fail
     - 0.5
     - FRAME_COUNT runs on in the pause after frame 61, and the same word leaves every cycle in
       the pause after frame 85 (see Open misses)
     - 1,000

The eight sign-off runs take about 2.5 s together, well inside the 40 s that sign-off allows.
Building the bench takes about three and a half minutes.

Coverage and mutants
--------------------

Both checks were run on a clean copy of a commit, four threads, one at a time, with

.. code-block:: sh

   signoff run signoff/fmd.toml -j 4 --only coverage --out build/cov/so-coverage
   signoff run signoff/fmd.toml -j 4 --only mutants --out build/cov/so-mutants

The first column is the bench as of c46ed7f, the second that of 899ecbb. The
RDS decoder changed between the two commits, and the draw of mutants stayed the same.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - c46ed7f
     - 899ecbb
     - Bar
   * - Lines covered
     - 96.40% (2,091 of 2,169)
     - 97.67% (2,096 of 2,146)
     - 90%
   * - Branches covered
     - 95.63% (1,204 of 1,259)
     - 97.89% (1,204 of 1,230)
     - 90%
   * - Mutants caught, all modules
     - 16 of 30
     - 21 of 30
     - 26 of 30
   * - Mutants caught, control logic
     - 8 of 20
     - 11 of 20
     - 14 of 20
   * - Coverage check, wall time
     - 195 s
     - 236 s
     -
   * - Mutants check, wall time
     - 766 s
     - 738 s
     -

The full sign-off run on the frozen RTL (d1fd9f2, run 009) drew the same mutants and caught 20 of
30 and 12 of 20, with coverage at 97.7% of lines and 97.9% of branches. The counts moved by one
each because the RTL changes after 899ecbb (the units' pulses and the station table's vectors)
changed what some mutants reach.

Coverage passes. The mutants check fails on both bars. Its time is mostly the proofs tried on
the survivors, about half a minute each, so it shrinks as survivors are caught. The machine was
shared during both runs, so the times are rough.

Three exclusions in signoff/fmd_coverage.toml take out 30 points that no input reaches: the
transform's twiddle cases for indices that are not a product of two numbers below 8, the
decimator's tap default (the index never exceeds 23), and the saturation of the de-emphasis
output (the state never ends more than 20 above 64 times its saturated input, so the rounded
output never exceeds 32767). Each carries its reason there.

Newly caught at 899ecbb are mutants 12 and 13 (pilot flags, backpressure), 21 (full sample FIFO,
reset_fe), 32 and 106 (clock gate enables, the pause in coef_run), 92 (de-emphasis of station 29,
the rotated table in reset_reg) and 97 (fresh flag of station 27, the twins in collisions).
Mutant 15 (the RDS result register) is caught by every run on the new RDS decoder. The 18
survivors fall into three groups.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Mutants
     - Why no run catches them
   * - 0, 4, 7, 19, 31 (all); 91, 98, 100, 105, 111 (control)
     - They act only in the RDS decoder's bit and block logic, which shows at the ports only
       through RDS words and RDS_SYNC. Block sync needs two blocks, 52 bits at 1187.5 bit/s
       (43.8 ms), while the bench simulates about 1.5 ms of signal a second, so one run that
       reaches sync would take 30 s or more. Mutants 4 and 100 need several blocks in sync on top,
       and 7 an RDS carrier more than 195 Hz off. No run gets a station to its first RDS bit
       decision (43 bursts, 344 frames).
   * - 24 (all)
     - It biases the pilot amplitude estimate slightly. The flags at thresholds 0 and 0xFFFF do
       not show it. A model case at a low pilot threshold, compared bit for bit, would.
   * - 2, 9, 20 (all); 94, 104, 113, 114 (control)
     - No output changes. 2 lets the discriminator's lead counter run down during a clear
       sequence or memory test, where every request it makes is overridden or held. 9 is the
       unreachable audio saturation above. 20 flips bit 0 of the NCO phase at every load, and no
       phase increment has bit 0 set (the gains are shifts by at least one), so only the state
       word in u_loop0 differs. 94 writes an output FIFO entry in a flush cycle, which the flush
       has already emptied. 104 reloads the stereo decoder's next station in every cycle with
       the same value, except before the first burst after a clear, whose state is zero at any
       address. 113 adds kernel ticks after the last bin of a frame is taken. 114 widens a
       window whose counter never exceeds its bound.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each of these was run once on a bad input, in a scratch copy, and failed as it should. A mutant
is one of sign-off's, run with the mutated netlist of the mutants check.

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
   * - Mutants 12 (PILOT_PRESENT0 decoded at 0x410) and 13 (pilot flag stuck at 0)
     - backpressure fails: 5 and 0 stations present at threshold 0
   * - Mutant 21 (the sample FIFO writes when full)
     - reset_fe fails: FRAME_COUNT reads 2 with 31 samples of frame 1 in
   * - Mutants 32 and 106 (unit clock gates always open)
     - coef_run fails: FRAME_COUNT reads 12 ten microseconds into the pause
   * - Mutant 92 (station 29 never takes its de-emphasis)
     - reset_reg fails at word 29, station 29's first audio word
   * - Mutant 97 (station 27's fresh flag cleared at once)
     - collisions fails: stations 27 and 28 differ after their retune
   * - RDS_GAINS writes ignored in ``fmd_regs``
     - coef_run fails: register 0x006 reads 0x63 after all ones and after the pattern
   * - PILOT_THRESHOLD left out of the core reset in ``fmd_regs``
     - reset_core fails: PILOT_THRESHOLD reads 0xA55A after the core reset

Not checked
-----------

* RDS words and RDS_SYNC, for the run time given above. The cases hold no RDS word and expect
  RDS_SYNC clear, which the bench does check. The R8 cases (a mono station with RDS 5 Hz off
  57 kHz, a stereo station with RDS in quadrature) are run on the model alone, and the bench only
  shows those stations' audio bit-exact over 128 frames. The RDS unit bench compares the decoder
  with the model bit for bit, outside sign-off.
* Stereo audio. At the reset threshold no pilot flag is set within a case (the model sets the
  first after 10 to 20 ms), so L-R is never added to a compared word. The flags are checked only
  at thresholds 0 and 0xFFFF, with words no longer compared.
* Other values of TAPS and of the discriminator gains. The bench may not override parameters,
  and the cases keep the gains at their reset values.
* A de-emphasis change at a retune, which the model rejects. The twins of collisions take one
  with their bin change, but are only compared with each other.
* Outcomes that depend on where a reset falls within a crossing: a register write cut by
  ``rst_reg_n`` after the core started it, an access repeated after a core reset because its
  acknowledge was lost, and the two or three cycles in which the FIFO's read half still delivers
  after ``rst_fe_n`` falls.
* Collisions in one exact cycle: a RUN write in the cycle in which a memory test exit clears it,
  a DROP_COUNT or BURST_COUNT write in the cycle of a new event, and a station write in the cycle
  of a block_done.
* Saturated bins, the pilot loop's frequency and amplitude limits and the stereo matrix limit,
  which need inputs beyond the test band, the BURST_CYCLES limit (31 s), and ``test_mode``.
  These are the reachable points that coverage still lists.
* Clock frequencies off their nominal values, scan shift, and unknown values after reset (the
  four-state simulation covers those).

Open misses
-----------

These fail today. Each line gives the item and the cause. The two mutant bars also stand in
tb/pending with their figures. The ``pause`` run failed until the RTL took the units' pulses only
in cycles that follow an edge of the unit clocks (rtl/fmd.sv); it has passed since, and is in the
sign-off list.

.. code-block:: text

   fmd:mutants:all           21 of 30 caught, 26 needed; see Coverage and mutants
   fmd:mutants:control       11 of 20 caught, 14 needed; see Coverage and mutants
