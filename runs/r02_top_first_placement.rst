==========================================
R02 Top: first placement and global route
==========================================

The top was synthesized with the four slices as hardened blocks, from the
slice abstract of R01, and placed on the planned floorplan (commit ca21bdc).

Synthesis gave 72,921 of the top's own cells with 16,212 registers, against
15,000 planned. The largest units are listed in the following table.

===================== ======== ==========
Unit                  Cells    Registers
===================== ======== ==========
miss table            24,245   5,438
response crossbar     11,918   2,751
client ports (8)      17,180   4,336
ordering unit          7,409     606
request crossbar       2,819     424
slice command queue    2,807     755
===================== ======== ==========

The first placement missed setup by 67 ps (TNS -813 ps). Repair buffers landed
outside their units' regions, row slivers beside the slices drew cells far
from their nets, and timing repair did not run at placement. After these three
fixes the top met setup at placement::

   worst slack max 16.5
   tns max 0.0
   Design area 70149 um^2 90% utilization.
   R 84649 88.8%   L 6417 6.7%   SL 4307 4.5%

.. image:: pictures/r02_top_placed.png
   :width: 300

A trial global route showed that the top does not route as floorplanned::

   22% of the die asks for more than detailed routing can fill, up to 1330%
   near (103.7, 279.3) um.

The worst point is where the north band enters the top of the spine. Each
client port hands its four virtual output queue entries to the crossbars, so
about 3,150 nets cross the 42 um spine edge against about 2,200 vertical
tracks. The fix is in the RTL: the queue entries move into the request
crossbar in the spine, which leaves about 1,200 nets at that edge. The inbound
ATS beat was also decoded in its arrival cycle, 15 levels after a 550 ps
budget (-128 ps at synthesis), and is now registered first.

Open after this run: 701 max-slew violations, the top's size against the
sign-off limit (45,000 cells, 1.5 times the locked planned size), and the
control units' area, which needs the south band as well as the spine below
the sensor.
