================================
Kilikpass-ATC design plan
================================

Kilikpass-ATC is the device-side ATS translation cache at the host interface
of a data-center accelerator that shares the host's page tables over PCIe. It
caches translations as runs of contiguous 4 KB pages inside one 2 MB region,
so a single entry can stand for up to 512 pages. Eight client ports from the
GPU's MMU reach four identical translation slices through a request and a
response crossbar. Misses become ATS Translation Requests to the host, and the
host's Invalidate Requests remove cached runs. The block is built on ASAP7 at
1.0 GHz as one top level (``atc_top``) with four copies of one hardened
partition (``atc_slice``).

The ports, messages and registers are specified in the Kilikpass-ATC interface
specification. This plan gives the structure behind them, the timing and size
budgets and the floorplan.

1 Performance
=============

The block meets the following figures by construction. The figures measured on
the design are in the README's results table.

====================================== =========================================
Figure                                 Value
====================================== =========================================
Lookups                                4 per cycle, one per slice, with each
                                       port's requests spread over the
                                       slices (section 4.2.1 for slices drawn
                                       at random)
Hit latency                            7 cycles from request to response (9 allowed)
Cache capacity                         4 slices x 4 ways x 256 runs = 4,096 runs
Outstanding Translation Requests       32
Waiting lookups                        128
Accepted Invalidate Requests           32
Longest invalidation in one slice      1,024 cycles for a walk under load
                                       (512 array cycles), 12,288 behind a full
                                       fill FIFO
Longest time to an Invalidate          32 accepted requests walk in order,
Completion                             about 32,800 cycles
====================================== =========================================

2 Clocks and resets
===================

2.1 Clock domains
-----------------

``core_clk`` (1.0 GHz) clocks the client ports, the crossbars, the slices, the
miss table, the ATS streams, the configuration and the counters.
``fabric_clk`` (400 MHz, asynchronous to ``core_clk``) clocks the AHB-Lite
slave, the sensor registers, the sensor interface and the sensor itself.

The only crossings are the request and acknowledge levels of the register
handshake, each through an ``atc_sync`` two-flop synchronizer, and the
handshake's two data registers. A data register is loaded before its control
level changes and is held until the other side has answered, so it is stable
whenever it is sampled. The fabric reset also crosses through ``atc_sync`` to
form the core domain's both-resets signal.

Clock gates (``atc_clock_gate``) enable the storage of the slice FIFOs and of
the pending-fill buffer, and every multi-bit register bank of the top that
loads on an enable from flops: the miss table's slots, FIFO entries and
stages, the ordering unit's queues, the response crossbar's queues and
staging entries, the ports' hold, egress and skid registers, and the wide
registers of the parser, builder, core registers, bridge and sensor
interface. A bank whose enable carries a late grant (the request crossbar's
queue entries, the ingress register, the slot head) keeps its enable
multiplexer. Their test enable is ``test_mode``.

2.2 Resets
----------

Each reset port is synchronized by ``atc_reset_sync``, which asserts
asynchronously and releases after two edges of its clock. In the scan modes
the synchronizer passes the port straight through, so the tester controls the
reset. Every other flop uses a synchronous reset from the synchronized reset,
because no ASAP7 scan flop has an asynchronous reset. The slices get the core
reset through one flop each, placed beside the slice.

A small set of core-domain registers is reset only when both resets are
asserted together. They carry state that must outlive a core reset alone,
because the host does not know that the core has been reset: the epoch bit of
the request tags, the orphan bits of the request slots, the queue of accepted
Invalidate Requests and the parser's in-message state. They see the start of a
core reset only through one registered copy of the synchronized reset, because
that reset falls asynchronously and could reach two of them on different
edges. The fabric half of the register handshake, which a fabric reset alone
does not reset, sees that reset through a registered copy of its own for the
same reason. The AHB-Lite slave uses that copy to take a transfer whose address
phase is sampled at the two edges between the release of the port and that of
the logic, and holds its data phase with HREADYOUT low until it can be served.
The both-resets signal is the synchronized core reset ANDed with
the fabric reset synchronized into ``core_clk``.

After a core reset each slice clears its 256 rows in 256 cycles. The top keeps
every ready low until the 274th ``core_clk`` edge after its reset releases
(interface specification, section 1.2), which covers the clear, the slice's
reset flop and the pipeline.

3 Slice
=======

3.1 Units
---------

A slice contains the following units.

================ ==========================================================
Unit             Function
================ ==========================================================
input stage      lookup FIFO (12 entries) and pending-fill buffer
                 (``FILL_DEPTH`` entries), both credit counted
way hash         four 8-bit index hashes
way array        four ``fakeram_256x128`` SRAMs, one per way, single port
hit compare      tag, PASID and range compare of each way in the read cycle
address add      way select, PA = base + (page offset - start), response format
fill engine      fill, merge, split, invalidation walk, array arbitration, clear
event counters   hit, miss, fill, merge, split, drop
================ ==========================================================

3.2 Range entries and ways
--------------------------

An entry is exactly one 128-bit SRAM word: valid, PASID (20 bits), the region
tag VA[63:21] (43 bits), start and end page offsets inside the region (9 bits
each), the physical page of the start page (40 bits) and six permission bits.

Ways 0 and 1 are indexed by a hash of the PASID and the 2 MB region and hold
runs of any length. Ways 2 and 3 are indexed by a hash of the PASID and the
32 KB block and hold only runs inside one block. A region of scattered pages
therefore has up to 512 rows available in ways 2 and 3, instead of one row
per way. Each hash is an XOR fold into eight bits in which chunk k is rotated
left by k times a per-way skew (0 and 1 for ways 0 and 1, 0 and 3 for ways 2
and 3), so two keys that collide in one way seldom collide in the other. The
slice select uses a skew of 2, and its two bits are linearly independent of
every way index, so each slice uses all 256 rows of every way.

A lookup hits a way when the entry is valid, the PASID and region tag are
equal and the page offset lies between start and end. Entries may overlap,
for example after a refill of a page that an invalidation cut from a run. When
several ways hit, the lowest-numbered way is selected as a whole entry. Every
entry came from the host, so each is a correct answer.

3.3 Lookup pipeline
-------------------

