===========================================
R05 Slice at FILL_DEPTH 12, chains stitched
===========================================

The slice was synthesized again with ``FILL_DEPTH`` = 12 and taken through
placement with its two scan chains stitched (commit eac9ecb).

Synthesis gave 11,707 cells with 3,921 registers. The old outline would have
started at 57.7% with this netlist, outside the 54% start, so the outline was
derived again: 7,653 um2 of cells, SRAMs and taps at 54% need a core of
14,172 um2, which gives a die of 108.0 x 136.08 um. The chains hold 1,960 and
1,961 flops, ordered by location.

.. image:: pictures/r05_slice_placed.png
   :width: 300

The report lines are as follows::

   worst slack max 72.3
   tns max 0.0
   worst slack min -6.6
   Design area 8115 um^2 57% utilization.
   R 14313 86.1%   L 1516 9.1%   SL 804 4.8%

The project's floorplan check passed all seven of its checks (floorplan
54.0%, placed 57.0%, SLVT 5.8%, both chains complete), and the shift
simulation passed through both chains. The netlist of global placement was
proved equal to the RTL.

=============================== ========= =========
Figure                          R01       R05
=============================== ========= =========
cells at synthesis              10,464    11,707
die (um)                        104.5 x   108.0 x
                                131.8     136.08
setup slack at placement (ps)   +54.4     +72.3
hold slack, ideal clocks (ps)   -6.6      -6.6
=============================== ========= =========

Not checked in this run: clock tree, hold repair and routing.
