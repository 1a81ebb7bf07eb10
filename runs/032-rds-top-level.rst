032: RDS block sync at the top level
====================================

No run of the top-level testbench reached RDS block sync, so RDS words on ``out_data`` and set
RDS_SYNC flags were never compared at the ports. Mutants 0, 4 and 100 of sign-off's mutants
check survived for that reason. The new ``rds`` run (``make bench-rds``) reaches sync on 19
stations, misses one corrupted block in sync and compares every word, the flags at checkpoints
and the decoder's state with the model. It stays out of sign-off's list of runs, because it
alone takes about as long as the 40 s that sign-off allows for all runs together.

Finding the input
-----------------

We searched with the model first, using scratch scripts that are not in the repository. Over
the first 120 ms of the workload band, the first stations take sync at frame 24,582 (61.5 ms)
and the latest of the others at 105.8 ms, while stations 10 and 15 do not take sync at all.
Every station's blocks end within one bit of each other, because the stimulus starts every
station's bit stream four to five bits before sample 0. The first block is therefore cut, the
second is the first whole one (18 to 40 ms), and sync comes at the end of the third.

A case that starts later in the band, as a receiver switched on in mid-broadcast sees it, can
begin just before a block. The first sync then comes two blocks after the start, and a missed
or a good block in sync one block later. The case must last until a station has missed a block
in sync and another has held its sync through a good block, and the model gives these lengths
for a few starts:

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Start frame
     - First sync (case frame, station)
     - Case length (frames)
     - Stations 10 and 15 in sync by case frame 27,200
   * - 0
     - 24,582, station 38
     - 33,344
     - neither
   * - 6,700
     - 17,873, station 6
     - 26,648
     - 10
   * - 6,850
     - 17,831, station 44
     - 26,664
     - both
   * - 6,950
     - 17,826, station 16
     - 26,624
     - 10
   * - 7,050
     - 17,529, station 9
     - 26,304
     - neither
   * - 7,100
     - 17,497, station 9
     - 26,336
     - neither
   * - 7,150
     - 17,508, station 25
     - 26,280
     - 15
   * - 7,200
     - 26,192, station 2
     - over 27,200
     - not read

Of these, the start of 7,150 gives the shortest case (26,280 frames, 65.7 ms). We first built
the run on the start of 7,100 (26,336 frames), with station 9's block after its first sent with
a bit flipped, and it passed. On sign-off's mutated netlist it caught mutants 4 and 100, but
mutant 0 survived. That mutant keeps only station 10's RDS_SYNC bit from being set, and station
10 never reaches sync in that case, nor in the case from 7,150. The start was moved to 6,850,
which costs 384 frames (1.5%) over the shortest and brings stations 10 and 15, the slowest of
the band, into sync before the end.

The case
--------

model/make_rds_case.py writes the case into build/rds-top/cases in about 10 s. Its 853,248
samples take 6.8 MB, so it is not committed. The station table and every gain are those of the
workload, at their reset values. Station 44's block D (0x3030) that ends at 66.52 ms of the case
is sent with information bit 15 flipped, before the differential code. The generator fails
unless the model ends with station 44 in sync with one miss, having sent one block, and with at
least one station that held sync through a good block::

   rds: 853248 samples, 26664 frames, 159984 audio words, 22 RDS words, 176 writes, 0 retune writes, pilot FFFFFFFFFDFF, sync 12AA3610C566
   station 44: block 3 (D 0x3030) sent with bit 15 flipped, ending at 66.52 ms
   19 stations in sync, 3 holding through a good block, 1 misses in sync at the end
   27 flag checkpoints, first sync from frame 17832

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - Case
     - frames 6,850 to 33,513 of the workload band, 26,664 frames (66.7 ms)
   * - First sync
     - station 44 in frame 17,831 (44.6 ms), then stations 33, 29 and 28 by frame 17,892
   * - Held through a good block
     - stations 33, 29 and 28 in frames 26,613, 26,644 and 26,660
   * - Missed block
     - station 44 at its next boundary (frame 26,591 in the band without the flipped bit), no
       word sent, sync held, one miss counted and offset A expected next
   * - In sync at the end
     - 19 stations, 10 and 15 among them (RDS_SYNC 0x12AA_3610C566)
   * - Words compared
     - 160,006 bit-exact, 22 of them RDS words
   * - Flag checkpoints
     - 27, each with RDS_SYNC0/1 and PILOT_PRESENT0/1 equal to the model's
   * - State words after the last frame
     - 480 equal to the model's