A hit passes through the following registers. Edge 0 is the edge that accepts
the request at the client port.

==== ==================================================== ==========
Edge Register loaded                                      Location
==== ==================================================== ==========
0    client ingress register                              north band
1    crossbar request register of the selected slice      spine
2    slice input register                                 slice
3    SRAM address (after way hash and arbitration)        slice
4    per-way hit and entry (SRAM read and compare)        slice
5    slice response register (way select, address add)    slice
6    top response queue                                   spine
7    client egress register, drives ``cl_rsp_``           north band
==== ==================================================== ==========

A hit is therefore presented seven cycles after the edge that accepted it,
against the nine allowed. The spare cycles are kept for a wire stage if placed
timing needs one.

The compare of edge 4 is the tight path of the slice. The SRAM's read takes
218 ps in its typical-only view, 240 ps with the 10% derate that such a view
gets. A 63-bit equality and two 9-bit magnitude compares follow, then the hit
and the entry are registered. With 30 ps uncertainty and 5% derate on the
logic, about 600 ps are left for the compare and the setup of the hit flop.

A lookup is issued to the array only while the slice holds a response credit
and a miss credit for it, counting lookups still in the pipeline, so a result
never waits inside the slice.

3.4 Fill engine
---------------

Fills and invalidations enter one FIFO of ``FILL_DEPTH`` entries and are
applied in arrival order. Each operation reads all four ways at its indices
(cycle R), leaves one cycle free (the gap), and writes the ways that change
(cycle W). All four ways can be written in the same cycle. The next operation
reads only after the previous one has written, so no operation reads a row
that an earlier one has yet to write. The gap cycle always goes to a waiting
lookup.

A waiting lookup wins the array, unless the fill engine has priority. The
engine has priority when its FIFO holds more than ``FILL_DEPTH``/2 entries,
when its head is an invalidation, or when its head has waited 16 cycles. This
bounds the delay of a single fill or invalidation under full-rate lookups
(design review R1).

A fill is handled as follows.

* A fill that an entry of the same PASID and region already covers is dropped.
* A fill that adjoins an entry of the same PASID, region and permissions on
  either side, in both the virtual and the physical page numbers, is merged
  into it. A merged run that leaves its 32 KB block moves from way 2 or 3 to
  way 0 or 1, and its old slot is cleared.
* Otherwise the fill takes a free way, ways 2, 3, 0, 1 in that order for a run
  inside one block, or ways 0, 1 for a longer run. With no free way, one
  two-bit counter of the slice names the victim. It names one of the four
  ways for a run inside one block, and its low bit names way 0 or 1 for a
  longer run. The counter advances with each fill that replaces an entry and
  is cleared by a core reset.

Ways 2 and 3 are read at the block of the fill's first page. A completion
covers a naturally aligned range, so a fill inside one block can only join a
block-way run of the same block, and a fill that spans blocks starts on a
block boundary, where the block ways hold no left neighbour. A run in way 2
or 3 therefore never grows past its block, and the move to way 0 or 1 is not
reached by any sequence of completions. The slice's fill port accepts any
run, and the move logic serves runs that the top never sends, so the
testbench of the top does not reach it. Runs of neighbouring blocks stay in
separate entries.

An invalidation of at most 32 KB is one operation at the indices of its block.
A larger invalidation walks all 256 rows, one operation per row. Every entry
of the same PASID that overlaps the range is cut. A run that loses its middle
keeps its left piece in place, and the right piece is written to the partner
way (0 and 1, or 2 and 3) at the row that was read, which is its own hashed
row. If that row was itself cut by the same invalidation, or in a walk, the
right piece is dropped. Dropping a piece loses only a cached translation,
never correctness.

The lookup loss follows from these rules. A fill or targeted invalidation
takes two array cycles from lookups. A walk takes 512 array cycles (R and W
for 256 rows) and, while lookups wait, alternates with them, so it lasts 1,024
cycles at half the lookup rate. The longest invalidation time in one slice is
the walk plus the operations ahead of it in the FIFO, at most
``FILL_DEPTH`` x 1,024 cycles (12.3 us at 1 GHz for the twelve entries built).

After each invalidation the slice sends a done token down the lookup
pipeline, behind every lookup that read the array before the invalidation's
last write. The token leaves the slice as ``inv_done`` at the response stage.

3.5 Counters
------------

Each slice counts hits, misses, fills, merges, splits and drops in 32-bit
counters. The top reads them one at a time through ``cnt_sel`` and
``cnt_value`` when a SNAPSHOT is written.

4 Top
=====

4.1 Units
---------

The top contains the following units.

============================ ====================================================
Unit                         Function
============================ ====================================================
client port (8)              ingress register, hold register, egress register
                             with a skid entry
request crossbar             a virtual output queue of one entry per slice for
                             each port, one round-robin arbiter per slice over
                             the eight ports, lookup credits per slice
response crossbar            a response queue of 12 per slice, and for each port
                             a round-robin arbiter that takes up to two of the
                             heads of the four queues and the miss-answer queue
                             a cycle into a staging queue of three
miss table                   miss FIFOs, 32 request slots in flip-flops, 128
                             waiters in two ``fakeram7_128x64``, answer engine
ATS request builder          Translation Requests and Invalidate Completions
completion and invalidation  decodes ``ats_in_``, discards unexpected messages
parser
slice command queue          fills to one slice and invalidations to all four,
                             with fill credits
ordering unit                stale and no-fill marking, queue of accepted
                             Invalidate Requests, Invalidate Completion
                             sequencing
AHB-Lite registers           slave on ``fabric_clk``, handshake to the core
                             domain, configuration and counter snapshots
sensor interface             sensor control, code capture, alarm, scan bypass
============================ ====================================================

4.2 Request and response paths
------------------------------

