==============================================
R06 Top after the queue move: global route
==============================================

After the virtual output queues moved into the request crossbar (commit
f819b54), the top was synthesized and placed again with the slice of R05, and
routed globally (commit eac9ecb). Synthesis gave 78,087 of the top's own
cells with 17,900 registers. The runs that decided the floorplan are listed in
the following table.

=== ============================================= ================= ==================
Run Change                                        Overflow (edges)  WNS placed / groute
=== ============================================= ================= ==================
a   ports and crossbar in one region              38,910            -6.4 / -298 ps
b   feed registers in their slice's region, slice 357               +15.0 / -39 ps
    pins start 24 um up the edge
f   b, 4.32 um from the north band to the south   42                -42.3 / -76.5 ps
    band, chains stitched
=== ============================================= ================= ==================

In run a the feed registers' next-state logic belonged to no region, and about
2,200 of its cells were legalized into the 6.48 um channel between the slice
rows, which overflowed every horizontal layer at the spine's edges. Keeping
that logic in its unit, in the region of its slice, removed it. In run b the
control region was 92% full and pushed miss-table logic into the south band.
Moving 4.32 um of the die from the north band, which the queue move had
relieved, to the south band brought it to 81%. The worst remaining point is
where the south band meets the spine (146% near 109.4, 12.5 um).

.. image:: pictures/r06_top_placed.png
   :width: 300

The report lines of run f are as follows::

   worst slack max -42.3        (placement)
   tns max -704.3
   worst slack min -9.3
   Overflow: 42 tracks on 42 gcell edges
   worst slack max -76.5        (global route)
   tns max -1352.0

The worst placed path starts at ``ats_in_data[112]`` and is decoded in the
parser in the cycle it arrives, after the 550 ps port budget. A version of the
parser that registers the beat first removes that path, but it made the
testbench's R1 rate check fail (3.303 against 3.371), so it was not taken
yet. At global route the worst paths are the miss table's 32-slot compares
(``slot_send`` to ``stage_pasid``, -76.5 ps). The flow has no repair after
global route yet, and 626 lines of slew and capacitance violations remain.
