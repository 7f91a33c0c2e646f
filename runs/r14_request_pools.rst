===================================================
R14 Request pools and the top's floorplan for them
===================================================

Run R14 brought the lookup rate on random slices to the specification's 3.9
with a request pool in each client port, checked the change against the
models and the testbench, and laid the top out through global route on
floorplans that hold the pools. The RTL is at commit 836425f, the models and
interface specification at 80eb8b7, the floorplan at the commit of this
record. The slice's layout is the same, byte for byte, as in every build of
this run (final GDS MD5 5716a6cabdf60d19220588849cb97ffb, with the tool hooks
before and after the change of commit 85cc393). The top was not routed: its
global route still overflows, on the grown die too, so detailed routing was
not started and the top's sign-off was not run beyond its function checks.

1 Request pools
===============

Release 1.0 held six requests per port, four of them in queue entries by
slice, and reached 3.683 lookups per cycle on random slices (run R13). Each
port now holds eight requests in any order in a pool, which replaces the
queue entries and the hold register (design plan, section 4.2). The pool's
entries are clock-gated, one gate per entry, opened only by the write.

The rate model gives 3.887, 3.901, 3.912, 3.920 and 3.926 lookups per cycle
for pools of 6 to 10 entries. The bench's workload run at twelve seeds
(``make rate-seeds``) gave the following figures for eight entries.

==== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
Seed 1      2      3      4      5      6      7      8      9      10     11     12
==== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
Rate 3.915  3.928  3.921  3.884  3.902  3.905  3.906  3.920  3.937  3.879  3.889  3.922
==== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======

Seed 1 gives 3.915 and the mean 3.909, so the target holds on both. The
worst seed is 10 (3.879), and seeds 4, 10 and 11 stay below 3.9. Seven
entries gave 3.869 at seed 1 and 3.900 on the mean; nine gave 3.913 and
3.927. The hit latency stays at 7 cycles, and ``make r1-seeds`` (the R1 check
with ports spread over the slices) passes at 12 of 12 seeds.

Own cells at synthesis, by unit, before (commit 7ad8f13) and after (commit
836425f), are listed below. Eight client ports and four feed register banks
are summed.

======================== ================ ================ ================ ================
Unit                     Cells, R13       Area (um2), R13  Cells, R14       Area (um2), R14
======================== ================ ================ ================ ================
``atc_req_xbar``         12,379           1,733.3          24,054           3,970.9
``atc_client_port`` (8)  6,829            1,043.1          4,744            729.6
``atc_rsp_xbar``         14,457           2,397.6          13,933           2,394.2
``atc_miss_table``       17,025           3,335.9          17,004           3,332.3
``atc_ordering``         3,315            493.2            3,334            493.1
``atc_core_regs``        1,770            288.5            1,732            286.6
``atc_feed_regs`` (4)    1,732            246.4            1,732            246.4
``atc_slice_cmd_queue``  1,368            201.3            1,340            200.7
``atc_ats_parser``       486              67.8             491              68.0
``atc_ats_builder``      366              54.0             360              53.7
``atc_ahb_slave``        227              30.2             227              29.9
``atc_reg_bridge``       159              24.7             157              24.7
``atc_sensor_if``        76               10.6             76               10.6
``atc_reset_ctrl``       72               10.2             74               10.3
``atc_top`` (own level)  27               902.2            28               902.1
Total                    60,288           10,839.0         69,286           12,753.1
======================== ================ ================ ================ ================

The request crossbar nearly doubles, and the client ports lose their hold
registers. The slice's netlist is unchanged.

2 Checks of the change
======================

================================== =================================================
Check                              Result
================================== =================================================
``make bench``                     11 of 12 runs pass; ``test=full`` fails (below)
``make rate-seeds``                PASS: seed 1 3.915, mean 3.909, worst 3.879
``make r1-seeds``                  12 of 12 seeds pass
``make xcheck``, ``xcheck-bad``    pass; the bad case that removes the pool's
                                   valid reset is caught
``make model``                     messages: 41,237,160 states, 808 s, no error;
                                   pipeline: 2,921,722 states, 111 s, no error
sign-off, lock, design and bench   lock 3 of 3, design 14 of 14, bench 15 of 16
================================== =================================================

The bench's ``test=full`` run fails::

   CHECK FAILED at 1251.5 ns, cycle 1251: miss table overflow: 45 Translation Requests, expected 40

The run issues four waiters on each of 32 pages and then one miss on each of
pages 32 to 39, with the host's completions held. With the pools, misses of
pages 32 to 39 leave their ports ahead of older waiters on other slices,
which the interface specification allows (section 2.6). One of them reaches
the miss table's insert stage with no slot free and holds every later miss
behind it until a completion frees a slot. Five waiters (on pages 8, 11, 13,
15 and 18) then reach the table after their slot's completion, find no chain
to join and open new slots, which is the outcome that section 4.2 of the
interface specification gives for a late miss. The bench counts 40
Translation Requests and sees 45. The run stays in as a listed miss, in
``signoff/pending`` at both levels, since the slice's bench runs the whole
design. A limit on how far a request may be overtaken in its pool was tried
and gave 53, and was not kept. The sign-off command's mutants and coverage
checks fail, since each needs every bench run to pass first (CI on commit
cabac92), and its gate-level simulation was not run on this RTL.

3 Floorplan and global route
============================