Running it
----------

The run was built and run in Verilator 5.046 on the working tree of b7ece3d (RTL of 13cb7e7),
on a machine shared with other work at a load of 7 to 12, so the times are rough::

   case rds: 26664 frames, 160006 expected words (22 RDS), 176 setup writes, retune frame -1
   160006 words compared (22 RDS) against 160006 expected from 26664 frames
   rds memories: 480 words read
   rds: 27 flag checkpoints, 19 stations in sync at the end
   summary: 579 register accesses, 160006 words received (22 RDS), 480 memory test reads
   BENCH PASS
   bench rds: PASS (38.5 s)

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Command
     - Wall time
   * - ``make bench-rds`` with bench and case built
     - 35.9 s, 36.1 s and 38.5 s in three runs
   * - ``make bench-rds`` after a change of the generator (case written again)
     - 52 s, of it 41.2 s for the run
   * - ``make bench-rds`` into an empty build folder
     - 5 min 15 s (bench build about 4.5 min, case 10 s, run 36 s)
   * - The run on sign-off's mutated netlist, no mutant on
     - 44.5 s
   * - ``make bench``, the ten runs, after the change
     - pass, 3.5 s of runs after a 4 min build

``make bench`` passed with every run unchanged, and so did ``signoff run signoff/fmd.toml -j 3
--only design,bench`` (15 of 15 items). ``python3 model/make_cases.py --check`` passed (26 of
26 files), because the committed cases are unchanged.

Failures on bad inputs
----------------------

Each was run once on a scratch copy of the case.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Bad input
     - First failure line
   * - Bit 0 of station 44's RDS word flipped in rds.expect.hex
     - ``BENCH FAIL 44811990.4 ns output stream: word 106989 (frame 17831) is 0x6c00022031,
       expected 0x6c00022030``; ``make bench-rds`` on that copy exits 2
   * - Station 44's bit cleared in the RDS_SYNC checkpoint of frame 17,832
     - ``BENCH FAIL 44816112.7 ns register port: RDS_SYNC1 at frame 17832 (0x013) reads
       0x00001000, expected 0x00000000``
   * - No case folder given, so the bench looks in tests/cases
     - ``BENCH FAIL cannot open tests/cases/rds.count.hex``

Mutants
-------

Sign-off's mutated netlist of build/mut-run1 (commit 13cb7e7, whose RTL is unchanged since) was
rebuilt with this testbench in build/rds-top/mutants, and the run was started with
``+signoff_mutant=N``, as sign-off's own runs are. Sign-off's mutants check does not run the
rds run, so the three stay survivors there.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Case from frame 7,100
     - Case from frame 6,850 (committed)
   * - 0
     - survived, station 10 never in sync
     - caught: RDS_SYNC0 at the end reads 0x3610C166, expected 0x3610C566 (station 10)
   * - 4
     - caught: ``u_dec2`` word 94, station 18's miss count 1 after a good block
     - caught: ``u_dec2`` word 144, station 28's miss count 1 after a good block (and stations
       29 and 33)
   * - 100
     - caught: ``u_dec2`` word 49, station 9's miss count 3 after one miss
     - caught: ``u_dec2`` word 224, station 44's miss count 3 after one miss
   * - none
     - pass
     - pass

Mutants 4 and 100 show only in the miss count of the records, which the memory test read after
the last frame compares. At the ports mutant 100 would need a second miss in a row, one block
(22 ms) more, and mutant 4 four boundaries in sync, three blocks (66 ms) more.

Not checked
-----------

A loss of sync after four misses in a row, a new acquisition after a loss and any station in
sync for more than two blocks. The run covers 19 of 48 stations, reads the flags at checkpoints
only, and has not been run on the netlists. Whether it belongs to ``make check`` or to
``make signoff`` is open. In ``make check`` it would add about 5 min on a clean clone, nearly
all of it the bench build, which no step of ``make check`` shares yet.
