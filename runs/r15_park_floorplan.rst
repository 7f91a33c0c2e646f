==============================================================
R15 The miss table's park and the top's floorplan around it
==============================================================

Run R15 cleared the bench's ``test=full`` failure that the request pools
had brought (run R14) with a park in the miss table, took the park through
two reviews and a bench of its own, and laid the top out again through
global route. The RTL is at commit 91f75ed, the top's floorplan at commit
65595e4. The slice's layout is the same, byte for byte, as before (final GDS
MD5 5716a6cabdf60d19220588849cb97ffb, built twice on this run's flow
scripts). The top's global route still overflows 56 gcell edges, so detailed
routing was not started, and the top's sign-off was run on its function
checks only.

1 Miss table overflow in test=full
==================================

With completions held, ``test=full`` sends 32 pages with four waiters each
and then misses on eight more pages, and expects 40 Translation Requests in
all. A trace of the insert stage showed the cause. The first miss on a new
page (page 35, port 3) left its port's pool ahead of older waiters of other
ports on pages of the same slice, reached the insert stage with every slot
taken at 378 ns, and held every later miss there until the completions came
at 890 ns. Waiters on pages 8, 11, 13, 15 and 18 then reached the table after
their chains had closed (slot 8, page 11, closed at 900 ns, its waiter from
port 5 arrived at 919 ns) and opened new slots, which gave 45 requests.

A first park held whole misses that found no chain and no free slot, and
sent them back through the compare stage. It passed the bench with four
entries (two gave 45 again), but its review found that parked misses could
starve behind a stream of new pages and that two parked misses on one page
with another between them could open the page twice (design review, W1 and
W2). The park that was kept holds chains: an entry is the page's key and the
head of its waiters, the CAM covers it like a slot, later misses on the page
join it there, and the oldest entry moves into a slot as soon as one is free
(design plan, section 4.3; interface specification, section 4.2). A second
review (W6 to W13) checked the same-cycle cases, which the RTL already
handled, and the text was completed.

The results on commit 91f75ed are listed below.

