=====================================
R18 Send-order ECO of the top
=====================================

Release 1.1 sends waiting Translation Requests lowest slot first, so with
``ats_out_ready`` throttled a high slot can wait without bound (design
review, V7). The send-order bench shows it on the RTL of release 1.1
(``make eco1-bench-release``)::

   CHECK FAILED at cycle 1793: slot 14 still waits behind 371 other Translation Requests counted after the allowance, limit 33
   PASS  +host_delay=30                  0.1 s  release 1.1 breaks the bound

The fix takes waiting requests round robin from the send register's slot
(patch ``eco/eco1_send_order/send_order.patch``, commit b8cd39d, design plan
section 4.3) and is laid into the routed top of release 1.1 by the ECO stage
of commit 04ead04 and its later fixes (design plan, section 6.4). The bench
passes on the patched RTL, with its longest wait at 31 Translation Requests
counted and 142 cycles from the start of traffic.

.. image:: pictures/r18_eco_area.png
   :width: 480

.. image:: pictures/r18_eco_new_cells.png
   :width: 480

The pictures show the area of the new cells (165.8 to 178.3 um by 1.1 to
7.8 um, at the south edge below the miss table's spine), first with every
cell, then with the new cells alone. Wires are hidden.

1 Tries
=======

Each try ran the ECO stage on the release's final database, which ``make``
rebuilt unchanged (GDS MD5 ``d3eabd98caf33fdd450fc73bb554df5e``). The
figures are the stage's own, on extracted wires, at the worst corner.

=============================== ======== ======== ======== ===================
Try                             Removed  Added    Setup    Cause and change
=============================== ======== ======== ======== ===================
priority loop, layout logic     50       215      -132.5   chain of 14 gates;
reused by function                                         search as a tree of
                                                           halves
tree, layout logic reused       50       170      -16.3    old mask decode
                                                           (AND ripple) on the
                                                           path; reuse only if
                                                           no deeper
tree, reuse no deeper           50       188      -27.0    old high-fanout
                                                           inverter and buffer;
                                                           read only register
                                                           outputs
tree, register outputs only     50       256      +12.5    22 slew misses on
                                                           ``send_slot`` outputs;
                                                           repeaters on the
                                                           read nets
tree, repeaters                 50       260      +19.9    ten start cells moved
                                                           by a site (frozen
                                                           check); every start
                                                           cell locked
tree, start locked (kept)       50       260      +13.5    none
=============================== ======== ======== ======== ===================

The kept stage's report (``reports/eco_summary.txt``)::

   removed  50
   added    260
   resized  0
   rerouted 347

Setup on the extracted wires read -70.9 ps after the first routing of the
new cells and +13.5 ps after the sizing round on the extracted wires (its
worst path is now ``send_slot[3]`` to ``send_slot[1]``); hold stayed at
+13.5 ps. The router ended with no violation in both rounds, and no cell lies
in the north band.

2 Sign-off
==========

``signoff run signoff/atc_top_eco1.toml -j 10`` on the kept layout, at
commit 1395281::

   PASS  bench        16 of 16 items passed, 172 s
   PASS  equiv        6 of 6 items passed, 440 s
   PASS  frozen       7 of 7 items passed, 471 s
           note: placement: frozen.except allows 50 changes
   PASS  rtl          6 of 6 items passed, 723 s
   PASS  gatesim      24 of 24 items passed, 947 s
   PASS  lvs          7 of 7 items passed, 997 s
   PASS  slack        63 of 63 items passed, 1296 s
   PASS  routing      6 of 6 items passed, 2011 s
   PASS  ir           3 of 3 items passed, 2136 s
   PASS  mutants      2 of 2 items passed, 2877 s
   PASS  drc          3 of 3 items passed, 2978 s

The run ended after its DRC check with no verdict: the kernel's
out-of-memory killer stopped it (11 GB resident) while the record run below
and the hand-off build ran beside it on the 47 GB machine. Its remaining checks (exceptions, constrained, clocks, sdc,
levels, goals, faults, record) were not run by it. A second run with
``--record --only bench,size,placement,routing,power,slack,constrained,exceptions``
passed its eight checks and wrote the level's figures to
``runs/signoff.csv`` (commit 9b3c108)::

   PASS  exceptions   3 of 3 items passed, 6848 s
   PASS  constrained  26 of 26 items passed, 6848 s
   figures: bench_hit_latency_max=7 bench_lookups_per_cycle_random=3.915
     synth_cells=72387 die_area_um2=89769 cell_area_um2=16046 power_mw=147.19
     setup_slack_ns=0.016875 hold_slack_ns=0.009474 ...

The frozen check reads its start from the release's DEF, because the
sign-off command's reader cannot open the router's database (schema 0.139
against 0.129); it passed on the first run after the start cells were locked.
The surviving mutants are the five of release 1.1 under new numbers (2, 7,
105, 107 and 110).

The table compares the top of release 1.1 (run R17, sign-off) with the ECO.

================================ ================ ================
Figure                           Release 1.1      ECO
================================ ================ ================
Setup at SS (sign-off)           +13.6 ps         +16.9 ps
Hold at FF (sign-off)            +9.5 ps          +9.5 ps
Cells at synthesis               71,869           72,387
Cell area                        16,027 um2       16,046 um2
Wire length                      878,189 um       880,802 um
Power on the workload (TT)       147.18 mW        147.19 mW
Flat timing, SS setup            +19.9 ps         +13.5 ps
Flat timing, FF hold             +9.4 ps          +10.1 ps
================================ ================ ================

3 Own checks
============

On the same layout: flat timing passed 13 of 13 at SS and at FF in all four
slice orientations (slices +63.1 to +80.2 ps setup, +10.1 ps hold), the
sensor interface 4 of 4 at SS and FF, the scan shift through 12 chains, the
four-state reset check on the patched RTL, and the floorplan check 11 of 11
on the ECO's DEF (SLVT 5.4%, 1,443 M7 tracks free). ``make rate-seeds-eco1``
gave every seed the figure of release 1.1 (3.915 at seed 1, 3.909 on the
mean, 3.884, 3.879 and 3.889 at seeds 4, 10 and 11), and ``make
r1-seeds-eco1`` passed 12 of 12. ``make handoff`` built the views from the
ECO's top and ``make handoff-load`` passed (+292.9 ps and +429.7 ps). The
abstract LEF is the same, byte for byte, as that of release 1.1, and the
Liberty views keep their pins.

The park's Murphi model at two slots with the park of two, now with the send
order and its bound, reaches 1,412,199 states in 189 s at four threads.
