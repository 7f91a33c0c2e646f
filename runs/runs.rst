=====================
Kilikpass-ATC runs
=====================

Each run that decided something has a record in this folder. The table gives
the stage reached and the main figures. Slack is at the slow corner (SS,
0.63 V, 100 C) with 5% derate and the specified uncertainty, before the clock
tree (ideal clocks), unless the stage says otherwise. A dash means that the
run did not measure the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - R01
     - ca21bdc
     - atc_slice
     - detailed placement
     - +54.4
     - 0
     - -6.6
     - 0
     - \-
     - 10,464
     - 7,852
   * - R02
     - ca21bdc
     - atc_top
     - detailed placement, global route
     - +16.5
     - 0
     - -1.0
     - 22% of the die
     - \-
     - 72,921
     - 70,149 (slices included)
   * - R03
     - 56f069d
     - atc_top
     - RTL, testbench
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - R04
     - 6563acc, ac5a83f
     - atc_top
     - RTL, mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-

   * - R05
     - eac9ecb
     - atc_slice
     - detailed placement, scan stitched
     - +72.3
     - 0
     - -6.6
     - \-
     - \-
     - 11,707
     - 8,115
   * - R06
     - eac9ecb
     - atc_top
     - detailed placement, global route
     - -42.3 (placed), -76.5 (global route)
     - -704.3, -1352.0
     - -9.3
     - 42 gcell edges
     - \-
     - 78,087
     - 73,746 (slices included)

   * - R07
     - 28b7517
     - atc_slice
     - GDS, timing views, whole sign-off run
     - +72.2 (extracted)
     - 0
     - +10.6 (FF)
     - 0
     - 0
     - 11,707
     - 8,346

   * - R08
     - fae23b3
     - atc_top
     - GDS, flat timing, first sign-off run (stopped in DRC)
     - +31.2 (extracted)
     - 0
     - +11.7 (FF)
     - 10 gcell edges at global route, 0 after detailed route
     - 0
     - 67,210 (own)
     - 73,078 (slices included)
   * - R09
     - 715aa74
     - atc_slice
     - whole sign-off run after the held clock tree
     - +81.0 (sign-off)
     - 0
     - +10.1 (FF)
     - 18 gcell edges at global route, 0 after detailed route
     - 0
     - 11,647
     - 2,656 (cells)

   * - R10
     - ca13a1e
     - atc_slice, atc_top
     - GDS of both levels, whole sign-off runs of both
     - slice +81.0, top +63.8 (sign-off)
     - 0
     - slice +10.1, top +10.3 (FF)
     - top 10 gcell edges at global route, 0 after detailed route
     - 0 (router and sign-off DRC)
     - 11,647 and 67,050 (own)
     - 72,727 (top, slices included)

   * - R11
     - 534e4dd, 9bc4c15
     - atc_top
     - RTL changes, synthesis, bench
     - \-
     - \-
     - \-
     - \-
     - \-
     - 60,063 (own)
     - \-
   * - R12
     - cda6620, 7c4dbc0
     - atc_slice, atc_top
     - GDS of both levels; slice sign-off PASS; the top's whole run did not end
     - slice +81.0 (sign-off), top +22.9 (flow)
     - 0
     - slice +10.1, top +3.8 (flow, FF)
     - top 132 gcell edges at global route, 0 after detailed route
     - 0
     - 11,647 and 60,063 (own)
     - \-
   * - R13
     - 7ad8f13
     - atc_slice, atc_top
     - ``make signoff`` from an empty build: GDS, hand-off and whole sign-off runs of both levels
     - slice +81.0, top +16.9 (sign-off)
     - 0
     - slice +10.1, top +8.9 (FF)
     - top 697 gcell edges at global route, 0 after detailed route
     - 0 (router and sign-off DRC)
     - 11,631 and 60,063 (own)
     - 73,953 (top, slices included)
   * - R14
     - 836425f and later
     - atc_top
     - RTL with request pools; floorplans through global route; bench, models and rate at twelve seeds
     - \-
     - \-
     - \-
     - top 105 gcell edges at global route on the grown die (6,550 before it); not routed
     - \-
     - 11,647 and 69,286 (own)
     - \-
   * - R15
     - 91f75ed (RTL), 65595e4 (floorplan)
     - atc_top
     - RTL with the miss table's park; global route with its repairs
     - +1.2 (after global route)
     - 0
     - -7.0 (FF, after global route)
     - top 54 gcell edges at global route, 56 after repair (2,789 on the R14 floorplan); not routed
     - \-
     - 11,647 and 71,876 (own)
     - \-
   * - R16
     - 6df5194 (layout), with the bump sources regenerated
     - atc_top
     - routed, ECO in two rounds, GDS; sign-off of the routed layout
     - +13.6 (sign-off)
     - 0
     - +9.5 (FF, sign-off)
     - 15 gcell edges at global route, 14 after repair, all with free tracks; router violations 0
     - 0 (router)
     - 71,876 own at synthesis
     - 16,027 cells, die 89,769
   * - R17
     - d8c81f2 (release 1.1)
     - atc_slice, atc_top
     - ``make signoff`` from an empty build: GDS, hand-off, whole sign-off runs with record checks, own checks; ``--release`` at both levels
     - slice +81.0, top +13.6 (sign-off)
     - 0
     - slice +10.1, top +9.5 (FF)
     - top 15 gcell edges at global route, 14 after repair (as R16); router violations 0
     - 0 (router and sign-off DRC)
     - 11,647 and 71,869 (sign-off's count)
     - 16,027 cells, die 89,769
   * - R18
     - 1395281, 9b3c108
     - atc_top_eco1
     - ECO on the routed top of release 1.1 (50 cells removed, 260 added, 347 nets routed again); sign-off to DRC, then the record checks
     - +16.9 (sign-off)
     - 0
     - +9.5 (FF)
     - incremental routes only; router violations 0
     - 0 (router and sign-off DRC)
     - 72,387 (sign-off's count)
     - 16,046 cells, die 89,769
   * - R19
     - 9b3c108 (release 1.2 candidate)
     - atc_slice, atc_top_eco1
     - ``make signoff`` from an empty build: slice SIGNOFF PASS (also ``--release``); ECO top SIGNOFF FAIL on its goal of at most 400 rerouted nets (762), 31 checks passed
     - slice +81.0, ECO top +16.9 (sign-off)
     - 0
     - slice +10.1, ECO top +9.5 (FF)
     - as R17 and R18; router violations 0
     - 0 (router and sign-off DRC)
     - 11,647 and 72,387 (sign-off's count)
     - 16,046 cells, die 89,769
   * - R20
     - 321f70e
     - atc_top (RTL)
     - lookup rate on random slices at the client ports, 640 windows of 2,000 cycles: mean 3.9055, one window's standard deviation 0.032
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - R21
     - 655cb25 (slice), 68f82b3 (top)
     - atc_slice, atc_top
     - the top's four mends, laid out from the RTL; ``make signoff`` from an empty build: SIGNOFF PASS at both levels, figures recorded
     - slice +81.0, top +22.4 (sign-off)
     - 0
     - slice +10.1, top +8.2 (FF)
     - top 28 gcell edges one track over after global-route repair; router violations 0
     - 0 (router and sign-off DRC)
     - 11,647 and 71,649 (sign-off's count)
     - 15,919 cells, die 89,769
   * - R22
     - 68f82b3 (slice), 70e182b (top)
     - atc_slice, atc_top
     - ``--release`` on the build of R21: SIGNOFF PASS at both levels, record 18 of 18 and 19 of 19
     - as R21
     - 0
     - as R21
     - as R21
     - 0 (sign-off DRC)
     - as R21
     - as R21
   * - R23
     - f3cba90
     - atc_top
     - AHB-Lite first-edge mend, laid out from the RTL; ``make signoff`` from an empty build: every check passed but the three pending rows, under which nothing failed; figures recorded
     - +23.0 (sign-off)
     - 0
     - +13.7 (FF)
     - 121 gcell edges one track over after global-route repair; router violations 0
     - 0 (router and sign-off DRC)
     - 71,255 at synthesis
     - 16,440 cells, die 89,769
   * - R24
     - f3cba90 (slice), 2976dc3 (top)
     - atc_slice, atc_top
     - ``--release`` on the build of R23 (slice of R13): SIGNOFF PASS at both levels, record 18 of 18 and 19 of 19
     - slice +81.0, top as R23
     - 0
     - slice +10.1, top as R23
     - as R23
     - 0 (sign-off DRC)
     - as R23
     - as R23

   * - R25
     - 1674e77
     - atc_slice, atc_top
     - ``--release`` on the build of R23 with the bench's checks of two late HREADYOUT edges and of the held inbound stream: SIGNOFF PASS at both levels (the top's first attempt, started beside the slice's run, failed levels and record and was run again)
     - as R23
     - 0
     - as R23
     - as R23
     - 0 (sign-off DRC)
     - as R23
     - as R23

R01 and R02 ran with ``FILL_DEPTH`` = 8, R05 to R14 with 12. Hold of R01 to
R06 is reported before the clock tree and without hold repair.
