==========================
R19 Release run of 1.2
==========================

``make signoff THREADS=4 ROUTE_THREADS=8 SIGNOFF_JOBS=6`` ran on a clean
clone of commit 9b3c108, which holds the figures of ``atc_top_eco1`` from
run R18 in ``runs/signoff.csv``, with an empty build folder and an empty
home folder, from 12:26. It synthesized and laid out the slice and the top
of release 1.1, ran the send-order ECO on that top, built the hand-off views
from the ECO's top (32 files, manifest: commit 9b3c108, tree clean), and ran
the sign-off command on ``atc_slice`` and ``atc_top_eco1`` and then the own
checks.

The GDS of the release 1.1 levels is the same, byte for byte, as in run R17
(slice MD5 ``5716a6cabdf60d19220588849cb97ffb``, top
``d3eabd98caf33fdd450fc73bb554df5e``, the top built with ``make gds-top`` on
the same build, since ``make signoff`` now needs only its DEF). The ECO's
GDS (MD5 ``377fad0903bff92616cf079c9097d281``) is the same as that of run
R18.

.. image:: pictures/r18_eco_area.png
   :width: 480

The picture is that of run R18, whose layout this run rebuilt unchanged.

1 Whole run
===========

1.1 atc_slice
-------------

::

   PASS  slack        54 of 54 items passed, 230 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS atc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

1.2 atc_top_eco1
----------------

::

   PASS  frozen       7 of 7 items passed, 480 s
   PASS  slack        63 of 63 items passed, 1466 s
   PASS  gatesim      24 of 24 items passed, 1922 s
   PASS  ir           3 of 3 items passed, 2167 s
   PASS  drc          3 of 3 items passed, 3976 s
   PASS  mutants      2 of 2 items passed, 4122 s
   PASS  exceptions   3 of 3 items passed, 7681 s
   FAIL  goals        6 of 7 items passed, 0 s
           fail nets_rerouted: 762 (at most 400)
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=72387 die_area_um2=89769 power_mw=147.19
     setup_slack_ns=0.016875 hold_slack_ns=0.009474 ...
   SIGNOFF FAIL atc_top_eco1 (not signed off): 31 passed; failed: goals; not applicable: antenna, rebuilt

The frozen check's figures are 260 cells added, 50 removed, none resized
and none moved. The bound of 400 rerouted nets was set before the run from
the netlist difference and the stage's 347 touched nets. The sign-off
command counts 762, because the router's incremental detailed route also
redrew wires of neighbouring nets. The miss stands in ``signoff/pending``.

1.3 Own checks
--------------

All passed on this build: scan shift of both levels, the four-state reset
check on the RTL of release 1.1 and on the patched RTL, flat timing (13 of
13 at SS and at FF), the sensor interface (4 of 4 at SS and FF), the
floorplan checks (ECO top 11 of 11, slice 7 of 7), the send-order benches
on the patched RTL and their failing runs on release 1.1, ``make
rate-seeds-eco1``, ``make r1-seeds-eco1`` (12 of 12) and ``make
handoff-load``.

2 Release runs
==============

Each level's ``--release`` run read the build of section 1 with an output
folder of its own. A first pair, started beside the whole run, was stopped
to keep the machine's 47 GB from the out-of-memory killer, which had stopped
two sign-off runs of an earlier attempt on another clone, and run again.

``signoff run signoff/atc_slice.toml --release -j 2``::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS atc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/atc_top_eco1.toml --release -j 2`` was still running
at the time of this record (bench, routing, IR and gatesim passed). With the
goal above open it cannot pass the release bars. Release 1.2 is not tagged.