A client request is loaded into its port's ingress register in the north
band. From there it goes straight to the crossbar register of its slice when
that slice's arbiter grants it and the port's request pool holds no request
for that slice, or else into the port's request pool, which lives with the
crossbar. The pool holds eight requests of the port in any order. Each entry
keeps the request, a one-hot slice field and a valid bit, and an age matrix
of 28 bits orders the eight entries. For each slice the pool offers its
oldest entry for that slice, and each slice arbiter grants one of the eight
ports per cycle while it holds a lookup credit, taking the offered entry, or
the ingress request when the pool holds none for the slice. A port can be
granted by several slices in the same cycle, so up to four entries leave a
pool in one cycle. A request is written into the lowest free entry, chosen
from the entries' valid flops, and each entry's request bits are clocked
through a clock gate of their own that opens only in the cycle of the write.
``cl_req_ready`` is a flop: it is set when the pool will have a free entry
in the next cycle, or the ingress register will be empty. The pool replaces
the virtual output queue entry of each port and slice and the hold register
behind the ingress register of release 1.0.

One port's requests to one slice leave the pool oldest first, so they reach
the slice, and any miss the miss table, in request order. Requests to
different slices leave in any order: a request may wait in the pool while
later requests of its port go to other slices, and their misses may then
reach the miss table first. The interface specification (Request order)
states this order as the block's contract.

Each slice's responses enter a queue of twelve in the top. Each port's
arbiter takes up to two of the five heads (four slice queues and the
miss-answer queue) per cycle, in round-robin order, into a staging queue of
three entries in the spine. The staging queue loads the port's egress
register, and a response that finds the staging queue empty and an egress
entry free goes straight to the egress register, so the hit latency stays at
seven cycles. One response per cycle still crosses to each port. The lookup
and response queues hold twelve entries because each credit loop through the
boundary registers takes about ten cycles, and eight credits held the slices
to 0.83 lookups per cycle. The egress register has a skid entry behind it, so
the client's ready, which arrives late, reaches no arbiter in its own cycle.

With one head per port and cycle, two slices whose heads were for the same
port left one of them waiting, and its queue, its credits and then its slice
stood still behind it. Random slice selection meets this often, and a fill,
whose two array cycles line up two slices' responses on one port, ran the
response credits short for several hundred cycles. Taking two heads removes
the wait unless three heads meet on one port, or two while the staging
queue already holds two. The staging queue holds three because the number of
heads that the arbiter may take is counted from its own flops: with one entry
held, a pair still fits. The arbiter's pointer moves past the last head
taken, so the miss-answer queue is not passed over behind busy slices. Staging
entries carry the drain mark, so an Invalidate Completion also waits for
them. A queue whose head waits for a stalled port still blocks that queue,
and a client that stops taking responses stops, in turn, the slices that
answer it and the other ports that wait for those slices.

4.2.1 Lookup rate on hashed traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Requests reach the slices through the region hash, so a port's slices are
drawn at random. With every port offering a request every cycle, each
port's request storage fills, and a slice idles when no port holds a request
for it. A request enters storage only when another leaves, and its slice is
random, so the four slices' backlogs wander with little pull back to their
mean. A cycle model (``make rate-model``), in which the four slices each take
a request in the same cycle, gives about 4 - 12/(2T + 3) lookups
per cycle for T requests held that any slice can take. A rate of 3.9 needs T
of about 58, that is about seven requests held by each port in any order.

Release 1.0 held six requests for each port, but four of them were queue
entries by slice, which serve only their own slice, so the workload with
random slices reached 3.68 lookups per cycle, the figure that the model of
those registers also gives. The model of a pool of D entries that any slice
can take (``make rate-model``) gives 3.887, 3.901, 3.912, 3.920 and 3.926
lookups per cycle for D of 6 to 10 (``make rate-model``, a cycle model of
eight ports with a pool each, unlike the shared store of T requests above).
The pool therefore holds eight entries, the smallest size at which the bench
reaches 3.9 both at seed 1 and on the mean over twelve seeds. The bench's workload run with random slices, at
seeds 1 to 12 (``make rate-seeds``, run R14), gives 3.915 at seed 1, 3.909 on
the mean and 3.879 at the worst seed (seed 10); seeds 4, 10 and 11 stay
below 3.9. With seven entries the mean was 3.900 and seed 1 3.869. One
workload window is 2,000 cycles. Counted at the client ports, such a window
has a standard deviation of 0.032 about a mean of 3.905 (640 windows at 32
seeds, ``make rate-windows``, run R20). The workload that spreads each port's
requests over the four slices in turn still reaches 4.0.

At synthesis the request crossbar with the pools has 24,054 own cells
(3,970.9 um2) against 12,379 (1,733.3 um2) in release 1.0, and the client
ports without their hold registers 4,744 (729.6 um2) against 6,829
(1,043.1 um2). The top's own cells grow from 60,288 to 69,286
(10,839.0 to 12,753.1 um2). Run R14 lists every unit.

4.3 Miss table
--------------

A slice's misses enter a FIFO of four in the top. One miss per cycle is taken
into the miss table, from the slices' FIFOs in round robin, so a slice waits
at most three misses of the others. A miss on a page with an open request slot joins its
chain. Otherwise it opens a free slot and a Translation Request is sent. The
32 slots live in flip-flops, so the join compare and the completion lookup are
parallel. The join compare takes a cycle of its own, and the miss is inserted
in the next. A slot that the insert stage opens in the compare's cycle is
matched by a direct key compare, so a second miss on the same page one cycle
later joins it and sends nothing. A slot that a completion closes in the
compare's cycle or later is taken out of the match, and no miss is inserted
in a cycle that takes a completion, so no miss joins a chain whose completion
has arrived.

A miss that finds no chain while every slot is taken opens its chain in a
park of four entries, each holding a page's key and the head of its chain.
The CAM covers the 32 slots and the four park entries, so later misses on a
parked page join its chain in the park, and the misses behind a parked one,
from any slice, go on joining their chains while the host holds its
completions. While the park holds an entry, a miss that finds no chain parks
even with a slot free, so slots are opened in the order of the misses that
needed them. The oldest entry moves into the picked free slot in the cycle in
which one is found, outside the insert stage. Entries keep their index and a
read pointer names the oldest. The match bits of the moving entry move to the
new slot, both in the insert stage and in the compare stage, and a miss that
joins the moving entry in that cycle becomes the new slot's head. A miss in
the compare stage is also matched by a direct key compare against the entry
that the insert stage parks in the same cycle, as against a slot that it
opens, so two misses on a new page in successive cycles make one chain. With the park full, a miss that finds no chain
waits in the insert stage for the next move.

