==========================
R17 Release run of 1.1
==========================

``make signoff`` rebuilt both levels from an empty build folder on a clean
checkout of commit d8c81f2, which holds the figures of run R16 in
``runs/signoff.csv``, and ran the sign-off command and the project's own
checks. The sign-off command's ``--release`` run then judged each level on
that build. Nothing in the design, the constraints or the flow changed after
run R16: the GDS of both levels is the same, byte for byte, as that of run
R16 (top MD5 ``d3eabd98caf33fdd450fc73bb554df5e``, slice MD5
``5716a6cabdf60d19220588849cb97ffb``), and the slice's as that of release
1.0.

.. image:: pictures/r16_top_routed.png
   :width: 320

The picture is that of run R16, whose layout this run rebuilt unchanged.

1 Whole run
===========

``make signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=12`` ran on a clean
clone of commit d8c81f2 with an empty build folder, from 01:48 to 03:15 (87
minutes), and ended with ``signoff passed`` (exit 0). It synthesized and laid
out both levels to GDS, built the hand-off views (32 files, manifest: commit
d8c81f2, tree clean), ran the sign-off command on both levels, whose record
checks compared every figure with ``runs/signoff.csv``, and then the own
checks.

1.1 atc_slice
-------------

::

   PASS  slack        54 of 54 items passed, 55 s
   PASS  drc          3 of 3 items passed, 269 s
   PASS  mutants      2 of 2 items passed, 323 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=11647 die_area_um2=14697 ... power_mw=28.722
     period_ns=1 setup_slack_ns=0.080971 hold_slack_ns=0.010051 ...
   SIGNOFF PASS atc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

1.2 atc_top
-----------

::

   PASS  slack        63 of 63 items passed, 819 s
   PASS  routing      6 of 6 items passed, 1124 s
   PASS  ir           3 of 3 items passed, 1264 s
   PASS  mutants      2 of 2 items passed, 1652 s
   PASS  drc          3 of 3 items passed, 1837 s
   PASS  exceptions   3 of 3 items passed, 4296 s
   PASS  clocks       24 of 24 items passed, 4298 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_hit_latency_max=7 bench_lookups_per_cycle_random=3.915
     synth_cells=71869 die_area_um2=89769 power_mw=147.18 period_ns=1
     setup_slack_ns=0.013623 hold_slack_ns=0.009474 ...
   SIGNOFF PASS atc_top: 31 passed; not applicable: frozen, antenna, rebuilt

1.3 Own checks
--------------

The table gives the own checks that ``make signoff`` ran after the sign-off
command, with their results on this build.

=============================== ===============================================
Check                           Result
=============================== ===============================================
scan shift                      slice 2 chains, top 12 chains (longest 6,740
                                stages), PASS
four-state reset check          no control output unknown after reset, PASS
flat timing, SS setup           +19.9 ps over all, slices +63.2 to +80.2 ps,
                                boundary +63.2 ps, 13 of 13
flat timing, FF hold            +9.4 ps over all, slices +10.1 ps, boundary
                                +17.4 ps, 13 of 13
sensor interface timing         4 of 4 at SS and at FF
floorplan checks                slice 7 of 7, top 11 of 11 (channel 6.46 um,
                                keep-out 4.01 um, 1,443 of 4,272 M7 tracks
                                free, SLVT 4.7%)
=============================== ===============================================

Run on the same build afterwards: ``make handoff-load`` passed (1,563 of
1,563 pins linked, +292.9 ps at ``cl_req_data[0]`` and +429.7 ps at
``cl_rsp_data[0]``), ``make rate-seeds`` gave 3.915 at seed 1 and 3.909 on
the mean (seeds 4, 10 and 11 below 3.9 at 3.884, 3.879 and 3.889), and
``make r1-seeds`` passed 12 of 12 seeds.

2 Release runs
==============

Each level's ``--release`` run read the build of section 1 with an output
folder of its own.

2.1 atc_slice
-------------

``signoff run signoff/atc_slice.toml --release -j 3``, 21 minutes::

   PASS  slack        54 of 54 items passed, 589 s
   PASS  mutants      2 of 2 items passed, 1239 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS atc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

2.2 atc_top
-----------

``signoff run signoff/atc_top.toml --release -j 12``, 92 minutes, part of
them beside a CI run on the same machine::

   PASS  electrical   19 of 19 items passed, 1239 s
   PASS  slack        63 of 63 items passed, 1248 s
   PASS  ir           3 of 3 items passed, 1694 s
   PASS  mutants      2 of 2 items passed, 2226 s
   PASS  drc          3 of 3 items passed, 2509 s
   PASS  exceptions   3 of 3 items passed, 5510 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS atc_top: 31 passed; not applicable: frozen, antenna, rebuilt

Commit d8c81f2 is tagged ``v1.1``.

3 Checks added after the release
================================

Three own checks were added at later commits and run on the netlists of this
build (the design files are those of commit d8c81f2). None of them changes a
design file or a figure of section 1.

* ``make mutants-unit``: unit benches of the response crossbar, the slice
  counters and the slice fill engine pass on the RTL and fail on copies with
  the surviving mutants top 2, slice 6 and slice 104 put back. Top 2 also
  delays a port's first response after reset from slice 0 to 8 cycles, which
  the locked bench's limit of 9 lets pass. Slice 104 is reached only by a
  split in way 3 during a walk, which the slice never holds.
* ``make model`` with the park model: 686,447 states in 292 s (one slot and
  the park of four), 688,555 in 161 s (two slots, park of two) and 222,566 in
  37 s (repeated invalidations), at two threads; ``make model-bad`` sees the
  broken variants of findings W1 and W6 fail their properties. Two slots
  with the park of four, run once by hand at four threads: the search of
  about 62.4 million states found no broken invariant and hit all four
  covers in 58 minutes, and the liveness proof was stopped undecided at the
  90-minute limit with 15.4 million constraints left. That size is not
  passed.
* ``make scan-faults-slice`` and ``scan-faults-top``: stuck-at fault
  simulation of 65,536 random capture patterns after 128 shift frames.

The fault simulation's report, uncollapsed faults on cell pins, with the SRAMs
and the sensor driving X::

   atc_slice  fault coverage 67.48 % (80640 of 119506), test coverage 70.90 %,
              91.05 % with black-box faults left out, 30 s at 2 threads
   atc_top    fault coverage 80.60 % (1005346 of 1247356), test coverage 86.00 %,
              94.28 % with black-box faults left out, 153 s at 2 threads
   Clock gates (finding U11), slice
     ENA pins of the clock gates               48 faults,   0 detected
     fan-in cone of ENA only (exclusive)      252 faults,   0 detected
     fan-in cone of ENA shared with flop data 310 faults, 309 detected
   Clock gates, top: ENA pins 810 faults and ENA-only cone 2,622 faults, none detected

The enable faults are not observed because the test mode holds every gate
open in capture, as the design review's finding U11 states. The top's
coverage still rose by about one point for each doubling of the patterns,
and the remaining undetected faults lie mostly in the crossbars, so a
deterministic pattern generator would find more. No such generator is run.

4 Not run
=========

The messages and pipeline models were not run again, since ``make model``
is not part of ``make signoff``; their last results on this RTL are those of
run R16. No pattern generator, memory test or fault simulation of the clock
tree was run.
