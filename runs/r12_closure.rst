=====================================================
R12 Closure runs of both levels on the final RTL
=====================================================

Both levels rebuilt to GDS on the final RTL of run R11 (commit 9bc4c15 and
the clock gates of 534e4dd), with the flow changes below, and the sign-off
command run on each. The slice's layout is from commit cda6620, the top's
from commit 7c4dbc0 (the scan stitch fix), and the hand-off views from
commit d878eda. The session that ran it was stopped before the top's whole
sign-off run ended, so the top's verdict of this run is not known; the
checks that had finished are listed in section 3.

1 Flow changes
==============

Each change, with the figure that called for it and the figure after it.

=================================== ============================================ ===========================================
Change (commit)                     Reason                                       Result
=================================== ============================================ ===========================================
grid across the sensor: core M8     R10 static IR drop at the sensor's pins:     on the R10 sources: VDD 2.50% to 1.39%,
and M9 straps rejoined over it, M7  VDD 2.50%, VSS 2.27% against 2.0%; the       VSS 2.27% to 1.59%
straps onto its bars (7b737fa)      straps stopped at its halo
rows under 3.5 um removed (7b737fa) R10 placement check stopped in the           the command's placement check passes
                                    command's own row lookup (below)             (4 of 4); the pending row was removed
test pins at the west end of the    35 test-control pins over the slew limit     see section 2
south band, a kept buffer beside    in R10 (0.49 ns); the timer gives a net
each test port, trees repaired      under case analysis no transition
with the case analysis lifted
(7b737fa, 0e05046)
ECO stage on the routed layout      slew misses left after routing               29 misses before it, 6 after in the
(``6_eco.odb``): drivers resized,                                                flow's report (worst 0.245 ns)
ports buffered, setup repaired
with 20 ps in hand (f966595,
cda6620)
M7 tracks for chip buses clear of   the hand-off abstract must keep a third      1,417 of 4,205 tracks open over the
every strap (31fba75)               of M7 open for chip buses                    whole height (33.7%)
scan stitch follows a slice's scan  with the pins at the south-west corner the   all twelve chains of the top closed
input through up to 64 buffers and  north slices' scan inputs sat behind nine    (``make scan-shift-top``)
stops if it reaches no port         or more buffers, and chains 0 to 3 were
(7c4dbc0)                           left open without a word
=================================== ============================================ ===========================================

The placement check's evidence, from the R10 run's log of that check: the
command's own script stopped with ``vector::_M_range_check: __n (which is
1127) >= this->size() (which is 1064)``, a row index past the end of the
row list. The floorplan now removes rows under 3.5 um wide; a limit of
4.0 um also removed the rows beside the sensor, and OpenROAD's
``check_placement`` then indexed its row list past its end in the same way.
With the 3.5 um limit the command's placement check ran and passed, so the
``tool:`` row was removed (commit caf57db). That the short rows caused the
R10 failure is inferred from this, not traced in the command's code.

2 Slew on the test controls' nets: three attempts
=================================================

============================================= ================================= ==============================
Attempt                                       Flow's report                     Sign-off
============================================= ================================= ==============================
repair under case analysis (R10)              0.23 ns worst                     35 pins over, 0.49 ns
repair with the case analysis lifted, kept    29 pins over, 0.38 ns             \-
buffers beside the test pins (7b737fa)
ECO on the routed layout: drivers resized,    6 pins over, 0.245 ns             8 pins over, worst 0.518 ns at
ports buffered (cda6620)                                                        ``scan_out[3]``, 0.492 ns at
                                                                                ``scan_out[0]``; ``fabric_rst_n``
                                                                                without a port buffer
============================================= ================================= ==============================

The cause of the remaining misses was found in run R13: the ECO's port
buffer was legalized out of the region around the test pins, 230 um from
its pin, and the reset bypass multiplexers' kept loads stopped the port
buffering of ``fabric_rst_n``.

3 Sign-off
==========

The slice's whole run gave SIGNOFF PASS with 28 checks passed (figures
recorded with ``--record``), and its ``--release`` run gave SIGNOFF PASS with
29::

   PASS  slack        54 of 54 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS atc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.080971 hold_slack_ns=0.010051 power_mw=28.712 die_area_um2=14697

The slice's layout is the same, byte for byte, as that of run R10.

The top's whole run had passed lock, size, placement, design, structure,
bench, coverage, equiv, grid, mutants, gatesim, macros, crossings,
parasitics, slack (63 of 63), corners, lvs, routing, power, ir (VDD 1.82%,
VSS 1.76%, ``VDD_SNS`` 0.35%) and drc, and was open on electrical (section
2), when the session stopped. The constraint audits (sdc, clocks,
constrained, exceptions), levels, goals, faults and record had not ended,
and the run's report did not survive. The top's ``--release`` run had been
started and did not end either.

4 Own checks on the layouts of this run
=======================================

================================= ==========================================================
Check                             Result
================================= ==========================================================
``make flat-timing``              setup +22.9 ps at SS, hold +5.9 ps at FF; each slice copy
                                  +10.1 ps of hold; boundary paths +81.0 ps and +28.2 ps
``make sensor-timing``            setup +1,042.5 ps
``make check-timing-cases``       4 of 4 bad inputs caught
``make scan-shift-slice``         2 chains flushed
``make scan-shift-top``           12 chains flushed
``make xcheck``                   pass
``make check-floorplan``          top 11 of 11 (SLVT 2.2%, plain channel 6.46 um, 1,417 M7
                                  tracks free), slice 7 of 7 (SLVT 5.5%)
``make handoff-load``             the top's abstract and Liberty load in a fresh session;
                                  +388.5 ps and +396.4 ps on the parent's test paths
``.ci/run``                       clean clone of commit 6b93b4b: 13 passed, 0 failed
================================= ==========================================================

The flow's final report of the top gave setup +22.9 ps and hold +3.8 ps.
The clock tree of ``core_clk`` had insertion delays of 266.6 to 477.7 ps
(211.1 ps of skew over all sinks, the registers within 117.3 ps of each
other) and 55,412 um of wire, with 249 clock gates; utilization was 86%,
global routing overflowed 132 gcell edges and detailed routing ended with
no violation.

5 Layout
========

.. image:: pictures/r12_top_routed.png
   :width: 420

The routed top of this run: the four slices, and the spine with the
crossbars above the sensor and the miss table below it.
