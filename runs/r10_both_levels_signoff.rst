==========================================
R10 Both levels at GDS, whole sign-off runs
==========================================

After the fixes of R08 and the first whole sign-off run of the top, both
levels were rebuilt from the sources of commit ca13a1e (the layout's own sources are those of cc9c2e4) with the pinned
thread counts (4, and 8 for detailed routing), and the sign-off command was
run whole on the slice and then on the top, in every mode at the slow,
typical and fast corners.

.. image:: pictures/r10_top_routed.png
   :width: 300

1 Fixes since R08
=================

The first whole sign-off run of the top (on the layout of R08) was stopped
during its DRC check, after every other check had run. Its findings and the
fixes that followed are listed below.

=================== ============================================= ====================================
Check               Finding                                       Fix
=================== ============================================= ====================================
structure           59 inputs never read (beat bits that no       listed under [[allow]] with their
                    message defines, ``htrans[0]``, ``hwdata``    reasons, and the interface
                    bits outside the register fields)             specification says so
crossings           ``core_rst_n`` reached 1,673 synchronously    bypass select built from two fixed
                    reset registers through the merged bypass     kit cells (RTL change after freeze)
                    select of the reset synchronizer
crossings           released core reset into the fabric domain    added to the synchronizer entry
                    not listed
electrical          114 input ports with no buffer; 31 scan       port buffers; test control trees
                    enable pins at 0.40 ns (0.2 allowed)          repaired after the tree too, with
                                                                  20% of the slew limit in hand
ir                  VDD 2.46%, VSS 2.22% (2.0 allowed), both at   open, see section 3
                    the sensor's pins
routing             nothing under the pending row                 row removed
=================== ============================================= ====================================

Two faults of the flow showed on the way. A buffer on a slice's output net
joined the region of its load, 110 um from the slice pin, and left 260 pins
over the slew limit: such a buffer now joins the region nearest the block
pin. The GDS merge wrote time stamps, so a merge of the same DEF gave other
bytes and broke the top's tie to the slice's sign-off run: it now writes
none.

2 Figures
=========

The layout figures of the top, from the flow's own reports, are listed
below. Setup is at SS and hold at FF.

=============================== ========= ========= =========== =========
Stage                           WNS (ps)  TNS (ps)  Hold (ps)   Area (um2)
=============================== ========= ========= =========== =========
placement, no clock tree        +61.2     0         +20.6
clock tree, after repair        +2.3      0         +7.0
global route, after repair      +40.5     0         +11.7
final, extracted                +61.1     0         +10.0       72,727
=============================== ========= ========= =========== =========

Global routing left 10 gcell edges over capacity and detailed routing ended
with no violation. Hold repair added 3,230 buffers. The standard cells are
91.9% RVT, 5.3% LVT and 2.8% SLVT. The top's own cells are 67,050 at
synthesis.

The project's own checks on this layout gave the following results.

=============================== ==========================================
Check                           Result
=============================== ==========================================
flat timing, SS setup           +61.1 ps overall, +80.1 ps in each slice
                                copy (N, FN, FS, S), +138.9 ps across the
                                boundary
flat timing, FF hold            +3.6 ps overall, +10.1 ps in each slice
                                copy, +23.2 ps across the boundary
sensor interface                setup +1,264.9 ps at SS, hold +30.7 ps at
                                FF, every pin against its view
scan shift                      12 chains of the top and the slices, PASS
floorplan and scan targets      11 of 11 passed
bad inputs                      timing scripts 4 of 4, bump map 1 of 1,
                                floorplan and view checks as before
=============================== ==========================================

3 Sign-off runs
===============

The slice's whole run gave SIGNOFF PASS with 28 checks, its record
included (setup +81.0 ps, hold +10.1 ps, IR drop 0.27%, 28.9 mW, no DRC
violation). A run before it failed bench, coverage, mutants and gatesim,
because the slice's bench runs the top's reset synchronizers, whose bypass
is now two kit cells that the command models only for the design's own RTL;
the slice's configuration names the project's models of the two cells.

The top's whole run, started with ``--record``, gave the following lines::

   OPEN  size         1 of 2 items passed, 105 s
         fail cells: 66779 cells (at most 45000), buffers and ties aside
   ERROR placement    3 of 4 items passed, 102 s
         error legal: check_placement gave no verdict
   PASS  structure    7 of 7 items passed, 128 s
   PASS  bench        16 of 16 items passed, 180 s
   PASS  coverage     3 of 3 items passed, 272 s
   PASS  equiv        6 of 6 items passed, 272 s
   PASS  crossings    9 of 9 items passed
   PASS  gatesim      24 of 24 items passed, 949 s
   FAIL  electrical   10 of 19 items passed, 1028 s
         fail slew/func/SS: 35 pins over; worst load_slew13787/A 0.4889 ns (at most 0.2)
   PASS  slack        63 of 63 items passed, 1036 s
   PASS  lvs          7 of 7 items passed, 1179 s
   PASS  power        4 of 4 items passed, 1324 s
   FAIL  routing      6 of 7 items passed, 1625 s
         fail pending/*: nothing fails under the pending row atc_top:routing
   FAIL  ir           1 of 3 items passed, 1780 s
         fail drop/VDD: 2.4989 % (at most 2), 17.5 mV at u_sensor
         fail drop/VSS: 2.2659 % (at most 2), 15.9 mV at u_sensor
   PASS  mutants      2 of 2 items passed, 2470 s
   PASS  drc          3 of 3 items passed, 3335 s

Setup is +63.8 ps at SS in functional mode and hold +10.3 ps at FF, in every
mode. The mutants caught 27 of 30 and 17 of 20 control mutants. The DRC deck
ran on the command's sample of 179 of the die's 891 windows. The constraint audits took 84 minutes and passed::

   PASS  exceptions   3 of 3 items passed
   PASS  clocks       24 of 24 items passed, 5056 s
   PASS  constrained  26 of 26 items passed, 5056 s
   PASS  sdc          30 of 30 items passed, 5058 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       2 of 2 items passed, 7 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL atc_top (not signed off): 25 passed; failed: placement, routing, ir, electrical; open: size

The levels check ties the top to the slice's passing run on the same GDS and
RTL. The top draws 159.6 mW on the workload. Of the five misses, routing
failed only because its pending row had nothing left under it, and that row
is gone. The other four stand in ``signoff/pending`` with their figures, so
a run on these sources would end OPEN.

The placement check ends in OpenROAD's check_placement with a vector range
error (row 1127 of 1064). The top's rows skip the heights beside the sensor,
where the rows left between the sensor's halo and the slices are narrower
than the 4 um minimum, and the check indexes rows by height. This is a fault
of the command's check on a legal floorplan: the flow's own check_placement
on the final database passes and stands in. The routing row was removed from
``signoff/pending`` after this run.

The IR drop peaks at the sensor's own pins, 17.5 mV on VDD and 15.9 mV on
VSS. Elsewhere the top drops at most 12.9 mV (1.84%) on VDD and 12.4 mV
(1.77%) on VSS, at the supply pins of ``u_slice_1``, within the 2.0%. The top's M7 to M9
straps stop at the sensor's halo, so the sensor's current reaches the grid
through its 0.288 um M6 bars. The command also draws the sensor's 1.5 mW
from its VDD pin, although the sensor's view draws it from ``VDD_SNS``
(which drops 0.35%), so the VDD figure includes a current that the sensor
does not draw from VDD. A trial
that added VDD and VSS M7 straps over the sensor left them unconnected to
the top grid, because the core straps stop at the halo too; a grid that
carries VDD and VSS across the sensor on M8 and M9, between its ``VDD_SNS``
straps, is the next step.

The slew misses are all on the test controls' nets. The flow's own report
on the same layout shows at most 0.23 ns on them, so its estimate of these
long nets is optimistic. A trial ECO that repaired them with the case
analysis lifted inserted 50 buffers in 21 nets and routed clean, but was not
judged by the command before this record.


4 After the runs
================

The layout scripts then moved the two calls that use the router's own
options into the tools' hooks (commit 2d504e9). Both levels rebuilt from
that commit gave the same final DEF and GDS, byte for byte, so the figures
of this record stand for it too. The testbench then gained directed cases
for the review rows T1 and T2 and for a stalled outbound stream (commit
e56801a). The last catches the two miss-table mutants that survived here:
the sign-off command's mutant check in the CI run of that commit caught 27
of 30 mutants and 19 of 20 control mutants (one more was equivalent).