Waiting Translation Requests are taken round robin by slot (interface
specification, section 3.1). A send register holds the next slot to send, so
the slot read multiplexer is steered from flops. It loads the first waiting
slot above its own, or else the first from slot 0, found in one search over
64 bits: the waiting slots masked to those above the register's, then all of
them. The search is a tree of halves, six levels deep. The register keeps its
slot while none waits. Release 1.1 took the lowest waiting slot, which let a
high slot wait without bound once the freed low slots kept reopening (design
review, V7). The change adds no register, so the clock tree is kept.

Without the park one such miss held every later miss in the insert stage,
and with the request pools a port's misses on a new page can reach the miss
table ahead of its older misses on pages of other slices (section 4.2). In the
bench's ``test=full`` five older misses then arrived after their chains had
closed and sent five more Translation Requests (45 against 40, run R14). With
the park it sends 40. A first park that held whole misses and sent them back
through the compare stage starved parked misses behind a stream of new pages
and could open a page twice (design review, W1 and W2), which the park of
chains cannot. A park entry's key register is written in every cycle in
which the insert stage's miss could park, whatever the late hit decides, so
no clock gate waits for the hit. The park adds four key and head registers
of 79 bits, their valid bits and pointers, and four entries to the CAM.

The 128 waiters live in the two SRAMs, each waiter holding its
whole request and the pointer to the next waiter of its chain. The waiter that
opened the slot is the last of its chain and carries a last bit. The waiter
holds the whole request because the chain is answered after its slot has
closed, which is what lets a new miss open a new slot at once.

A completion closes its slot and hands the chain to the answer engine, which
reads one waiter every two cycles and writes its response into the
miss-answer queue. A waiter spans both SRAMs, so a read of the answer engine
and a miss's insert cannot share a cycle. The answer engine wins, so while a
chain is answered the table takes a miss every other cycle at most. Up to
four closed chains wait for the answer engine. With four waiting, the miss
table takes no completion until one is done. The table's stage register, the
ordering unit's completion register and the parser's message register then
each hold one more, and ``ats_in_ready`` falls once these three completions
and the next header have been taken. A joining miss is put at the head of
its chain, because the single-port SRAM cannot rewrite the old tail in the
same cycle, so a chain is answered newest first. Unless the slot is marked no-fill or the completion is a
fault, one fill goes to the slice of the region, clipped to the requested
2 MB region.

4.4 Ordering
------------

The rule is that a completion requested before an overlapping invalidation is
dropped and never merged. An Invalidate Request marks the slots that are open
in the cycle after it is taken. An open slot of its PASID whose page lies in
its range is marked stale, and one whose region overlaps the range is marked
no-fill. The ordering unit compares two slots per cycle, so the marking takes
16 cycles, and no inbound message behind the Invalidate Request is taken
before it has finished. A slot that opens later in the marking holds a
request made after the invalidation and is left unmarked. A slot that is
open in the first cycle of the marking is marked like any other, even when
its request has not left yet, or when a miss or a park entry opened it after
the Invalidate Request arrived on ``ats_in_``. Such a mark costs a resend or
an uncached answer, never a wrong translation. At the ports either outcome
can therefore be seen (interface specification, section 4.4). A stale
completion is dropped, and its request is sent again. A no-fill completion
answers its waiters and is not cached.

The invalidation enters the slice command queue behind the fills that arrived
before it, without waiting for the marking, and goes to all four slices at
once. Its Invalidate Completion is sent when every slice has returned
``inv_done``, the answer engine has finished every completion that arrived
before it, and every response that was then in the queues or egress registers
has left the client ports.

A core reset alone orphans every outstanding request slot. An orphaned slot is
not used until the completion of its old request has arrived and been
discarded, because the epoch bit alone returns to its old value after two
resets.

4.5 Registers and sensor
------------------------

The configuration and the counters live in the core domain, and the AHB-Lite
slave reaches them through one four-phase handshake whose data registers have
no reset. A fabric reset therefore cannot change a core register partly. The
sensor registers live in the fabric domain beside the sensor interface.

The sensor's control pins are driven from fabric-clock flops, which meet its
0.4 ns setup and 0.1 ns hold. Its code is valid 0.9 ns after its clock pin and
is captured at the next fabric edge, 2.5 ns later. Its alarm is registered
once and drives ``sns_alarm``. In the scan modes its outputs are replaced by 0
before any flop sees them.

5 Timing budgets
================

5.1 Clocks
----------

Every path is timed at the slow corner (SS, 0.63 V, 100 C) with 5% derate on
cells and wires, and hold also at the fast corner. The uncertainty is 30 ps
for setup on ``core_clk``, 75 ps on ``fabric_clk`` and 8 ps for hold.

5.2 Ports
---------

The top's ports have the following external budgets, counted from the mean
clock arrival at the registers.

=================== ============== ==================================
Ports               Input, output  Reason
=================== ============== ==================================
``cl_*``            400 ps         the MMU is adjacent
``ats_*``           550 ps         the PCIe controller is across the die
``ahb_*``           1,100 ps       fabric clock
``sns_alarm``       1,100 ps       fabric clock
``scan_*``          100 ps at      sampled only in shift mode
                    speed,
                    3,000 ps in
                    capture and
                    shift
=================== ============== ==================================

``test_mode`` and ``scan_en`` are constants in every mode (both 0 in
functional mode, ``test_mode`` 1 in capture and shift, and ``scan_en`` 1 in
shift only). The reset ports are asynchronous. In functional mode they reach
only the reset synchronizers, within one core period. With ``test_mode`` high
they also reach the logic through the synchronizers' bypass, within 3,000 ps.

5.3 Slice boundary
------------------

Every signal across the slice boundary is registered on both sides, and no
ready crosses it in the same cycle. The slice's port budgets give the top 55%
of the period (550 ps) for its flop and the wire to the slice pin, in both
directions, and leave the slice 450 ps for its pin-to-flop path.

6 Floorplan
===========

6.1 Slice
---------

The slice is sized from its synthesis at the 54% starting utilization. The
figures of the current synthesis (``FILL_DEPTH`` = 12) are listed below.