The crossbar region's cells grew from about 5,290 to 7,218 um2 at the
floorplan. The band split was moved from the south band to the north band,
and each floorplan was taken through placement, the clock tree and global
route at four threads (the base try at eight). The design plan, section 6.2, gives the regions' fill.

======= =============================================== ============== ================ =============
Try     Floorplan and flow change                       Overflowing    Tightest gcell   Die above
                                                        gcell edges                     100%
======= =============================================== ============== ================ =============
base    bands 17.28 and 27.0 um                         16,967         149%             5.4%
A       as base, clock nets without double spacing      17,845         145%             5.3%
B       A, bands 12.96 and 31.32 um (kept)              6,550          119%             2.7%
C       A, bands 8.64 and 35.64 um                      9,856          155%             2.3%
E       B, placement density 0.55 in place of 0.62      6,514          120%             2.4%
F       B, south-edge pins held under the spine         6,926          119%             2.6%
G       B, clock gates that the tree may copy           6,550          119%             2.7%
D2      B, die 273.42 x 328.32 um, bands 12.96 and      821            109%             0.7%
        36.72 um
D3      D2, placement density 0.55                      866            111%             0.4%
D4      D2, bands 8.64 and 41.04 um (kept)              105            104%             0.1%
======= =============================================== ============== ================ =============

In B, 4,517 of the 4,540 overflowing gcells listed in the congestion report
lie in the north band (y above 290 um), all horizontal, four times denser
west of the spine than east of it. Cell area by 40 um column of the band
shows the request crossbar spread evenly over the whole width, about 650
um2 in each column, with the response crossbar almost entirely in the spine.
Every pool cell is wired to the slices' request pins on the spine's edges or
to the client pins above the spine, so the band's horizontal tracks beside
the spine carry most of the crossbar's nets. The router's own note::

   [INFO GRT-1286] Routing has little room in the area from (110.0, 160.2) to (159.0, 322.9) um:
   2825 nets must cross its edge, and at these settings the router counts 3148 tracks across it.

The pools' 64 gated clocks add to it. Letting the tree builder copy clock
gates (try G) left the route exactly as in try B. The tree builder gave each a tree of
its own over the band, and in the base try 1,130 of the 2,745 clock nets
carried the double-spacing rule. Taking the rule off (try A) changed the
overflow little (the base try ran at eight threads, the others at four, so
the two are not exactly comparable). It stays off in the later tries, since
no limit asks for the rule.
Moving 4.32 um more height north (try C) cleared most of the north band but
moved the overflow to the spine beside the sensor and to the south band,
where the control region then fills 66.4% of its rows. After the clock tree
about 1,400 hold repairs on the client inputs, whose hold budget is 0 ps,
crowd the same band (RSZ-9481 in the global-route log).

The release 1.0 layout overflowed 697 gcell edges at the south edge,
tightest at (160.7, 2.3) um. In try B the south edge keeps 23 overflowing
gcells, at the spine's two corners (x about 110 and 155 um). The pin
placer spreads the 350 ATS and AHB-Lite pins from x = 0.6 to 268.5 um, so
their wires run sideways through the south band to the control units in the
spine, and the band is thinner than in release 1.0. Holding the pins within
12 um of the spine (try F) raised the south edge's overflowing gcells from
23 to 162, so the pins stay spread.

.. image:: pictures/r14_top_placed.png
   :width: 320

The picture shows the placed top of try B: the north band of 31.32 um with
the client pins above the spine, the south band of 12.96 um with the ATS and
AHB-Lite pins along the south edge, and the sensor at the die center.

The die then grew at 1 : 1.2 by one 4.32 um step of the spine and 5.4 um of
height, to 273.42 x 328.32 um (89,769 um2). A first try stopped in the grid
step, since the sensor had moved 2.16 um against the M7 straps that its
supply bridge was laid out for::

   Error: pdn.tcl, 311 sensor bridge: the VSS M7 strap at 20.5 um meets VDD

With the M7 straps and M9 pairs moved by the same 2.16 um (try D2) the
grid was built and the overflow fell to 821 gcell edges, now mostly on the
spine's east side in the north band. Moving 4.32 um more height north (try
D4) left 105 gcell edges, tightest at 104% at (114.0, 83.2) um in the spine
south, with the control region at 60.0% of its rows. After the clock tree of
try D4 the slowest path runs from a pool entry's slice field to a crossbar
request register, at -55.2 ps with 79 ends missing (TNS -1,142 ps), and the
hold repair after the tree put in 8,983 buffers.

.. image:: pictures/r14_top_placed_grown.png
   :width: 320

The picture shows the placed top of try D4, whose floorplan is kept: the
wider spine and the north band of 41.04 um.

4 Open
======

* The top's global route on the kept floorplan (try D4) overflows 105
  gcell edges and setup misses by 55.2 ps after the tree, so the top has no
  routed layout, no ECO, no sign-off run and no hand-off views for release
  1.1. The bump sources, the integration notes' pin map and the IR figures
  follow only from a routed layout.
* The bench's ``test=full`` run fails at both levels (above).
* Seeds 4, 10 and 11 of the workload run stay below 3.9.
* The sign-off command's mutants and coverage checks fail in CI at both
  levels, since each needs every bench run to pass first. Not run on this
  RTL: gate-level simulation and every layout check; flat timing; scan shift
  of the top.
