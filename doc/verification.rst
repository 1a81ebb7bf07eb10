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
     - Build and runs in the simulator, included by the Makefile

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
* In every ``clk_reg`` cycle, ``reg_rdata`` keeps its value unless ``reg_ack`` rose at that edge,
  and it reads 0 while ``rst_reg_n`` is low. In every ``clk_core`` cycle, ``bist_rdata`` keeps its
  value unless a read's data are due at that edge, and it reads 0 while ``rst_core_n`` is low.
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
       bit-exact, the moved stations from zero state. Station 29 is then disabled by a write
       issued in frame 108 as soon as station 24's word is out, and enabled again in the same way
       in frame 116. The burst in flight keeps its entry, so exactly station 29's word of frame
       116 drops.
     - S4, coefficient write while the filter reads, station-table change in mid-frame,
       fresh restart, enable change alone, entry change while the group's bursts run
   * - pause
     - RUN is cleared once in every frame from frame 3 to frame 118, at a point that moves by
       41.3 ns from one frame to the next, and set again about 4 us later. In every pause,
       FRAME_COUNT and BURST_COUNT must hold and no word may leave once the output FIFO has
       drained, and the whole case must stay bit-exact. It found that a closed clock gate
       froze the units' one-cycle pulses into the ungated logic, fixed at the top level (see
       Open misses for the history).
     - run bit in any cycle
   * - state
     - The ``state`` case: 1,032 frames (129 bursts a station, three to four RDS bits), with
       PILOT_THRESHOLD at 0x80 and a Costas gain of 0 written by the case. At that threshold 23
       stations set their pilot flag, some within the first bursts, so stereo audio is compared
       bit for bit, and the Costas gain of 0 drives the RDS frequency offsets to both limits.
       Station 26's de-emphasis is written in frame 508, as soon as station 24's word of that
       frame is out and while station 26's burst is still ahead, and must change only from its
       burst in frame 516. After the last frame, memory test is entered and 480 state words are
       read: all of ``u_loop0`` and ``u_loop1``, all of ``u_dec2`` and the de-emphasis word of
       every station in ``u_dec0`` and ``u_dec1``. Each must equal the model's state after the
       last burst, which shows the discriminator and pilot loops and the whole RDS record (carrier,
       timing, filters, integrators, ambiguity, bit history and sync state) bit for bit.
     - R8 decoder state, pilot flags at a low threshold, stereo audio, de-emphasis change in
       mid-frame, memory test reads of functional state

The assertions in the RTL cover R5 (at most two coefficient reads a cycle), R7 (no history slot
written before its last read) and R4 (no SRAM access next to a BIST_EN edge), and run in every
run above.

RDS run
~~~~~~~

Block sync needs two whole blocks, and none of the other runs lasts long enough for one block.
The ``rds`` run reaches sync on 19 stations and takes 66.7 ms of signal. It was kept out of the
sign-off's list until release 1.1, and has been in it since (Release 1.1, below). Its case is
written by model/make_rds_case.py into tests/rds and committed there, 6.8 MB of it samples;
``python3 model/make_rds_case.py --check`` (in ``make check``) regenerates it and fails when a
file differs. ``make bench-rds`` runs it alone.

The case is the workload band from frame 6,850 (17.1 ms) on, 26,664 frames long, as a receiver
switched on in the middle of a broadcast would see it. Gains and pilot threshold keep their reset
values. In the test band every station's blocks end within one bit of each other, so the first
stations take sync at the end of the second whole block, and the case starts just before a block
begins. Station 44 is the first in sync, at frame 17,831 (44.6 ms). Its next block is sent with
one information bit flipped, so the decoder must miss it while in sync. Stations 28, 29 and 33
hold their sync through a good block in the same round, and 16 more stations take sync by the
end. Among them are stations 10 and 15, the slowest of the band. The shortest such case found
starts 300 frames later and is 1.5% shorter, but leaves station 10 out of sync (run 032).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - What must hold
   * - Output stream
     - All 160,006 words bit for bit, 22 of them RDS words. Station 44 sends no word for its
       missed block. By frame 11,264 all 47 stereo stations show their pilot, so from then on
       every audio word carries the decoded L-R.
   * - Flags at checkpoints
     - At 27 checkpoints (every 1,024 frames and the frame after the first sync) the input
       pauses after frame F - 1 until that frame's words are out. RDS_SYNC and PILOT_PRESENT
       must then equal the model's flags after each station's last burst before frame F
       (rds.sync.hex and rds.pilot.hex).
   * - End of the case
     - The checks of every run, with RDS_SYNC (19 stations) and PILOT_PRESENT from the count
       file.
   * - Decoder state
     - The 480 state words read through memory test after the last frame, as in the state run.
       The records show station 44 in sync with one miss counted and the offset after the
       missed one expected, and the stations that held through a good block with none.

The bench takes the case files from the folder given by ``+cases=DIR`` (tests/cases by default),
and fails at the load when they are missing.

Running
-------

``make bench`` builds the bench in build/bench/ and runs every run, printing a verdict and
the time for each, and fails if any run fails. Sign-off runs the same runs, listed in
design.json: the ten below and, since release 1.1, the rds run with its committed case.
``make bench-NAME`` runs one, and ``make bench-rds`` the rds run. Each run's log is
build/bench/NAME.log. The build follows sign-off, which uses Verilator: the simulator's compiling front end takes the
same options (``--binary --timing``), the RTL
files of rtl/ with the package first, the library clock gate model in sim/ and the SRAM models of
the PDK with ``FUNCTIONAL`` defined. A run passes when its last line before the simulator's report
is ``BENCH PASS`` and its log holds no ``BENCH FAIL``, error or failed assertion.

A failed check prints ``BENCH FAIL`` with the simulated time and what differed, for example::

  BENCH FAIL 286093.0 ns output stream: word 500 (frame 83) is 0x140d700d70, expected 0x140d700d71

The bench reads the case files strictly. Every line must hold exactly the stated number of hex
digits, lines that start with ``//`` are the generator's comments, and the line counts must agree
with NAME.count.hex, and state.memory.hex must hold 480 words. A missing file, a bad line or a
wrong count fails the run.

Results
-------

Run with ``make bench`` on commit 13cb7e7 (RTL at TAPS = 4, as frozen), in Verilator 5.046.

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
     - 0.4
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
     - 0.2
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
     - 0.3
     - 748 words bit-exact (768 less station 20's three disabled bursts, station 29's burst of
       frame 116 and the moved stations' 16 words), 8 equal pairs from stations 27 and 28
     - 422
   * - pause
     - pass
     - 0.7
     - 768 words bit-exact across 116 pauses
     - 1,000
   * - state
     - pass
     - 1.8
     - 6,192 words bit-exact, 23 stations with their pilot flag, 480 state words equal to the
       model's
     - 2,690

The ten runs take 5.1 s together in this build (before release 1.1). In sign-off's own build (``signoff run
signoff/fmd.toml -j 4 --only design,bench``, which passed) they took 7.1 s together, 2.4 s of it
the state run, against the 40 s allowed. Building the bench takes about four minutes.

The rds run passed in run 032 in 36 to 41 s for 66.7 ms of simulated time, with 160,006 words
bit-exact (22 of them RDS words), 27 flag checkpoints and 480 state words equal to the model's.
From an empty build folder ``make bench-rds`` took 5 min 15 s, about 4.5 min of it building
the bench and 10 s writing the case.

Coverage and mutants
--------------------

Both checks were run on commit 13cb7e7, four threads, at most two at a time, with

.. code-block:: sh

   signoff run signoff/fmd.toml -j 4 --only coverage --out build/mut-cov
   signoff run signoff/fmd.toml -j 4 --only mutants --out build/mut-run1

The first column is the full sign-off run on the frozen RTL (run 009), the second the bench
before the state run on the current RTL (commit ee8a839, with the memory test read data
registered once more), the third this bench.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22 14

   * - Figure
     - Run 009
     - ee8a839
     - 13cb7e7
     - Bar
   * - Lines covered
     - 97.7%
     - not run
     - 98.8%
     - 90%
   * - Branches covered
     - 97.9%
     - not run
     - 98.6%
     - 90%
   * - Mutants caught, all modules
     - 20 of 30
     - 20 of 30
     - 26 of 30
     - 26 of 30
   * - Mutants caught, control logic
     - 12 of 20
     - 11 of 20
     - 15 of 20
     - 14 of 20
   * - Mutants check, wall time
     -
     - 448 s
     - 651 s
     -

