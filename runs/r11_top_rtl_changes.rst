====================================================================
R11 Clock gates at the top, response staging, rate on hashed traffic
====================================================================

Two RTL changes after freeze, each with its reason, and the attempts at the
lookup rate on random slices that were not kept. Figures are from the
testbench's workload run at seed 1 and from synthesis at the slow corner,
on the commits named.

1 Clock gates on the top's register banks
=========================================

Reason: the size check of run R10 (66,779 own cells against 45,000), whose
largest share was the enable multiplexers of about 16,000 register bits.
Commit 534e4dd clocks 151 banks of the miss table, ordering unit, parser,
builder, core registers, bridge and sensor interface through the clock-gate
wrapper, with ``test_mode`` on the test enable. Banks with a reset take it
through the gate's enable. Banks whose enable carries a late signal keep
their multiplexer (the slot head, the slot and waiter picks, the ITag read
pointer). Commit 9bc4c15 gates the response crossbar's queues and the ports'
hold, egress and skid registers in the same way (98 more gates).

The own cells at synthesis are listed by unit in the following table.

==================== ========= ========= =======
Unit                 R10       534e4dd   9bc4c15
==================== ========= ========= =======
miss table           23,016    16,945    16,865
ordering unit        3,893     3,309     3,285
core registers       2,164     1,735     1,737
client ports (8)     8,392     8,392     6,816
request crossbar     12,352    12,352    12,335
response crossbar    12,222    12,222    14,374
others               4,740     4,494     4,651
**own cells**        66,779    59,449    60,063
==================== ========= ========= =======

Every bench run gave the same log with and without the gates of 534e4dd,
the four-state reset check passed, and ``make equiv-top`` proved the
synthesized netlist equal to the RTL (about 25 s).

2 Response staging queue
========================

Reason: the response queues' head-of-line blocking. Each port's arbiter took
one of the five queue heads a cycle, so two slices whose heads were for one
port left one queue, and then its credits and its slice, waiting. Commit
9bc4c15 lets each port's arbiter take two heads a cycle into a staging queue
of three in the spine (design plan, section 4.2). The request path is
unchanged. The figures before and after are listed in the following table.

=========================================== ============ ============
Figure (bench, seed 1)                      cfff6f6      9bc4c15
=========================================== ============ ============
lookups per cycle, slices drawn at random   3.360        3.683
lookups per cycle, slices in turn           4.000        3.998
hit latency (cycles)                        7            7
R1 with spread ports, seeds passing         10 of 12     12 of 12
R1 with spread ports, worst difference      -108         -6
=========================================== ============ ============

The R1 check with each port's requests spread over the four slices
(``make r1-seeds``, seeds 1 to 12, 4,620-cycle window, stated loss 2,168,
margin 64) missed at seeds 4 and 7 by 81 and 108 lookups before the change
and is within 6 of the stated figure at every seed after it. The sign-off
bench now runs R1 with spread ports in ``test=invalidate``.

3 Request pools that were not kept
==================================

The rate on random slices is bound by the requests that each port holds in
any order (design plan, section 4.2.1). A pool of freely ordered requests in
each client port, released oldest first by slice into the ingress register,
was built with the staging queue and tried at three sizes. Each was judged at
synthesis and, for 8 entries, at global placement. None fits the crossbar
region of the outline frozen with the RTL, so none was kept.

=========== ===================== ============ ============ ===================================
Pool        Random-slice rate     Own cells    Crossbar     Outcome
            (seeds 1, 2, 3)       (synthesis)  cell area
=========== ===================== ============ ============ ===================================
16 entries  3.974, 3.976, 3.973   85,468       +5,841 um2   above the region's area
8 entries   3.943, 3.874, 3.950   66,287       +2,323 um2   region 83.8% full at global
                                                            placement (57.4% without a pool)
6 entries   3.869, 3.917, 3.886   62,579       +1,582 um2   mean 3.891, and about 76% full
none        3.683                 60,063       \-           kept
=========== ===================== ============ ============ ===================================

The 16-entry pool also failed ``test=full``, whose check of exactly 40
Translation Requests assumes that a port's misses reach the miss table in
request order: overtaking misses opened ten more slots. The goal of 3.9 on
random slices stands in ``signoff/pending``.

4 Clock tree with the gates
===========================

The top holds 249 clock gates after both changes. The tree builder's
figures on the layout of run R12 are compared with run R10 in the following
table (slow corner, from the tree stage's log).

================================== ================ ================
Figure                             R10              R12
================================== ================ ================
``core_clk`` insertion delay       242.5 to 442.5   266.6 to 477.7
                                   ps               ps
``core_clk`` skew over all sinks   200.0 ps         211.1 ps
registers apart, by the timer      94.0 ps          117.3 ps
largest slew at a register         149.6 ps         117.5 ps
``core_clk`` tree wire             19,855 um        55,412 um
``fabric_clk`` insertion delay     108.0 to 108.6   125.0 to 128.2
                                   ps               ps
================================== ================ ================

The skew over all sinks includes the slices' clock pins, which the tree
reaches early on purpose, since each slice's own tree adds its insertion
delay. The spread among the top's registers grew by 23 ps with the gates,
and the tree's wire almost tripled, because every gate starts a branch of its
own.

5 Not run
=========

The equivalence of the gated RTL against the ungated RTL itself was not
proved (a direct proof was stopped undecided after 150 s); each is proved
against its own synthesized netlist. The request pools were not taken past
global placement.
