031: unit benches in CI
=======================

Each datapath unit and the control units have a bench of their own in tests/unit, which runs the
RTL unit in Verilator and compares it bit for bit with the model. Until now none of them ran in
``make check``. They now run there as five steps of scripts/ci.sh, one for each bench, through
``make unit-NAME`` from tests/unit/unit.mk. ``make unit`` runs all five, one after another, and
each writes to build/unit/NAME.

Every step goes through tests/unit/bench.sh, which first fails on a missing simulator, Python or
PDK SRAM model folder, then runs the bench's own script with its short settings under a time limit
of 300 s. The step passes only when the script exits 0, every pass line of the bench appears
exactly the stated number of times and the log holds no Verilator error, fatal, failed assertion
or Python traceback. The discriminator, stereo and RDS scripts stop at the first failing command
(``set -e``), the control script counts its five benches and exits non-zero on any failure, and
the channelizer script counts its six cases and stops on a build error. The control script also
counted a bench with ``0 passed, 0 failed`` as passed, so it now needs at least one passed check.

The RDS bench is the only place where block sync and RDS blocks are compared. Its testbench
passes whenever no burst differs from the model, also when the vectors never reach sync. With
2,100 bursts a station it printed::

   bursts 8400 checked 8400 blocks 0 bursts in sync 0 mismatches 0
   PASS

so run.sh now takes the model's block and sync counts from make_vectors.py and fails unless the
RTL gave the same, with at least 8 blocks and three stations in sync (the figures of the default
vectors). That short run now ends with
``rds bench: 0 blocks on 0 stations in sync, below the floors of 8 and 3``. The default run ends
with ``rds bench: 8 blocks and 7081 bursts in sync on 3 stations, equal to the model``.

Every run script can now take another RTL folder through ``FMD_RTL``, as the control script
already could, and tests/unit/plant_faults.sh (``make unit-faults``, not in CI) uses it. It copies
rtl/ to build/unit/faults/NAME, changes one line of the unit with sed, fails if the line did not
change, runs the bench on the copy and passes only if the bench fails with a compare failure in
its log. A build error therefore does not count as a caught fault.

Results
-------

Run on commit 23e3701 (RTL of 40c677b) in Verilator 5.046 and Python 3.11.7, with cold builds.
The wall times are the step times of a copy of scripts/ci.sh that held only the five new steps,
run with ``MAKEFILES=tests/unit/unit.mk`` because the Makefile does not include unit.mk yet. All
five passed in 54.5 s. ``make -f Makefile -f tests/unit/unit.mk unit`` also passed from cold
builds, in 68 s (17, 6, 8, 7 and 30 s). The machine was shared with other runs (load 3 to 6), so
the times are rough.

.. list-table::
   :header-rows: 1
   :widths: 11 29 7 24 29

   * - Bench
     - Compares
     - Wall (s)
     - Planted fault
     - First failure line
   * - channelizer
     - Path values, bins and group samples at TAPS 4, 6 and 8, prototype and random
       coefficients, 20 frames a case (21,120 values in six cases)
     - 15
     - rtl/fmd_polyphase.sv:439, path sums rounded with ``33'sd256`` instead of ``33'sd512``
     - ``TAPS=4 prototype paths: FAIL (1280 compared, 0 missing, 320 wrong, 0 extra)``, and
       all 18 compares fail
   * - disc
     - 9,182 MPX samples in three cases with their flags and burst timing, the sine table
       against its generator, a flipped expected bit that must fail
     - 5
     - rtl/fmd_disc_filter.sv:81, MPX rounded with ``33'sd16384`` instead of ``33'sd32768``
     - ``MISMATCH cycle 342: station 19 burst 0 sample 0: mpx 17619, model 17620``
   * - stereo
     - 34,560 audio words, 276,480 RDS feed samples and 34,560 pilot reports in three runs, the
       tables against their generators, a flipped expected bit that must fail
     - 7
     - rtl/fmd_stereo_audio.sv:103, audio rounded with ``state_out[4]`` instead of
       ``state_out[5]``
     - ``MISMATCH cycle 333: audio station 0 burst 0: ffec ffec, expected ffeb ffeb``
   * - rds
     - Sync state of 24,000 bursts of four stations and every block, 8 blocks and 7,081 bursts
       in sync on three stations
     - 5
     - rtl/fmd_rds_sync.sv:59, block B expected after block D instead of block A
     - ``MISMATCH burst 21828: rds_valid 0, model 1`` (5 of 8 blocks, 535 mismatches)
   * - control
     - 2,547 checks in tb_fifo, tb_regs, tb_bist, tb_macros and tb_out
     - 22
     - rtl/fmd_fifo_write.sv:48, sample FIFO full with one Gray bit inverted instead of two
     - ``FAIL 22672000: full FIFO holds 11 words`` (tb_fifo 963 passed, 2 failed)

``make -f Makefile -f tests/unit/unit.mk unit-faults`` ended with ``5 passed, 0 failed`` in
52 s, and its report is build/unit/faults/report.log. The planting script was also run once with
two bad entries, a comment edit in rtl/fmd_disc_filter.sv, after which the bench passed, and an
edit aimed at the wrong line. It reported both and ended with ``0 passed, 2 failed``.

The step's own failures were each seen once:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad input
     - Outcome
   * - Verilator not on the path
     - ``unit-disc: FAIL (verilator not found)``
   * - PDK_ROOT unset
     - ``unit-rds: FAIL (PDK_ROOT is not set)``
   * - Time limit of 3 s, cold build
     - ``unit-control: time-out after 3 s``, and every pass line counted missing. Through the
       copy of ci.sh the same limit failed the stereo step, ``4 passed, 1 failed``
   * - fmd_rds_sync.sv missing from the RTL folder
     - ``%Error: Cannot find file containing module`` and ``unit-rds: exit status 1``
   * - RDS vectors of 2,100 bursts a station, no block sync
     - ``rds bench: 0 blocks on 0 stations in sync, below the floors of 8 and 3``

Not run or not checked
----------------------

The whole of ``make check`` was not run, so its total is not measured. With the 582 s it took
before, the five steps should bring it to about 640 to 650 s. Each control and RDS planted fault
covers one of several units in its bench (fmd_fifo_write for the control benches, fmd_rds_sync
for the RDS decoder), and fmd_regs, fmd_bist, fmd_out and the RDS mixer and tracking units had no
fault planted here. The RDS ``--corrupt`` vectors are not run in CI. The unit benches stay outside
sign-off.
