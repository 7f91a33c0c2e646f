==========================================
Kilikpass-ATC interface specification
==========================================

Kilikpass-ATC is the device-side ATS translation cache of a data-center
accelerator. Eight client ports from the GPU's MMU look up translations of
4 KB pages. Hits are answered from four translation slices. Misses are sent to
the host as Translation Requests over a 128-bit stream to the PCIe controller,
and the answers come back as Translation Completions on the inbound stream,
together with the host's Invalidate Requests. An AHB-Lite slave on the fabric
clock holds the sensor registers and reaches the configuration and the event
counters in the core domain.

This document gives everything that is seen at the ports and registers of
``atc_top``. The internal structure is in the Kilikpass-ATC design plan.

1 Clocks and resets
===================

1.1 Clocks
----------

The block has two clocks, asynchronous to each other.

============== ========== ==================================================
Clock          Period     Logic
============== ========== ==================================================
``core_clk``   1.0 ns     client ports, slices, miss table, ATS streams,
                          configuration and counters
``fabric_clk`` 2.5 ns     AHB-Lite slave, sensor interface and sensor
============== ========== ==================================================

In the scan modes both clocks run at 100 MHz.

1.2 Resets
----------

``core_rst_n`` and ``fabric_rst_n`` are active low and asynchronous. Each is
synchronized into its own domain. A reset takes effect at the first edge of its
clock after the port falls. On that edge a client request, or an AHB-Lite
transfer at a fabric reset, is discarded with the rest of the state, while a
beat that transfers on ``ats_in_`` or ``ats_out_`` counts as delivered
(section 4.6). The logic leaves reset two edges after the port rises.
These edge counts hold for a port change at least 1 ns ahead of the edge,
which is the reset ports' timing budget. A later change may take one edge
more. Both clocks must run while a reset is asserted, for at least four edges
of each clock.

After the core reset releases, each slice clears its 256 rows. Until the clear
has finished, ``cl_req_ready``, ``ats_in_ready``, ``cl_rsp_valid`` and
``ats_out_valid`` are 0. The readies rise at the 274th ``core_clk`` edge after
the release, which is the 276th edge after the port rises in functional mode
and the 274th in test mode. Only ``ats_in_ready`` can rise later, while 32
accepted Invalidate Requests wait to be completed.

The following table lists what each reset does when it is asserted alone.
"Both" means that the two resets overlap, as at power-on. The both-resets
signal is the AND of the two synchronized resets in ``core_clk``. The fabric
reset reaches ``core_clk`` through two more flops, so its start and its end are
seen there two ``core_clk`` edges late. A core reset that outlasts the fabric
reset acts alone from the end of the fabric reset, so the epoch bit then reads
1.

=============================================== ============= ============= =============
State                                           core alone    fabric alone  both
=============================================== ============= ============= =============
Cache contents                                  cleared       kept          cleared
Waiting lookups and outstanding requests        lost          kept          lost
Epoch bit of Translation Request tags           toggled       kept          cleared, or 1
                                                                            if the core
                                                                            reset ends
                                                                            last
Orphan bits of request tags (section 4.4)       set for every kept          cleared
                                                outstanding
                                                request
Accepted Invalidate Requests                    completed     kept          cleared
                                                after the
                                                clear
Inbound message in progress                     discarded up  kept          cleared
                                                to its last
                                                beat
CONFIG, counters, snapshot                      reset values  kept          reset values
AHB-Lite slave, sensor registers, ``sns_alarm`` kept          reset         reset
=============================================== ============= ============= =============

A core reset alone does not interrupt the AHB-Lite slave. An access to a
core-domain register during the core reset is held with HREADYOUT low until
the core domain answers after its reset.

A fabric reset alone does not interrupt translation. It resets the AHB-Lite
slave and the sensor registers, but not the fabric half of the register
handshake, which is reset only together with the core domain. A core-register
access that had started therefore finishes in the core domain, and a write that
was in progress when the fabric reset was asserted takes effect completely or
not at all.

While the master drives IDLE, HREADYOUT is 1 during a fabric reset and
afterwards whenever no data phase of the slave is under way. A data phase of
the slave that is under way when a fabric reset alone takes effect ends at the
next ``fabric_clk`` edge with an OKAY response. A read then returns 0 and a
fabric-register write is lost. A transfer may start in any cycle after the
port rises. Its data phase is held with HREADYOUT low until the logic has left
reset and the register handshake reads idle, and the transfer is then served
as any other.