Once the two mutant rows had left tb/pending, a second mutants run on the same commit
(build/mut-run2, 687 s) passed with the same verdicts. Sign-off's gate-level simulation
(``--only gatesim``, build/mut-gates) also passed with the state run, which takes about 20 s on
each netlist and start against about 2.4 s on the RTL.

The same mutants were drawn in all three, but for one. Run 009 set mutant 114 aside and drew
mutant 115 in its place, which the workload run caught. At ee8a839 the analysis did not set 114
aside, so it counts as a survivor, which took the control figure from 12 to 11. The machine was
shared during the runs, so the times are rough.

Three exclusions in signoff/fmd_coverage.toml take out 30 points that no input reaches: the
transform's twiddle cases for indices that are not a product of two numbers below 8, the
decimator's tap default (the index never exceeds 23), and the saturation of the de-emphasis
output (the state never ends more than 20 above 64 times its saturated input, so the rounded
output never exceeds 32767). Each carries its reason there.

The RDS decoder acts at the ports only through RDS words and RDS_SYNC, and both need block
sync, which no run of sign-off's list reaches (see RDS run). The state run instead stops a long
case after its last frame, enters memory test and reads the state SRAMs of the discriminator, the
pilot loop and the RDS decoder, and every station's de-emphasis word. The SRAMs keep their
contents through the entry, so ``bist_rdata`` shows the decoder's whole record and both loops,
and the model gives the same words. A mutant that changes the state shows in that read long
before it could change an RDS word. The case's low pilot threshold and de-emphasis change reach
the pilot estimate and the station table as well. These mutants are now caught.

.. list-table::
   :header-rows: 1
   :widths: 8 40 16 36

   * - Mutant
     - Place
     - Run
     - First failure
   * - 7
     - rtl/fmd_rds_track.sv:181, lower limit of the RDS frequency offset
     - state
     - ``u_dec2`` word 60 (station 12's frequency offset wraps instead of saturating)
   * - 19
     - rtl/fmd_rds_mixer.sv:64, bit 7 of the mixer's reference phase
     - state
     - ``u_dec2`` word 0 (station 0's carrier phase and filters)
   * - 20
     - rtl/fmd_disc_filter.sv:48, bit 0 of the discriminator phase at a load
     - state
     - ``u_loop0`` word 0: bit 0 of the stored phase, which flips at every burst, is set after
       the 129th
   * - 23
     - rtl/fmd_stereo_pilot.sv:53, bit 2 of the factor for the pilot amplitude
     - state
     - output word 778 (frame 129): a pilot flag moves, and with it the stereo audio
   * - 24
     - rtl/fmd_regs_table.sv:79, station 26 takes its de-emphasis at every edge but its
       group's block_done
     - state
     - output word 3,050 (frame 508): station 26's burst in flight takes the new de-emphasis
   * - 31
     - rtl/fmd_rds_sine.sv:82, sign of the RDS mixer's sine
     - state
     - ``u_dec2`` word 0
   * - 91
     - rtl/fmd_rds_track.sv:266, same-sign flag of the biphase halves
     - state
     - ``u_dec2`` word 1 (ambiguity count)
   * - 98
     - rtl/fmd_rds_track.sv:205, bit 1 of the ambiguity count as it is decremented
     - state
     - ``u_dec2`` word 1 (ambiguity count)
   * - 105
     - rtl/fmd_rds_mixer.sv:109, last-sample flag of the mixer's multiplier stage
     - state
     - ``u_dec2`` word 0
   * - 111
     - rtl/fmd_rds_track.sv:246, shift of the record into and out of the tracking unit
     - state
     - ``u_dec2`` word 0

Every other caught mutant is caught as before; mutants.csv of the run names the first run that
fails for each. These survive, by cause.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Place
     - Why no run catches it
   * - 0
     - rtl/fmd_regs_monitor.sv:94, bit 1 of the station compare for station 10's RDS_SYNC flag
     - Needs station 10 in block sync. The rds run catches it, see below.
   * - 4
     - rtl/fmd_rds_sync.sv:76, a block counted as missed at every boundary while in sync
     - Needs a good block in sync. The rds run catches it.
   * - 100
     - rtl/fmd_rds_sync.sv:91, miss count after a missed block while in sync
     - Needs a missed block in sync. The rds run catches it.
   * - 2
     - rtl/fmd_disc.sv:61, discriminator lead counter not cleared by a clear sequence or
       memory test
     - The counter runs down for at most three cycles after memory test entry. The only
       requests it can make in those cycles are SRAM reads, which ``mem_hold`` blocks from E1 on,
       so no output changes. The proof was undecided.
   * - 9
     - rtl/fmd_stereo_audio.sv:107, saturation value of the left audio output
     - Unreachable, as the coverage exclusion above states.
   * - 94
     - rtl/fmd_out.sv:75, FIFO write in a flush cycle
     - The flush resets both pointers in the same cycle, so the entry written is overwritten by
       a later push before any read can reach it.
   * - 104
     - rtl/fmd_stereo.sv:140, next station loaded in every cycle
     - It loads the same value as the registered one in every cycle that uses it. The only
       difference, before the first burst after a clear, reads state that is zero at every
       address.
   * - 113
     - rtl/fmd_xform.sv:218, kernel ticks after the frame's last bin
     - The extra ticks only move the kernel's delay lines after the last bin has been taken,
       and every frame's bins are exact in every run. The proof was undecided.
   * - 114
     - rtl/fmd_binbuf.sv:183, upper bound of the capture window
     - The copy counter never exceeds COPY_LAST, which equals the bound, so the compare is
       always true. The proof was undecided (run 009 set it aside).

Block sync needs two whole blocks, 52 bits at 1187.5 bit/s (43.8 ms of signal), while the bench
simulates about 1.5 to 2 ms of signal a second. Nor can a run start from a state in sync. Memory
test can write every word of ``u_dec2``, but its exit runs the clear sequence, which writes 0 to
all 256 words of ``u_dec2`` and to every other state word, and a core reset does the same, so the
decoder always restarts from zero state. The rds run, whose case is 1.5% longer than the
shortest found that shows a missed block in sync, takes 36 to 41 s on the RTL and about 45 s on
sign-off's mutated netlist. That is about as much as the 40 s that sign-off allows for all runs
together, and it would take far longer on the netlists. Sign-off's bench therefore keeps the
ten runs, and mutants 0, 4 and 100 stay survivors of its mutants check.

The rds run was run on the mutated netlist of build/mut-run1 (commit 13cb7e7, whose RTL
stayed unchanged up to release 1.0.1), rebuilt with this testbench and run with each mutant's plusarg. It passes
with no mutant on and catches all three.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Mutant
     - First failure in the rds run
   * - 0
     - RDS_SYNC0 at the end reads 0x3610C166, expected 0x3610C566. Station 10 takes sync in
       frame 26,649, but its flag is never set. No earlier checkpoint has station 10 in sync.
   * - 4
     - ``u_dec2`` word 144 reads 0x04012031B6800000, expected 0x00012031B6800000. Station 28
       counts a miss for its good block in sync, and so do stations 29 and 33 (words 149 and
       169).
   * - 100
     - ``u_dec2`` word 224 reads 0x0C0130311A000000, expected 0x040130311A000000. Station 44
       counts three misses for its one missed block.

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
   * - One bit flipped in word 200 of state.memory.hex
     - state fails: memory test read macro 14 port 0 word 72 differs in bit 0
   * - ``bist_rdata`` loaded in every cycle and ``reg_rdata`` at every edge in a scratch copy of
       ``fmd_bist`` and ``fmd_regs_host``
     - bist fails: ``bist_rdata`` moves to 0 with no read due, and ``reg_rdata`` moves while
       ``reg_ack`` did not rise
   * - Mutants 7, 19, 20, 23, 24, 31, 91, 98, 105 and 111
     - state fails as listed in Coverage and mutants
   * - One bit flipped in station 44's RDS word (word 106,989) of rds.expect.hex
     - rds fails: ``word 106989 (frame 17831) is 0x6c00022031, expected 0x6c00022030``
   * - Station 44's bit cleared in the RDS_SYNC checkpoint of frame 17,832 in rds.sync.hex
     - rds fails: RDS_SYNC1 at frame 17832 reads 0x00001000, expected 0
   * - rds case missing (no ``+cases``, so the bench looks in tests/cases)
     - rds fails at the load: ``cannot open tests/cases/rds.count.hex``
   * - Mutants 0, 4 and 100
     - rds fails as listed in Coverage and mutants

Unit benches
------------

Each datapath unit and the control units also have a bench of their own under tests/unit, which
runs the RTL unit in the simulator and compares it bit for bit with the model: the channelizer at TAPS
4, 6 and 8, the discriminator, the stereo decoder, the RDS decoder and the five control benches
(fifo, regs, bist, macros and out). ``make check`` runs each bench as a step of its own through
``make unit-NAME`` from tests/unit/unit.mk, and ``make unit`` runs all five into build/unit. A
step passes only when the bench's script exits 0 within 300 s, every pass line of the bench
appears the stated number of times and the log holds no error, fatal, failed assertion or
traceback. A missing simulator or PDK SRAM model fails the step before the bench starts. The RDS
bench is the only run that reaches block sync, so its step also needs the blocks and the bursts in
sync to equal the model's, with at least 8 blocks and three stations in sync (run 031 compared 8
blocks and 7,081 bursts in sync over 24,000 bursts). The five steps took 54.5 s together in run
031. ``make unit-faults`` plants one fault in a copy of the RTL for each bench (a rounding
constant in the channelizer, the discriminator and the stereo decoder, the block expected after
block D in the RDS sync, and the full compare of the sample FIFO), and every bench failed on its
fault. Since f8829c2 the stereo step also runs the audio limit bench (Audio output limit, below),
and a sixth fault, the left audio limit at 0x7ffd, fails it. The register bench runs one
discriminator burst between a read of BURST_COUNT and the read of BURST_CYCLES that follows, so
that the copy of BURST_CYCLES must hold, and a seventh fault, the copy's gate held open (the
change of control survivor 107 of run 042), fails it with BURST_CYCLES read as 216 for 162: 7
planted, 0 missed. ``make unit-faults`` has been a step of ``make check`` since then.

