================================================
R13 Slew closure at the top and the release run
================================================

The last misses of run R12 at the top were closed at their causes, and
``make signoff`` then rebuilt both levels from an empty build folder on a
clean checkout of commit 7ad8f13 and ran the sign-off command and the
project's own checks. The slice's layout is the same, byte for byte, as
that of runs R10 and R12; the top's changes from placement on.

1 Changes
=========

1.1 Slew and port buffers at the top
------------------------------------

R12 left 8 pins over the 0.2 ns slew limit at SS in the sign-off check
(worst 0.518 ns at ``scan_out[3]``), and ``fabric_rst_n`` reached its reset
synchronizers with no port buffer. Reading the R12 layout gave three causes:

* The ECO's buffer for each output port was inserted beside the pin, in the
  region around the test pins, but belonged to no group; the legalizer then
  moved it to the nearest free site outside every region, 230 um away at
  (111.8, 143.6) um. One buffer there cannot carry the 270 um wire from a
  north slice's scan output to the south-west corner.
* The ECO's rule that shrinks the buffer loads of slice-driven nets shrank
  every load on its list, whatever the net, and so took the port buffers
  from BUFx4 to BUFx2.
* The reset inputs' loads, the reset bypass cells, are kept from change, so
  ``buffer_ports`` left both reset inputs out (RSZ-0085).

The changes, in the order they were made and judged:

=============================================== ===================================================
Change (commit)                                 Result
=============================================== ===================================================
each reset input gets a buffer beside its pin;  on the R12 sources: the command's electrical
the ECO puts repeaters at most 70 um apart on   and slack checks, 19 of 19 and 63 of 63 items;
the wire of an output port with a slew miss,    setup +61.1 ps, hold +0.8 ps; the electrical row
each joining the region that holds its place;   left ``signoff/pending`` (dea8a1c, 2bf0ca3)
the ECO aims at 160 ps, since sign-off read one
port at 201 ps that the flow put under 200 ps;
the shrink rule keeps to the net's own loads
(dea8a1c)
RTL change (section 1.2) moved the top's        the ECO's own report kept 13 misses (worst 279 ps,
placement                                       on slice outputs running 100 um down the channels,
                                                and a 219 um test-mode net from a largest buffer),
                                                and setup repair's finish put 520 buffers on nets
                                                that no limit asked for
a driver that cannot grow gets repeaters        no slew miss in the ECO's report; 62 cells new or
towards each group of its far missing loads;    resized, 128 nets routed again, no router
a slice pin's first repeater stands 3 um from   violation; setup +20.1 ps, hold +9.0 ps in the
it; each joins the region within 10 um of its   ECO's report; the command's electrical,
place; nets from slice pins are held to         slack, placement and routing checks: 19 of 19,
200 ps; setup repair in the ECO only sizes      63 of 63, 4 of 4, 6 of 6 (7ad8f13)
cells (7ad8f13)
=============================================== ===================================================

Nets from slice pins are held to the constraints' 200 ps rather than the
ECO's 160 ps target, because the slice's timing view reads the slew at their
loads higher than the sign-off command's flat reading: on the dea8a1c layout
the flow read 205 ps at ``rebuffer1606/A`` where the command passed. The
first attempt put the slice outputs' repeaters at the middle of the wire,
and the legalizer moved them 112 um to the loads, because the middle of a
channel's edge lies in no region; with the first repeater 3 um from the pin
and joined to the region within 10 um, the misses went. The repeaters of an
output port, except the one beside the pin, carry the prefix ``eco_wire``
in place of ``eco_port``, from an early version of the ECO script; the
names do not change what they do.

1.2 RTL: snapshot words
-----------------------

The whole sign-off run of the top stopped in its RTL check with an error:
the counter snapshot words, each on its own gated clock since the clock
gating of run R11, were one unpacked array written from eight clocks, which
the command's RTL reader takes as a memory with eight write ports and
cannot map (``$mem_v2``). Commit 87b5051 makes each word a register of its
own generate block, with the same behaviour: the bench passed 12 of 12,
``signoff --only rtl`` 6 of 6 on a new synthesis, and ``make equiv-top``
proved the top's netlist equal to the RTL. The change is listed in the
design plan's freeze table (section 6.3).

1.3 Bench: register test on every slice
---------------------------------------