============================================ ============
Item                                         Value
============================================ ============
cells (24 clock gates included)              11,707
standard-cell area                           1,958.6 um2
four ``fakeram_256x128`` (16.72 x 84 um)     5,617.9 um2
tap cells                                    77 um2
core area at 54%                             14,172 um2
die                                          108.0 x 136.08 um
core (1.08 um margin on every side)          105.84 x 133.92 um
============================================ ============

The shape follows from the top. With the bands, the channel and the spine
fixed, a die of 1 : 1.2 needs a slice height of 1.2 times its width plus
6.48 um. Widths are multiples of 0.432 um and heights of 2.16 um, so that
rows, sites and the M1 to M5 tracks stay aligned in every mirrored copy.

The four way SRAMs stand in a row along the north edge (of the R0 copy) in two
facing pairs, ways 0 and 1 and ways 2 and 3, with 13 um channels between their
pin edges for the compare logic. The signal pins are on the east edge, the
edge that faces the spine in all four copies, on M4, at least four tracks
apart. The lowest 24 um of that edge lies beside the sensor in every copy and
holds no pins. The slice routes on M1 to M6 and has its supply pins on M6.

6.2 Top
-------

The die is 273.42 x 328.32 um (1 : 1.2). Its height is two slice rows, the
channel between them and the two bands, and its width follows from the
ratio. The regions are listed below from south to north.

================== ================= =========================================
Region             Height (um)       Contents
================== ================= =========================================
south band         8.64              ATS parser and builder, AHB-Lite slave,
                                     part of the control region
SW and SE slices   136.08            ``u_slice_2`` (MX), ``u_slice_3`` (R180)
channel            6.48              plain routing channel
NW and NE slices   136.08            ``u_slice_0`` (R0), ``u_slice_1`` (MY)
north band         41.04             client ports and request pools, part of
                                     the crossbar region
================== ================= =========================================

The spine between the slice columns is 52.272 um wide. The sensor sits at the
die center (origin 121.728, 149.184 um) across the channel, with a 4 um halo
free of cells, and the plain channels beside it are 7.14 um wide.
The crossbar region takes the spine above the sensor and the north band, and
holds the crossbars with their request pools and the client ports. The control
region takes the spine below the sensor and the south band, and holds the miss
table with its two SRAMs, the ordering unit, the command queue, the register
bridge and core registers, the sensor interface and the reset control. Each
slice's boundary registers sit in the region beside its pin edge.

Rows narrower than 3.5 um are removed. That takes the 0.432 um pieces beside
the slices but keeps the rows between the sensor's halo and the slices'
halos, which are about 6.06 um wide on each side.
Every height of the core therefore has a row, which the placement checks
need, because they index rows by height.

The plan first gave the north band 24.84 um and the south band 12.96 um, in a
die of 263.7 x 316.44 um with a 42.336 um spine. Once the queue entries moved
into the spine, 4.32 um moved from the north band to the south band (run
R06). The first full global route of that die overflowed in the south band
beside the spine, so the south band grew to 23.76 um and the spine to 47.952
um, which the 1 : 1.2 ratio then fixes (run R08). Release 1.0 kept that die.

The request pools of release 1.1 raise the crossbar region's cells from
about 5,290 to 7,218 um2 at the floorplan, while the control region's stay at
4,667 um2. Height therefore moves from the south band to the north band
first, and the die grows only if the crossbar region is still fuller than
about 60% of its rows. The following table gives the regions' fill at the
floorplan for each split (runs R14 and R15).

=============================== ===================== ===================== ================
South and north band (um)       Crossbar region fill  Control region fill   Die (um)
=============================== ===================== ===================== ================
23.76 and 20.52 (release 1.0)   68.6% of 10,528 um2   45.0% of 10,377 um2   269.1 x 322.92
17.28 and 27.0                  60.3% of 11,961 um2   52.2% of 8,944 um2    269.1 x 322.92
12.96 and 31.32                 55.9% of 12,916 um2   58.4% of 7,988 um2    269.1 x 322.92
8.64 and 35.64                  52.0% of 13,871 um2   66.4% of 7,033 um2    269.1 x 322.92
12.96 and 36.72                 48.6% of 14,856 um2   53.4% of 8,735 um2    273.42 x 328.32
8.64 and 41.04                  45.7% of 15,811 um2   60.0% of 7,780 um2    273.42 x 328.32
8.64 and 41.04, park            45.8% of 15,811 um2   61.7% of 7,780 um2    273.42 x 328.32
12.96 and 36.72, park (kept)    48.9% of 14,856 um2   56.3% of 8,735 um2    273.42 x 328.32
=============================== ===================== ===================== ================

At 12.96 um and 31.32 um the crossbar region holds the pools at 55.9%, so by
that rule alone the die would not grow. The global route of that floorplan
overflows 6,550 gcell edges in the north band, though (run R14). The pools'
cells spread over the whole width of the band at about 650 um2 in each 40 um
of width, and every one of them is wired to the slices' request pins on the
spine's edges or to the client pins above the spine, so the band's
horizontal tracks beside the spine carry most of the crossbar's nets. The
split of 8.64 um and 35.64 um cleared most of the north band but moved the
overflow to the spine beside the sensor.

The die therefore grows by one 4.32 um step of the spine and, at 1 : 1.2,
5.4 um of height, to 273.42 x 328.32 um (89,769 um2, under the 93,000 um2
limit). The wider spine takes crossbar cells out of the band, and the extra
height goes to the north band. The M7 straps and the M9 pairs move by half
the width change with the die's center, so that the sensor keeps its place
against the strap pattern that its supply bridge was laid out for. With the
bands at 8.64 um and 41.04 um, the global route overflowed 105 gcell edges,
tightest at 104% (run R14).

The miss table's park (section 4.3) raised the control region's fill to
61.7% at that split, and the global route overflowed 2,789 gcell edges,
most of them past the sensor and in the south band, so 4.32 um of height
went back to the south band (run R15). Placement spreads cells to a density
of 0.55, above the control region's fill and below the crossbar's share of
the band. The congestion map then showed columns of overflowing horizontal
edges at both ends of the client pin span, then 120 um wide, where the wires
from the port and pool logic beyond the span turn in to the pins, and a
cluster at the spine's foot, fed by the ATS and AHB-Lite pins spread over
the whole south edge. The client pins therefore spread over 240 um of the
north edge, since the port logic spreads over the whole band, and the south
edge's pins keep to 120 um, both centred on the die. The global route then
overflows 54 gcell edges, 56 after the repairs of that stage, all with free
tracks and tightest at 102% of what detailed routing can fill (run R15). The
rest lies at the spine's west foot, on the miss table's nets from the south
band's west wing, and in single edges of the north band. Neighbouring pin
spans and band splits gave 130 to 360 edges and a die grown to 92,688 um2
gave 257.