HREADYOUT reaches 1 one edge later in two cases. At power-on it is 1 from the
second ``fabric_clk`` edge of the reset, and unknown before. If the port
falls again in the cycle after the edge that sampled such a held transfer's
address phase, HREADYOUT is 0 after the first edge of the new reset and 1
from the second, so the transfer ends at the third with OKAY and no effect.

2 Ports
=======

2.1 Port list
-------------

The ports of ``atc_top`` are listed below. Every output is driven directly by
a flip-flop, except ``ats_out_last`` and ``scan_out``, which are constant in
the RTL (the scan chains are stitched in the layout).

================== ===== ===== ============== ===========================================
Port               Dir   Width Clock          Description
================== ===== ===== ============== ===========================================
``core_clk``       in    1                    core clock, north edge
``core_rst_n``     in    1     async          core reset
``fabric_clk``     in    1                    fabric clock, south edge
``fabric_rst_n``   in    1     async          fabric reset, south edge
``cl_req_valid``   in    8     core_clk       request valid, bit i for port i
``cl_req_ready``   out   8     core_clk       request ready
``cl_req_data``    in    640   core_clk       requests, port i in bits 80i+79 to 80i
``cl_rsp_valid``   out   8     core_clk       response valid
``cl_rsp_ready``   in    8     core_clk       response ready
``cl_rsp_data``    out   512   core_clk       responses, port i in bits 64i+63 to 64i
``ats_out_valid``  out   1     core_clk       outbound stream to the PCIe controller
``ats_out_ready``  in    1     core_clk
``ats_out_data``   out   128   core_clk
``ats_out_last``   out   1     core_clk       always 1 (one-beat messages)
``ats_in_valid``   in    1     core_clk       inbound stream from the PCIe controller
``ats_in_ready``   out   1     core_clk
``ats_in_data``    in    128   core_clk
``ats_in_last``    in    1     core_clk
``ahb_hsel``       in    1     fabric_clk     AHB-Lite slave select
``ahb_haddr``      in    12    fabric_clk     byte address
``ahb_htrans``     in    2     fabric_clk
``ahb_hwrite``     in    1     fabric_clk
``ahb_hsize``      in    3     fabric_clk     only word (3'b010) is supported
``ahb_hwdata``     in    32    fabric_clk
``ahb_hready``     in    1     fabric_clk
``ahb_hrdata``     out   32    fabric_clk
``ahb_hreadyout``  out   1     fabric_clk
``ahb_hresp``      out   1     fabric_clk
``sns_alarm``      out   1     fabric_clk     sensor alarm, east edge
``test_mode``      in    1     static         1 in the scan modes
``scan_en``        in    1     static         scan shift enable
``scan_in``        in    12    scan           chains 0 to 7 through the slices (two each),
                                              8 to 10 top ``core_clk``, 11 top
                                              ``fabric_clk``
``scan_out``       out   12    scan
================== ===== ===== ============== ===========================================

2.2 Streams
-----------

The client ports and the ATS streams are valid/ready links. A transfer takes
place on a ``core_clk`` edge where valid and ready are both 1. Once valid is
raised, the sender must hold valid and data stable until the transfer. Ready
can fall and rise at any time and never depends on the same cycle's valid.

2.3 Client request
------------------

Each client request is 80 bits, laid out as follows.

========= ========= ==============================================
Bits      Field     Description
========= ========= ==============================================
79:28     vpn       virtual page number, VA[63:12]
27:8      pasid     process address space ID
7:0       tag       transaction tag, returned in the response
========= ========= ==============================================

2.4 Client response
-------------------

Each client response is 64 bits, laid out as follows.

========= ========= ==============================================
Bits      Field     Description
========= ========= ==============================================
63:56     (zero)
55:54     status    2'b00 success, 2'b01 fault
53:48     perm      permissions of the translation
47:8      ppn       physical page number, PA[51:12]
7:0       tag       tag of the request
========= ========= ==============================================

A fault response carries ppn 0 and perm 0. It is given when the host's
Translation Completion reports any status other than success. The permission
bits are stored and returned unchanged (bit 0 read, 1 write, 2 execute,
3 privileged, 4 global, 5 untranslated only). The client checks them against
its access.

Every accepted request is answered exactly once. The device does not look at
the tag, so several requests may carry the same tag.

2.5 Slice selection
-------------------

A request is served by the slice that a hash of its PASID and 2 MB region
selects. The hash is the two low bits of an XOR fold of {pasid, vpn[51:9]} in
which the eight-bit chunk number k is rotated left by 2k bits.

2.6 Request order
-----------------

Each port holds up to nine requests that it has accepted: one in its ingress
register and eight in a request pool. ``cl_req_ready`` is low while all nine
are held. A slice takes from a port the oldest request in the pool for that
slice, or the request in the ingress register directly when the pool holds
none for that slice.
A request can therefore wait in the pool while any number of later requests
of its port go to other slices.

The order guaranteed between two requests of one port is listed below. Every
order marked free can occur, and a testbench must accept it.

================================================ ============= ================
Event                                            Same slice    Other slices
================================================ ============= ================
Lookup in the slice                              request order free
Miss reaching the miss table (section 4.2)       request order free
Translation Request on ``ats_out_``              free          free
Response on ``cl_rsp_``                          free          free
================================================ ============= ================

Two requests on one page always go to the same slice. Waiting Translation
Requests leave in the slot order of section 3.1, whatever the order of their
misses, so even the misses of one slice can send theirs in either order. Responses are told
apart by their tags. Requests of different ports have no order among them.

3 ATS messages
==============

3.1 Outbound (``ats_out_``)
---------------------------

Every outbound message is one beat with ``ats_out_last`` = 1. Bits [127:124]
hold the message type, and every bit not listed is 0. Every open slot that
has not sent its request, or whose stale completion was dropped, sends one
Translation Request. Requests that wait for the stream leave on successive
cycles while ``ats_out_ready`` is high, apart from one cycle for each
completion taken by the miss table and one for each Invalidate Completion
sent, which goes first.

Waiting requests are taken round robin by slot. A send register holds the
slot whose request is taken next. When that request is taken, or while the
register holds none, the register loads the first waiting slot in a search
that starts at the slot after the register's own, wraps from slot 31 to
slot 0 and ends with the register's own slot. While none waits, the register
holds none and keeps its slot, which is slot 0 after a core reset.

A request waits from the cycle after its slot opens, or after its stale
completion is dropped (section 4.4), which is the first cycle that the
search sees it, until it leaves. The search sees only the slots that wait
when the register loads, so a slot that begins to wait later, and lies
ahead of the register's slot in the search order, is passed over once. This
includes a slot that opens in the cycle of a load. While a request waits,
at most 31 requests of other slots are taken, one from each slot at most,
and at most 33 other Translation Requests leave on ``ats_out_``, because two
can already be held between the miss table and the stream, one in the
request register and one in the outbound register.

Message types are listed in the following table.

=========================== ==== ============================================
Message                     Type Fields
=========================== ==== ============================================
Translation Request         1    [119:112] rtag, [99:80] pasid, [51:0] vpn
Invalidate Completion       2    [4:0] itag
=========================== ==== ============================================

The request tag rtag is {epoch, 2'b00, slot}, where slot (0 to 31) names the
request slot of the miss table and epoch is the epoch bit of section 1.2.

3.2 Inbound (``ats_in_``)
-------------------------

Every inbound message is two beats, and ``ats_in_last`` is 1 on the second.

=========================== ==== ===================================== ==========================================
Message                     Type Beat 0                                Beat 1
=========================== ==== ===================================== ==========================================
Translation Completion      3    [119:112] rtag, [109:108] status      [51:12] ppn base, [11:6] size, [5:0] perm
Invalidate Request          4    [99:80] pasid, [4:0] itag             [51:0] vpn, [57:52] size
=========================== ==== ===================================== ==========================================

Bits of a beat that the table does not list are ignored. In both messages,
size is the base-2 logarithm of a page count (0 to 52). The
range is the naturally aligned block of 2^size pages that holds the vpn, which
for a completion is the vpn of its request. For a completion, ppn base is the
physical page of the first page of that range, so the requested page maps to
ppn base + (vpn - range base), modulo 2^40. A completion with any status other
than 2'b00 is a fault.

The following inbound messages are discarded up to and including the next
beat with last = 1, and are counted in CNT_UNEXPECTED: a header of any other
type, a header with last = 1, a message of more than two beats, and a
Translation Completion whose rtag names no open request slot of the current
epoch.

4 Behaviour where requests meet
===============================

4.1 Lookups
-----------

A hit is answered from a slice. The response is presented 7 ``core_clk``
cycles after the edge that accepts the request, when neither the slice nor the
response port is busy. Each slice accepts one lookup per cycle, so the block
serves four lookups per cycle when the requests of every port spread evenly
over the slices (testbench run ``test=workload``). When each request's slice
is independent and random, requests wait for their slice in the request pools,
and the rate falls to 3.905 lookups per cycle on the mean of 640 windows of
2,000 cycles at 32 seeds (standard error 0.0015). One window has a standard
deviation of 0.032, 38% of the windows are below 3.9, and the lowest is 3.791
(run R20, ``make rate-windows``). Both figures count the requests accepted at
the client ports per ``core_clk`` cycle, with every port offering a hit in
every cycle and every client ready for responses. A request that waits in its
port's request pool is answered later by the cycles that it waits there.

A port whose client holds ``cl_rsp_ready`` low keeps its responses in the
block. A slice goes on looking up until its response queue fills behind a
response for that port at its head, and then stops until the client takes
responses again. Requests of every port
for that slice wait in the request pools, and a port stops accepting requests
once its pool is full. Every accepted request is still answered exactly once.
A client must therefore not make its ready wait on a response of another port.

When several cached runs cover the requested page, the slice returns the run
held in the lowest-numbered way. Every cached run was given by the host, so
each is a valid answer until its Invalidate Completion.

4.2 Two misses on one page
--------------------------

A miss opens a request slot and sends one Translation Request. Later misses on
the same page and PASID join the slot's chain while no completion for it has
arrived, and send nothing. All of them are answered by the one completion. A
miss that arrives after the completion has no chain to join. It opens a new
slot, unless the fill has reached the cache first, in which case it hits.

Misses reach the miss table one at a time. A miss that finds a chain on its
page joins it. A miss that finds no chain opens a free slot while nothing is
parked. With every slot taken, or with misses already parked, it opens its
chain in a park of four entries instead, and later misses on its page join
that chain there. The oldest park entry becomes a request slot as soon as a
slot is free, and its Translation Request then waits to leave like any
other. Slots are therefore opened in the order in which the misses that
needed them reached the miss table, and the misses behind a parked one go on
joining their chains. A miss that finds no chain holds up the misses behind
it only while the park is full, until the oldest entry has moved into a slot.
Every miss also waits while all 128 waiters are taken.

A chain is joined from the cycle in which it is opened. A miss that reaches
the miss table in the cycle in which the miss ahead of it opens a slot or a
park entry on the same page, or in which a park entry moves into a slot,
joins that chain.

While a chain is open, in a slot or in the park, no second chain is made for
its page and PASID. So until the completion header of a Translation Request
has been accepted, no request with another rtag is sent for its page and
PASID, except after a core reset (section 4.6). A request whose completion is
dropped as stale is sent again with its own rtag (section 4.4). A miss that
reaches the miss table after its page's completion has no chain to join and
opens a new one, which sends another Translation Request for the page. Misses of one port
on pages of different slices reach the miss table in either order, so when a
single slot is free, either of them can take it while the other waits.

4.3 Lookup against fill
-----------------------

The order of a lookup and a fill of the same page in one slice is free. A
lookup that reads the array before the fill writes it misses and is answered
from a new Translation Request. A later one hits.

4.4 Completion against invalidation
-----------------------------------

An Invalidate Request is applied in the order it arrives on ``ats_in_``,
relative to the completions around it.

* A completion that arrives before the invalidation is used normally. Its
  fill reaches each slice before the invalidation, which then removes it.
* For a completion that arrives after an invalidation whose range holds the
  requested page, the request was made before the invalidation. The
  completion is dropped, counted in CNT_STALE, and the Translation Request is
  sent again with the same rtag.
* For a completion that arrives after an invalidation whose range misses the
  requested page but touches its 2 MB region, the waiters are answered, but
  the completion is not cached.

A chain that waits in the park when the invalidation arrives, a slot that
opens while the invalidation marks the slots, and a slot whose request has not
left yet can each be marked or not, because their Translation Requests leave
after the invalidation. Either outcome follows the rules above.

The Invalidate Completion is sent when every slice has applied the
invalidation, every completion that arrived before it has answered all its
waiters, and every response that had been produced by then has left the
client ports. Translation Requests still outstanding are not waited for.
Invalidate Completions are sent in the order of their Invalidate Requests.

A response that leaves before the Invalidate Completion can carry the old
translation. No response that leaves after it does.

4.5 Fill against invalidation
-----------------------------

Fills and invalidations reach each slice through one queue and are applied in
arrival order. An invalidation cuts every cached run of the same PASID that it
overlaps. A run that loses its middle is split in two when the second piece
can be placed. Otherwise the second piece is dropped.

4.6 Resets
----------

A Translation Request that has been sent on ``ats_out_``, and whose
completion header has not been accepted, leaves its request slot orphaned at a
core reset. An orphaned slot is not used again until the completion of its old
request arrives. That completion is discarded whatever its epoch bit, and the
orphan bit is cleared on its header beat. A slot whose request had not yet been
sent is simply freed. An Invalidate Completion that a core reset takes out of
the output register is sent after the clear, and Invalidate Completions keep
the order of their requests across the reset.
A message on ``ats_in_`` that a core reset cut is discarded up to its last
beat, and the discarded beats are not counted in CNT_UNEXPECTED. A message
that had not started is parsed normally. An Invalidate Request whose header
had been accepted is completed after the clear, even when its second beat was
cut.

4.7 Other meeting points
------------------------

The remaining places where two requests meet on one address or resource are
listed below with their outcome. Where the table says that the order is free,
either order is correct and a testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two ports send to one slice in the same cycle
     - One is granted and the other's request waits in its request pool.
       The grant order between ports is round robin, so a port that holds a
       request for the slice is granted within seven grants of that slice to
       other ports, and the slice then takes the port's oldest request for
       it. The order in which the two are answered is free.
   * - Two ports miss on one page
     - As for two misses from one port (section 4.2). The miss that reaches
       the miss table second joins the first one's chain, in a slot or in
       the park, whatever the ports and the cycles between them, and both
       are answered from one completion, unless the second arrives after
       that completion. Which port's miss arrives first is free.
   * - A miss on a page whose slot an Invalidate Request has marked
     - The miss joins the slot. If the slot is stale, its completion is
       dropped and the request is sent again, and the joined miss is answered
       from the completion of the new request. If it is no-fill, the joined
       miss is answered from the completion, which is not cached.
   * - A miss that opens a slot while an Invalidate Request marks the slots
     - The slot can be marked or not (section 4.4). Either outcome answers
       the miss correctly.
   * - A lookup and a fill, merge or split that use one row of a way
     - The lookup reads the row either wholly before or wholly after the
       operation's write, because all the ways that change are written in
       one cycle. Which of the two it sees is free. A lookup that reads
       before the write of a fill misses and is answered through a new
       Translation Request (section 4.3). A lookup of a run that the fill
       evicts hits before the write and misses after it.
   * - A lookup and an invalidation that cuts its run
     - Before the invalidation's write the lookup can hit the old run, and
       its response then leaves before the Invalidate Completion (section
       4.4). After the write it misses, or hits the piece that was kept.
   * - A CONFIG write during traffic
     - The new value applies to every lookup accepted at a client port, and
       every completion accepted on ``ats_in_``, after the write's transfer
       has completed on AHB-Lite (HREADYOUT high). For those accepted before,
       the old or the new value may apply, each request being handled
       wholly with one of them.
   * - A SNAPSHOT write during traffic
     - CNT_STALE and CNT_UNEXPECTED are captured in the core cycle that
       takes the write. CNT_HIT to CNT_DROP are captured after it, one at a
       time in that order, eight core cycles apart, each as the sum of the
       four slices in one cycle. An event that falls between two captures is
       counted in the later counters only, so the eight values are exact
       only when no traffic runs. The write completes after the last capture.
   * - A read of STATUS or of a counter during traffic
     - STATUS returns the state of one core cycle during the access. A
       counter returns its snapshot register, which only a SNAPSHOT write
       changes.
   * - An SNS_CTRL write while the sensor runs
     - The sensor's control pins take the new value at the ``fabric_clk``
       edge that ends the write's data phase. A code that the sensor marks
       valid before then was measured with the old setting.
   * - A write of 1 to SNS_ALARM[0] in the cycle of a new alarm
     - The new alarm wins, and SNS_ALARM[0] stays 1.

5 Registers
===========

5.1 Register map
----------------

The AHB-Lite slave decodes ``ahb_haddr[11:0]`` as listed below. Registers are
32 bits wide, and bits that the map does not list read 0. Unlisted addresses
and accesses other than a word get a two-cycle ERROR response and have no
effect.

======= ================ ====== ======= ============= =========================================
Address Name             Domain Access  Reset         Content
======= ================ ====== ======= ============= =========================================
0x000   ID               fabric RO      0x4154_4301   block identifier
0x004   SNS_CTRL         fabric RW      0             [0] enable, [1] mode (0 droop,
                                                      1 temperature), [15:8] threshold
0x008   SNS_CODE         fabric RO      0             [9:0] last code, [16] a code has been
                                                      captured since reset
0x00C   SNS_ALARM        fabric RW1C    0             [0] alarm seen, set in every cycle in
                                                      which the sensor's alarm is high (write
                                                      1 to clear, which takes effect only
                                                      once the alarm has fallen), [1] alarm
                                                      now (read only)
0x010   CONFIG           core   RW      0x3           [0] enable, [1] merge
0x014   STATUS           core   RO                    [0] epoch, [1] clear done, [13:8]
                                                      Invalidate Requests whose last beat
                                                      was accepted and that are not yet
                                                      completed
0x018   SNAPSHOT         core   WO                    any write copies every counter into its
                                                      snapshot register
0x020   CNT_HIT          core   RO      0             lookups that hit
0x024   CNT_MISS         core   RO      0             lookups that missed
0x028   CNT_FILL         core   RO      0             fills installed as new entries
0x02C   CNT_MERGE        core   RO      0             fills merged into an entry
0x030   CNT_SPLIT        core   RO      0             runs that lost their middle to an
                                                      invalidation, whether or not the
                                                      right piece was placed
0x034   CNT_DROP         core   RO      0             fills already covered by an entry
0x038   CNT_STALE        core   RO      0             completions dropped as stale
0x03C   CNT_UNEXPECTED   core   RO      0             inbound messages discarded as unexpected
                                                      (section 3.2)
======= ================ ====== ======= ============= =========================================

A read of SNAPSHOT returns 0, and writes to read-only registers are ignored.
Fabric-domain registers answer a read after one wait state and a write with
none. The counters are 32 bits and wrap. CNT_HIT to CNT_DROP are sums over the four
slices. A counter register reads the value captured by the last SNAPSHOT
write. The captures are spread over about 50 core cycles (section 4.7).

With CONFIG.enable = 0, every lookup misses and no fill is cached, while
invalidations still apply. With CONFIG.merge = 0, fills are never merged.

5.2 Core-domain access
----------------------

Accesses to the core-domain registers cross through one request and
acknowledge handshake. Each such access inserts wait states (HREADYOUT low)
until the core domain has answered, eight fabric cycles for a read of CONFIG
at the functional clocks. A SNAPSHOT write is answered once every counter has
been captured, about 25 fabric cycles.

6 Sensor
========

The droop and temperature sensor is a hard macro of 30 x 30 um. It is clocked
by ``fabric_clk``. The sensor interface drives its control pins from SNS_CTRL
and captures each code that the sensor marks valid into SNS_CODE. The sensor's
alarm is registered and leaves on ``sns_alarm``, and sets SNS_ALARM[0].

The sensor pin timing, from the analog team's figures, is listed below.

=============================== ============ ======================
Pin                             Direction    Timing
=============================== ============ ======================
``clk``                         in           ``fabric_clk``
``enable``, ``mode``,           in           0.4 ns setup, 0.1 ns
``threshold[7:0]``                           hold to ``clk`` rising
``code[9:0]``, ``code_valid``,  out          valid 0.9 ns after
``alarm``                                    ``clk`` rising
=============================== ============ ======================

With ``test_mode`` = 1, the sensor's outputs are replaced by 0 before any
register or port sees them. SNS_CODE[16] nevertheless reads 1 in test mode,
although no code is captured, because the code register's clock gate passes
its clock in every cycle.
