=========================
R04 First mutant run
=========================

The sign-off command's mutant check ran on the top with every bench run
passing (commit 6563acc, 8.5 minutes at six cores). It caught 23 of 30 mutants
drawn over all modules, against the bar of 26, and 14 of 20 in control logic,
at the bar. The report lines are as follows::

   FAIL  mutants      1 of 2 items passed, 513 s
     fail all: 76.667 % (at least 85), 23 of 30 caught

The survivors showed checks that the bench did not make: the drain marks of
each egress register, the arbiters of each port under contention, the
per-slice invalidation done count with several invalidations in flight, exact
hits on the block ways of every slice and on a split's second piece, the
sensor threshold bits, a read of the write-only SNAPSHOT register, and more
than 64 unexpected messages. Each became a new bench check, most of them in a
new run (``test=stress``). The second mutant run (commit ac5a83f, 9.5
minutes at eight cores) gave the figures in the following table.

=================== ======== ======== ======
Draw                First    Second   Bar
=================== ======== ======== ======
all modules         23 of 30 28 of 30 26
control logic       14 of 20 16 of 20 14
=================== ======== ======== ======

The slice's own draw, from the slice's modules only, then caught 23 of 30.
Its survivors led to a fault in the model: reading a missing key of an
associative array inside a condition inserts the key in Verilator, so every
exact counter check had been skipped in the sign-off command's simulator,
while the other simulator ran them. With that fixed, and checks of the
victim order, merges onto ways 1 and 3 and walks over 4 MB and 8 MB, the
figures are those in the following table (commit ea3c2c6).

=================== ======== ======== ======
Draw                Top      Slice    Bar
=================== ======== ======== ======
all modules         28 of 30 28 of 30 26
control logic       15 of 20 16 of 20 14
=================== ======== ======== ======

Of the top's survivors after the second run, six remain. Four change nothing that the specification fixes: the
reset of a fill-stage flag that no legal reset can leave set, a reply value
that the AHB-Lite slave never drives on a write, a one-cycle delay of a
Translation Request after a stall, and a lower ``ats_in_ready``. Two, in the
fill engine's operation registers, showed no difference under any stimulus
tried, and are not proved equivalent.