Two causes of what was left lay outside the floorplan (run R16). Each
request pool entry's registers spread over the whole north band, and its
clock gate stood beside its enable logic at the band's west end, so the
gated clocks ran 130 um before they branched and arrived up to 90 ps after
the free ones; hold repair then added some 10,000 buffers. Each clock gate
now stands at the centre of the registers that it clocks before the tree
is built, which took hold repair to 7,702 buffers. And M4 to M7, which
carry no pin access, keep 15% of their tracks in reserve at global route
in place of 25%. The outline, regions and pins stayed as above. The global
route then left 14 gcell edges one track over the adjusted capacity, all
with free tracks, and detailed routing, started with them, closed with no
violation (run R16). Grown outlines with strips left to wires at the top of
the south band and the bottom of the north band, cell-free columns beside
the spine's corners and client pins in bit order each gave 5 to 440 edges
and were not kept; they are listed in run R16.

The client pins are spread over 240 um of the north edge, centred on the
die, the ATS and AHB-Lite pins and ``fabric_clk`` over 120 um of the south
edge, and ``sns_alarm`` on the east edge. The scan and test pins stand on the west edge at the west
end of the south band (1.6 to 8.1 um from the south-west corner), where the
control region reaches the edge, so that each test input's buffer can be
placed beside its pin. The reset inputs get such a buffer beside their pins
too. The scan outputs of the north slices' chains run about 270 um to these
pins; the ECO on the routed layout puts repeaters at most 70 um apart on
them, and on any other long wire whose driver cannot grow, so that no pin
exceeds the 0.2 ns slew limit (run R13).

The top routes on M1 to M7. In release 1.1 the M7 track pattern leaves out
1,443 of the 4,272 tracks (33.8%) at the floorplan (run R14); in release 1.0
it left out 1,417 of the 4,205 tracks (33.7%). They are kept for chip buses,
two or three pitches apart in the open
runs between the M7 straps, and each stays clear of every strap, those over
the sensor included, by the M7 spacing to a minimum-width wire (0.072 um
beside a 0.544 um strap). In the routed layouts of runs R12 and R13 all
1,417 stay open over the whole height. M8 and M9 carry power only, and the sensor's
``VDD_SNS`` has its own M8 and M9 straps over the macro.

The logic supplies cross the sensor as well. Without them the sensor's VDD
and VSS bars drew their current through long M7 straps, and the top's drop
peaked at the sensor's pins (run R10). The center column's M9 pair continues
over the macro between the two ``VDD_SNS`` straps. Three M8 straps of each
supply cross the halo out to the M9 pairs on either side. They are the cut
core straps, joined again where the quiet supply leaves room, and new straps
in the gaps above the ``VDD_SNS`` M8 straps. One VSS strap finds no room
above the ``VDD_SNS`` strap that ends at 157.4 um. Six M7 straps (three VDD,
three VSS) stack down onto the sensor's M6 bars.

6.3 RTL freeze
--------------

The RTL is frozen at commit a07922d. Later RTL changes need a reason from a
report, a review or a failing test, and are listed in the following table
and in the run records.

========== ================================ ==========================================
Commit     Change                           Reason
========== ================================ ==========================================
3a11590    reset synchronizers' test bypass the crossings check of run R08 found the
           from two fixed kit cells         merged select passing ``core_rst_n`` to
                                            every synchronously reset register
534e4dd    clock gates on the top's enabled the size check of run R10 (66,779 own
           register banks                   cells), whose largest share was the enable
                                            multiplexers of about 16,000 register bits
9bc4c15    two responses a cycle per port   the response queues' head-of-line blocking
           into a staging queue of three    on random slices (3.36 lookups per cycle in
                                            run R03) and after fills (run R11)
87b5051    each counter snapshot word a     the sign-off command's RTL reader took the
           register of its own generate     array, written from eight gated clocks, as a
           block, same behaviour            memory that it cannot map (rtl check error,
                                            run R13)
836425f    a request pool of eight entries  the specification's goal of 3.9 lookups per
           in each port, in place of the    cycle on random slices (3.683 in run R13);
           queue entries by slice and the   3.915 at seed 1 and 3.909 on the mean of
           hold register                    twelve seeds (run R14)
39c2d77    a park of four chains in the     the bench's test=full run with the pools:
           miss table, for misses that      45 Translation Requests against 40 (run
           find no chain and no free slot   R14), 40 with the park (run R15)
