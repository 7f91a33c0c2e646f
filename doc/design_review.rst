=====================================
Kilikpass-ATC design review findings
=====================================

The architecture plan was reviewed before design work by reviewers who had no
part in it and worked from the requirements and the plan alone. A second
review of the plan followed. Each finding below gives the failing case, its
severity, the change made and the test or run that covers it. Findings R1 to
R9 come from the first review, S1 to S5 from the second, T1 to T7 from
the review of the changes made for RTL freeze, U1 to U13 from the review
of the response staging queue, the top's clock gates and the rate on random
slices (plan sections 2.1, 4.1, 4.2 and 6.3), and V1 to V13 from the review
of the request pools (interface specification sections 2.5, 2.6, 4.1, 4.2 and
4.7, plan sections 4.2 and 4.2.1), and W1 to W13 from two reviews of the
miss table's park (interface specification sections 2.6 and 4.2, plan section
4.3), W6 to W13 on the park of chains that replaced the first one, and X1 to
X4 from the review of the send order of release 1.2 (interface specification
sections 2.6 and 3.1, plan section 4.3), each made from the requirements and
those sections alone.

1 Findings
==========

The findings and their disposition are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Under full-rate lookups every array cycle goes to a lookup, so a single
       invalidation or fill below the half-full threshold is never applied and
       its Invalidate Completion is never sent.
     - high
     - The fill engine also wins when its head is an invalidation or has waited
       16 cycles, and a walk takes at most one array cycle in two while lookups
       wait. The plan states the lookup loss and the longest invalidation time.
     - bench ``test=invalidate``; pipeline model; ``make r1-seeds`` (ports
       spread over the slices, twelve seeds)
   * - R2
     - A 2 MB completion for page 5 races an invalidation of page 9 of the same
       region. Page-based stale marking misses it, and page 9 is cached with
       its old address.
     - high
     - A chain whose page overlaps is stale (dropped and requested again). A
       chain whose region overlaps is no-fill (answered, not cached). Fills are
       clipped to the requested region.
     - message model; bench ``test=invalidate``
   * - R3
     - After a core reset alone, an old completion matches a reused tag, an
       accepted invalidation is never completed, and a cut message is parsed
       from its middle.
     - high
     - Epoch bit in every request tag. Accepted invalidations are completed
       after the clear. The parser discards a cut message up to its last beat.
       These registers are cleared only when both resets are asserted.
     - bench ``test=core_reset``; message model
   * - R4
     - A fabric reset during an AHB-Lite write clears the data register while
       the core samples it.
     - medium
     - The configuration lives in the core domain only. The handshake's data
       registers have no reset. A transfer after a fabric reset is held with
       HREADYOUT low until the handshake is idle.
     - bench ``test=fabric_reset``
   * - R5
     - Counters on the fabric clock see about one event in twenty at the rated
       lookup rate.
     - medium
     - Each slice counts in the core domain. The top sums the slices into
       snapshot registers that AHB-Lite reads through the handshake.
     - bench ``test=workload`` compares every counter with the model
   * - R6
     - Region-only indexing holds at most four runs of one region in the
       cache, so a loop over five scattered pages of a region always misses.
     - medium
     - Ways 2 and 3 are indexed by the 32 KB block and hold runs inside one
       block. A run that grows past its block moves to way 0 or 1.
     - bench ``test=scatter`` (16 scattered pages of one region)
   * - R7
     - A 12 um north band cannot hold the crossbars (67% of its area) or
       route their east-west wires (578 tracks for 592 wires of the west ports
       alone).
     - high
     - The crossbars move into the spine above the sensor. The north band is
       24.84 um and holds the port registers only. The south band is
       12.96 um. Once the queue entries also moved into the spine, 4.32 um
       went from the north band (now 20.52 um) to the south band (17.28 um,
       later 23.76 um, see run R08).
     - top placement and global route (runs R02 and R06), floorplan check
   * - R8
     - The spine above the sensor is a 42 um plain channel, over the 12 um
       limit.
     - high
     - The crossbars fill it, so it is a logic region.
     - floorplan check (plain channels at most 12 um)
   * - R9
     - The 2.0% top share of the IR-drop limit would be exceeded (about 2.4%)
       if each bump fed the grid at one point.
     - medium
     - No change. Feed points spread under each bump's pad give about 1.3%.
       The bump model is stated in the integration notes.
     - IR-drop check of both levels at sign-off
   * - S1
     - An invalidation walks the miss table one entry per cycle. The page's
       completion, next on the inbound stream, is looked up before the walk
       reaches its entry, so the old translation is cached after the
       invalidation has been applied.
     - high
     - Request slots are held in flip-flops. The marking compares two slots
       a cycle and marks exactly the slots that were open when it started,
       and no inbound message behind the Invalidate Request is taken until
       the marking has finished. (A first version marked all 32 slots in one
       cycle and missed 1.0 GHz.)
     - bench ``test=ordering``; message model
   * - S2
     - A refill after a partial invalidation overlaps the remaining entry. A
       lookup hits two ways, and an AND-OR way select mixes their fields.
     - high
     - Several ways may hit, and a fixed way priority selects one complete
       entry. An invalidation cuts every overlapping entry that it reads.
     - bench ``test=ordering``
   * - S3
     - After a core reset the parser discards a whole message that the reset
       did not cut, and a cut Invalidate Request is never completed.
     - high
     - An in-message flag and the accepted ITags survive a core-only reset.
       Beats are discarded only when the flag is set. An Invalidate Request is
       accepted at its header beat.
     - bench ``test=core_reset``
   * - S4
     - The rule for the Invalidate Completion is unclear for missed lookups.
       Waiting for hits only lets queued old answers follow it. Waiting for all
       misses can deadlock against stalled completions.
     - high
     - It waits for earlier hits and for every answer of completions received
       before the invalidation, not for outstanding requests. No lookup joins
       a chain once its completion has arrived.
     - bench ``test=ordering``; message model
   * - S5
     - Two core resets toggle the epoch bit back, so an old completion matches
       a new request with the same tag.
     - high
     - Each request slot has an orphan bit that survives a core-only reset. An
       orphaned slot is not reused until its old completion has arrived and
       been discarded.
     - bench ``test=core_reset``; message model
   * - T1
     - With the join compare a cycle ahead of the insert, a completion could
       close the matched slot between the two, and the miss would be put at
       the head of a chain that is no longer answered.
     - high
     - None needed in the design: a slot that a completion closes in the
       compare's cycle or later leaves the match, and no insert shares a
       cycle with a completion. The plan now states the rule.
     - bench ``test=fills`` (a second miss swept one cycle at a time across
       the completion's arrival)
   * - T2
     - Two misses on one page in successive cycles could both miss the match
       and open two slots.
     - medium
     - None needed in the design: the slot that the insert opens is matched
       by a direct key compare. The plan now states the rule.
     - bench ``test=fills`` (two ports on one new page, 0 to 3 cycles
       apart)
   * - T3
     - The plan did not say how a miss's insert and the answer engine share
       the waiter SRAMs, nor where closed chains wait.
     - low
     - The answer engine wins, a miss is taken every other cycle at most
       while a chain is answered, and four closed chains wait, with three
       more completions in registers, before the inbound stream is held. The
       plan now states it.
     - bench ``test=full`` (32 chains of four waiters whose completions
       arrive together)
   * - T4
     - The top's own cells (67,210) stay far above the size check's 45,000
       and the requirements' estimate of 15,000.
     - medium
     - Not fixed in this pass. It stands in ``signoff/pending`` with its
       figure and cause.
     - sign-off size check (run R08)
   * - T5
     - The performance table gave the longest invalidation as 1,024 array
       cycles, against section 3.4, and left out 32 invalidations in order.
     - low
     - The table now gives the walk, the full fill FIFO and 32 walks in
       order.
     - bench ``test=invalidate`` (every Invalidate Completion within 1,424
       cycles of a walk, 1,024 and a margin of 400). The full-FIFO and
       32-walk figures are arithmetic only.
   * - T6
     - The floorplan history's first band heights did not add up to the
       first die.
     - low
     - Corrected to 24.84 um and 12.96 um.
     - recomputed: 24.84 + 2 x 136.08 + 6.48 + 12.96 = 316.44 um, the
       first die's height in run R08
   * - T7
     - A reset port change late in the 1 ns budget can take one edge more
       than the interface's edge counts.
     - low
     - The interface states that the counts hold for a change at least 1 ns
       ahead of the edge. The plan states the test controls' constants in
       every mode.
     - bench ``test=core_reset`` (readies low from the second reset edge);
       sign-off slack check of the reset ports' 1 ns budget (run R10)
   * - U1
     - The rate on random slices was derived as 4 - 12/(T + 3), which assumes
       the backlogs spread evenly over all splits; with the four slices taking
       a request in the same cycle the rate is about 4 - 12/(2T + 3), so 3.9
       needs about 58 requests held in any order, not 117.
     - high
     - Section 4.2.1 now gives the cycle model's figure.
     - ``make rate-model`` (58 held: 3.899; the design's ports: 3.679); bench
       ``test=workload`` (3.683, run R11)
   * - U2
     - The pool sizes were judged on single 2,000-cycle windows, which spread
       by about 0.02 from seed to seed, and the 6-entry pool was rejected on
       seed 1 alone.
     - medium
     - Section 6.3 judges each pool on the mean of three seeds and on its area.
       The goal figure is still one window at the bench's seed.
     - run R11 (three seeds per pool); the window length is not changed, since
       the bench's runs must stay under 40 seconds together
   * - U3
     - The goal of 3.9 on random slices is dropped without saying when the
       outline was frozen, and the miss must stand as an open item.
     - medium
     - Section 6.3 states that the outline was frozen with the RTL at commit
       a07922d; the goal stands in ``signoff/pending`` with its figure and
       cause, and the README lists it as open.
     - sign-off goals check (run R12)
   * - U4
     - The reason given for the staging queue cites the random-slice rate of
       run R03, which a model of twelve credits alone does not reproduce.
     - low
     - The change rests on the measured rates before and after (3.360 and 3.683
       at the bench's seed) and on the R1 check with spread ports.
     - bench ``test=workload``; ``make r1-seeds`` (seeds 4 and 7 missed by 81
       and 108 before the change, every seed within 6 after)
   * - U5
     - A client that holds ``cl_rsp_ready`` low stops every slice whose queue
       head waits for it and then every port; the plan called this a slow-down
       and the interface stated no rule.
     - medium
     - The interface specification (section 4.1) states the stall and that a
       client must not make its ready wait on another port's response.
     - bench ``test=invalidate`` (port 3 stalled with twelve hits queued while
       an invalidation waits, then released; every request answered once)
   * - U6
     - Staging entries, the bypass into the egress register and the skid entry
       are places where a response looked up before an invalidation can wait.
     - high
     - Staging entries carry the drain mark and the drain waits for them
       (section 4.2).
     - bench ``test=invalidate`` (no Invalidate Completion while hits read
       before it are held at a stalled port). The pipeline model does not
       include the staging queue.
   * - U7
     - The staging queue could lose or duplicate a response if its occupancy or
       the egress space were read a cycle late.
     - medium
     - The number of heads taken is counted from the staging queue's own flops,
       and the egress space comes from the port's flops in the same cycle.
     - bench scoreboards (every accepted request answered exactly once) in
       ``test=stress``, ``test=random`` and ``test=full``. No run toggles
       ``cl_rsp_ready`` at random on every port.
   * - U8
     - With two heads taken, the round-robin pointer must move past the second,
       or the miss-answer queue can wait behind busy slices; two heads are not
       taken when two staging entries are held.
     - low
     - Section 4.2 states both.
     - not tested by a directed case
   * - U9
     - Some gates' enables may arrive late: the egress and skid gates depend on
       ``cl_rsp_ready``, and a gate's clock arrives earlier than its registers'
       clocks.
     - medium
     - The enables come from flops, except the egress and skid gates, which
       take the client's ready under its port budget.
     - sign-off slack check, whose clock-gating checks time every gate's enable
       at every corner (run R12)
   * - U10
     - A bank with reset values keeps its state if reset arrives while its gate
       is closed.
     - medium
     - Each gated bank with a reset takes it through the gate's enable.
     - ``make xcheck`` (four-state reset check, run R12)
   * - U11
     - With ``test_mode`` on the gates' test enable, every gate is open
       throughout test, so faults in the enable logic are not observed in
       capture.
     - low
     - Kept, as in the slice's FIFOs.
     - confirmed by stuck-at fault simulation of random scan patterns
       (``make scan-faults-slice`` and ``scan-faults-top``): no fault on a
       gate's enable pin, or in logic that reaches only enable pins, is
       detected in capture (slice 300, top 3,432 such faults)
   * - U12
     - The gated hold, egress and skid registers of a port have another clock
       latency than its ungated ingress register.
     - low
     - No change; the port budgets are timed with the tree's latencies.
     - sign-off slack and port checks in every mode (run R12)
   * - U13
     - Wording: the skid entry was said to keep the arbiters from ever waiting,
       the units table's clause on two heads read as the miss-answer queue's,
       the count of crossing nets left out the response, and 3.68 was given
       three times.
     - low
     - Sections 1, 4.1, 4.2 and 4.2.1 corrected.
     - \-
   * - V1
     - The interface specification gave 3.68 lookups per cycle on random
       slices while the plan gave 3.909 for the pools, each naming another
       run.
     - high
     - Section 4.1 of the interface specification gives 3.91 with the
       conditions of its measurement.
     - ``make rate-seeds`` (run R14)
   * - V2
     - The rate on random slices had no stated window, offered load, response
       readiness or pass rule, and the 4.0 on spread traffic no condition on
       fills.
     - medium
     - Section 4.1 states the count, the window, the offered load and the
       clients' readiness; plan section 4.2.1 states the pass rule (seed 1
       and the mean of twelve seeds).
     - ``make rate-seeds`` (run R14); a run at a stated miss rate is not made
   * - V3
     - Every order in the request-order table that a port can see is free, so
       the ordered rows (lookup, miss reaching the miss table) cannot be
       checked at the ports.
     - medium
     - No change: the ordered rows decide which of two misses opens a slot
       (section 4.2). Their visible outcome is one Translation Request for
       two misses on one page, both answered from its completion.
     - message model (one port, two slices, requests leaving in either
       order); no port-level directed test of two same-page misses behind an
       older request in the pool is written (open)
   * - V4
     - A request can wait in the pool while an invalidation of its page
       arrives, and which translation it may then get was not stated.
     - high
     - No change: a request in the pool has not been looked up, so it sees
       the cache as it stands when it leaves the pool, and the rules of
       section 4.3 apply from there.
     - message model assertion that no response carries an invalidated
       translation
   * - V5
     - Two ports missing on one page are said to share one completion
       whatever the cycles between them, which a marked slot would break.
     - medium
     - No change: the next row of the same table gives the outcome for a slot
       that an Invalidate Request has marked.
     - message model; bench ``test=invalidate``
   * - V6
     - The back-pressure text said that a slice stops once its queue's head
       is for a stalled port, while the plan shows it going on until its
       queue fills.
     - low
     - Section 4.1 corrected.
     - bench ``test=full`` (stalled clients under mixed traffic)
   * - V7
     - Waiting Translation Requests leave lowest slot first, so with
       ``ats_out_`` throttled a high slot has no stated bound on its wait.
     - medium
     - Requests are taken round robin from the send register's slot (plan
       section 4.3), with the bound of section 3.1.
     - ``make send-order-bench`` (bench ``atc_send_order_tb``, run by the
       top's sign-off on the RTL and netlists), which fails on release 1.1 with
       ``make send-order-bench-release``; ``make send-order-unit``; park model, bound
       invariant at two slots
   * - V8
     - The pool was said to hold eight accepted requests, but the ingress
       register holds a ninth.
     - low
     - Section 2.6 states nine requests and when ``cl_req_ready`` is low.
     - not tested by a directed case (open)
   * - V9
     - A core reset with requests in the pools was not covered.
     - medium
     - The pool's valid bits are reset with the core; its data bits are not,
       because a request is read only behind its valid bit.
     - ``make xcheck`` and its bad case that removes the pool's reset (run
       R14); bench ``test=core_reset``
   * - V10
     - The slice hash takes in the PASID as well as the 2 MB region, and its
       bit-level definition leaves chunk padding open.
     - low
     - No change: the hash is that of release 1.0, and the reference model
       holds its bit-level definition.
     - bench (its check of order by slice uses the model's hash)
   * - V11
     - The closed-form rate model gives other figures than those listed for
       six and eight entries, and seven entries already reach 3.9 on the
       mean.
     - low
     - Plan section 4.2.1 names the per-port model that gives the listed
       figures, and chooses eight as the smallest size that reaches 3.9 at
       seed 1 as well.
     - ``make rate-model``; ``make rate-seeds``; windows long enough to tell
       seven from eight apart are not run
   * - V12
     - The plan did not restate the outline, the regions' fill or the wiring
       through the centre after the pools.
     - medium
     - Plan section 6.2 gives the region table at each band split tried and
       the global-route result of each.
     - run R14 (global route overflows in the north band: open)
   * - V13
     - The hit latency of a request that waits in the pool was not given.
     - low
     - Section 4.1 states that the wait adds to the latency.
     - bench figure ``bench_hit_latency_max`` (7 cycles, run R14); no
       directed case with an older request waiting
   * - W1
     - With all slots taken and the park full, each freed slot went to the
       miss held in the insert stage. While the slices kept missing on new
       pages, the parked misses were never answered.
     - high
     - A park entry now holds a chain (the page's key and the head of its
       waiters), not a whole miss. The oldest entry moves into a slot as
       soon as one is free, outside the insert stage, and a miss that finds
       no chain parks whenever the park holds an entry, so slots open in the
       order of the misses that needed them and no later miss passes a
       parked one.
     - ``make park`` (new pages past a full park, no later miss served
       first); bench ``test=full``
   * - W2
     - Two parked misses on one page with another page between them: only
       the miss right behind the one that opened the page went back, so the
       other opened a second slot once the first chain had closed.
     - medium
     - Misses on a parked page join its chain in the park, since the CAM
       covers the park entries too, so a page has one chain at a time.
     - ``make park`` (two parked misses on one page, another between them,
       the page's completion returned at once)
   * - W3
     - The specification called 45 Translation Requests a failure but
       allowed a second request for a page whose chain closed while its miss
       was parked, so a testbench could not reject it.
     - medium
     - Interface specification section 4.2 states that no second chain or
       request is made while a chain is open, in a slot or in the park, and
       that any extra request comes from a miss that reaches the table after
       its page's completion.
     - bench ``test=full`` (40 Translation Requests); ``make park``
   * - W4
     - The ordered row of the request-order table had no outcome visible at
       the ports once the opening of slots was free in both columns.
     - low
     - The row of the opening of slots was dropped. Section 4.2 gives the
       order of slot opening and the rule of W3, which the ports show.
     - review of the text only
   * - W5
     - Wording: colons and semicolons that joined sentences, and "late hit"
       used for the decision to park.
     - low
     - Reworded.
     - review of the text only
   * - W6
     - The text did not say that a miss in the compare stage follows a park
       entry that moves into a slot in the same cycle, so it could join
       another page's chain written into the freed entry, or open a second
       chain.
     - high
     - The RTL moves the entry's match bits to the new slot in both stages.
       Plan section 4.3 and interface section 4.2 now state it, and that
       entries keep their index.
     - ``make park`` (a join in the cycle of the move, swept over the
       compare and insert stages)
   * - W7
     - Two misses on a new page in successive cycles while the first parks:
       the direct key compare was stated for an opened slot only.
     - medium
     - The RTL compares against the entry being parked as well. Both
       sections now say so.
     - ``make park`` (two misses in successive cycles, park holding an
       entry and park full)
   * - W8
     - "No second Translation Request" contradicted the stale resend and the
       requests after a core reset.
     - medium
     - Section 4.2 states the rule by rtag, with both exceptions.
     - bench ``test=invalidate`` and ``test=core_reset``
   * - W9
     - The marking of a chain that is parked when an invalidation arrives
       was not stated.
     - medium
     - Section 4.4 states that parked chains are not marked, and that a
       slot opening during the marking can be marked or not.
     - review of the text only; no directed case with a parked chain under
       an invalidation
   * - W10
     - Misses also wait while all 128 waiters are taken, which the text on
       the full park left out.
     - low
     - Section 4.2 says so.
     - review of the text only
   * - W11
     - The fairness argument did not say how misses are taken from the four
       slices' FIFOs.
     - low
     - Plan section 4.3 states the round robin and its bound.
     - review of the text only
   * - W12
     - The register count left out the valid bits and pointers.
     - low
     - Reworded.
     - review of the text only
   * - W13
     - Wording: the row of two ports missing on one page still spoke of the
       first miss's slot, and the move was read as sending the request at
       once.
     - low
     - Reworded in section 4.2 and in the table of section 4.7.
     - review of the text only
   * - X1
     - The bound of 32 requests leaving on ``ats_out_`` during a wait counted
       only the outbound register, but the request register can hold a
       second one. With the stream stalled, slot 0 in the outbound register,
       slot 1 in the request register and slot 5 in the send register, slot
       6 opening as the stream resumes and stale drops of slots 0, 1 and 5,
       33 others leave before slot 6.
     - high
     - Section 3.1 states 33, with both registers as the reason.
     - ``make send-order-unit`` case e (33 reached, limit 33); the top-level bench
       ``atc_send_order_tb`` checks 33
   * - X2
     - A wait was said to begin in the cycle the slot opens, which counts the
       take in that cycle and lets the slot just taken be taken twice more
       (32 takes of other slots in the sequence of X1).
     - medium
     - Section 3.1: a request waits from the cycle after its slot opens or
       its stale completion is dropped, and a slot that begins to wait after
       the register has loaded is passed over once.
     - ``make send-order-unit`` case e and the order model over every case; the
       bound counted from the opening edge fails in ``make send-order-unit-bad``
   * - X3
     - Requests were said to leave on successive cycles while
       ``ats_out_ready`` is high, but a completion taken by the miss table
       and an Invalidate Completion each take a cycle, and a dropped stale
       completion sends again.
     - medium
     - Section 3.1 states the gaps and the second send.
     - ``make send-order-unit`` case f (every gap follows a completion taken)
   * - X4
     - "The first slot after its own" did not say that the register's own
       slot is searched last, which a model needs when a lone slot's stale
       completion is dropped; "holds slot 0" after reset mixed the slot with
       the register being empty.
     - low
     - Section 3.1 reworded.
     - ``make send-order-unit`` case g (a lone stale slot is sent again)