Not checked
-----------

* RDS sync beyond the rds run. Only the rds run reaches block sync (see RDS run); it has been in
  sign-off's list, and so in the gate-level simulation of both netlists, since release 1.1. It
  sees acquisition, a good block and a single missed block in sync, but no loss of sync after
  four misses in a row, no new acquisition after a loss, and no station in sync for more than
  two blocks. In it 29 stations never reach sync, and RDS_SYNC is read at checkpoints and not
  after every burst. The R8 cases (a mono station with RDS 5 Hz off
  57 kHz, a stereo station with RDS in quadrature) are run on the model alone, and the band's
  stations of those kinds (9 and 22) do not reach sync in the rds run. The RDS unit bench
  compares the decoder with the model bit for bit over longer runs, in CI but outside sign-off
  (see Unit benches).
* Stereo audio over a long time within sign-off. Of the ten runs only the state case sets pilot
  flags at a compared threshold (0x80, 23 stations), and the pilot estimate is still settling
  at its end. The rds run compares the audio of all 47 stereo stations with their pilot found
  at the reset threshold for the last 38 ms of its case.
* Other values of TAPS and of the discriminator gains. The bench may not override parameters,
  and the cases keep the gains at their reset values.
* A de-emphasis change together with a bin change. The twins of collisions take one, but are
  only compared with each other. A change of de-emphasis alone is compared in the state run.
* Outcomes that depend on where a reset falls within a crossing: a register write cut by
  ``rst_reg_n`` after the core started it, an access repeated after a core reset because its
  acknowledge was lost, and the two or three cycles in which the FIFO's read half still delivers
  after ``rst_fe_n`` falls.
* Collisions in one exact cycle: a RUN write in the cycle in which a memory test exit clears it,
  a DROP_COUNT or BURST_COUNT write in the cycle of a new event, and a station write in the cycle
  of a block_done.
* Saturated bins, the pilot loop's frequency and amplitude limits and the stereo matrix limit,
  which need inputs beyond the test band (the audio output limit, which no input reaches, is
  compared at the unit: Audio output limit, below), the BURST_CYCLES limit (31 s), and ``test_mode``.
  These are the reachable points that coverage still lists.
* Clock frequencies off their nominal values, apart from ``clk_core`` 4% and 5% slow in ``make
  bench-rate`` and ``bench-rate-test`` (Lockstep against release 1.0.1, below), scan shift, and
  unknown values after reset (the four-state simulation covers those).

Open misses
-----------

None of the bench's runs fails today. On the RTL of release 1.0.1 tb/pending held no row of the
bench: the two mutant bars stood there until the state run took them to 26 of 30 and 15 of 20.
The ``pause`` run failed until the RTL took the units' pulses only in cycles that follow an edge
of the unit clocks (rtl/fmd.sv); it has passed since, and is in the sign-off list. On that RTL
nine mutants survived, listed with their causes in Coverage and mutants. Three of them (0, 4,
100) need block sync. The rds run catches them, but it stays outside sign-off's bench, so they
remained survivors there. On the 1.1 RTL the all-modules bar was missed by one (25 of 30) until
the rds run joined the list, which takes it to 27 of 30 (Release 1.1, The rds run in the list).

Release 1.1
-----------

Release 1.1 adds register clock gating (doc/plan.rst, Clock gating). The testbench and its
cases are locked as they stood in release 1.0.1, tb/pending has gained only the two mutants rows
of 1.1, and every run of the list passes
bit-exact on the 1.1 RTL (snapshots of each RTL commit, 10 of 10 runs each time, the workload at
20.308 M station samples/s). The unit benches changed only where the ports did (``test_mode``,
``clk_core`` and ``unit_clock_enable``), and in two places that gating made visible:

* The channelizer bench showed the sample FIFO's head by blocking assignment at the rising edge,
  and the stereo bench drove its inputs there. Registers behind a gate then saw the new value
  while ungated ones had seen the old one, and every compare failed. Both benches now change
  their inputs by nonblocking assignment or at the falling edge; the top-level testbench already
  drives 1 ns after each edge.
* Units under test have no memory test sequencer, so their benches set BIST_OPEN while reset is
  low, as the sequencer does, or the wrappers' memory test registers never load and BIST_EN
  starts at a random value.

The register bench then found that a gate closed during a reset that is low from time zero left
the loop settings unknown in simulation, which is why gates in front of registers with an
asynchronous reset open in reset (doc/design_review.rst, G8).

Not run: a formal sequential equivalence check of the 1.1 RTL against release 1.0.1's. A
lockstep testbench compares the two RTLs at every port in every cycle under random traffic
instead (Lockstep against release 1.0.1, below), which shows equality only for the runs it makes.
A coefficient access during a pause, whose effect doc/interface.rst now states, is run by its own
testbench (Coefficient accesses in a pause, below).

