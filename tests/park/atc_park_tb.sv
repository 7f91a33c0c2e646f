// ============================================================================
// atc_park_tb.sv
// Miss table joins, park and Translation Request counts
// ============================================================================

`timescale 1ns/1ps

module atc_park_tb;

  import atc_pkg::*;

  localparam int SLOT_W        = $clog2(REQ_SLOTS);
  localparam int MISS_IDS      = 1 << (PORT_W + TAG_W);
  localparam int WAIT_LIMIT    = 3000;
  localparam int QUIET         = 24;
  localparam int READY_PERCENT = 80;
  localparam int TIMEOUT_NS    = 400000;
  localparam int LATER_LIMIT   = 0;
  localparam int PARK_ENTRIES  = 4;
  localparam int RELEASE_EARLY = 2;
  localparam int RELEASE_LATE  = 5;

  // --------------------------------------------------------------------------
  // Clock and design ports
  // --------------------------------------------------------------------------
  logic                                clk        = 1'b0;
  logic                                rst_n      = 1'b0;
  logic                                keep_rst_n = 1'b0;

  logic [NUM_SLICES-1:0]               miss_valid = '0;
  logic [NUM_SLICES-1:0][SREQ_W-1:0]   miss_data  = '0;
  logic [NUM_SLICES-1:0]               miss_credit;

  logic                                tr_valid;
  logic                                tr_ready     = 1'b0;
  logic [TAG_W-1:0]                    tr_rtag;
  logic [PASID_W-1:0]                  tr_pasid;
  logic [VPN_W-1:0]                    tr_vpn;
  logic                                out_tr_valid = 1'b0;
  logic [SLOT_W-1:0]                   out_tr_slot  = '0;

  logic                                epoch;
  logic [REQ_SLOTS-1:0]                awaiting;
  logic [REQ_SLOTS-1:0]                orphan;

  logic                                cpl_valid  = 1'b0;
  logic                                cpl_ready;
  logic [SLOT_W-1:0]                   cpl_slot   = '0;
  logic [1:0]                          cpl_status = '0;
  logic [PPN_W-1:0]                    cpl_ppn    = '0;
  logic [5:0]                          cpl_size   = '0;
  logic [PERM_W-1:0]                   cpl_perm   = '0;
  logic                                cpl_idle;

  logic [REQ_SLOTS-1:0]                slot_valid;
  logic [REQ_SLOTS-1:0][PASID_W-1:0]   slot_pasid;
  logic [REQ_SLOTS-1:0][VPN_W-1:0]     slot_vpn;

  logic                                fill_push_valid;
  logic [1:0]                          fill_push_slice;
  logic [FILL_W-1:0]                   fill_push_data;

  logic                                ans_valid;
  logic [PORT_W-1:0]                   ans_port;
  logic [CL_RSP_W-1:0]                 ans_data;
  logic [3:0]                          chains_pending;
  logic                                chain_done;
  logic                                ev_stale_drop;

  always #0.5 clk = ~clk;

  atc_miss_table dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .keep_rst_n      (keep_rst_n),
    .test_mode       (1'b0),
    .cfg_enable      (1'b1),
    .miss_valid      (miss_valid),
    .miss_data       (miss_data),
    .miss_credit     (miss_credit),
    .tr_valid        (tr_valid),
    .tr_ready        (tr_ready),
    .tr_rtag         (tr_rtag),
    .tr_pasid        (tr_pasid),
    .tr_vpn          (tr_vpn),
    .out_tr_valid    (out_tr_valid),
    .out_tr_slot     (out_tr_slot),
    .ats_out_ready   (1'b1),
    .epoch           (epoch),
    .awaiting        (awaiting),
    .orphan          (orphan),
    .hdr_valid       (1'b0),
    .hdr_slot        ('0),
    .hdr_orphan      (1'b0),
    .cpl_valid       (cpl_valid),
    .cpl_ready       (cpl_ready),
    .cpl_slot        (cpl_slot),
    .cpl_status      (cpl_status),
    .cpl_ppn         (cpl_ppn),
    .cpl_size        (cpl_size),
    .cpl_perm        (cpl_perm),
    .cpl_idle        (cpl_idle),
    .slot_valid      (slot_valid),
    .slot_pasid      (slot_pasid),
    .slot_vpn        (slot_vpn),
    .mark_stale      ('0),
    .mark_nofill     ('0),
    .fill_push_valid (fill_push_valid),
    .fill_push_ready (1'b1),
    .fill_push_slice (fill_push_slice),
    .fill_push_data  (fill_push_data),
    .ans_valid       (ans_valid),
    .ans_ready       (1'b1),
    .ans_port        (ans_port),
    .ans_data        (ans_data),
    .chains_pending  (chains_pending),
    .chain_done      (chain_done),
    .ev_stale_drop   (ev_stale_drop)
  );

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------
  // A miss is named by {tag, port}, which every miss of a run gets once, so
  // an answer identifies its miss.
  typedef struct {
    bit                 used;
    bit                 pushed;
    bit                 answered;
    int                 push_cycle;
    int                 arrival;
    int                 compare_cycle;
    int                 request;
    logic [PASID_W-1:0] pasid;
    logic [VPN_W-1:0]   vpn;
  } miss_t;

  typedef struct {
    int                 slot;
    logic [PASID_W-1:0] pasid;
    logic [VPN_W-1:0]   vpn;
    logic [1:0]         status;
    logic [PPN_W-1:0]   ppn;
    logic [5:0]         size;
    logic [PERM_W-1:0]  perm;
    int                 accept_cycle;
  } completion_t;

  miss_t              misses [MISS_IDS];
  int                 next_id = 0;
  int unsigned        slice_queue [NUM_SLICES][$];
  int unsigned        fifo_queue [NUM_SLICES][$];
  int                 credits [NUM_SLICES];

  completion_t        completions [$];
  bit                 slot_open [REQ_SLOTS];
  logic [PASID_W-1:0] open_pasid [REQ_SLOTS];
  logic [VPN_W-1:0]   open_vpn [REQ_SLOTS];
  int                 tr_order [$];
  bit                 fault_page [logic [PASID_W+VPN_W-1:0]];
  int                 page_requests [logic [PASID_W+VPN_W-1:0]];
  int                 slot_opened [logic [PASID_W+VPN_W-1:0]];
  int                 arrived [$];
  logic [REQ_SLOTS-1:0] slot_was_valid = '0;
  logic [REQ_SLOTS-1:0][PASID_W+VPN_W-1:0] slot_was_key;

  int                 cycle          = 0;
  int                 idle           = 0;
  int                 tr_count       = 0;
  int                 answer_count   = 0;
  int                 arrival_count  = 0;
  int                 release_credit = 0;
  int                 release_slot   = -1;
  bit                 release_all    = 1'b0;
  bit                 checking       = 1'b0;
  bit                 cpl_taken      = 1'b0;
  bit                 mirror_pending = 1'b0;
  logic [SLOT_W-1:0]  mirror_slot;
  int                 fills_expected [NUM_SLICES];
  int                 fills_seen [NUM_SLICES];
  logic [REGION_W-1:0] next_region = REGION_W'(43'h155_0000);
  string              phase = "reset";

  function automatic void fail(string reason);
    $display("PARK FAIL: %s (%s, cycle %0d)", reason, phase, cycle);
    $finish;
  endfunction

  // Slice of a page: two low bits of the rotated XOR fold of {pasid, region}
  function automatic int page_slice(logic [PASID_W-1:0] pasid, logic [VPN_W-1:0] vpn);
    logic [63:0] key;
    logic [7:0]  chunk;
    logic [7:0]  folded;
    int          amount;
    key    = {1'b0, pasid, vpn[VPN_W-1:OFF_W]};
    folded = '0;
    for (int k = 0; k < 8; k++) begin
      chunk  = key[8*k +: 8];
      amount = (2 * k) % 8;
      if (amount != 0)
        chunk = (chunk << amount) | (chunk >> (8 - amount));
      folded = folded ^ chunk;
    end
    return int'(folded[1:0]);
  endfunction

  function automatic logic [VPN_W-1:0] new_page(int slice, logic [PASID_W-1:0] pasid);
    logic [VPN_W-1:0] vpn;
    do begin
      next_region = next_region + 1'b1;
      vpn = {next_region, OFF_W'(next_region * 37)};
    end while (page_slice(pasid, vpn) != slice);
    return vpn;
  endfunction

  function automatic logic [CL_RSP_W-1:0] expected_answer(completion_t done, int id);
    logic [PPN_W-1:0] offset;
    offset = PPN_W'(misses[id].vpn & ((VPN_W'(1) << done.size) - 1'b1));
    if (done.status != STATUS_OK)
      return {8'h00, STATUS_FAULT, PERM_W'(0), PPN_W'(0), TAG_W'(id >> PORT_W)};
    return {8'h00, STATUS_OK, done.perm, PPN_W'(done.ppn + offset), TAG_W'(id >> PORT_W)};
  endfunction

  // --------------------------------------------------------------------------
  // Drivers
  // --------------------------------------------------------------------------
  function automatic void start_completion(int slot);
    int number;
    number     = completions.size();
    cpl_slot   = SLOT_W'(slot);
    cpl_status = fault_page.exists({open_pasid[slot], open_vpn[slot]}) ? 2'b10 : STATUS_OK;
    cpl_size   = 6'(number % 5);
    cpl_perm   = PERM_W'(number * 7 + 1);
    cpl_ppn    = PPN_W'((number + 1) << 12);
    cpl_valid  = 1'b1;

    // A 2 MB range based on the last physical page, so the answer wraps
    if (number % 11 == 5) begin
      cpl_size = 6'(OFF_W);
      cpl_ppn  = '1;
    end
  endfunction

  always @(negedge clk) begin
    int unsigned      id;
    int               chosen;

    // Slice misses within their credits
    for (int s = 0; s < NUM_SLICES; s++) begin
      miss_valid[s] = 1'b0;
      if (checking && slice_queue[s].size() != 0 && credits[s] > 0) begin
        id            = slice_queue[s].pop_front();
        miss_valid[s] = 1'b1;
        miss_data[s]  = {PORT_W'(id), misses[id].vpn, misses[id].pasid, TAG_W'(id >> PORT_W)};
      end
    end

    // Request stream and the builder's send marks
    tr_ready       = checking && $urandom_range(99) < READY_PERCENT;
    out_tr_valid   = mirror_pending;
    out_tr_slot    = mirror_slot;
    mirror_pending = 1'b0;

    // Completions in request order, or one slot named ahead
    if (cpl_valid && cpl_taken) begin
      cpl_valid = 1'b0;
      cpl_taken = 1'b0;
    end
    if (!cpl_valid && release_slot >= 0) begin
      foreach (tr_order[k])
        if (tr_order[k] == release_slot)
          chosen = k;
      tr_order.delete(chosen);
      start_completion(release_slot);
      release_slot = -1;
    end
    if (!cpl_valid && tr_order.size() != 0 && (release_all || release_credit > 0)) begin
      if (!release_all)
        release_credit--;
      start_completion(tr_order.pop_front());
    end
  end

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    int               id;
    int               slot;
    completion_t      done;
    bit               found;
    bit               waiting;
    logic [CL_RSP_W-1:0] expected;

    cycle++;
    idle++;
    if (checking) begin
      if ($isunknown({miss_credit, tr_valid, cpl_ready, ans_valid, fill_push_valid}))
        fail("unknown control output");

      // Credits and pushes
      // Credits come back in the order in which the table takes misses from
      // the slice FIFOs, so they number the misses by arrival.
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (miss_credit[s]) begin
          credits[s]++;
          if (fifo_queue[s].size() == 0)
            fail($sformatf("slice %0d got a credit for no miss", s));
          id                      = fifo_queue[s].pop_front();
          misses[id].arrival       = ++arrival_count;
          misses[id].compare_cycle = cycle;
          arrived.push_back(id);
        end
        if (miss_valid[s]) begin
          credits[s]--;
          id = int'(miss_data[s][SREQ_W-1 -: PORT_W]) | (int'(miss_data[s][CLQ_TAG_LO +: TAG_W]) << PORT_W);
          misses[id].pushed     = 1'b1;
          misses[id].push_cycle = cycle;
          fifo_queue[s].push_back(id);
          idle = 0;
        end
        if (credits[s] > MISS_DEPTH)
          fail($sformatf("slice %0d got a credit for no miss", s));
      end

      // Translation Requests
      if (tr_valid && tr_ready) begin
        slot = int'(tr_rtag[SLOT_W-1:0]);
        if (tr_rtag[6:5] != 2'b00 || tr_rtag[7] != 1'b0)
          fail($sformatf("rtag %h is not {epoch 0, 2'b00, slot}", tr_rtag));
        if (slot_open[slot])
          fail($sformatf("Translation Request on slot %0d before its completion", slot));
        for (int other = 0; other < REQ_SLOTS; other++)
          if (slot_open[other] && open_pasid[other] == tr_pasid && open_vpn[other] == tr_vpn)
            fail($sformatf("second Translation Request for page %h while slot %0d is open", tr_vpn, other));
        waiting = 1'b0;
        for (int m = 0; m < next_id; m++) begin
          if (misses[m].pushed && !misses[m].answered && misses[m].pasid == tr_pasid && misses[m].vpn == tr_vpn) begin
            waiting = 1'b1;
            if (misses[m].request == 0)
              misses[m].request = tr_count + 1;
          end
        end
        if (!waiting)
          fail($sformatf("Translation Request for page %h that no waiting miss asked for", tr_vpn));
        slot_open[slot]  = 1'b1;
        open_pasid[slot] = tr_pasid;
        open_vpn[slot]   = tr_vpn;
        tr_order.push_back(slot);
        tr_count++;
        if (page_requests.exists({tr_pasid, tr_vpn}))
          page_requests[{tr_pasid, tr_vpn}]++;
        else
          page_requests[{tr_pasid, tr_vpn}] = 1;
        mirror_pending = 1'b1;
        mirror_slot    = SLOT_W'(slot);
        idle = 0;
      end

      // Completions
      if (cpl_valid && cpl_ready) begin
        done.slot         = int'(cpl_slot);
        done.pasid        = open_pasid[cpl_slot];
        done.vpn          = open_vpn[cpl_slot];
        done.status       = cpl_status;
        done.ppn          = cpl_ppn;
        done.size         = cpl_size;
        done.perm         = cpl_perm;
        done.accept_cycle = cycle;
        completions.push_back(done);
        slot_open[cpl_slot] = 1'b0;
        if (cpl_status == STATUS_OK)
          fills_expected[page_slice(done.pasid, done.vpn)]++;
        cpl_taken = 1'b1;
        idle = 0;
      end

      // Answers
      if (ans_valid) begin
        id = int'(ans_port) | (int'(ans_data[CLR_TAG_LO +: TAG_W]) << PORT_W);
        if (!misses[id].used || !misses[id].pushed)
          fail($sformatf("answer for port %0d tag %h, which no miss carried", ans_port, ans_data[7:0]));
        if (misses[id].answered)
          fail($sformatf("second answer for port %0d tag %h", ans_port, ans_data[7:0]));
        misses[id].answered = 1'b1;

        // The first completion of its page accepted after the push
        found = 1'b0;
        foreach (completions[c]) begin
          if (!found && completions[c].accept_cycle > misses[id].push_cycle
              && completions[c].pasid == misses[id].pasid && completions[c].vpn == misses[id].vpn) begin
            done  = completions[c];
            found = 1'b1;
          end
        end
        if (!found)
          fail($sformatf("port %0d tag %h answered before any completion of page %h",
                         ans_port, ans_data[7:0], misses[id].vpn));
        expected = expected_answer(done, id);
        if (ans_data !== expected)
          fail($sformatf("port %0d tag %h on page %h answered %h, its completion on slot %0d gives %h",
                         ans_port, ans_data[7:0], misses[id].vpn, ans_data, done.slot, expected));
        answer_count++;
        idle = 0;
      end

      if (fill_push_valid) begin
        fills_seen[fill_push_slice]++;
        idle = 0;
      end

      // Slots taking a page
      for (int k = 0; k < REQ_SLOTS; k++)
        if (slot_valid[k] && !(slot_was_valid[k] && slot_was_key[k] == {slot_pasid[k], slot_vpn[k]}))
          slot_opened[{slot_pasid[k], slot_vpn[k]}] = cycle;
      slot_was_valid = slot_valid;
      for (int k = 0; k < REQ_SLOTS; k++)
        slot_was_key[k] = {slot_pasid[k], slot_vpn[k]};
    end
  end

  initial begin
    #(TIMEOUT_NS);
    fail("timeout");
  end

  // --------------------------------------------------------------------------
  // Stimulus tasks
  // --------------------------------------------------------------------------
  function automatic int add_miss(int slice, logic [PASID_W-1:0] pasid, logic [VPN_W-1:0] vpn);
    int id;
    id = next_id++;
    misses[id].used  = 1'b1;
    misses[id].pasid = pasid;
    misses[id].vpn   = vpn;
    slice_queue[slice].push_back(id);
    return id;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit all_taken();
    for (int s = 0; s < NUM_SLICES; s++)
      if (slice_queue[s].size() != 0 || credits[s] != MISS_DEPTH)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit all_answered();
    for (int m = 0; m < next_id; m++)
      if (!misses[m].answered)
        return 1'b0;
    return 1'b1;
  endfunction

  // Every miss left its slice FIFO, then nothing moved for a while
  task automatic wait_quiet(string reason);
    int waited = 0;
    while (!(all_taken() && idle >= QUIET)) begin
      @(negedge clk);
      if (++waited > WAIT_LIMIT)
        fail(reason);
    end
  endtask

  task automatic wait_requests(int count, string reason);
    int waited = 0;
    while (tr_count < count) begin
      @(negedge clk);
      if (++waited > WAIT_LIMIT)
        fail(reason);
    end
  endtask

  task automatic wait_completions(int count);
    int waited = 0;
    while (completions.size() < count) begin
      @(negedge clk);
      if (++waited > WAIT_LIMIT)
        fail("completion not accepted");
    end
  endtask

  task automatic expect_requests(int count, string reason);
    if (tr_count != count)
      fail($sformatf("%s: %0d Translation Requests, expected %0d", reason, tr_count, count));
  endtask

  // Release every completion until each miss has its answer
  task automatic drain();
    int waited = 0;
    release_all = 1'b1;
    while (!(all_answered() && tr_order.size() == 0 && !cpl_valid && all_taken() && idle >= QUIET)) begin
      @(negedge clk);
      if (++waited > WAIT_LIMIT)
        fail("misses left without an answer");
    end
    release_all = 1'b0;
    for (int s = 0; s < NUM_SLICES; s++)
      if (fills_seen[s] != fills_expected[s])
        fail($sformatf("%0d fills to slice %0d, expected %0d", fills_seen[s], s, fills_expected[s]));
  endtask

  // One miss on a new page per slot, eight from each slice
  task automatic fill_slots(logic [PASID_W-1:0] pasid, output logic [VPN_W-1:0] pages [REQ_SLOTS]);
    int base;
    base = tr_count;
    for (int i = 0; i < REQ_SLOTS; i++) begin
      pages[i] = new_page(i % NUM_SLICES, pasid);
      void'(add_miss(i % NUM_SLICES, pasid, pages[i]));
    end
    wait_requests(base + REQ_SLOTS, "slots not filled");
    wait_quiet("slots not filled");
    expect_requests(base + REQ_SLOTS, "fill");
  endtask

  // One new page per slice, each parked before the next is added, so that
  // the park order is known
  task automatic fill_park(logic [PASID_W-1:0] pasid, ref logic [VPN_W-1:0] parked [$]);
    for (int n = 0; n < PARK_ENTRIES; n++) begin
      parked.push_back(new_page(n % NUM_SLICES, pasid));
      void'(add_miss(n % NUM_SLICES, pasid, parked[$]));
      wait_quiet("miss on a new page not parked");
    end
  endtask

  task automatic expect_page_requests(logic [PASID_W-1:0] pasid, logic [VPN_W-1:0] vpn, string reason);
    int count;
    count = page_requests.exists({pasid, vpn}) ? page_requests[{pasid, vpn}] : 0;
    if (count != 1)
      fail($sformatf("%s: %0d Translation Requests for page %h, expected 1", reason, count, vpn));
  endtask

  // Two misses on one page, taken from one slice in successive cycles
  task automatic add_pair(int slice, logic [PASID_W-1:0] pasid, logic [VPN_W-1:0] vpn,
                          output int first, output int second);
    int waited = 0;
    first  = add_miss(slice, pasid, vpn);
    second = add_miss(slice, pasid, vpn);
    while (misses[second].arrival == 0) begin
      @(negedge clk);
      if (++waited > WAIT_LIMIT)
        fail($sformatf("misses on page %h not taken", vpn));
    end
    if (misses[second].compare_cycle != misses[first].compare_cycle + 1)
      fail($sformatf("misses on page %h taken in cycles %0d and %0d, not in successive cycles",
                     vpn, misses[first].compare_cycle, misses[second].compare_cycle));
  endtask

  // Stage of a miss in a cycle: 1 compare, 2 insert, 0 neither or unknown.
  // The next miss is taken in the cycle in which this one enters the insert
  // stage, provided it already waited in a FIFO. The ports do not show when
  // the insert stage lets the miss go, so only its first insert cycle counts.
  function automatic int stage_at(int id, int at);
    int next;
    if (misses[id].arrival == 0 || misses[id].arrival >= arrived.size())
      return 0;
    next = arrived[misses[id].arrival];
    if (misses[next].push_cycle >= misses[id].compare_cycle)
      return 0;
    if (at >= misses[id].compare_cycle && at < misses[next].compare_cycle)
      return 1;
    if (at == misses[next].compare_cycle)
      return 2;
    return 0;
  endfunction

  function automatic int slot_of(logic [PASID_W-1:0] pasid, logic [VPN_W-1:0] vpn);
    for (int k = 0; k < REQ_SLOTS; k++)
      if (slot_open[k] && open_pasid[k] == pasid && open_vpn[k] == vpn)
        return k;
    fail($sformatf("page %h has no open slot", vpn));
    return -1;
  endfunction

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------
  logic [VPN_W-1:0] pages [REQ_SLOTS];

  task automatic case_joins_pass_new_page();
    logic [PASID_W-1:0] pasid = PASID_W'('h1_0001);
    logic [VPN_W-1:0]   page_a;
    int                 base;

    phase = "case 1, joins behind a new page";
    base  = tr_count;
    fill_slots(pasid, pages);

    page_a = new_page(0, pasid);
    void'(add_miss(0, pasid, page_a));
    wait_cycles(6);

    // Six joins from slice 0 exceed its FIFO
    for (int j = 0; j < 6; j++)
      void'(add_miss(0, pasid, pages[4 * j]));
    for (int s = 1; s < NUM_SLICES; s++)
      for (int j = 0; j < 3; j++)
        void'(add_miss(s, pasid, pages[4 * j + s]));
    wait_quiet("joins held behind a miss that found no free slot");
    expect_requests(base + REQ_SLOTS, "joins with completions held");

    drain();
    expect_requests(base + REQ_SLOTS + 1, "case 1");
  endtask

  task automatic case_two_parked_one_page();
    logic [PASID_W-1:0] pasid = PASID_W'('h2_0002);
    logic [VPN_W-1:0]   page_b;
    int                 base;
    int                 first;
    int                 second;
    int                 count;

    phase = "case 2, two parked misses on one page";
    base  = tr_count;
    fill_slots(pasid, pages);

    page_b = new_page(2, pasid);
    first  = add_miss(2, pasid, page_b);
    second = add_miss(2, pasid, page_b);
    wait_quiet("misses on a new page not taken");
    expect_requests(base + REQ_SLOTS, "parked misses with completions held");

    release_credit = 1;
    wait_requests(base + REQ_SLOTS + 1, "no Translation Request after a slot was freed");
    if (open_pasid[tr_order[$]] != pasid || open_vpn[tr_order[$]] != page_b)
      fail("the freed slot did not go to the parked page");
    wait_quiet("parked misses not taken");
    expect_requests(base + REQ_SLOTS + 1, "one freed slot");
    if (misses[first].answered || misses[second].answered)
      fail("parked miss answered before its completion");

    // Complete page B ahead of the held slots, so that a second miss still
    // parked would find no chain and send another Translation Request.
    count        = completions.size();
    release_slot = tr_order[$];
    wait_completions(count + 1);
    wait_quiet("parked misses not answered");
    if (!misses[first].answered || !misses[second].answered)
      fail("parked misses not answered from their page's completion");
    expect_requests(base + REQ_SLOTS + 1, "both parked misses answered");

    drain();
    expect_requests(base + REQ_SLOTS + 1, "case 2");
  endtask

  task automatic case_park_full();
    logic [PASID_W-1:0] pasid = PASID_W'('h3_0003);
    logic [VPN_W-1:0]   page;
    int                 base;
    int                 slot;
    int                 late_slots [8];

    phase = "case 3, full park";
    base  = tr_count;
    fill_slots(pasid, pages);

    // Four new pages, the third answered with a fault
    for (int n = 0; n < 4; n++) begin
      page = new_page(n, pasid);
      if (n == 2)
        fault_page[{pasid, page}] = 1'b1;
      void'(add_miss(n, pasid, page));
    end
    wait_cycles(8);

    // Joins on the chains released last, so none closes under a held join
    foreach (late_slots[k])
      late_slots[k] = tr_order[REQ_SLOTS - 8 + k];
    for (int j = 0; j < 8; j++) begin
      slot = late_slots[j];
      void'(add_miss(page_slice(open_pasid[slot], open_vpn[slot]), open_pasid[slot], open_vpn[slot]));
    end
    wait_quiet("joins held with four misses parked");
    expect_requests(base + REQ_SLOTS, "four parked misses");

    // Fifth new page, and joins that may wait behind it
    page = new_page(1, pasid);
    void'(add_miss(1, pasid, page));
    wait_cycles(8);
    for (int j = 0; j < 8; j++) begin
      slot = late_slots[j];
      void'(add_miss(page_slice(open_pasid[slot], open_vpn[slot]), open_pasid[slot], open_vpn[slot]));
    end
    wait_cycles(40);
    expect_requests(base + REQ_SLOTS, "full park with completions held");

    // One completion at a time
    for (int step = 0; step < 2 * REQ_SLOTS && !(all_answered() && tr_order.size() == 0); step++) begin
      if (tr_order.size() != 0) begin
        release_credit = 1;
        wait_completions(completions.size() + 1);
      end
      wait_cycles(QUIET);
    end
    if (!(all_answered() && tr_order.size() == 0))
      fail("parked misses left after the completions were released one at a time");
    drain();
    expect_requests(base + REQ_SLOTS + 5, "case 3");
  endtask

  task automatic case_miss_after_completion();
    logic [PASID_W-1:0] pasid = PASID_W'('h4_0004);
    logic [VPN_W-1:0]   closed [NUM_SLICES];
    logic [VPN_W-1:0]   answering [NUM_SLICES];
    int                 base;
    int                 count;

    phase = "case 4, miss after the completion";
    base  = tr_count;

    // After the chain was answered
    for (int s = 0; s < NUM_SLICES; s++) begin
      closed[s] = new_page(s, pasid);
      void'(add_miss(s, pasid, closed[s]));
    end
    wait_requests(base + NUM_SLICES, "first requests not sent");
    drain();
    for (int s = 0; s < NUM_SLICES; s++)
      void'(add_miss(s, pasid, closed[s]));
    wait_requests(base + 2 * NUM_SLICES, "miss after its page's completion sent no Translation Request");
    drain();
    expect_requests(base + 2 * NUM_SLICES, "after answered chains");

    // While the chain is answered, one cycle after its completion
    base = tr_count;
    for (int s = 0; s < NUM_SLICES; s++) begin
      answering[s] = new_page(s, pasid);
      for (int j = 0; j < 3; j++)
        void'(add_miss(s, pasid, answering[s]));
    end
    wait_requests(base + NUM_SLICES, "first requests not sent");
    wait_quiet("joins not taken");
    for (int s = 0; s < NUM_SLICES; s++) begin
      count          = completions.size();
      release_credit = 1;
      wait_completions(count + 1);
      void'(add_miss(page_slice(pasid, completions[count].vpn), pasid, completions[count].vpn));
    end
    wait_requests(base + 2 * NUM_SLICES, "miss after its page's completion sent no Translation Request");
    drain();
    expect_requests(base + 2 * NUM_SLICES, "case 4");
  endtask

  task automatic case_stream_past_full_park();
    logic [PASID_W-1:0] pasid = PASID_W'('h5_0005);
    int                 ids [$];
    int                 base;
    int                 count;
    int                 later;
    int                 earlier;
    int                 worst;
    int                 worst_id;

    phase = "case 5, new pages past a full park";
    base  = tr_count;
    fill_slots(pasid, pages);

    // Four parked misses
    for (int n = 0; n < NUM_SLICES; n++)
      ids.push_back(add_miss(n, pasid, new_page(n, pasid)));
    wait_quiet("misses on new pages not parked");
    expect_requests(base + REQ_SLOTS, "four parked misses");

    // New pages from every slice, more than the slice FIFOs hold
    for (int n = 0; n < 6 * NUM_SLICES; n++)
      ids.push_back(add_miss(n % NUM_SLICES, pasid, new_page(n % NUM_SLICES, pasid)));
    wait_cycles(40);
    expect_requests(base + REQ_SLOTS, "full park with completions held");

    // One completion at a time, the next one after a varying gap
    for (int step = 0; step < ids.size(); step++) begin
      count          = completions.size();
      release_credit = 1;
      wait_completions(count + 1);
      wait_requests(base + REQ_SLOTS + step + 1, "no Translation Request after a slot was freed");
      wait_cycles(step % 4 == 3 ? QUIET : 3 * (step % 4));
    end
    wait_cycles(QUIET);
    expect_requests(base + REQ_SLOTS + ids.size(), "every new page opened once");

    // Later misses that opened their slots first
    worst = 0;
    foreach (ids[i]) begin
      later = 0;
      foreach (ids[j])
        if (misses[ids[j]].arrival > misses[ids[i]].arrival && misses[ids[j]].request < misses[ids[i]].request)
          later++;
      if (later > worst) begin
        worst    = later;
        worst_id = ids[i];
      end
    end
    if (worst > LATER_LIMIT) begin
      earlier = 0;
      foreach (ids[j])
        if (misses[ids[j]].arrival < misses[worst_id].arrival)
          earlier++;
      fail($sformatf("miss on page %h, arrival %0d of %0d, opened its slot after %0d misses that arrived later",
                     misses[worst_id].vpn, earlier + 1, ids.size(), worst));
    end

    drain();
    expect_requests(base + REQ_SLOTS + ids.size(), "case 5");
  endtask

  task automatic case_parked_around_other_page();
    logic [PASID_W-1:0] pasid = PASID_W'('h6_0006);
    logic [VPN_W-1:0]   page_p;
    logic [VPN_W-1:0]   page_q;
    int                 first;
    int                 other;
    int                 second;
    int                 base;
    int                 count;

    phase = "case 6, parked misses on one page around another";
    base  = tr_count;
    fill_slots(pasid, pages);

    // Park P, then Q, then P again
    page_p = new_page(1, pasid);
    page_q = new_page(3, pasid);
    first  = add_miss(1, pasid, page_p);
    wait_quiet("first miss on page P not taken");
    other  = add_miss(3, pasid, page_q);
    wait_quiet("miss on page Q not taken");
    second = add_miss(1, pasid, page_p);
    wait_quiet("second miss on page P not taken");
    expect_requests(base + REQ_SLOTS, "three parked misses with completions held");

    // The oldest parked miss takes the freed slot
    release_credit = 1;
    wait_requests(base + REQ_SLOTS + 1, "no Translation Request after a slot was freed");
    if (open_pasid[tr_order[$]] != pasid || open_vpn[tr_order[$]] != page_p)
      fail("the freed slot did not go to the oldest parked miss");

    // Complete page P at once, ahead of the held slots. The second miss on P
    // must have joined by then, or it finds the chain closed and P's slot
    // free and sends a second request.
    count        = completions.size();
    release_slot = tr_order[$];
    wait_completions(count + 1);
    wait_requests(base + REQ_SLOTS + 2, "parked miss on page Q did not take the slot of page P");
    if (open_pasid[tr_order[$]] == pasid && open_vpn[tr_order[$]] == page_p)
      fail("second Translation Request for page P, its second parked miss did not join the chain");
    if (open_pasid[tr_order[$]] != pasid || open_vpn[tr_order[$]] != page_q)
      fail("the slot of page P did not go to the parked miss on page Q");
    wait_quiet("parked misses not answered");
    expect_requests(base + REQ_SLOTS + 2, "pages P and Q each requested once");
    if (!misses[first].answered || !misses[second].answered)
      fail("misses on page P not answered from its completion");
    if (misses[other].answered)
      fail("miss on page Q answered before its completion");

    drain();
    expect_requests(base + REQ_SLOTS + 2, "case 6");
  endtask

  task automatic case_successive_misses_parked();
    logic [PASID_W-1:0] pasid = PASID_W'('h7_0007);
    logic [VPN_W-1:0]   page_p;
    logic [VPN_W-1:0]   page_x;
    logic [VPN_W-1:0]   parked [$];
    int                 base;
    int                 first;
    int                 second;
    int                 count;

    phase = "case 7, two misses in successive cycles, park holding an entry";
    base  = tr_count;
    fill_slots(pasid, pages);

    page_p = new_page(0, pasid);
    void'(add_miss(0, pasid, page_p));
    wait_quiet("miss on page P not parked");

    // Second miss compared while the first is parked
    page_x = new_page(2, pasid);
    add_pair(2, pasid, page_x, first, second);
    wait_quiet("misses on page X not parked");
    expect_requests(base + REQ_SLOTS, "two parked pages with completions held");

    // P, then X, into freed slots
    release_credit = 2;
    wait_requests(base + REQ_SLOTS + 2, "parked pages not moved into freed slots");
    if (open_vpn[tr_order[$ - 1]] != page_p || open_vpn[tr_order[$]] != page_x)
      fail("freed slots did not go to pages P and X in park order");

    // Complete X at once. A second chain of X still parked would then move
    // into the freed slot and request X again.
    count        = completions.size();
    release_slot = tr_order[$];
    wait_completions(count + 1);
    wait_quiet("misses on page X not answered");
    if (!misses[first].answered || !misses[second].answered)
      fail("misses on page X not answered from its completion");
    expect_requests(base + REQ_SLOTS + 2, "page X completed");

    drain();
    expect_requests(base + REQ_SLOTS + 2, "case 7, park holding an entry");
    expect_page_requests(pasid, page_x, "case 7, park holding an entry");

    phase = "case 7, two misses in successive cycles, full park";
    base  = tr_count;
    fill_slots(pasid, pages);

    fill_park(pasid, parked);

    // First miss held in the insert stage, second in the compare stage
    page_x = new_page(1, pasid);
    add_pair(1, pasid, page_x, first, second);
    wait_quiet("misses on page X not taken");
    expect_requests(base + REQ_SLOTS, "full park with completions held");

    // One move, then X parks
    release_credit = 1;
    wait_requests(base + REQ_SLOTS + 1, "no Translation Request after a slot was freed");
    if (open_vpn[tr_order[$]] != parked[0])
      fail("the freed slot did not go to the oldest park entry");
    wait_quiet("misses on page X not parked");
    expect_requests(base + REQ_SLOTS + 1, "X parked behind three entries");

    // Four more moves, the last one X's
    release_credit = PARK_ENTRIES;
    wait_requests(base + REQ_SLOTS + PARK_ENTRIES + 1, "park entries not moved into freed slots");
    if (open_vpn[tr_order[$]] != page_x)
      fail("page X did not take the slot after the three entries ahead of it");
    count        = completions.size();
    release_slot = tr_order[$];
    wait_completions(count + 1);
    wait_quiet("misses on page X not answered");
    if (!misses[first].answered || !misses[second].answered)
      fail("misses on page X not answered from its completion");
    expect_requests(base + REQ_SLOTS + PARK_ENTRIES + 1, "page X completed");

    drain();
    expect_requests(base + REQ_SLOTS + PARK_ENTRIES + 1, "case 7, full park");
    expect_page_requests(pasid, page_x, "case 7, full park");
  endtask

  task automatic case_join_during_move();
    logic [PASID_W-1:0] pasid = PASID_W'('h8_0008);
    logic [VPN_W-1:0]   parked [$];
    logic [VPN_W-1:0]   opened [$];
    logic [VPN_W-1:0]   oldest;
    logic [VPN_W-1:0]   newest;
    int                 base;
    int                 requests;
    int                 step;
    int                 slice;
    int                 joining;
    int                 stage;
    int                 compare_hits;
    int                 insert_hits;

    phase = "case 8, join on the oldest park entry as it moves";
    base  = tr_count;
    fill_slots(pasid, pages);
    foreach (pages[i])
      opened.push_back(pages[i]);

    fill_park(pasid, parked);
    expect_requests(base + REQ_SLOTS, "full park with completions held");

    // The sweep frees the slots of pages 0 to 23 only. Pages 24 to 31 keep
    // theirs, and a join on one of them follows each pair, so that its
    // arrival marks the cycle in which the joining miss left the compare stage.
    step         = 0;
    compare_hits = 0;
    insert_hits  = 0;

    // Release time against three orders
    for (int offset = -RELEASE_EARLY; offset <= RELEASE_LATE; offset++) begin
      for (int order = 0; order < 3; order++) begin
        oldest   = parked.pop_front();
        slice    = page_slice(pasid, oldest);
        newest   = new_page(slice, pasid);
        requests = tr_count;
        parked.push_back(newest);

        // Longer chain on the page to be freed
        if (order == 2) begin
          for (int j = 0; j < 3; j++)
            void'(add_miss(page_slice(pasid, pages[step]), pasid, pages[step]));
          wait_quiet("joins on the page to be freed not taken");
        end

        if (offset < 0) begin
          release_slot = slot_of(pasid, pages[step]);
          wait_cycles(-offset);
        end
        if (order == 0) begin
          void'(add_miss(slice, pasid, newest));
          joining = add_miss(slice, pasid, oldest);
        end else begin
          joining = add_miss(slice, pasid, oldest);
          void'(add_miss(slice, pasid, newest));
        end
        void'(add_miss(slice, pasid, pages[REQ_SLOTS - 8 + 4 * (order % 2) + slice]));
        if (offset >= 0) begin
          wait_cycles(offset);
          release_slot = slot_of(pasid, pages[step]);
        end

        wait_requests(requests + 1, "no Translation Request after a slot was freed");
        if (open_vpn[tr_order[$]] != oldest)
          fail("the freed slot did not go to the oldest park entry");
        wait_quiet("misses around the move not taken");
        expect_requests(requests + 1, "one move");
        if (misses[joining].answered)
          fail("joining miss answered before its page's completion");

        // The slot outputs show a moved entry from the cycle after the move
        stage = stage_at(joining, slot_opened[{pasid, oldest}] - 1);
        if (stage == 1)
          compare_hits++;
        if (stage == 2)
          insert_hits++;
        opened.push_back(oldest);
        step++;
      end
    end
    foreach (parked[i])
      opened.push_back(parked[i]);

    drain();
    expect_requests(base + REQ_SLOTS + PARK_ENTRIES + step, "case 8");
    foreach (opened[i])
      expect_page_requests(pasid, opened[i], "case 8");
    $display("park bench: case 8, %0d moves, %0d with the joining miss in the compare stage, %0d in the insert stage",
             step, compare_hits, insert_hits);
    if (compare_hits == 0)
      fail("no move met the joining miss in the compare stage");
    if (insert_hits == 0)
      fail("no move met the joining miss in the insert stage");
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    void'($urandom(7));
    foreach (credits[s])
      credits[s] = MISS_DEPTH;
    foreach (fills_expected[s]) begin
      fills_expected[s] = 0;
      fills_seen[s]     = 0;
    end

    // Power-on reset of both domains
    wait_cycles(8);
    rst_n      = 1'b1;
    keep_rst_n = 1'b1;
    wait_cycles(8);
    checking = 1'b1;
    wait_cycles(4);

    case_joins_pass_new_page();
    case_two_parked_one_page();
    case_park_full();
    case_miss_after_completion();
    case_stream_past_full_park();
    case_parked_around_other_page();
    case_successive_misses_parked();
    case_join_during_move();

    phase = "end";
    if (!all_answered())
      fail("misses left without an answer");
    $display("park bench: %0d misses, %0d Translation Requests, %0d completions, %0d answers",
             next_id, tr_count, completions.size(), answer_count);
    $display("PARK PASS");
    $finish;
  end

endmodule
