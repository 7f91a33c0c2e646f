=====================================================================
R25 Bench checks of two late HREADYOUT edges and of the held stream
=====================================================================

The interface specification (section 1.2) gives two cases in which
HREADYOUT reaches 1 one ``fabric_clk`` edge later than in the rest of a
fabric reset, and the design plan (section 4.3) gives the point at which
``ats_in_ready`` falls once four closed chains wait. The design does both
as stated, and the documents were corrected to it (commit 5dafa79); no
design file changed. The bench gained checks of all three (commit
1674e77), and run R25 is the ``--release`` run of both levels with that
bench on the layout of run R23.

1 Checks
========

The ``test=fabric_reset`` run takes an ID read and a SNS_CTRL write whose
address phase is sampled at E1 or E2 after the port rises, after a fabric
reset alone and after both resets, on both bus modes, and drops the port
again a quarter period after the sampling edge or one edge later (32
transfers). Right after the sampling edge, HREADYOUT must be 0 after the
first edge of the new reset and 1 after the second, and the transfer ends at
the third with OKAY and read data 0. One edge later it must be 1 after the
first edge, and the transfer ends at the second. SNS_CTRL must then read its
reset value.

Every run checks the power-on reset: HREADYOUT may take any value after the
first ``fabric_clk`` edge and must be 1 from the second.

The ``test=full`` run closes nine chains of 13 waiters on one PASID (117
lookups over the client ports) with the host holding every completion, and
then sends the nine completions back to back. ``ats_in_ready`` must fall
after exactly eight completions and the ninth header (17 beats), and may not
rise before the 13 answers of the first chain have reached the client ports.
With eight chains it must stay 1 for all 16 beats. On the RTL::

   fabric reset, power-on: HREADYOUT x after the first edge
   fabric reset, power-on: HREADYOUT high at 1 of 1 edges checked
   burst of 9 completions: ats_in_ready fell 18 cycles after the release with 17 beats taken, rose 19 cycles later with 13 of 13 first-chain answers out
   burst of 8 completions: ats_in_ready stayed 1 for all 16 beats

Each check was seen to fail on a scratch copy of the RTL, which was not
kept in the tree:

================================================ ===================================================
Copy of the RTL                                  Result
================================================ ===================================================
slave's reset branch loads HREADYOUT 1, and      ``test=fabric_reset`` fails 116 checks, all 32 new
no pending transfer                              transfers among them
slave's reset branch loads HREADYOUT 0           power-on check fails in every run, then the bus hangs
miss table takes a completion with three closed  ``test=full`` fails: the stream is held after seven
chains waiting instead of four                   completions and 15 beats
================================================ ===================================================

Lines from these runs::

   CHECK FAILED at 20877.2 ns, cycle 20877: ID read taken at E1, fabric reset alone again right after it, single-slave bus: HREADYOUT 1 after R1, expected 0
   CHECK FAILED at 9.7 ns, cycle 10: HREADYOUT not high at 1 of 1 edges of a fabric reset (power-on), first after its edge 2
   CHECK FAILED at 1578.8 ns, cycle 1579: burst of 9 completions: ats_in_ready fell after 7 whole completions and 15 beats, expected to fall after 8 and the next header

A chain queue three deep in place of four elaborates, but indexes a fourth
entry that does not exist, and the run fails earlier on unknown handshake
outputs, so it does not exercise the count check.

All twelve bench runs pass. The ``test=fabric_reset`` run grew from 21,889
to 27,924 cycles and the ``test=full`` run from 6,798 to 7,973, each still
about one second of wall time. The ``test=workload`` run, which gives the
recorded cycle count, and the random runs, which give the recorded rate, are
unchanged (7,886 cycles, 3.915 lookups per cycle at seed 1).

2 Release runs
==============

Both runs were made on a clean clone of commit 1674e77 whose build folder
was that of run R23 (top GDS MD5 ``4a22d2e8bbcceb1ade5c48c0cae08516``;
slice of run R13), so every layout stage was up to date and only the
checks ran. The picture of the layout is that of run R23
(``runs/pictures/r23_top_routed.png``). ``signoff run
signoff/atc_slice.toml --release -j 3``, 25 minutes::

   PASS  bench        15 of 15 items passed, 957 s
   PASS  gatesim      24 of 24 items passed, 1299 s
   PASS  drc          3 of 3 items passed, 1313 s
   PASS  mutants      2 of 2 items passed, 1461 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS atc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The slice's mutants are 28 of 30 and 16 of 20, and its coverage 99.3% of
lines and 99.2% of branches, as in run R24.

The top's first run, started at ``-j 11`` while the slice's run of the same
build was still under way, failed two checks. It found no judged run of the
slice, so it counted the slices' power at their Liberty values and the
``levels`` check had no slice run to read::

   FAIL  levels       0 of 1 items passed, 0 s
           fail atc_slice: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       18 of 19 items passed, 0 s
           fail power_mw: 31.991, recorded as 146.88 (within 2.94)
   SIGNOFF FAIL atc_top (not signed off): 29 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt

Its other 29 checks passed, the five mutant survivors of run R24 among
them. The top's run was made again once the slice's run had passed, at
``-j 14``, 85 minutes::

   PASS  bench        16 of 16 items passed, 120 s
   PASS  power        4 of 4 items passed, 1092 s
           note: each atc_slice counts with the 28.72 mW of its own run
   PASS  ir           3 of 3 items passed, 1420 s
   PASS  mutants      2 of 2 items passed, 1451 s
   PASS  drc          3 of 3 items passed, 1795 s
   PASS  exceptions   3 of 3 items passed, 5020 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS atc_top: 31 passed; not applicable: frozen, antenna, rebuilt

The top's figures are those of runs R23 and R24 (setup +23.0 ps, hold
+13.7 ps, 146.9 mW, static IR drop 1.87% at most). Its coverage is 99.5% of
lines and 99.2% of branches, and its mutants are 28 of 30 and 17 of 20
caught, with the same five survivors (2, 6, 105, 107 and 110). The new
checks caught no mutant that run R24 missed.

3 Weaknesses and what was not run
=================================

* The power-on check sees one edge: the bench's initial reset holds the
  fabric port low for three ``fabric_clk`` edges, fewer than the four that
  the interface specification asks for, and only the value after the second
  is checked.
* The first chain's 13th answer reaches its client port one cycle before
  ``ats_in_ready`` rises, so a response path one cycle longer would fail the
  check although the design would still do what the plan states.
* The held-stream check covers one configuration: one PASID, 13 waiters a
  chain, no response back-pressure.
* With the reset one edge after the sampling edge, the copy that loads
  HREADYOUT 1 fails only the check that the data phase is still held, not
  the general rule's edges.
* The added cycles shift the random stream of the ``test=full`` run, so its
  later traffic differs from before (3,253 responses against 2,870).
* Flow, layout, flat timing, the sensor timing, the fault simulation and the
  rate runs were not run again, since no design file changed.