The sign-off's mutants check, drawn from the 1.1 RTL, catches 25 of 30 mutants over all modules
against a bar of 26, and 15 of 20 in control logic (run 037). Survivors 0 (a station bit of
the RDS_SYNC flag decode) and 5 (the block sync's hold on a bad block) act only once RDS block
sync is held, which none of the ten runs reaches in its time. The other three survivors cannot
be caught at the ports:

* Mutant 3 (rtl/fmd_disc.sv:64) drops the clear of the discriminator's two-bit lead counter
  ``lead_q``. The rest of the burst sequencer is still cleared, and ``group_start`` is low while
  the clear is on, so the counter only runs down from 3 to 0 during the memory test. It differs
  only when the entry falls in the cycle in which ``group_start`` is high, and then ``u_loop0``
  gets ``A_REN`` high for one cycle with ``A_MEN`` low, and its ``A_ADDR`` reads 0 instead of 17
  until the clear sequence's first write. That is a change of an idle RAM's pins, which the
  mutants check sets aside when its analysis finishes; here it did not. A scratch testbench ran
  the RTL beside a copy with this mutant and compared every output at every edge, for memory
  test entries at 370 consecutive core cycles of one frame, paused and running. Two entries hit
  that cycle, ``lead_q`` differed in 7 cycles, and no output differed.
* Mutant 6 (rtl/fmd_stereo_audio.sv:132) changes the saturation value of the audio output, a
  branch that is never taken (the coverage exclusion of ``fmd_stereo_audio`` in
  signoff/fmd_coverage.toml gives the bound), and the check's proof did not decide it in time.
* Mutant 14 (rtl/fmd_rds.sv:342) inverts the value that ``result_block`` keeps when neither the
  clear nor ``track_done`` loads it, and its clock gate then opens only at ``fire``. That cycle
  also clears ``result_ready``, ``result_block`` is read only beside ``result_ready`` (in
  ``rds_valid``), and ``result_ready`` rises again only at a ``track_done``, which loads
  ``result_block`` anew. Read so from the RTL, the inverted value is never used, and the rds run
  below passes with it.

The rds run of the testbench was run on run 037's mutated netlist (the mutants check's own build,
with each survivor's plusarg). It passes with no mutant on and catches mutant 0 (RDS_SYNC0 read
0x3610c166 where 0x3610c566 was expected) and mutant 5 (a memory test read of the RDS state in
macro 14, word 149, with bit 58 set). It misses 3, 6 and 14. On this netlist the rds run takes 230
to 290 s, against about 45 s in release 1.0.1. We read then that sign-off stops every run after
63 s, so that the rds run could not join the list. That reading was wrong (The rds run in the
list, below): the limit was the state run's alone.

A third way was tried on 2026-12-21, since survivors 3, 6 and 14 fall in the classes that the
check replaces once its analysis decides them. The mutants check alone was started on a scratch
copy of signoff/fmd.toml with ``patience = 12`` in place of 3. Its command lines gave each
mutant's proof the same limit of 20 s of CPU time and each set-aside analysis the same 16 s as
in run 038, so a longer patience does not let the check decide them, and the run was stopped
once that was read. In run 038 the proofs of 3, 6 and 14 and their set-aside analyses all ended
at those limits with no answer.

The testbench is locked and the RTL frozen for 1.1, so the miss of the all-modules bar (25 of
30) was listed in tb/pending until the rds run joined the list. Since an extra bench counts for
neither bar at a release, no added bench could make the release run pass.

Run 040 drew its mutants from the RTL of 59ceef0, whose SRAM wrappers raise REN and WEN only
with MEN (SRAM enables, below). It again catches 25 of 30 and 15 of 20. Its survivors 0, 3, 5
and 14 make the changes listed above, and its survivor 7 makes the change of mutant 6 above (bit
1 of the limit value 0x7fff inverted). With the new wrappers, mutant 3 no longer raises
``A_REN`` of ``u_loop0`` at the entry, since the request falls in a cycle of ``mem_hold``. Since
f8829c2 the stereo unit bench compares the audio limit with the model from loaded states (Audio
output limit, below) and fails on the change of survivor 7.

The scratch sweep of mutant 3 was repeated on the RTL of 59ceef0 (2026-12-22), with the memory
test bench's running entry moved by 0 to 369 core cycles and every port folded into a hash at each
edge of the three clocks, on the RTL and on a copy with the mutant's change. One entry in 370
fell in a group start. There, with the RTL's assertions on, the copy stopped on the binning
buffer's assertion that samples are read only while a group runs (rtl/fmd_binbuf.sv): the lead
counter, not cleared, starts a burst inside the hold and asks for a sample. With assertions off,
as the mutants check simulates, that entry and three more in which ``lead_q`` differed gave the
same hash as the RTL, so no port differs. The memory test burst bench now makes that entry on
purpose (Memory test in a burst, below), and ``make bench-clear-test`` shows it failing on the
change, through the assertion. Of the five survivors, 0 and 5 are thus caught by the rds run, 7
by a unit bench and 3 by an own run's assertion, all outside the sign-off, and 14 by none.

The rds run in the list
~~~~~~~~~~~~~~~~~~~~~~~

The mutants check does not stop every run at one time. It gives each run a CPU limit scaled from
that run's own time on the mutated netlist with no mutant on, as its scripts show
(``ulimit -S -t``): in the scratch run below, 14 to 20 s for the short runs and 33 s for the
state run. The 63 s read before was the state run's limit in one sign-off; in the sign-offs whose
folders are still on this machine it ranges from 20 to 53 s, with the run's own time under load.
The rds run, 130 s on that netlist with no mutant on, got 657 s. The rds run therefore joined design.json's list on
2026-12-22, with its case committed in tests/rds (``+test=rds +cases=tests/rds``). The testbench
itself is unchanged.

