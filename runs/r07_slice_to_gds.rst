=====================================
R07 Slice from placement to GDS
=====================================

The slice was taken from its placed database through the clock tree, global
and detailed routing, fill, the final netlist and parasitics, the GDS merge
and its three timing views (commit 28b7517, with the scan-port budgets of
commit 852adcc). The stage figures are listed in the following table. Setup
is at the slow corner and hold at the fast corner.

=============================== ========= ========= =========== =========
Stage                           WNS (ps)  TNS (ps)  Hold (ps)   Area (um2)
=============================== ========= ========= =========== =========
placement, no clock tree        +77.0     0         +20.3       8,148
clock tree, before repair       -72.8     -72.8     -124.4
clock tree, after repair        +1.6      0         +6.0        8,265
global route, after repair      +5.3      0         +11.5       8,325
final, extracted                +72.2     0         +10.6       8,346
=============================== ========= ========= =========== =========

The tree has 211 buffers in six levels and an insertion delay of 209 to
220 ps. Each SRAM has its own buffer beside its clock pin, fed from its
leaf's parent net, because two SRAMs on one register leaf drove the
registers' clock slew to 59 ps against the 60 ps limit. Hold repair added
about 1,900 buffers, most of them on the scan inputs. Global routing left no
gcell edge short of tracks, and detailed routing ended with no violation
after five of its eight iterations.

.. image:: pictures/r07_slice_routed.png
   :width: 300

A first whole sign-off run on this layout stopped in most checks, because the
configuration named the sensor (for the bench's model) without its LEF. A
second run on a scratch copy of the configuration with the sensor's views
gave 25 checks passed and three failed, and it led to three fixes in the
sources.

=============== ================================================ =========================
Check           Finding                                          Fix
=============== ================================================ =========================
structure       ``rsp_data[0]``, ``rsp_data[1]`` constant        listed with their reason
sdc             scan ports timed from the ideal clock            budgets from the mean
                                                                 clock arrival (852adcc)
electrical      213 input ports without a buffer, ``scan_en``    port buffers, repair with
                slew up to 328 ps                                the test controls free
=============== ================================================ =========================

Figures from that run: setup +27.6 ps, hold +9.8 ps, clock latency 195 ps,
skew 24 ps, port skew 15.6 ps, clock slew 59.0 ps at the typical corner (60
allowed), IR drop 0.26% (1.0% allowed), no DRC violation, 29.1 mW.

With the fixes in place and the flow rebuilt, a whole sign-off run with
``--record`` passed 26 checks (11.8 minutes at fourteen cores). Its only
failure was a pending row for routing that the run found nothing under, and
that row has been removed. The report lines are as follows::

   PASS  slack        54 of 54 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  routing      6 of 7 items passed
           fail pending/*: nothing fails under the pending row atc_slice:routing
   figures: setup_slack_ns=0.084831 hold_slack_ns=0.010428 power_mw=28.924
            die_area_um2=14697 core_area_um2=14174 synth_cells=11647
   SIGNOFF FAIL atc_slice (not signed off): 26 passed; failed: routing

The run notes that paths through the way SRAMs are estimates, because their
timing views are typical only, and that power and IR drop are estimates for
the same reason. The DRC deck ran on 36 of the die's 154 windows, and ASAP7
has no LVS deck, so LVS traced the GDS's metal and vias to the cells' pins.
The coverage of the RTL's lines and branches was 99.3% and 99.2%.

A second whole run on the same layout, with the row removed, gave the
slice's sign-off, from the sources of commit fd1862d::

   SIGNOFF PASS atc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   figures: bench_hit_latency_max=7 bench_lookups_per_cycle_random=3.36 bench_lookups_per_cycle=4 bench_cycles=7856 synth_cells=11647 die_area_um2=14697 core_area_um2=14174 cell_area_um2=2651.8 wire_length_um=1.4592e+05 power_mw=28.924 period_ns=1 setup_slack_ns=0.084831 hold_slack_ns=0.010428 timed_en
