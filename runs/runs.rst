Runs
====

Every run that decided something, with its record. Timing is at the slow
corner (1.08 V, 125 C) with 5% derates. Up to run 005 it comes from the
placed database with ideal clocks and estimated wires, so hold is shown but
not yet repaired. From run 006 on the clocks are propagated, with wires
estimated at the clock tree stage and extracted once routed. Overflow counts
the global router's tiles over capacity at the end of the global route
step. DRC counts the router's violations, and the sign-off decks' markers
where they ran. Area and cells are standard cells (macros, fill and taps left
out). The commit is the one whose RTL was built.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (mm2)
     - Cells
   * - `001 <001-pdn-channels.rst>`_
     - bc1edb8
     - floorplan failed, then placement
     - +0.351
     - 0
     - -0.693
     - not routed
     - not routed
     - not counted
     - not counted
   * - `002 <002-first-full-synthesis.rst>`_
     - 17d5c96
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 0.935 (synthesis)
     - 60,543 (synthesis)
   * - `003 <003-first-placement.rst>`_
     - 17d5c96
     - placement
     - +0.187
     - 0
     - -0.705
     - not routed
     - not routed
     - not counted
     - not counted
   * - `003 <003-first-placement.rst>`_, loop regions
     - 17d5c96
     - placement
     - +0.292
     - 0
     - -0.704
     - not routed
     - not routed
     - not counted
     - not counted
   * - `003 <003-first-placement.rst>`_, interface bands
     - 17d5c96
     - placement
     - -0.026
     - -0.026
     - -0.725
     - not routed
     - not routed
     - not counted
     - not counted
   * - `003 <003-first-placement.rst>`_, TAPS 4
     - f680591
     - placement
     - +0.360
     - 0
     - -0.720
     - not routed
     - not routed
     - 1.070
     - 64,525
   * - `004 <004-read-bands-and-repair.rst>`_, all interface flops in bands
     - 01c24c9
     - placement
     - -2.893
     - -4.810
     - -0.725
     - not routed
     - not routed
     - not counted
     - not counted
   * - `004 <004-read-bands-and-repair.rst>`_, read data bands
     - 01c24c9
     - placement
     - -1.017
     - -7.948
     - -0.693
     - not routed
     - not routed
     - not counted
     - not counted
   * - `004 <004-read-bands-and-repair.rst>`_, setup repair
     - 01c24c9
     - placement
     - +0.627
     - 0
     - -0.697
     - not routed
     - not routed
     - 1.034
     - 61,286
   * - `005 <005-reset-inputs.rst>`_
     - 01c24c9
     - placement
     - +0.742
     - 0
     - -0.689
     - not routed
     - not routed
     - 1.035
     - 61,092
   * - `006 <006-clock-tree.rst>`_
     - 55f15b0
     - clock tree
     - +0.465
     - 0
     - +0.100
     - not routed
     - not routed
     - not counted
     - not counted
   * - `007 <007-tower-channels.rst>`_, 100 um channels
     - 55f15b0
     - detailed route
     - not timed
     - not timed
     - not timed
     - 53
     - 0 (router)
     - not counted
     - not counted
   * - `007 <007-tower-channels.rst>`_, 125 um channels and the rest
     - 55f15b0
     - GDS
     - +0.606
     - 0
     - +0.023
     - 0
     - 0 (router)
     - not counted
     - not counted
   * - `008 <008-first-routed-layout.rst>`_, first routed layout
     - 0d6e8ca
     - GDS, full sign-off
     - +0.512
     - 0
     - +0.038
     - 1
     - 0 (router), 27 (decks: NBL.c, NBL.d, NW.b1)
     - 1.107
     - 66,772
   * - `008 <008-first-routed-layout.rst>`_, final layout
     - 0d6e8ca
     - GDS, sign-off groups and decks
     - +0.539
     - 0
     - +0.050
     - 0
     - 0 (router), 0 (decks)
     - 1.111
     - 66,984
   * - `009 <009-hold-eco.rst>`_, frozen RTL with the hold ECO
     - d1fd9f2
     - GDS, full sign-off
     - +0.028
     - 0
     - +0.074
     - 21 gcell edges, 11 tracks
     - 0 (router), 0 (decks)
     - 1.122
     - 68,052
   * - `010 <010-size-by-unit.rst>`_, synthesis by unit
     - ee8a839
     - synthesis
     -
     -
     -
     -
     -
     - not counted
     - 53,466 (synthesis, units kept)
   * - `011 <011-closure-margins.rst>`_, r1, memory test read registered
     - 40c677b
     - GDS
     - not read
     - not read
     - +0.017 before the ECO
     - 12 gcell edges
     - 0 (router)
     - not counted
     - not counted
   * - `011 <011-closure-margins.rst>`_, r7, hold ECO one corner a session
     - 40c677b
     - GDS
     - +0.254
     - 0
     - +0.032
     - 24 gcell edges
     - 0 (router)
     - not counted
     - not counted
   * - `011 <011-closure-margins.rst>`_, r10, slew limit and setup margin
     - 40c677b
     - GDS
     - +0.458
     - 0
     - +0.040
     - 0
     - 0 (router)
     - not counted
     - not counted
   * - `012 <012-extraction-skew-outline.rst>`_, a1, flow of b4811e7
     - 40c677b
     - GDS, full sign-off
     - +0.52 (flow)
     - 0
     - -0.003 (sign-off)
     - 0
     - 0 (router)
     - not counted
     - not counted
   * - `012 <012-extraction-skew-outline.rst>`_, a4, frozen outline, slots blocked
     - 40c677b
     - GDS
     - +0.515 (flow)
     - 0
     - +0.035 (flow)
     - 0
     - 0 (router)
     - not counted
     - not counted
   * - `013 <013-signed-layout.rst>`_, revision A signed off
     - 40c677b
     - GDS, full sign-off, SIGNOFF PASS
     - +0.521
     - 0
     - +0.035
     - 0
     - 0 (router), 0 (decks)
     - 1.188
     - 72,161
   * - `020 <020-revb-eco.rst>`_, revision B by ECO on run 013
     - 40c677b
     - GDS, full sign-off, SIGNOFF PASS
     - +0.521
     - 0
     - +0.035
     - 0
     - 0 (router), 0 (decks)
     - 1.188
     - 72,203
   * - `030 <030-release.rst>`_, release runs and make signoff from a clean checkout
     - 40c677b
     - GDS, full sign-off of both revisions
     - see record
     - 0
     - see record
     - 0
     - see record
     - 1.188
     - 72,161
   * - `031 <031-unit-benches.rst>`_, unit benches in CI
     - 40c677b
     - unit benches
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not counted
     - not counted
   * - `032 <032-rds-top-level.rst>`_, RDS at the top level
     - 40c677b
     - testbench run and mutants 0, 4, 100
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not counted
     - not counted
   * - `033 <033-read-registers-decap.rst>`_, d1: read registers at their pins, decoupling fill
     - 40c677b
     - GDS
     - +0.495 (flow)
     - 0
     - +0.044 (flow)
     - 1 edge by 1 track
     - 0 (router)
     - not counted
     - 70,895
   * - `033 <033-read-registers-decap.rst>`_, revision A of release 1.0.1
     - 40c677b
     - GDS, full sign-off, SIGNOFF PASS
     - +0.973
     - 0
     - +0.059
     - 0
     - 0 (router), 0 (decks)
     - 1.181
     - 71,574
   * - `033 <033-read-registers-decap.rst>`_, revision B by ECO on it
     - 40c677b
     - GDS, full sign-off, SIGNOFF PASS
     - +0.737
     - 0
     - +0.059
     - 0
     - 0 (router), 0 (decks)
     - 1.181
     - 71,616
   * - `034 <034-release-1.0.1.rst>`_, release runs and make signoff from a clean checkout
     - 40c677b
     - GDS, full sign-off of both revisions, SIGNOFF PASS
     - +0.973
     - 0
     - +0.059
     - 0
     - 0 (router), 0 (decks)
     - 1.181
     - 71,574
   * - `035 <035-power-by-group.rst>`_, power of release 1.0.1 by register group
     - 7dec15a
     - analysis of run 033's sign-off power, no layout
     - +0.973
     - 0
     - +0.059
     - 0
     - 0 (router), 0 (decks)
     - 1.181
     - 71,574
   * - `036 <036-clock-gates-in-the-tree.rst>`_, clock tree trials through the group gates
     - 06b275d
     - CTS and routed trials, make clocks only
     - +0.739 (flow, 9c42d47)
     - 0
     - not judged
     - 35 edges (9c42d47)
     - not run
     - not judged
     - not judged
   * - `037 <037-release-1.1.rst>`_, revision A of release 1.1
     - 06b275d (flow 8f821ff)
     - GDS, full sign-off, FAIL
     - +0.411
     - 0
     - +0.029
     - 45 edges
     - 0 (router), 0 (decks)
     - 1.200
     - 67,613
   * - `037 <037-release-1.1.rst>`_, revision B by ECO on it
     - 06b275d (flow 8f821ff)
     - GDS, full sign-off, not completed
     - not recorded
     - 0
     - not recorded
     - 45 edges
     - 0 (router), 0 (decks)
     - not recorded
     - not recorded
   * - `038 <038-release-1.1-checks.rst>`_, revision A of release 1.1, own checks closed
     - 06b275d (flow 589cbbd)
     - GDS, full sign-off and release run, OPEN (release FAIL), mutants alone
     - +0.411
     - 0
     - +0.029
     - 45 edges
     - 0 (router), 0 (decks)
     - 1.200
     - 67,613
   * - `038 <038-release-1.1-checks.rst>`_, revision B by ECO on it
     - 06b275d (flow 589cbbd)
     - GDS, full sign-off and release run, OPEN, mutants alone
     - +0.372
     - 0
     - +0.029
     - 45 edges
     - 0 (router), 0 (decks)
     - 1.200
     - 67,655
   * - `039 <039-checks-after-1.1.rst>`_, revision A of release 1.1, lockstep and pause testbenches
     - 06b275d (flow 6d5fba3)
     - GDS, full sign-off, OPEN, mutants alone
     - +0.411
     - 0
     - +0.029
     - 45 edges
     - 0 (router), 0 (decks)
     - 1.200
     - 67,613
   * - `039 <039-checks-after-1.1.rst>`_, revision B by ECO on it
     - 06b275d (flow 6d5fba3)
     - GDS, full sign-off, OPEN, mutants alone
     - +0.372
     - 0
     - +0.029
     - 45 edges
     - 0 (router), 0 (decks)
     - 1.200
     - 67,655
   * - `040 <040-sram-enables.rst>`_, revision A of release 1.1 with the SRAM enables in access cycles only
     - 59ceef0 (flow befcee5)
     - GDS, full sign-off, OPEN, mutants alone
     - +0.706
     - 0
     - +0.032
     - 0 (no congestion report left)
     - 0 (router), 0 (decks)
     - 1.201
     - 67,099
   * - `040 <040-sram-enables.rst>`_, revision B by ECO on it
     - 59ceef0 (flow befcee5)
     - GDS, full sign-off, OPEN, mutants alone
     - +0.706
     - 0
     - +0.032
     - 0 (no congestion report left)
     - 0 (router), 0 (decks)
     - 1.201
     - 67,141
   * - `041 <041-repeat.rst>`_, revision A of release 1.1 rebuilt from a clean checkout, the same layout as run 040
     - 59ceef0 (flow 2f7a394)
     - GDS, full sign-off, OPEN, mutants alone, lock and record passed
     - +0.706
     - 0
     - +0.032
     - 0 (no congestion report left)
     - 0 (router), 0 (decks)
     - 1.201
     - 67,099
   * - `041 <041-repeat.rst>`_, revision B by ECO on it
     - 59ceef0 (flow 2f7a394)
     - GDS, full sign-off, OPEN, mutants alone, lock and record passed
     - +0.706
     - 0
     - +0.032
     - 0 (no congestion report left)
     - 0 (router), 0 (decks)
     - 1.201
     - 67,141
   * - `042 <042-release-1.1.rst>`_, release 1.1: revision A, the rds run in the list
     - 59ceef0 (flow 154e33b)
     - GDS, release sign-off, PASS
     - +0.706
     - 0
     - +0.032
     - 0 (no congestion report left)
     - 0 (router), 0 (decks)
     - 1.201
     - 67,099
   * - `042 <042-release-1.1.rst>`_, release 1.1: revision B by ECO on it
     - 59ceef0 (flow 154e33b)
     - GDS, release sign-off, PASS
     - +0.706
     - 0
     - +0.032
     - 0 (no congestion report left)
     - 0 (router), 0 (decks)
     - 1.201
     - 67,141
   * - `043 <043-release-1.2.rst>`_, release 1.2: functional ECO on revision A's 1.1 layout
     - 59ceef0 with eco/rtl-v12.patch (flow 7e81944)
     - GDS by ECO, release sign-off, PASS
     - +0.706
     - 0
     - +0.032
     - 0 (incremental global route)
     - 0 (router), 0 (decks)
     - 1.201
     - 67,102
   * - `043 <043-release-1.2.rst>`_, release 1.2: the same ECO on revision B's 1.1 layout
     - 59ceef0 with eco/rtl-v12.patch (flow 7e81944)
     - GDS by ECO, release sign-off, PASS
     - +0.706
     - 0
     - +0.032
     - 0 (incremental global route)
     - 0 (router), 0 (decks)
     - 1.201
     - 67,144
   * - `044 <044-compact-trial-1.rst>`_, compact trial 1, 130 um tower channels
     - 59ceef0 with eco/rtl-v12.patch
     - global route
     - -0.61 (tree)
     - not recorded
     - not recorded
     - 90 tracks
     - not routed
     - not counted
     - 46,316 synthesized
   * - `045 <045-compact-trial-2.rst>`_, compact trial 2, 160 um channels
     - 59ceef0 with eco/rtl-v12.patch
     - global route, three variants
     - not recorded
     - not recorded
     - not recorded
     - 6, 512, 445 tracks
     - not routed
     - not counted
     - not counted
   * - `046 <046-compact-trial-3.rst>`_, compact trial 3, channels held to 35%
     - 59ceef0 with eco/rtl-v12.patch
     - GDS
     - -1.391
     - -14.635
     - +0.166
     - 3 tracks
     - 0 (router)
     - not counted
     - not counted
   * - `047 <047-compact-trial-4.rst>`_, compact trial 4, 150 um route channel
     - 59ceef0 with eco/rtl-v12.patch
     - GDS
     - +0.029
     - 0
     - +0.010 (fast)
     - 27 tracks
     - 0 (router)
     - not counted
     - not counted
   * - `048 <048-compact-keep-places.rst>`_, no cell moves after the tree
     - 59ceef0 with eco/rtl-v12.patch
     - GDS
     - -1.644
     - -4.709
     - +0.049
     - 19 tracks
     - 0 (router)
     - not counted
     - not counted
   * - `049 <049-compact-keep-footprint.rst>`_, no cell moves, footprints kept
     - 59ceef0 with eco/rtl-v12.patch
     - GDS
     - -1.860
     - -6.242
     - -0.034
     - 19 tracks
     - 0 (router)
     - not counted
     - not counted
   * - `050 <050-compact-moves-at-tree.rst>`_, cell moves in the tree repair only
     - 59ceef0 with eco/rtl-v12.patch
     - GDS
     - -0.025
     - -0.034
     - +0.020 (fast)
     - 27 tracks
     - 0 (router)
     - not counted
     - not counted
   * - `051 <051-release-2.0.rst>`_, release 2.0: compact outline, release run (stopped before its end)
     - 59ceef0 with eco/rtl-v12.patch (flow 63c863b)
     - GDS of both revisions; revision A's sign-off FAIL on electrical and clocks, ir stopped
     - +0.029
     - 0
     - +0.010 (fast)
     - 27 tracks
     - 0 (router), 0 (decks)
     - not counted
     - not counted
   * - `052 <052-mended-rtl-trials.rst>`_, compact layout of the mended RTL, trials a to j (trial i shown)
     - ec4416c with eco/rtl-v12.patch and eco/rtl-v20.patch
     - routed (trial i); four trials stopped at the global route
     - -0.174
     - -0.465
     - not measured
     - 408 tracks
     - 0 (router)
     - not counted
     - not counted
   * - `053 <053-release-2.0.rst>`_, release 2.0 with the mended RTL: sign-off of both revisions
     - b87b997 with eco/rtl-v12.patch and eco/rtl-v20.patch
     - GDS of both revisions; SIGNOFF FAIL on slack and clocks (both), gatesim (A, time-out); electrical open
     - -0.174
     - -0.462
     - -0.079 (fast)
     - 408 tracks
     - 0 (router), 0 (decks)
     - 1.210
     - 46,415 (synthesis)
   * - `054 <054-mends-layout-trials.rst>`_, layout trials for the mends after run 053 (v3b shown)
     - bcb14b1 with eco/rtl-v21.patch, the routed ECO of 74d0289
     - GDS of revision A; own reports only
     - -0.267
     - not measured
     - +0.011 (fast)
     - 245 tracks
     - 0 (router)
     - not measured
     - not counted
   * - `055 <055-release-2.0-mends.rst>`_, release 2.0 after the mends of run 054: build, revision A's sign-off
     - 74d0289 with eco/rtl-v21.patch
     - GDS of revision A; stopped at revision B's global route (6 tracks over); A's sign-off: slack and electrical open, clocks and mutants fail, DRC passes, gate-level not reported
     - -0.267
     - -2.007
     - passes (sign-off)
     - 245 tracks
     - 0 (router), 0 (decks)
     - not measured
     - not counted
   * - `056 <056-rate-bound-mend-layout.rst>`_, release 2.0 with the fourth patch: layout trials, build and sign-off of both revisions
     - db40b1b with eco/rtl-v22.patch
     - GDS of both revisions; sign-offs: slack and clocks open (func setup, clock slew at the typical corner), mutants open, electrical passes (its pending row stale), DRC 0 markers and gate-level 22 of 22 on A; B stopped before gate-level and mutants
     - -0.812
     - -20.9
     - passes (sign-off)
     - 58 tracks
     - 0 (router), 0 (decks)
     - not measured
     - not counted
   * - `057 <057-channel-density-test-trees.rst>`_, release 2.0: channels at 50%, new test trees, layout trials, build and sign-off of both revisions
     - 9984f7e with eco/rtl-v22.patch
     - GDS of both revisions; SIGNOFF PASS fmd_compact (29 passed) and fmd_compact_revb (30 passed), every own check passed
     - +0.350
     - 0.000
     - +0.051 (fast)
     - 8 tracks
     - 0 (router), 0 (decks)
     - not measured
     - not counted