A scratch sign-off of the function checks with that list (``--only
design,bench,coverage,mutants`` on the RTL of 59ceef0, same draw) passed the testbench and
coverage and caught 27 of 30 mutants over all modules (90%, bar 85%) and 16 of 20 in control
logic (80%, bar 70%). The rds run caught survivors 0 and 5 and control survivor 102 (the
block sync's miss count after a bad block). Survivors 3, 7 and 14 stay, with the causes above,
and the control survivors 91, 94, 107 and 111 as before. The two mutants rows left tb/pending,
since the check fails a pending row under which nothing fails.

The four survivors of the control draw were read from the RTL and run on the sign-off's mutated
build (run 042, each with the runs named, all ending BENCH PASS; the check's comparison of every
output in every cycle was not repeated):

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Mutant
     - Cause
     - Kind
   * - 91, ``loop_loaded`` of the pilot loop never reset (rtl/fmd_stereo_pilot.sv:265)
     - It only opens the gate of ``step``, which always loads ``PILOT_STEP`` plus the scaled
       frequency. It can differ only at the first enabled edge after reset, when the frequency
       is still 0 and ``step`` already holds ``PILOT_STEP``. Runs from five random starts pass.
     - changes no port
   * - 94, ``~flush`` stuck at 1 in the output FIFO's push (rtl/fmd_out.sv:84)
     - It adds one entry write at the edge at which a memory test entry flushes the FIFO. The
       flush clears both pointers, so the entry is written again before it can be read, and the
       output port loads only valid words.
     - changes no port
   * - 107, the gate of the held BURST_CYCLES copy always open (rtl/fmd_regs_monitor.sv:47)
     - BURST_CYCLES then follows the live count instead of the copy taken when BURST_COUNT is
       read. The testbench reads BURST_CYCLES only after a reset with RUN clear and straight
       after BURST_COUNT once the stream has ended, where both agree, and it is locked, and a
       case carries no reads. The register unit bench (tests/unit/control/tb_regs.sv) now runs
       a burst between the two reads and catches the change (Unit benches, below).
     - not reached by the testbench; caught by a unit bench
   * - 111, ``step < PASS2_TICK_LAST`` stuck at 1 in the transform (rtl/fmd_xform.sv:221)
     - It adds three kernel ticks after the last bin is taken, on the same edge or later. No bin
       or product register loads again before the next pass rebuilds the kernel's pipeline, so
       only three gated clock pulses a frame are added.
     - changes no port

The price is time. The testbench's runs now take 133 s together in the sign-off, against the 40 s
that the sign-off advises, and its gate-level check runs the rds run from four starts on two
netlists at about 26 us of simulated time a second, some 45 minutes a run, four at a time. That
puts about 1.5 hours into each revision's sign-off, and ``make signoff`` therefore starts
revision B's sign-off once revision A's testbench check has reported, rather than after A's
whole sign-off. In run 057 the two sign-offs ended 96 and 100 minutes after they began.

Memory test in a burst
~~~~~~~~~~~~~~~~~~~~~~

tests/extra/fmd_clear_tb.sv (``make bench-extra``) pulses ``bist_en`` twice in the middle of a
discriminator burst of the workload_64 case, once during a pause and once while running. After
the pause entry, BURST_COUNT must read as it did in the pause, because the datapath stays stopped
through the entry, the exit and the clear sequence. After each exit, the first STATUS read must
show memory test or clear sequence active, STATUS must then settle to 0, and CONTROL and
FRAME_COUNT must read 0. Once RUN is set again, the whole case must come out bit-exact, with
FRAME_COUNT 64, DROP_COUNT 0 and the case's final PILOT_PRESENT and RDS_SYNC values. It reuses the
testbench's package, host and sink unchanged and takes under a second. It fails on sign-off
mutants 1, 4, 7, 16 and 18 of runs 037 and 038, on a scratch RTL whose memory test exit leaves
RUN set, and on one whose burst sequencer is not cleared (BURST_COUNT 0x1e for 0x19). Its first
two entries catch none of the five survivors, and the third (below) catches survivor 3 only
through an assertion, which the sign-off's mutated netlist lacks. It is therefore run by ``make
check`` and ``make signoff`` and not listed as an extra bench of the sign-off.

Since 16e740f it makes a third entry, while running, in the cycle in which the binning buffer
raises ``group_start``. It reads the buffer's copy count inside the design and drives
``bist_en`` 2 ns after the edge that leaves the count at 9, so that the hold's first cycle and
``group_start`` coincide, and fails if the entry does not land there. The case must still come
out bit-exact afterwards. ``make bench-clear-test`` plants the change of sign-off mutant 3 of run
040 in a copy of the RTL, and the bench then fails on the assertion in rtl/fmd_binbuf.sv. The
sign-off's mutated netlist carries no assertions, and no port differs there, so mutant 3 stays a
survivor of the sign-off.

Its scratch sweep found one mismatch with doc/interface.rst, Output stream, that no run checks.
If a memory test entry falls in the cycle in which the output port would load a new word,
``out_data`` takes that word at the flush while ``out_valid`` falls, so it changes while
``out_valid`` is low, where the specification says it holds the last word offered. The word is
never transferred. The port has loaded ``out_data`` this way since release 1.0
(rtl/fmd_out_port.sv), and the RTL is frozen for 1.1, so the mismatch stays open.

Coefficient accesses in a pause
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

tests/extra/fmd_pause_coef_tb.sv (``make bench-pause-coef``, and with the memory test bench in
``make bench-extra``) runs the workload_64 case from power-on and clears RUN five times. In each
pause the front end is quiet, the host reads four coefficients from each of the three banks,
writes two per bank back with the value they hold (and 0xA5A5 in the reserved upper half), and
reads STATUS after every access. RUN is then set again and the feed goes on. RUN is cleared with
the FIFO empty, so these pauses have no sample waiting; the pause bench below has.

During a pause the unit clocks open only in the cycles of a coefficient access, all together, the
commutator takes no sample, and the host gets a bank only in a cycle that the filter leaves free.
The datapath therefore passes through the states it would have passed through while running, so
the bench requires the whole case bit-exact. It places the pauses by the design's state, which it
reads inside the design, as the sign-off's testbench never does:

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Pause
     - Stopped at
     - Filter after the accesses
     - FRAME_COUNT in the pause
   * - 0
     - filter step 14, in a burst
     - step 113
     - 4, then 5
   * - 1
     - filter step 65, in a burst
     - run finished
     - 13
   * - 2
     - filter step 110, in a burst
     - run finished
     - 21
   * - 3
     - filter idle, commutator empty
     - idle
     - 29
   * - 4
     - filter idle, 20 samples in the commutator
     - idle
     - 37

A pause that does not land where it is meant to fails the run. Besides the 384 words, it checks
FRAME_COUNT 64, DROP_COUNT 0 and the case's PILOT_PRESENT and RDS_SYNC at the end, each COEF read
against the case, STATUS showing the pause after every access, one edge of each unit clock for
every core cycle with an access open and none otherwise (3 us after the last access included),
every acknowledge within the bound of doc/interface.rst (at most 4 ``clk_reg`` edges plus one
frame for a coefficient access), and all 128 coefficients read back after the case. On the 1.1
RTL it passes in about a second. In pause 0 the accesses carried the filter from step 14 to 113,
and frame 4's transform finished with RUN cleared, which is the work in flight moving on that the
specification describes. The 18 accesses of the first three pauses waited 3 to 10 cycles for a
bank, and no mismatch with doc/interface.rst was found.

It was run on scratch copies of the RTL with a planted fault, and failed on each:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Fault
     - Outcome
   * - filter operand gate enabled by ``running`` instead of the unit clock enable
     - 325 output words wrong, the first in frame 5 (pause 0)
   * - read data of coefficient banks 1 and 2 swapped
     - COEF 37 reads 0x029e for 0xfc56, and the readback after the case fails
   * - unit clocks held open two cycles after each access
     - unit clock count (109 edges for 73 access cycles)
   * - unit clocks left open until RUN is set
     - unit clock count (2,270 edges for 73 access cycles)
   * - a write of CONTROL never clears RUN
     - the datapath does not stop, STATUS reads 0x401

Release 2.0's mends
~~~~~~~~~~~~~~~~~~~

Release 2.0 mends five faults of the 1.2 RTL (doc/plan.rst, Release 2.0: mends of the 1.2 RTL),
and each has a test that fails on the 1.2 RTL as released (``build/rtl-1.2``) and passes on the
mended one. Each ``-test`` target runs its test on ``build/rtl-1.2`` and passes only if the test
fails there for the reason expected.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Test
     - What it runs and checks
     - On the 1.2 RTL
   * - tests/extra/fmd_pause_run_tb.sv (``make bench-pause-run``, ``bench-pause-run-test``)
     - The workload case at TAPS = 4 with 12 pauses: stops inside the filter's run with 4 to 11
       samples waiting, between runs and at frame ends, CONTROL = 0 written 0, 10 or 20 core cycles
       after the stop, pauses of 300 to 3,000 core cycles and 104 samples presented in pauses.
       Every output word is compared with the model's, every sample the FIFO takes must be the
       next sample of the case, and the FIFO's count must be the same when RUN falls and rises.
       Twelve probes find the dividing edge of each change of RUN.
     - The words differ from word 32 (frame 5) on, because clearing RUN drained the FIFO.
   * - tests/extra/fmd_regs_reset_tb.sv (``make bench-regs-reset``, ``bench-regs-reset-test``)
     - Drives the register port directly. Case 2: 120 reads of ID and STATUS with ``rst_core_n``
       falling 20 to 119 ns after the capture edge, held 200 to 300 ns. Case 3: 441 writes of
       PILOT_THRESHOLD with the fall 80 to 100 ns after ``reg_req`` and the host dropping
       ``reg_req`` 0 to 2 cycles after it samples ``reg_ack``. Cases 4a and 4b: 16 trials each of
       a register port reset while a coefficient read is held by memory test or by the clear
       sequence, then a new access. A monitor checks for the whole run that no acknowledge comes
       without a request and that ``reg_rdata`` changes only at a read's acknowledge. Each case
       prints its own verdict.
     - Every case fails: reads of 0, 45 writes done again, COEF 4 read with COEF 3's value and
       ID acknowledged 109 edges after its capture.
   * - ``scripts/check_coef_reset.py`` (``make compact-coef-reset``, ``coef-reset-test``)
     - On the synthesized netlist with ``test_mode`` and ``scan_en`` held at 0, no net that
       changes with the resets between clock edges may reach an input of the three coefficient
       macros or the data, enable or clock-gate enable of a reset-less cell that feeds them.
     - 99 protected inputs are reached, from ``u_regs.access_wdata``, ``u_regs.coef_req``,
       ``u_poly.host_pipe`` and the reset synchronizer, among others.

The register port bench finds the capture edge inside the design, and case 3 uses one legal host
timing. The pause bench reads the FIFO's pointers inside the design. The late resolution of a
synchronizer, on which the dividing edge of a pause and the third-edge cases of the core reset
depend, cannot be shown in simulation.

Mends after run 053
~~~~~~~~~~~~~~~~~~~

Two faults of release 2.0 as run 053 laid it out are mended by eco/rtl-v21.patch, and each has a
test that fails on that RTL (``build/rtl-v20``) and passes on the mended one.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Test
     - What it runs and checks
     - On the RTL of run 053
   * - tests/extra/fmd_pause_jitter_tb.sv (``make bench-pause-jitter``, ``bench-pause-jitter-test``)
     - The workload table and default gains at TAPS = 4 and 8, eight seeds each, with the clocks
       at 137, 51.2 and 25 MHz. The front end presents one sample in every fourth ``clk_fe``
       cycle, in a random one of the four, and never stops. After every 3 to 5 frames the host
       writes CONTROL = 0, reads FRAME_COUNT, BURST_COUNT and STATUS, waits 0 to 3,000 core
       cycles, writes CONTROL = 1 and reads STATUS until running = 1, ten times a run. Every
       output word is compared with the model's for the samples that the FIFO took, and the
       target fails unless some run ends a block 12 or more cycles before the running group
       ends.
     - Five of the sixteen runs fail on the discriminator's assertion that a group never starts
       while the last one runs, with words out of order after it.
   * - tests/extra/fmd_bist_reset_tb.sv (``make bench-bist-reset``, ``bench-bist-reset-test``)
     - A memory test reads a word into ``bist_rdata``, then ``rst_core_n`` is held low for 203 ns
       during memory test, with a read in flight, and after memory test. Case a forces
       ``u_core_reset``'s release an edge late, case b ``u_port_reset``'s, case c neither. From
       the reset until the next read's data, ``bist_rdata``, ``out_valid`` and ``out_data``
       must read 0 at every edge, and the reads after the reset must return the coefficient
       word and a cleared loop state word.
     - Case a fails: ``bist_rdata`` shows the word read before the reset from the edge after
       the port's release.

The fourth patch (eco/rtl-v22.patch) has two tests of the front-end rate bound that fail on the
RTL of the third patch (``build/rtl-v21``), in which a late block waits for the whole group.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Test
     - What it runs and checks
     - On the RTL of the third patch
   * - tests/extra/fmd_pause_jitter_tb.sv with ``+pauses=0`` (``make bench-rate-bound``,
       ``bench-rate-bound-test``)
     - The workload table and default gains at TAPS = 4 and 8, 220 frames a run with no pause and
       no register traffic after the start: 13.312 MS/s spread evenly over the ``clk_fe`` cycles
       with ``clk_core`` at 7.3 ns (4% above 12.8 MS/s); one sample in exactly every fourth
       ``clk_fe`` cycle with ``clk_core`` at 7.592 ns (4% slow); one sample in a random cycle of
       every four with ``clk_core`` at 7.41 ns (1.5% slow). Every output word is compared with
       the model's for the samples that the FIFO took, and every sample presented must be taken.
     - All six runs fail on the bin buffer's assertion that bins reach only the block after the
       running group's (fmd_binbuf.sv:253): the first two cases 146 to 201 us into the run, with
       167 words out, the third at 504 and 555 us, with 1,019.
   * - The testbench's workload run at the bound on the release RTL (``make bench-rate-v12``,
       ``bench-rate-v12-test``)
     - As ``make bench-rate``, with ``clk_core`` at 7.592 ns, built from ``build/rtl-v12``.
     - Fails on the same assertion.