b8cd39d    Translation Requests taken round design review V7 (no bound on the wait of
           robin from the send register's   a high slot); the send-order bench fails on
           slot, as the patch of the        release 1.1 with a slot behind 371 others
           release 1.2 ECO (section 6.4)    (``make send-order-bench-release``)
========== ================================ ==========================================

Before release 1.1 a freely ordered request pool in each port was tried for
the rate on random slices (section 4.2.1) and not kept, because the outline
was then held to the one frozen with the RTL at commit a07922d. The
attempts are listed in the following table, each with the response staging
queue and measured on the workload run at the bench's seed (seed 1) and two
more. Release 1.1 keeps the pool of eight entries, with the outline's limit
raised to 93,000 um2 for it (section 6.2).

============ ======================= ================ ==========================================
Pool         Random-slice rate        Own cells        Outcome
             (seeds 1, 2, 3)          at synthesis
============ ======================= ================ ==========================================
16 entries   3.974, 3.976, 3.973      85,468           crossbar cells grow by 5,841 um2, above
                                                       the crossbar region of the outline
8 entries    3.943, 3.874, 3.950      66,287           crossbar region 83.8% full at global
                                                       placement (57.4% without the pool)
6 entries    3.869, 3.917, 3.886      62,579           short of 3.9 on the mean of the three
                                                       seeds, and about 76% of the crossbar
                                                       region
none         3.683                    60,063           kept
============ ======================= ================ ==========================================

The outlines that follow from the final cell counts are listed below. The
slice's outline is set by the 54% starting utilization. The top's follows
from the slices, the spine and the bands at 1 : 1.2, and its own cells then
fill about half of the regions that hold them.

================ ============== ===================== ===================
Level            Cells          Utilization at start  Outline (um)
================ ============== ===================== ===================
``atc_slice``    11,647         54.0% of the core     108.0 x 136.08
``atc_top``      71,876 own     56.3% control region, 273.42 x 328.32
                                48.9% crossbar region
================ ============== ===================== ===================

Cells are counted at synthesis, the top's without the slices, buffers and
ties, and the top's utilization at the floorplan of release 1.1. The planned
sizes are 12,000 cells for the slice and 50,000 own cells for the top,
against the architecture's estimates of 22,000 and 15,000. The design holds
118,464 cells in all (four slices and the top's own), against about 103,000
planned. The request crossbar with its pools (24,638 cells), the miss table
with its park (18,561) and the response crossbar (14,335) are the largest
units of the top (run R15).

6.4 Release 1.2 ECO
-------------------

Release 1.2 changed the send order of the miss table (section 4.3) as a
functional ECO of ``atc_top`` on the routed database of release 1.1. The
change is now in the RTL, and the top is laid out from it. The ECO's patch
(``eco/eco1_send_order/``), its scripts and its sign-off configuration
(``atc_top_eco1``) stay in the tree and run at commit 733bef1, where
``make rtl-eco1`` applies the patch to a copy of the RTL under ``build/`` and
the copy is synthesized as the release is. The slice was not touched.

The netlist difference (``scripts/eco_diff.py``) compares the next state of
every register and macro input of the two syntheses under random patterns,
drawn in blocks of different set-bit probabilities so that wide AND and OR
terms toggle. Only the five ``send_slot`` bits of the send register change.
The logic that only they read in the routed layout is removed, and the
patched synthesis's cone of those bits is added, read from the layout's
register outputs. The cone is counted in the following table.

==================================== ================ ================
Cells of the changed logic            Release 1.1      Patched RTL
==================================== ================ ================
Cone of the five bits at synthesis    152              258
Cells that only the five bits read    50               147
Removed from and added to the layout  50               256
==================================== ================ ================

The first patch took the lowest waiting slot above the register's with the
priority loop of release 1.1, which synthesized as a chain of 14 gates and
missed setup by 132.5 ps on the routed layout. The search is therefore a
tree of halves over 64 bits (section 4.3). A first difference also read
release 1.1 logic whose function matched a net of the new cone, but that
logic decodes the old mask through a ripple of AND gates and a high-fanout
buffer, and the paths missed by 16 to 27 ps, so the new cone reads only the
layout's register outputs.

The ECO stage (``flow/common/eco_patch.tcl``, ``make gds-top-eco1``) runs
on the release's final database. It removes the fill and the old cells,
adds the new ones in the control region's group, puts each at the centre of
its pins and legalizes it with every start cell locked, so no cell of the
start moves. The changed paths are repaired with only the new cells and
their nets open to change, first on placement estimates and again on
extracted wires after routing, and the nets that were touched are routed
incrementally. Nothing is added to the north band. The stage then fills
the rows and writes the database, DEF, netlist and parasitics. Its sign-off
failed on one of the ECO's own goals, 762 nets rerouted against a bound of
400, because the router's incremental detailed route redrew neighbouring
nets (run R19), so release 1.2 was not signed off.

7 Power
=======

The static IR-drop limit of 3% on VDD and VSS is shared between the levels:
2.0% for the top, from the bumps to the partition pins and the top's own
cells, and 1.0% inside a slice. The sensor's quiet supply ``VDD_SNS`` comes
from its own bump through M8 and M9 straps and is held to 2%. The macro
powers used are 3.5 mW for each ``fakeram_256x128``, 1.5 mW for each
``fakeram7_128x64`` and 1.5 mW for the sensor.

8 Test
======

Scan replaces every flop except the reset synchronizers. Chains stay inside
one clock domain, each slice has two chains of its own, the top has three
``core_clk`` chains and one ``fabric_clk`` chain. ``scan_en`` is buffered as
a tree.

9 Verification
==============

9.1 Protocol models
-------------------

The completion and invalidation protocol and the slice pipeline that applies it are checked
by two Murphi models in ``model/murphi/``, before the ordering unit is built. ``make model``
compiles them with rumur and gcc (``-O2 -mcx16``) and runs each with four threads and a limit
of five minutes. The target is not part of CI.

Message model
~~~~~~~~~~~~~

``atc_messages.m`` holds the host, the two ATS streams and the device as message-level state
machines. The host remaps a page only after the Invalidate Completion for its previous
mapping, answers a Translation Request with the translation it held when the request arrived,
and may answer with a completion that covers the whole region. The host can send that
completion after a later Invalidate Request, which is the case that stale marking covers. The
device holds the request slots with their stale and no-fill bits, the parser with its two-beat
messages, the ITag queue, the slice command queue, a slice reduced to a set of cached
translations, the answer engine and the response path. A core reset alone is one step that
keeps the epoch, the orphan bits, the ITag queue and the parser's message state, and clears
everything else. Every message that arrives in a state that does not expect it stops the check
with an error.

Pipeline model
~~~~~~~~~~~~~~

``atc_pipeline.m`` advances one slice and the top's response path by one ``core_clk`` edge per
step. It holds the lookup stages of edges 3 to 5, the fill engine with its read, gap and write
cycles, the FIFO of fills and invalidations, the array priority rules, the inv_done token, the
response credits and miss credits, and the drain before the Invalidate Completion. On every
edge the environment chooses whether a lookup, a fill or an invalidation arrives and whether
the client and the miss table take an entry, so that full-rate lookups are among the cases.

Park model
~~~~~~~~~~

``atc_park.m`` advances the miss table's compare and insert stages, its
slots, the park, the completion intake, the answer engine and the waiter
pool by one ``core_clk`` edge per step, and checks that a page has one chain
at most, that slots open in the order of the misses that needed them, and
that no answer carries a translation older than a parsed invalidation.
Waiting Translation Requests leave round robin from the slot after the one
that left last, starting after slot 0 as after a core reset, and a request
leaves its slot in one step between any two edges. The send register and the
outbound register are not modelled, so the next slot is chosen as a request
leaves, and a slot that begins to wait after the register has loaded is
never passed over in the model. The model checks the bound of interface
specification section 3.1 on the slots: while a request waits, at most
SLOTS - 1 requests of other slots leave, one from each slot at most. One
slot has no order, so the bound is checked at two slots with a park of two,
where the model reaches 1,412,199 states in 189 s with four threads. A copy
that sends the lowest waiting slot first, as release 1.1 did, fails the bound
at two slots (``make model-bad``).

Properties
~~~~~~~~~~

The message and pipeline models check the properties in the following table.

=============  ===========================================================================
Property       Check
=============  ===========================================================================
Ownership      Every translation held in the array, a queue or a response is the host's
               current one, or the previous one while its invalidation is outstanding.
Data           No translation is held or delivered once the Invalidate Completion that
               retired it has been sent.
Order          Fills and invalidations are applied in arrival order. Invalidate
               Completions reach the host in the order of their requests.
Deadlock       No state is stuck, and from every state all requests, invalidations and
               queues can complete (a liveness property).
Starvation     The head of the fill and invalidation FIFO starts its read within
               WAIT_LIMIT + 1 edges under any lookup load (pipeline model).
=============  ===========================================================================

Sizes and results
~~~~~~~~~~~~~~~~~

Both models are cut to the smallest size at which requests collide. The sizes and the
results are listed in the following table.

=====================  ==================================  ==================================
Item                   Message model                       Pipeline model
=====================  ==================================  ==================================
Pages                  2 in one region, one remapped       3 in one region, one remapped
Request slots          1                                   not modelled
ITags                  2                                   1
Mappings per page      2                                   2
Queues                 streams 1 message, command 2,       lookup FIFO 1, fill FIFO 2,
                       answer engine 1, responses 1        responses 3, misses 3
Ways, rows             array reduced to a set              2 ways, walk of 2 rows
Wait limit             not modelled                        2 cycles
States                 2,836,840                           2,921,722
Time (4 threads)       69 s                                185 s
=====================  ==================================  ==================================

The models found four faults in the first rules for a core reset alone. The rules in
sections 1.1, 1.2 and 5.4 were changed to the following, and both models pass with them.

* The ITag queue releases an entry when its Invalidate Completion transfers on ``ats_out_``.
  A completion that a core reset takes out of the output register is sent after the clear.
* A core reset orphans only the slots whose Translation Request has transferred and whose
  completion header has not yet been accepted. Other open slots are freed.
* The parser tests and clears the orphan bit of a Translation Completion on its header beat,
  and then discards the message up to its last beat.
* The entries that are in the ITag queue when a core reset asserts are counted in a register
  kept over the reset, and they are completed after the clear without waiting for inv_done.

Each property was also shown to fail. A copy of each model with one rule broken was run, and
the checker reported the broken property in each case.

Limits of the models
~~~~~~~~~~~~~~~~~~~~

The message model has one request slot, because two slots did not finish within the five
minute limit. The interplay of two open slots, such as a region completion for one page while
another page's slot is stale, is therefore left to the testbench. The message model also
leaves out fault completions, malformed inbound messages, several waiters per slot, entry
replacement, the fabric reset and the configuration bits. The slice is a set of translations
that a lookup reads and a fill or invalidation changes in one step, so the cycle timing of the
array rests on the pipeline model.

The pipeline model has one slice with ways 0 and 1 only. Ways 2 and 3, the move of a run from
a block way to a region way, and the walk's dropped right piece (every walk in the model covers
the whole region) are not covered. Lookups go to the remapped page only. A fill carries the
mapping that is current when it arrives, which is what the message model proves of the miss
table, and runs are merged whenever they are adjacent. Credits return with no delay, and the
wait limit is 2 cycles instead of 16, so the starvation bound is shown for the rule but not for
the design's numbers. The miss table's slots and the answer engine are in the message model
only. The message model marks the slots in one step, which matches the 16-cycle walk because
no inbound message is taken until the walk has finished and the walk marks the slots that were
open when it started.

9.2 Testbench
-------------

The self-checking testbench of ``atc_top`` was written from this plan and the
interface specification by an engineer who did not write the RTL. Its
SystemVerilog reference model holds the host's page tables, the translations
that a response may return at each moment, the algebra of range entries and
the expected counters. The slice is tested where it stands in the top
(instance ``u_slice_0``). The runs are listed in the following table.

===================== ========================================================
Run                   Content
===================== ========================================================
``test=workload``     sustained hits on all ports, lookup rate and hit latency,
                      counters against the model
``test=fills``        misses, fills, merges, duplicates, faults, completion sizes
``test=full``         full miss table and pending-fill buffers, back-pressure
``test=invalidate``   targeted invalidations, splits, walks, R1 and R2 cases
``test=ordering``     second-review cases and the protocol models' cases
``test=core_reset``   core reset alone in mid-traffic, two resets, cut messages
``test=fabric_reset`` fabric reset alone during a core-register write
``test=regs``         every register, errors, sensor readout and alarm
``test=scatter``      16 scattered pages of one region (R6)
``test=random``       random mixes, seeds 1 and 2
``test=stress``       every way of every slice, splits in each direction, each
                      port's arbiter and drain under a stall, a slow slice with
                      six invalidations in flight
===================== ========================================================

The reference model takes Translation Requests in any order, as the
interface specification allows, so the send order of release 1.2 needs no
change there. The message model has one request slot and so no send order.
The order and its bound are checked by the park model (section 9.1), by the
miss table's directed send-order cases (``make send-order-unit``) and by the
top-level send-order bench ``atc_send_order_tb``. That bench is written from
the interface specification as well, and the top's sign-off runs it on the
RTL and on both netlists as an extra bench. It throttles ``ats_out_ready`` to
one cycle in four, misses on new pages from every port and answers each
Translation Request after a fixed delay. It cannot see a slot open, so it
counts the Translation Requests of other slots that leave later than 8
cycles after the completion that freed a slot, and holds them to the 33 of
section 3.1. On release 1.1 one slot waits behind 371 others
(``make send-order-bench-release``).