============================================= =====================================
Check                                         Result
============================================= =====================================
``make bench``                                12 of 12 (``test=full``: 40 requests)
``make park``                                 pass: 459 misses, 344 requests, eight
                                              cases (two from the review's cases)
``make park-bad``                             both broken copies caught (no park
                                              room; no park in the chain compare)
``make rate-seeds``                           seed 1 3.915, mean 3.909, worst 3.879
                                              (seeds 4, 10, 11 below 3.9), unchanged
``make r1-seeds``                             12 of 12
``make xcheck``                               pass
Sign-off function checks, top                 lock, design, bench 16 of 16,
                                              coverage, mutants (28 of 30 and 16 of
                                              20 caught, one equivalent)
Sign-off function checks, slice               lock, design, bench 15 of 15,
                                              coverage, mutants
============================================= =====================================

The new survivor, mutant 104, is listed with its reason in the top's
sign-off configuration. The Murphi models were not run again, because the
message model's miss waits for a free slot without a rule on where it waits,
and the pipeline model ends at the miss FIFO.

Own cells at synthesis change as follows (the request crossbar's and the
response crossbar's counts move with synthesis, their RTL is unchanged).

======================== ================ ================ ================ ================
Unit                     Cells, R14       Area (um2), R14  Cells, R15       Area (um2), R15
======================== ================ ================ ================ ================
``atc_miss_table``       17,004           3,332.3          18,561           3,579.5
``atc_req_xbar``         24,054           3,970.9          24,638           4,004.9
``atc_rsp_xbar``         13,933           2,394.2          14,335           2,404.8
all own cells            69,286           12,753.1         71,876           13,047.7
======================== ================ ================ ================ ================

2 Top floorplan and global route
================================

On the floorplan of run R14 (bands of 8.64 and 41.04 um) the RTL with the
park overflowed 2,789 gcell edges at global route, most of them beside the
sensor and in the south band: the control region's rows were 61.7% full,
against 60.0% without the park. Each try below went through global route
from synthesis, at four threads, on the RTL with the park of chains unless
marked. The figures are the overflowing gcell edges at the first global
route and after the repairs of that stage, the worst setup and hold slack
after it, and the tightest gcell as the router rates it against what
detailed routing can fill.

=================================================== ============ ========= ======== ==========
Floorplan and settings                              Edges over   Setup     Hold     Tightest
                                                                 (ps)      (ps)
=================================================== ============ ========= ======== ==========
bands 8.64 / 41.04 (R14), first park                2,789        -91.1     +0.2     125%
same, ports' pins grouped by port, first park       8,852/9,051  -77.8     +1.7     120%
bands 10.8 / 38.88, first park                      4,908/4,299  -53.2     +1.1     111%
bands 12.96 / 36.72, density 0.62, first park       201/1,426    -44.5     -5.2     106%
same, density 0.55, first park                      76/173       -4.4      +7.9     104%
bands 12.96 / 36.72, density 0.55                   429/577      +15.1     +6.7     105%
same, routability-driven placement                  397/614      -12.0     +7.9     105%
same, skew bound 40 ps                              230/517      +13.6     +7.5     104%
same, delay cells for hold                          179/352      +9.1      +10.5    104%
same, route adjustment 0.20 instead of 0.25         69/289       +3.9      +10.5    110%
same, band density capped at 45% or 40%             route failed (spine north: 3,089 nets
                                                    across its edge, 3,354 tracks)
same, scan order by clock net in 10 um windows      1,464/2,511  +19.1     -1.1     108%
bands 15.12 / 34.56                                 1,738/2,047  +5.0      +7.3     110%
bands 14.04 / 35.64, client pins 240 um             163/577      -30.1     +9.1     105%
die 277.74 x 333.72 (92,688 um2), spine 56.592      260/257      +14.2     +8.2     110%
client pins 200 um                                  170/376      +38.4     +9.8     108%
client pins 200 um, south pins 120 um               152/184      -60.9     +9.0     107%
client pins 200 um, south pins 160 um               68/72        -19.9     +9.7     103%
**client pins 240 um, south pins 120 um (kept)**    **54/56**    **+1.2**  **-7.0** **102%**
client pins 260 um, south pins 120 um               133/207      +2.5      +10.0    105%
client pins 240 um, south pins 100 or 140 um        137/169,     -51.4,    +9.3,    107%,
                                                    157/355      -3.2      +8.3     106%
client pins 240 um, channel 4.32, south band 15.12  128/219      +13.0     +9.9     106%
=================================================== ============ ========= ======== ==========

The congestion map of the run with the client pins within 120 um (below,
left) shows the cause in the north band: two columns of overflowing
horizontal edges at the two ends of the pin span (x near 70 and 200 um), where
the wires from the port and pool logic beyond them turn in to the pins, and
two more at the spine's edges, where the crossbar's nets turn into the
spine. A third cluster sat at the spine's foot in the south band, fed by the
ATS and AHB-Lite pins spread over the whole south edge. The port logic
spreads over the whole band, so the client pins now spread over 240 um, and
the south pins keep to 120 um centred on the die. The kept floorplan's map
(below, right) keeps 24 edges at the spine's west foot, on the miss table's
nets from the south band's west wing, and scattered single edges in the
north band.

.. image:: pictures/r15_top_congestion_span120.png
   :width: 250

.. image:: pictures/r15_top_congestion.png
   :width: 250

The maps are drawn by ``scripts/congestion_map.py`` from the placed DEF and
the global route's congestion report, one mark for each gcell entry of the
report (red horizontal, blue vertical).

The tries around the kept one show how much the result moves with small
changes: the next pin spans gave 130 to 360 edges, and the grown die of
92,688 um2 still gave 257, so the kept floorplan's 56 is not a margin. The
outline stays at 273.42 x 328.32 um, since growing it further would take it
to the 93,000 um2 limit for the pools and still did not clear the route.
The band caps moved cells into the spine north of the sensor, whose edge the
router then could not cross, and the scan order by clock net made the scan
wires run back and forth in each window.

The placed top of the kept floorplan is shown below.

.. image:: pictures/r15_top_placed.png
   :width: 400

The figures of the kept floorplan, from the global route's reports, are
listed below.

============================== ==============================================
Item                           Kept floorplan (commit 65595e4)
============================== ==============================================
Die                            273.42 x 328.32 um (89,769 um2)
Bands                          south 12.96 um, north 36.72 um
Region fill at the floorplan   crossbar 48.9% of 14,856 um2, control 56.3% of
                               8,735 um2
M7 tracks                      1,443 of 4,272 left out (33.8%)
Global route                   54 gcell edges over, 56 after repair, all with
                               free tracks; tightest 102% at (107.2, 3.4) um
Setup after global route       +1.2 ps, 0 ps total negative slack
Hold after global route        -7.0 ps, client input ``cl_req_data[264]`` to
                               ``g_port[3].u_port.ingress_target[1]``
============================== ==============================================

An excerpt of the global route's log follows.

.. code-block:: text

   [INFO GRT-9010] 54 gcell edges exceed the adjusted capacity by 54 tracks; all have free tracks.
   M4              732325        336565           45.96%             1 /  0 / 36
   M6              458600        196497           42.85%             1 /  0 / 10
   [INFO GRT-9010] 56 gcell edges exceed the adjusted capacity by 56 tracks; all have free tracks.
   worst slack max 1.2
   worst slack min -7.0

3 Slice sign-off
================

The slice's layout is unchanged, so its sign-off run was repeated on the
build of this run (commit 23a1484) to take in the bench on the RTL with the
pools and the park, which the slice's bench runs around it. The first run
passed 28 checks and failed the record check on one figure, the rate on
random slices (3.915, recorded as 3.683 in run R13). A run with
``--record`` then gave SIGNOFF PASS and wrote the slice's figures to
``runs/signoff.csv``. The top's figures there stay those of run R13. An
excerpt follows.

.. code-block:: text

   FAIL  record       17 of 18 items passed, 0 s
           fail bench_lookups_per_cycle_random: 3.915, recorded as 3.683 (within 0.0737)
   PASS  bench        15 of 15 items passed, 245 s
   PASS  gatesim      24 of 24 items passed, 353 s
   PASS  mutants      2 of 2 items passed, 423 s
   SIGNOFF PASS atc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

4 Not run
=========

Detailed routing, the ECO, the top's sign-off beyond its function checks,
flat timing, the sensor interface check, scan shift of the top, the bump
map and the hand-off of the new top were not run, because the global route
still overflows. Gate-level simulation of the park was not run (the slice's
gate-level runs passed, section 3). The Murphi
models were not run again (section 1).