The pause bench finds the samples taken from the FIFO's write strobe inside the design and
compares the words with the model after the run. Its seeds were chosen so that five runs end a
block early enough to fail before the mend, as seeds 1 to 16 gave five such runs out of 32. The
reset bench forces the synchronizers by their internal names, makes only the release late, and
checks ``out_data`` with no traffic, so only ``bist_rdata``'s case is tested with data in it.

Mutants of release 2.0
~~~~~~~~~~~~~~~~~~~~~~

The sign-off's mutants check draws the same 30 mutants over all modules from the RTL of the
third and fourth patches. In run 056 the eleven runs of the testbench caught 25 of them, one
short of the bar of 26 (85%). A mutants check of the same RTL alone (``--only mutants``, 2,389 s)
caught the same 25, with the same five survivors, and 17 of 20 in control logic (bar 14). The
testbench is locked, so new stimulus can reach it only as a case folder named by ``+cases=``
with one of its runs. We read each survivor against the RTL and the runs, and no case can make
a port differ for any of them:

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - Survivor
     - Why no case of the testbench catches it
     - Caught by
   * - 3, ``dp_clear`` stuck at 0 in the logic of ``u_disc.lead_q`` (fmd_disc.sv:70)
     - The lead counter runs down for up to three cycles after a memory test entry in a group's
       lead cycles, while ``mem_hold`` already holds every functional enable low. It changes only
       ``u_loop0``'s address pins, with MEN low, and trips the bin buffer's assertion that
       samples are read only while a group runs. The check's netlist carries no assertions.
     - ``make bench-clear-test``, through the assertion only
   * - 7, bit 1 of ``16'h7fff`` inverted in the output limit of ``audio_left``
       (fmd_stereo_audio.sv:132)
     - The limit never acts (Coverage and mutants). A case cannot load a de-emphasis state near
       full scale either. ``NAME.memory.hex`` is only compared with the state read back after
       the case, and every clear sequence writes zero to all state words before the datapath
       runs.
     - ``make unit-stereo`` from loaded states (Audio output limit)
   * - 15, ``result_block`` inverted where it holds its value (fmd_rds.sv:342)
     - ``result_block`` is read only beside ``result_ready``, and both are loaded at the same
       ``track_done``. The held value is clocked in only when ``scan_en`` opens the gate, and
       ``scan_en`` is 0 in function.
     - none
   * - 26, the memory test clock gate of ``u_disc.u_loop0``'s slice 2 always open
     - Its registers take the memory test bus's write data, which changes only in memory test,
       where the gate is open anyway. They always hold what they would have held.
     - none
   * - 24, ``reg_ack`` stuck at 1 inside ``~reg_ack`` in the logic of ``u_regs.u_host.request``
       (fmd_regs_host.sv:50)
     - The request flop never sets, so the port captures a request again whenever ``reg_ack``
       is low while ``reg_req`` is high. A core reset takes ``reg_ack`` low while the host may
       still hold ``reg_req``, but the testbench's host drops ``reg_req`` as soon as it sees
       ``reg_ack``, and no case changes that.
     - ``make bench-ack-reset`` (below) and case 3 of ``make bench-regs-reset``

For survivor 3 we built the memory test burst bench (Memory test in a burst), whose third entry
lands on ``group_start``, on a copy of the release RTL with the change of mutant 3. With the
RTL's assertions on it stops on the bin buffer's assertion. With assertions off, as the check
simulates, it passes and its log is identical to that of the release RTL.

For survivor 24 the check's note names a stuck input of ``~reg_ack``, so ``~reg_ack`` reads 0
and ``request`` stays 0. Read as ``~reg_ack`` stuck at 1, the change would instead give
``request <= reg_req``. That acts only for a host that raises ``reg_req`` while ``reg_ack`` is
still high, which step 5 of the handshake forbids, and every case of ``make bench-regs-reset``
passes with it. The check's own mutant is the first change. With the check's mutated netlist and
the mutant's plusarg, a copy of the register port bench that finds the capture edge from the
ports alone fails case 3 with 45 of its 441 writes done again after the reset.

tests/extra/fmd_ack_reset_tb.sv (``make bench-ack-reset``) drives the register port alone and
reads nothing inside the design. It writes PILOT_THRESHOLD 80 times, each with ``rst_core_n``
held low for 200 ns, the shortest that :doc:`interface` allows (Clocks and resets), and falling
70 to 109.5 ns after ``reg_req`` rises, in steps of 0.5 ns. The host's flop takes ``reg_ack`` at
the edge after it rises, and the host drops ``reg_req`` two cycles later, the latest that step 4
of the handshake allows (:doc:`interface`, Register port). Once the clear sequence has ended,
PILOT_THRESHOLD must read its reset value if the write was acknowledged inside the reset (Core
reset alone), and the value written otherwise.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - RTL
     - Writes acknowledged in the reset
     - Done again after it
   * - Release 2.0 (``build/rtl-v12``)
     - 61 of 80
     - 0
   * - The same with the change of mutant 24 (``make bench-ack-reset-test``)
     - 61 of 80
     - 45
   * - The check's mutated netlist, mutant 24 on
     - 61 of 80
     - 45
   * - Release 1.2 as released (``build/rtl-1.2``)
     - 61 of 80
     - 45

