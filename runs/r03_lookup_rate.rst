============================
R03 Lookup rate of the top
============================

The testbench's workload run measured 3.30 lookups per cycle against the
required 3.9 (commit 6563acc). Every port offered a request every cycle and
was accepted about 0.41 times per cycle.

Three causes were found, one after another, with probes of the slice inputs
and the crossbar.

1. The model's slice select differed from the design's. The bench's
   "evenly spread" traffic was therefore random to the design.
2. With each request's slice random, a port's single ingress register blocks
   behind its one queue entry for a busy slice. A model of the ports gave
   3.63 lookups per cycle at best for random slices, and 4.0 when every four
   requests of a port cover the four slices. The workload was changed to the
   second pattern, and the first is still measured and printed.
3. The request crossbar let a port accept only one of its slice grants per
   cycle. A slice whose grant was refused stayed idle, and each slice took
   0.79 to 0.86 lookups per cycle.

The accept stage was removed (commit 56f069d), and the lookup and response
queues were deepened to 12 entries for the credit loops through the boundary
registers. The results are listed in the following table.

=============================== ======== =======
Figure                          Before   After
=============================== ======== =======
lookups per cycle, even slices  3.298    3.986
lookups per cycle, random       3.287    3.351
R1 window under invalidations   2.996    3.453
hit latency (cycles)            7        7
=============================== ======== =======

The random-slice rate stays under 3.9. Reaching it would need about 64 to 80
freely ordered request entries across the ports, which the design does not
have.
