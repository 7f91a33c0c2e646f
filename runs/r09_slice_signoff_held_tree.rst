=============================================
R09 Slice sign-off after the held clock tree
=============================================

The clock tree step now legalizes the tree's cells once and holds them (see
R08), and it is shared by both levels, so the slice was rebuilt from its
clock tree on (sources of commit 715aa74). Global routing left 18 gcell
edges over capacity (9 in R07), and detailed routing cleared them.

A first whole sign-off run failed ``lvs`` on every item: 308,440 wires and
130,856 cells of the database were missing from the GDS. The slice's GDS had
not been merged again, because the top's targets rebuild the slice's
database and views but not its GDS. The GDS was merged again (make
gds-slice) and the run repeated with ``--record``:

::

   PASS  lvs          7 of 7 items passed, 102 s
   PASS  slack        54 of 54 items passed, 555 s
   PASS  ir           2 of 2 items passed, 610 s
   PASS  mutants      2 of 2 items passed, 804 s
   SIGNOFF PASS atc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The main figures against R07 are listed in the following table.

=================== ========= =========
Figure              R07       R09
=================== ========= =========
setup slack (ps)    +84.8     +81.0
hold slack (ps)     +10.4     +10.1
power (mW)          28.92     28.94
cell area (um2)     2,651.8   2,655.7
wire length (um)    145,924   146,079
=================== ========= =========

``make signoff`` builds every level's GDS before it runs the command, so the
stale GDS cannot recur there.