``make bench-ack-reset-test`` passes only if the bench fails on writes done again and on nothing
else. The run takes 0.4 s on the check's netlist build and about 2 s with the Makefile's build.
On the mutated netlist the other four survivors pass it. The bench sits at the edge of what the
protocol allows. With the host dropping ``reg_req`` one, two or three cycles earlier, the last as
soon as it sees ``reg_ack`` as the testbench's host does, no write is done again. With the reset
held for 205, 210 and 220 ns, 34, 26 and 6 writes are.

An extra bench counts for both bars of the mutants check, but not at a release. Both compact
configurations (signoff/fmd_compact.toml and fmd_compact_revb.toml) list this bench as an
``[[extra_bench]]``. With it in a scratch copy of signoff/fmd_compact.toml, a mutants check of the
same RTL (2,645 s) caught 26 of 30 (86.667%) and 17 of 20, mutant 24 by this bench. At a release
(``--release``) the testbench alone binds, and it catches 25 of 30 (83.3%), under the bar.

Lockstep against release 1.0.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Clock gating must leave every port as it was, so tests/lockstep/fmd_lockstep_tb.sv (``make
lockstep``, in ``make check`` and ``make signoff``) runs the RTL beside the RTL of release 1.0.1
and compares ``reg_ack``, ``reg_rdata``, ``out_valid``, ``out_data``, ``bist_rdata`` and
``scan_out`` 0.5 ns after every rising edge of each of the three clocks. tests/lockstep/reference.sh
writes the old RTL from commit 7dec15a with every module renamed, and fails if git or the commit
is missing, or if a module keeps its name. Both copies start from random register and memory
values of their own, and comparison starts while all three resets are still low, so every port is
compared in every cycle from then on.

The stimulus is drawn from a seed. After the workload case's setup, with some gains and thresholds
at random, run phases alternate with pauses, memory test sessions (one of them cut by a core
reset, and ``bist_en`` pulses that land in a clear sequence), and each of the three resets at a
random time, often in the middle of a register access. Throughout, the front end changes between
steady, gapped, jittered and quiet feeds and 24-sample bursts that fill the FIFO, the receiver
between full, random and no ready, and the host makes random accesses to every register,
coefficient and station entry, unmapped addresses included, with the memory test port driven at
random while ``bist_en`` is low. Each seed runs about 2.5 ms of simulated time in 7 to 10 s.

.. list-table::
   :header-rows: 1
   :widths: 10 16 16 18 16 24

   * - Seed
     - Core cycles compared
     - Output words
     - Register accesses
     - Memory test entries
     - Pauses, core/front-end/register resets
   * - 1
     - 378,616
     - 2,271
     - 5,599
     - 14
     - 9, 11/6/6
   * - 2
     - 375,205
     - 1,946
     - 5,639
     - 15
     - 8, 12/5/8
   * - 3
     - 336,895
     - 1,950
     - 5,043
     - 12
     - 7, 12/8/5

No port differed on seeds 1 to 3 of ``make lockstep``, nor on seeds 4 to 15 run by hand.
``make lockstep-test`` builds the bench on a copy of the RTL whose output FIFO entry 5 is clocked
in every cycle, and passes only if the bench then fails with a port mismatch (``out_data`` at
96,781.55 ns on seed 1). Of six other gates held open by hand, four failed the bench. The other
two (``u_gate_update`` of the discriminator loop and ``u_gate_seed`` of the pilot loop) load a value
on the same edge at which its only reader takes the old one, so they change nothing.

A memory test read of a coefficient or transform word compares the simulator's start values until
a write has reached the word, because those SRAMs are never cleared, so the bench reads such a
word only after a memory test write to it. RDS words need about 44 ms of signal, so the random
runs give none. ``make lockstep-rds`` feeds the RDS run's case once, with no resets, pauses or
memory tests, and passes: 66.8 ms simulated in 212 s (run of 2026-12-21), 160,006 words of which 22 are RDS, as
the model gives. It is not in ``make check``. Scan (``test_mode`` and ``scan_en`` are held low),
the saturation of BURST_CYCLES and DROP_COUNT, and collisions that need one exact cycle are not
reached, the last only by chance.

The bench found one gap in doc/interface.rst, Front-end interface. The specification then said
that the block is built for 12.8 MS/s on average and that a sample arriving at a full FIFO is
lost, but gave no limit on the average rate; it now gives one (end of this section). A first version of the bench fed one sample in every
``clk_fe`` cycle, and at 176.6 us the transform's assertion (a frame arrives only after the
previous transform is done) failed. The bench now keeps to the nominal rate over each frame,
apart from the 24-sample bursts above.

A scratch testbench, not kept in the repository, then swept the rate on the 1.1 RTL with the
workload setup, ``clk_core`` at 7.3 ns and samples spread evenly by a phase accumulator on
``clk_fe``, 256 frames of workload_256 a rate (2026-12-21):

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Above 12.8 MS/s
     - First failure
     - Output and FIFO
   * - 0 to 4.0%
     - none (also over 1,024 frames at 3.5 and 4.0%)
     - all 1,536 words exact, no sample lost
   * - 4.1 to 5%
     - fmd_disc.sv, a group starts while the last one runs, then fmd_stereo.sv
     - most words wrong, no sample lost
   * - 10 to 80%
     - the bin buffer's assertion (fmd_binbuf.sv), with the two above
     - half the words or fewer, mostly wrong; samples lost from 50%
   * - 90% and more
     - the transform's (fmd_xform.sv)
     - from 100%, no word while samples arrive

At about 4% above the nominal rate a frame lasts about 329 ``clk_core`` cycles, so the
discriminator's schedule, not the FIFO or the transform, sets the limit. The sweep ran at one
core period only.

Since 2026-12-22 doc/interface.rst, Front-end interface, bounds the average rate at 4% above 12.8
MS/s against ``clk_core`` at 137 MHz. ``make bench-rate`` (in ``make check``) runs the testbench's
workload run with ``clk_core`` at 7.592 ns, 4% slow, which puts the front end 4% above its nominal
ratio to the core, and requires every word exact; ``make bench-rate-test`` runs it at 7.665 ns,
5% over, and requires it to fail on the discriminator's group assertion (rtl/fmd_disc.sv). Both
pass on the 1.1 RTL (doc/integration.rst, Front-end rate).


SRAM enables
~~~~~~~~~~~~

