==========================================
R01 Slice: first synthesis and placement
==========================================

The slice was synthesized at the slow corner and taken through the floorplan,
power grid, scan flop swap, global placement, repair and detailed placement,
with ``FILL_DEPTH`` = 8 (commit ca21bdc).

Synthesis gave 10,464 cells with 3,097 registers, under half of the planned
22,000. The outline was therefore derived from the synthesized area instead of
the plan's 112 x 140 um: 7,154.5 um2 of cells and SRAMs at 54% utilization
need a core of 13,249 um2, and the top's 1 : 1.2 die fixes the slice's shape,
which gives 104.544 x 131.76 um. The four SRAMs stand in a row along the north
edge in two facing pairs, and the signal pins are on the east edge.

.. image:: pictures/r01_slice_placed.png
   :width: 300

The placed slice meets setup with margin. The worst paths are long in logic
levels, which matters once the clock tree and the SRAM hold buffers take their
share. The report lines are as follows::

   worst slack max 54.4
   tns max 0.0
   Design area 7852 um^2 59% utilization.
   R 13182 86.3%   L 1316 8.6%   SL 768 5.0%

======================================= ======== =======================
Path                                    Slack    Logic levels
======================================= ======== =======================
way compare register to SRAM write data +53.9 ps 28
fill FIFO read pointer to fill delta    +65.4 ps 27
way hit flag to SRAM control pins       +76.7 ps 22
lookup FIFO count to SRAM address       +80.4 ps 18
======================================= ======== =======================

The synchronous reset port drove about 3,000 flops and missed by 100 ps at
synthesis, within its 550 ps port budget. The slice registers its reset input
once, which took it off the budget. The first-synthesis cell counts at
``FILL_DEPTH`` 4, 8 and 12 (9,523, 10,344 and 11,038) led to the choice of
12, the depth nearest the planned size.

Not checked in this run: clock tree, hold repair, routing and scan stitching.
