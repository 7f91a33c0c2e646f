=====================================
R08 Top from placement to GDS
=====================================

The top was taken through the clock tree, global and detailed routing, fill,
the final netlist and parasitics and the GDS merge for the first time. It
took six full runs of the flow. Each of the first five stopped at global
route or showed a fault that a report named, and the fix went into the
sources before the next. The last run, on the sources of commit fae23b3, is
the one that this record's figures and picture come from.

.. image:: pictures/r08_top_routed.png
   :width: 300

1 Findings and fixes
====================

The findings are listed in the order in which they were met.

=== ================================================ ===================================
Run Finding                                          Fix
=== ================================================ ===================================
1   After the tree, 1,688 endpoints missed setup by  The functional SDC cuts the reset
    up to 749 ps, the worst from ``core_rst_n``      ports from every data pin (the
    through the reset synchronizer's test bypass.    bypass select is held by
    Synthesis merged the bypass into an OA222 that   ``test_mode``), and the test modes
    case analysis cannot cut.                        take a 3 ns reset budget.
1   Register latency 440 to 533 ps after repair,     The tree's cells are legalized once
    later 550 to 770 ps, and two slices clocked      after the tree and then held.
    90 ps late. Legalization had moved the tree's
    buffers out of the full channel between the
    slice rows (the root ended at the die's west
    edge).
1   6,130 hold buffers, most on the client inputs,   ``clock_max_skew`` 15 ps in place of
    whose hold budget is 0 ps: north and south       40 ps, which gave 2,755 hold buffers
    registers stood 30 ps apart.                     in a trial on the same placement.
1   Global route with a 0.25 adjustment: 54,544      See runs 2 to 5.
    gcell edges over capacity, at the slices' pin
    edges.
2   After the held tree, 9,896 edges over capacity,  South band 17.28 to 23.76 um, spine
    now in the south band beside the spine, where    42.336 to 47.952 um, die 263.7 x
    the ATS and AHB-Lite pins meet the miss table.   316.44 to 269.1 x 322.92 um.
3   Func mode held scan outputs to 400 ps: a chain   Scan ports have no outside delay at
    end in the SE slice missed by 267 ps on its way  speed (sampled only in shift mode).
    to the west edge.
4   First global route 14 edges over capacity.       repair_design is left out at global
    repair_design on its estimates then added        route at the top. The test controls'
    20,722 buffers on nets into and over the slices  trees are built at placement with
    (edge rates that no limit asks), and the route   ``repair_design -case_ports``.
    overflowed (30,707 edges). Keeping the case
    analysis (run 5) still added 18,881.
=== ================================================ ===================================

Between runs 1 and 6 the miss table, the ordering unit, the crossbars, the
client ports and the ATS parser were restructured (commits d8eee6e and
a07922d), for the paths that missed at global route and for size. The top's
own cells at synthesis went from 78,087 to 67,210.

2 Last run
==========

The stage figures of run 6 are listed in the following table. Setup is at
the slow corner and hold at the fast corner, with propagated clocks from the
tree on.

=============================== ========= ========= =========== =========
Stage                           WNS (ps)  TNS (ps)  Hold (ps)   Area (um2)
=============================== ========= ========= =========== =========
placement, no clock tree        +96.5     0         +14.2       72,163
clock tree, before repair       +53.9     0         -95.2
clock tree, after repair        -8.5      -8.5      +8.9        72,841
global route, before repair     -15.0     -16.8     -2.6
global route, after repair      +20.2     0         +11.5       73,078
final, extracted                +31.2     0         +11.7       73,078
=============================== ========= ========= =========== =========

Areas include the four slices, the SRAMs and the sensor. Hold repair added
4,609 buffers at the tree and 1,794 at global route. Global routing left 10
gcell edges over capacity, and detailed routing ended with no violation
after 40 s at eight threads. The standard cells are 90.4% RVT, 6.3% LVT and
3.4% SLVT. The flow's final report still lists 260 pins over the 200 ps slew
limit, most of them long nets from slice outputs to buffers that
legalization put 20 to 30 um away, below the slice rows.

The project's own timing scripts ran on this layout with the slice's
sign-off netlist and parasitics.

=============================== ============== ===============
Check                           Setup at SS    Hold at FF
=============================== ============== ===============
flat, whole design              +28.8 ps       +10.1 ps
flat, each slice copy           +80.1 ps       +10.1 ps
flat, across the slice boundary +134.1 ps      +31.5 ps
sensor interface                +1,252.2 ps    +35.8 ps
=============================== ============== ===============

Each slice copy (orientations N, FN, FS and S) reads the same slice SPEF,
so the four copies differ only in the top's wires to their pins.

A first whole sign-off run of this layout ran most checks. DRC, mutants and
the last audits had not finished when it was stopped, to free the machine
for the rebuilt layout of R10. Its findings and the fixes that followed are
listed in R10.