doc/plan.rst, Clock gating, has each wrapper raise a macro's REN or WEN only together with MEN,
and the memory test raise BIST_REN or BIST_WEN only together with BIST_MEN, on the macro and port
that it selects. tests/extra/fmd_sram_pins.sv binds a monitor to every port of the fifteen macros
(20 ports, five of them a two-port macro's port B) and checks it at every clock edge: with
BIST_EN low, REN or WEN high needs MEN high, and with BIST_EN high, BIST_REN or BIST_WEN high
needs BIST_MEN high. When the run ends, it prints one line, SRAM PINS PASS or SRAM PINS FAIL,
with the ports bound, the edges checked, the accesses of each kind and the enables that broke the
rule. It fails when any enable broke it, when the ports bound are not 20, or when no edge was
checked.

``make bench-sram-pins`` builds the sign-off's testbench unchanged with the monitor bound in, and
runs each run of design.json, the rds run included since it joined the list (750 s under the
monitor in run 042). Both extra benches (memory test in a burst and
coefficient accesses in a pause) are built with it as well, and ``make bench-extra`` runs all
three. A run passes only when the bench passes and the monitor reads SRAM PINS PASS. On the RTL
of 59ceef0 every run passes. Examples: the workload run checks 943,240 port edges and 120,320
accesses, the bist run 12,420 memory test accesses and the state run 955,976 accesses, and no
enable breaks the rule.

The monitor's first runs (scratch builds of 2026-12-21 on the RTL of 06b275d) found two breaks of
the rule, which doc/plan.rst stated but no check read:

* The bist run had 3 edges, and the memory test in a burst bench 9, at which a macro saw REN or
  WEN with MEN low. These were the edges at which a memory test began while a unit made a
  request. A wrapper registered MEN as ``req & ~mem_hold``, but REN and WEN without the hold.
* The bist run had 236,000 edges at which a macro saw BIST_REN or BIST_WEN with BIST_MEN low. The
  memory test's read and write enables went to all fifteen macros, and to both ports of a
  two-port macro, and only BIST_MEN was decoded from the selection.

Neither made an access or changed an output, and the macros' Liberty views charge a clock edge
by MEN, WEN and REN, and a memory test edge by BIST_MEN alone. The wrappers were changed in 59ceef0
nonetheless, as the SRAM item of the clock gating plan asks for enables in access cycles only,
the memory test path included. ``make bench-sram-pins-test`` restores the old enables of the
single-port wrapper in a scratch copy. It passes only if the monitor then fails the bist run with
enables of both kinds: 3 without MEN and 116,910 without BIST_MEN.

Audio output limit
~~~~~~~~~~~~~~~~~~

The audio words of fmd_stereo_audio are limited to 0x7fff at the top, and no input of the block
reaches that limit: the coverage exclusion in signoff/fmd_coverage.toml gives the bound. The limit
is therefore checked at the unit, from state pairs above that bound loaded as the state store
would load them. tests/unit/stereo/limit_gen.py makes 3,000 vectors with the model's arithmetic
(model/fmd_model/stereo.py: rounding of the decimator sums, the matrix limit, de-emphasis, the
output rounding and limit). Each vector is a state pair, two decimator sums and the stereo and
75 us flags, with the model's new state pair and audio words. The vectors stay where the unit's
23-bit state holds the model's value and the bottom limit is not needed, which is the range the
RTL is written for. tests/unit/stereo/tb_audio_limit.sv applies one station burst a vector and
compares both states and both words.

In ``make unit-stereo`` it compares 3,000 vectors, 2,845 of their words at 0x7fff, with no
mismatch. A copy of the vectors with one expected bit flipped must fail. ``make unit-faults``
limits the left word to 0x7ffd in a copy of the RTL (line 132, where sign-off mutant 7 of run 040 lies, numbered 6 in runs 037 to 039), and
the bench fails on it.

Release 1.2
-----------

Release 1.2 is a functional ECO on the signed 1.1 layouts (:doc:`plan`, Release 1.2). The
testbench, its cases and the unit benches are those of release 1.1. The unit benches take their
port changes from a patch in eco/, and every RTL check runs on the patched copy in build/rtl-v12.
``make check`` (CI) runs the checks on the RTL, and ``make signoff`` runs all of them beside the
sign-off of both 1.2 configurations. The results below are those of the runs on this machine on
2026-12-22.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Check
     - What it shows
     - Run by
   * - sign-off function checks (``--only lock,design,bench,coverage,mutants`` on
       signoff/fmd_v12.toml)
     - The locked testbench, coverage and mutants on the patched RTL. It passed: every run
       bit-exact, lines 99.3% and branches 98.3%, mutants 90% over all modules and 80% in
       control logic.
     - ``make check``; the whole sign-off in ``make signoff``
   * - ``bench-v12``
     - Every run of ``make bench`` and the rds run on the patched RTL, in a build of its own, with
       the port's new assertion. All eleven runs pass, the workload at 20.308 M station samples/s.
     - ``make signoff``
   * - ``unit-v12``, ``unit-faults-v12``
     - The unit benches on the patched RTL, and the seven planted faults of ``unit-faults`` in
       copies of it, each failing its bench (7 of 7).
     - ``make check``; ``unit-v12`` also in ``make signoff``
   * - ``bench-extra-v12``
     - Memory test in a burst, coefficient accesses in pauses, and every run of the sign-off's
       list with the SRAM enable monitor and the output hold monitor bound in. All 13 runs pass,
       with both monitors.
     - ``make check`` and ``make signoff``
   * - ``out-hold``, ``out-hold-test``
     - A testbench that enters memory test in four loads of the output port (``out_ready`` high,
       ``out_ready`` low with the first word into an empty port, the skid word after RUN was
       cleared in a receiver stall, the third load of a drain), and the testbench's short runs,
       under a monitor that fails any change of ``out_data`` at a ``clk_core`` edge while
       ``out_valid`` is low. It passes on 1.2 and fails on the 1.1 RTL at all four entries.
     - ``make check`` and ``make signoff``
   * - ``lockstep-v12``, ``lockstep-v12-test``
     - The patched RTL beside release 1.1, every port compared in every cycle over four seeds,
       with memory test entries steered into load cycles of the port (40 of them). Every port is
       equal apart from ``out_data`` in the window after such a flush. The bench fails on three
       faults planted in the patched RTL.
     - ``make check`` and ``make signoff``
   * - ``xcheck-v12``
     - The four-state reset check on the patched RTL: every control output known after each
       reset from an unknown start, with output words after each. All 13 checkpoints pass, and
       the planted fault fails it.
     - ``make check`` and ``make signoff``
   * - ``scan-shift-v12``, ``scan-shift-revb-v12``
     - Shift through all eight chains of each 1.2 final netlist, no mismatch in either.
     - ``make signoff``
   * - ``scan-capture-v12``, ``scan-capture-revb-v12``, ``scan-capture-test``
     - One capture edge from 96 shifted-in states. Every gate follows its enable, with no failure
       on either revision. The check fails on the 1.1 netlist, and a stuck enable changes the
       captured state (:doc:`scan`, Capture test).
     - ``make signoff`` runs the first and the last. ``scan-capture-revb-v12`` is in neither
       target and was run on its own.
   * - ``enable-cone-v12``
     - Every gate test input of revision A's 1.2 netlist on ``scan_en``, and no enable-only
       logic left (991 cells in 1.1). A structural count, not a fault simulation.
     - ``make signoff``
   * - ``equiv-v12``, ``equiv-revb-v12``, ``equiv-v12-ref``
     - Each 1.2 final netlist, and the sign-off's equivalence reference, proved equal to the
       patched RTL with ``scan_en`` and ``test_mode`` held at 0. Revision A passed in 46 s and the
       reference in 47 s. Revision B's proof has no result yet.
     - ``make signoff``
   * - ``v12-check``, ``revb-check-v12``
     - Each 1.2 layout against its own 1.1 layout (no 1.1 cell moved or removed, clock tree
       kept), and revision B's 1.2 layout against revision A's (cells disturbed within 1,500,
       clock tree unchanged).
     - ``make signoff``
   * - ``clocks-v12``, ``clocks-revb-v12``
     - Clock insertion delay and skew of each 1.2 layout, which the ECO must leave as in 1.1.
     - ``make signoff``
   * - ``routed-timing-v12``, ``revb-budgets-v12``
     - Routed timing of both 1.2 layouts in ``func`` (or revision B's constraints), ``shift`` and
       the layout flow's constraints at both corners, where ``scan_en`` and ``test_mode`` are
       free inputs on ``clk_core``. Any negative slack fails. Under the flow's constraints the
       worst setup slack is +0.039 ns at the slow corner, at a gate's test input, and the worst
       hold slack +0.157 ns slow and +0.033 ns fast (+0.032 ns in revision B). Revision B's port
       budgets are checked on its 1.2 layout.
     - ``make signoff``
   * - ``ir-v12``
     - Static IR drop of each 1.2 layout against the 3% limit.
     - ``make signoff``
   * - ``views-v12``, ``views-check-v12``, ``views-check-test-v12``, ``views-readback-v12``
     - The hand-off views of both 1.2 revisions, their checks, and the timing of each view read
       back against the project's own, which agreed within 0.001 ns at every corner and mode.
     - ``make signoff``

The scan capture checks, the layout checks and the equivalence proofs need the 1.2 layouts, so
CI runs none of them. Several checks above have no result yet, because no ``make signoff`` of
release 1.2 has run to its end. The sign-off's own checks of revision A's 1.2 layout that were
run on their own (equiv against the reference in 21 s, crossings, frozen table, routing,
antenna, timing, clocks and electrical) passed. Revision B's are run by ``make signoff`` only.

What release 1.2 leaves unchecked is listed with each finding in :doc:`design_review` (Release
1.2 review). In short, no timed simulation of shift and capture is run, the hold of ``scan_en``
into ``clk_fe`` and ``clk_reg`` is not checked, the capture test holds the resets inactive and
does not order capture edges across the domains, and no patterns or fault coverage are made.