The mutant draw changes with the RTL. On commit 87b5051 a new survivor,
111 (slice 3's feed register holding the cache enable at 1), passed the
bench, because every lookup of the register test while the cache was
disabled went to one slice. Commit 5422e15 caches a region on each slice
before the cache is disabled and expects a miss on each. With the mutant
written into a copy of the RTL, the register run fails (counter miss 23
against the model's 24); without the new case it passes.

2 Release run
=============

``make signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record -j3`` ran on a clean clone of commit 7ad8f13 with an
empty build folder, from 02:20 to 03:32 (72 minutes), and ended with
``signoff passed`` (exit 0). It synthesized and laid out both levels to GDS,
built the hand-off views (32 files, manifest: commit 7ad8f13, tree clean),
ran the sign-off command on both levels with ``--record``, and then the own
checks. The top's layout is the same, byte for byte, as the one that the
partial checks of section 1.1 judged.

2.1 atc_slice
-------------

::

   PASS  electrical   19 of 19 items passed, 72 s
   PASS  slack        54 of 54 items passed, 74 s
   PASS  drc          3 of 3 items passed, 319 s
   PASS  mutants      2 of 2 items passed, 369 s
   PASS  ir           2 of 2 items passed, 400 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=11647 die_area_um2=14697 ... power_mw=28.712
     period_ns=1 setup_slack_ns=0.080971 hold_slack_ns=0.010051 ...
   SIGNOFF PASS atc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slice's ``--release`` run, started on the same build once the whole run
had ended (``signoff run signoff/atc_slice.toml --release -j 3``), gave::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS atc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

2.2 atc_top
-----------

::

   PASS  size         2 of 2 items passed, 48 s
   PASS  rtl          6 of 6 items passed, 353 s
   PASS  electrical   19 of 19 items passed, 668 s
   PASS  slack        63 of 63 items passed, 676 s
   PASS  power        4 of 4 items passed, 788 s
   PASS  routing      6 of 6 items passed, 897 s
   PASS  ir           3 of 3 items passed, 1078 s
   PASS  mutants      2 of 2 items passed, 1730 s
   PASS  drc          3 of 3 items passed, 1744 s
   PASS  exceptions   3 of 3 items passed, 3460 s
   PASS  clocks       24 of 24 items passed, 3462 s
   PASS  constrained  26 of 26 items passed, 3462 s
   PASS  sdc          30 of 30 items passed, 3463 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail bench_lookups_per_cycle_random: 3.683 (at least 3.9) [open: 3.683 l ...
   PASS  faults       2 of 2 items passed, 1 s
   figures: bench_hit_latency_max=7 bench_lookups_per_cycle_random=3.683 bench_lookups_per_cycle=3.998 bench_cycles=7846 synth_cells=60281 die_area_um2=86898 core_area_um2=85618 cell_area_um2=13429 wire_length_um=6.8798e+05 power_mw=151.2 period_ns=1 setup_slack_ns=0.016918 hold_slack_ns=0.00888 timed_endpoints=1.1194e+05 exceptions=12 excepted_endpoints=7526 max_delays_ns=4
   SIGNOFF OPEN atc_top (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, record

The remaining passes (lock, placement, structure, design, bench, coverage,
equiv, grid, crossings, macros, gatesim, lvs, parasitics, corners) are in
the run's log. The size check counted 60,063 own cells against 75,000, the
power check 151.2 mW on ``test=workload`` at TT, the IR check VDD 1.82%,
VSS 1.76% and ``VDD_SNS`` 0.35%, and the mutant check 28 of 30 and 18 of
20. The worst setup path at SS runs from ``ats_in_last`` to the
parser's ``msg_size[2]`` register (+16.9 ps); the worst hold path at FF lies
inside the response crossbar's staging registers (+8.9 ps). The static drop
of VDD and VSS now peaks at ``u_slice_1``'s pins (12.8 mV and 12.3 mV), no
longer at the sensor or the miss-table SRAM. The DRC deck ran on the
command's sample of 179 of the die's 891 windows (36 of 154 in the slice).

The top's ``--release`` run, on the same build with ``-j 8``, gave:
::

   PASS  drc          3 of 3 items passed, 2747 s
   PASS  mutants      2 of 2 items passed, 2849 s
   PASS  sdc          30 of 30 items passed, 3490 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  goals        2 of 3 items passed, 0 s
   PASS  faults       2 of 2 items passed, 2 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL atc_top (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, rebuilt

Under the release bars nothing may be open, so the rate item that the whole
run lists as open fails here; every other check passed, the record check
too, against the figures that the whole run had just recorded. The
``--release`` runs are not part of ``make signoff``; they were run by hand
on its build, the top's from 03:25 to 04:28.

3 Own checks
============

The own checks of ``make signoff`` on the same layouts:

==================================== =====================================================
Check                                Result
==================================== =====================================================
``make scan-shift-slice``            2 chains (1,960 and 1,961 stages), SCAN PASS
``make scan-shift-top``              12 chains, longest 5,830 stages, SCAN PASS
``make xcheck``                      no control output unknown after reset
``make flat-timing``                 SS: setup +20.0 ps over all, each slice copy +80.2 ps
                                     in all four orientations, boundary +107.2 ps;
                                     FF: hold +9.0 ps over all, each slice copy +10.1 ps,
                                     boundary +44.4 ps; 13 of 13 items at each corner
``make sensor-timing``               setup +1,273.0 ps at SS, hold +36.8 ps at FF
``make check-floorplan``             slice 7 of 7 (54.0% at the floorplan, SLVT 5.5%),
                                     top 11 of 11 (SLVT 2.8%, widest plain channel
                                     2.59 um, sensor keep-out 4.00 um, 1,417 of 4,205 M7
                                     tracks free)
==================================== =====================================================

Run on the same build after it: ``make handoff-load`` linked 1,563 of 1,563
pins of the top's abstract and SS view in a fresh session (+328.5 ps on
``cl_req_data[0]``, +498.5 ps on ``cl_rsp_data[0]``, PASS), and ``make
equiv-top`` proved the top's synthesized netlist equal to the RTL. ``make
r1-seeds`` passed 12 of 12 seeds (worst difference -6 lookups against a
margin of 64) on the same sources.

4 Layout
========

.. image:: pictures/r13_top_routed.png
   :width: 420

.. image:: pictures/r13_slice_routed.png
   :width: 300

The routed top and slice of this run. The top's global route overflowed
697 gcell edges (R12: 132); 0.3% of the die was above what detailed
routing can fill, the tightest spot at 114% at (160.7, 2.3) um on the south
edge. Detailed routing and the ECO's routing
ended with no violation, and the sign-off routing and DRC checks pass.

5 Not run
=========

* The flow's own ``make lvs``, which fails as installed; the sign-off
  command's LVS check traces metal and vias to the cells' pins and extracts
  no device, because the kit has no LVS deck.
* Fault simulation of the scan patterns.
* The DRC deck on the windows that the command's sample left out.
