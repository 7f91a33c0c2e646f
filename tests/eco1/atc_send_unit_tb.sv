// ============================================================================
// atc_send_unit_tb.sv
// Miss table send order, directed cases and bound
// ============================================================================

`timescale 1ns/1ps

module atc_send_unit_tb;

  import atc_pkg::*;

  localparam int SLOT_W        = $clog2(REQ_SLOTS);
  localparam int MISS_IDS      = 1 << (PORT_W + TAG_W);
  localparam int TAKE_LIMIT    = REQ_SLOTS - 1;
  localparam int LEAVE_LIMIT   = REQ_SLOTS;
  localparam int WAIT_LIMIT    = 3000;
  localparam int QUIET         = 24;
  localparam int RANDOM_CYCLES = 2500;
  localparam int TIMEOUT_NS    = 200000;

  localparam int READY_HOLD    = 0;
  localparam int READY_OPEN    = 1;
  localparam int READY_CREDIT  = 2;
  localparam int READY_RANDOM  = 3;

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
  logic                                hdr_valid  = 1'b0;
  logic [SLOT_W-1:0]                   hdr_slot   = '0;
  logic                                hdr_orphan = 1'b0;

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
  logic [REQ_SLOTS-1:0]                mark_stale = '0;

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
    .hdr_valid       (hdr_valid),
    .hdr_slot        (hdr_slot),
    .hdr_orphan      (hdr_orphan),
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
    .mark_stale      (mark_stale),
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
  typedef logic [PASID_W+VPN_W-1:0] key_t;

  localparam int PAGE_ADDED     = 0;
  localparam int PAGE_REQUESTED = 1;
  localparam int PAGE_DONE      = 2;
  localparam int PAGE_LOST      = 3;

  int          cycle    = 0;
  int          idle     = 0;
  string       phase    = "reset";

  // Misses, named {tag, port} while unanswered
  bit          id_busy [MISS_IDS];
  key_t        id_key [MISS_IDS];
  int          id_next = 0;
  int unsigned slice_queue [NUM_SLICES][$];
  int          credits [NUM_SLICES];
  int          slice_next = 0;
  key_t        recent [$];
  int          pages = 0;
  int          page_state [key_t];

  // Translation Requests and completions
  int          ready_mode    = READY_HOLD;
  int          ready_credit  = 0;
  int          ready_percent = 30;
  int          tr_count      = 0;
  int          tr_log [$];
  bit          mirror_pending = 1'b0;
  logic [SLOT_W-1:0] mirror_slot;
  bit          slot_sent [REQ_SLOTS];
  key_t        slot_key [REQ_SLOTS];
  int          sent_cycle [REQ_SLOTS];
  bit          resend_due [REQ_SLOTS];
  bit          marked [REQ_SLOTS];
  int          cpl_queue [$];
  int          orphan_queue [$];
  int          stale_queue [$];
  bit          cpl_taken = 1'b0;
  int          cpl_count = 0;
  int          openings  = 0;
  logic [REQ_SLOTS-1:0] valid_before = '0;
  bit          auto_complete = 1'b0;
  bit          complete_oldest = 1'b0;
  int          complete_delay = 0;

  // Bound checker
  bit          bound_on = 1'b0;
  bit          waiting [REQ_SLOTS];
  int          wait_takes [REQ_SLOTS];
  int          wait_leaves [REQ_SLOTS];
  logic [REQ_SLOTS-1:0] wait_seen [REQ_SLOTS];
  bit          began_with_take [REQ_SLOTS];
  logic [REQ_SLOTS-1:0] send_before = '0;
  bit          take_before = 1'b0;
  int          take_slot_before = 0;
  int          most_takes  = 0;
  int          most_leaves = 0;
  int          bound_errors = 0;
  int          held_sends = 0;
  int          edges = 0;
  int          wait_begin [REQ_SLOTS];
  int          take_edge [REQ_SLOTS];

  // Results
  bit          case_passed [$];
  bit          case_ok;
  int          errors = 0;

  function automatic void fail(string reason);
    errors++;
    case_ok = 1'b0;
    if (errors <= 40)
      $display("CHECK FAILED (%s, cycle %0d): %s", phase, cycle, reason);
  endfunction

  function automatic void bound_fail(string reason);
    bound_errors++;
    if (bound_errors <= 10)
      $display("BOUND FAILED (%s, cycle %0d): %s", phase, cycle, reason);
  endfunction

  function automatic key_t new_page();
    key_t key;
    pages++;
    key = {PASID_W'('h5_1000 + (pages >> 9)), VPN_W'(52'h12_3400_0000 + pages * 513)};
    page_state[key] = PAGE_ADDED;
    return key;
  endfunction

  function automatic void add_miss(key_t key);
    int id;
    for (int k = 0; k < MISS_IDS; k++) begin
      id = (id_next + k) % MISS_IDS;
      if (!id_busy[id])
        break;
    end
    if (id_busy[id]) begin
      fail("no free miss name");
      return;
    end
    id_next     = (id + 1) % MISS_IDS;
    id_busy[id] = 1'b1;
    id_key[id]  = key;
    slice_queue[slice_next].push_back(id);
    slice_next = (slice_next + 1) % NUM_SLICES;
  endfunction

  function automatic int misses_open();
    int count;
    count = 0;
    foreach (id_busy[id])
      count += id_busy[id];
    return count;
  endfunction

  function automatic bit slices_empty();
    for (int s = 0; s < NUM_SLICES; s++)
      if (slice_queue[s].size() != 0 || credits[s] != MISS_DEPTH)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string order_text(int first, int count);
    string text;
    text = "";
    for (int k = first; k < first + count && k < tr_log.size(); k++)
      text = k == first ? $sformatf("%0d", tr_log[k]) : {text, $sformatf(" %0d", tr_log[k])};
    return text;
  endfunction

  // --------------------------------------------------------------------------
  // Drivers
  // --------------------------------------------------------------------------
  always @(negedge clk) begin
    int id;
    int pick;

    // Slice misses within their credits
    for (int s = 0; s < NUM_SLICES; s++) begin
      miss_valid[s] = 1'b0;
      if (rst_n && slice_queue[s].size() != 0 && credits[s] > 0) begin
        id            = slice_queue[s].pop_front();
        miss_valid[s] = 1'b1;
        miss_data[s]  = {PORT_W'(id), id_key[id][VPN_W-1:0], id_key[id][PASID_W+VPN_W-1:VPN_W], TAG_W'(id >> PORT_W)};
        credits[s]--;
      end
    end

    // Request stream and the builder's send marks
    case (ready_mode)
      READY_OPEN:   tr_ready = 1'b1;
      READY_CREDIT: tr_ready = ready_credit > 0;
      READY_RANDOM: tr_ready = $urandom_range(99) < ready_percent;
      default:      tr_ready = 1'b0;
    endcase
    out_tr_valid   = mirror_pending;
    out_tr_slot    = mirror_slot;
    mirror_pending = 1'b0;

    // Completions, each with its header one cycle ahead of the body
    hdr_valid  = 1'b0;
    hdr_orphan = 1'b0;
    if (cpl_valid && cpl_taken) begin
      cpl_valid = 1'b0;
      cpl_taken = 1'b0;
    end
    // A header in the cycle of the builder's send mark would lose the clear
    // of the awaiting bit to its set, which the host cannot cause.
    if (auto_complete && cpl_queue.size() == 0) begin
      pick = -1;
      for (int s = 0; s < REQ_SLOTS; s++)
        if (slot_sent[s] && cycle - sent_cycle[s] >= complete_delay && cycle - sent_cycle[s] >= 2) begin
          if (complete_oldest ? (pick < 0 || sent_cycle[s] < sent_cycle[pick]) : (pick < 0 || $urandom_range(2) == 0))
            pick = s;
        end
      if (pick >= 0 && !(cpl_valid && int'(cpl_slot) == pick))
        cpl_queue.push_back(pick);
    end
    if (!cpl_valid && cpl_queue.size() != 0 && rst_n) begin
      pick       = cpl_queue.pop_front();
      cpl_slot   = SLOT_W'(pick);
      cpl_status = STATUS_OK;
      cpl_size   = 6'(pick % 4);
      cpl_perm   = PERM_W'(3);
      cpl_ppn    = PPN_W'((cpl_count + 1) << 12);
      cpl_valid  = 1'b1;
      hdr_valid  = 1'b1;
      hdr_slot   = SLOT_W'(pick);
      slot_sent[pick] = 1'b0;
    end else if (orphan_queue.size() != 0) begin
      hdr_valid  = 1'b1;
      hdr_slot   = SLOT_W'(orphan_queue.pop_front());
      hdr_orphan = 1'b1;
    end

    // Stale marks, on slots whose completion has not started
    mark_stale = '0;
    if (stale_queue.size() != 0) begin
      pick = stale_queue.pop_front();
      if (slot_sent[pick])
        mark_stale[pick] = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    int   id;
    int   slot;
    key_t key;

    cycle++;
    idle++;

    if (rst_n) begin
      if ($isunknown({miss_credit, tr_valid, cpl_ready, ans_valid}))
        fail("unknown control output");

      for (int s = 0; s < NUM_SLICES; s++)
        if (miss_credit[s]) begin
          credits[s]++;
          idle = 0;
        end

      // Translation Requests
      if (tr_valid && tr_ready) begin
        slot = int'(tr_rtag[SLOT_W-1:0]);
        key  = {tr_pasid, tr_vpn};
        tr_log.push_back(slot);
        tr_count++;
        idle = 0;
        if (ready_mode == READY_CREDIT)
          ready_credit--;
        if (tr_rtag[6:5] != 2'b00 || tr_rtag[7] != epoch)
          fail($sformatf("rtag %h is not {epoch %0d, 2'b00, slot}", tr_rtag, epoch));
        if (key != {slot_pasid[slot], slot_vpn[slot]} || !slot_valid[slot])
          fail($sformatf("Translation Request of slot %0d carries page %h, the slot holds %h",
                         slot, key, {slot_pasid[slot], slot_vpn[slot]}));
        if (!page_state.exists(key))
          fail($sformatf("Translation Request on slot %0d for page %h that no miss asked for", slot, key));
        else if (page_state[key] == PAGE_LOST)
          fail($sformatf("Translation Request on slot %0d for page %h from before the core reset", slot, key));
        else if (page_state[key] == PAGE_REQUESTED && !(resend_due[slot] && slot_key[slot] == key))
          fail($sformatf("second Translation Request for page %h, on slot %0d", key, slot));
        if (slot_sent[slot])
          fail($sformatf("Translation Request on slot %0d before its completion", slot));
        page_state[key]  = PAGE_REQUESTED;
        slot_sent[slot]  = 1'b1;
        slot_key[slot]   = key;
        sent_cycle[slot] = cycle;
        resend_due[slot] = 1'b0;
        mirror_pending   = 1'b1;
        mirror_slot      = SLOT_W'(slot);
      end

      // Completions: a marked slot is dropped and sent again
      if (cpl_valid && cpl_ready) begin
        cpl_taken = 1'b1;
        cpl_count++;
        idle = 0;
        if (marked[cpl_slot]) begin
          marked[cpl_slot]     = 1'b0;
          resend_due[cpl_slot] = 1'b1;
        end else begin
          page_state[slot_key[cpl_slot]] = PAGE_DONE;
        end
      end
      for (int s = 0; s < REQ_SLOTS; s++)
        if (mark_stale[s])
          marked[s] = 1'b1;

      // Answers
      if (ans_valid) begin
        id = int'(ans_port) | (int'(ans_data[CLR_TAG_LO +: TAG_W]) << PORT_W);
        if (!id_busy[id])
          fail($sformatf("answer for port %0d tag %h, which no waiting miss carries", ans_port, ans_data[7:0]));
        id_busy[id] = 1'b0;
        idle = 0;
      end

      for (int s = 0; s < REQ_SLOTS; s++)
        if (slot_valid[s] && !valid_before[s])
          openings++;
    end
    valid_before = slot_valid;
  end

  // --------------------------------------------------------------------------
  // Bound checker
  // --------------------------------------------------------------------------
  // A wait starts at the edge that sets the slot's send flag (opening or
  // stale drop) and ends at the edge that takes the slot into the request
  // register. Takes are counted at the edges after the start, so a take in
  // the starting edge belongs to the time before the wait.
  always @(posedge clk) begin
    int taken;
    int left;

    edges++;
    if (!rst_n) begin
      for (int s = 0; s < REQ_SLOTS; s++)
        waiting[s] = 1'b0;
    end else if (bound_on) begin
      for (int s = 0; s < REQ_SLOTS; s++)
        if (dut.slot_send[s] && !send_before[s]) begin
          waiting[s]         = 1'b1;
          wait_takes[s]      = 0;
          wait_leaves[s]     = 0;
          wait_seen[s]       = '0;
          began_with_take[s] = take_before && take_slot_before != s;
          wait_begin[s]      = edges - 1;
        end

      if (dut.cpl_take && dut.send_valid && (!tr_valid || tr_ready))
        held_sends++;

      if (tr_valid && tr_ready) begin
        left = int'(tr_rtag[SLOT_W-1:0]);
        for (int s = 0; s < REQ_SLOTS; s++)
          if (waiting[s] && s != left) begin
            wait_leaves[s]++;
            if (wait_leaves[s] > most_leaves)
              most_leaves = wait_leaves[s];
            if (wait_leaves[s] == LEAVE_LIMIT + 1)
              bound_fail($sformatf("slot %0d waits behind %0d requests that left the request register, limit %0d",
                                   s, wait_leaves[s], LEAVE_LIMIT));
          end
      end

      if (dut.send_load) begin
        taken = int'(dut.send_slot);
        for (int s = 0; s < REQ_SLOTS; s++)
          if (waiting[s] && s != taken) begin
            if (wait_seen[s][taken])
              bound_fail($sformatf("slot %0d taken twice while slot %0d waits", taken, s));
            wait_seen[s][taken] = 1'b1;
            wait_takes[s]++;
            if (wait_takes[s] > most_takes)
              most_takes = wait_takes[s];
            if (wait_takes[s] == TAKE_LIMIT + 1)
              bound_fail($sformatf("slot %0d waits behind %0d takes of other slots, limit %0d",
                                   s, wait_takes[s], TAKE_LIMIT));
          end
        take_edge[taken] = edges;
        if (!waiting[taken])
          bound_fail($sformatf("slot %0d taken while it does not wait", taken));
        waiting[taken] = 1'b0;
      end
    end
    send_before      = dut.slot_send;
    take_before      = dut.send_load;
    take_slot_before = int'(dut.send_slot);
  end

  initial begin
    #(TIMEOUT_NS);
    $display("UNIT FAIL: timeout (%s, cycle %0d)", phase, cycle);
    $finish;
  end

  // --------------------------------------------------------------------------
  // Stimulus tasks
  // --------------------------------------------------------------------------
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic abort(string reason);
    $display("UNIT FAIL: %s (%s, cycle %0d)", reason, phase, cycle);
    $finish;
  endtask

  // Misses on new pages, each opening a slot
  task automatic open_slots(int count);
    int target;
    int waited;
    target = openings + count;
    for (int k = 0; k < count; k++)
      add_miss(new_page());
    waited = 0;
    while (openings < target || !slices_empty() || idle < QUIET) begin
      @(negedge clk);
      if (++waited > WAIT_LIMIT)
        abort($sformatf("%0d of %0d slots opened", count - (target - openings), count));
    end
  endtask

  task automatic let_requests(int count);
    int target;
    int waited;
    target       = tr_count + count;
    ready_credit = count;
    ready_mode   = READY_CREDIT;
    waited = 0;
    while (tr_count < target || idle < QUIET) begin
      @(negedge clk);
      if (++waited > WAIT_LIMIT)
        abort($sformatf("%0d of %0d Translation Requests left", count - (target - tr_count), count));
    end
    ready_mode = READY_HOLD;
  endtask

  task automatic complete(int slot);
    int target;
    int waited;
    if (!slot_sent[slot])
      abort($sformatf("completion for slot %0d, which has no request out", slot));
    target = cpl_count + 1;
    cpl_queue.push_back(slot);
    waited = 0;
    while (cpl_count < target || idle < QUIET) begin
      @(negedge clk);
      if (++waited > WAIT_LIMIT)
        abort($sformatf("completion for slot %0d not taken", slot));
    end
  endtask

  task automatic wait_requests(int count);
    int waited;
    waited = 0;
    while (tr_count < count) begin
      @(negedge clk);
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("%0d Translation Requests, %0d expected", tr_count, count));
        break;
      end
    end
  endtask

  // Every request is sent and completed and every miss answered
  task automatic drain();
    int waited;
    ready_mode     = READY_OPEN;
    auto_complete  = 1'b1;
    complete_delay = 0;
    waited = 0;
    while (!(dut.slot_valid == '0 && misses_open() == 0 && slices_empty() && cpl_queue.size() == 0
             && !cpl_valid && idle >= QUIET)) begin
      @(negedge clk);
      if (++waited > 4 * WAIT_LIMIT)
        abort($sformatf("drain: %0d misses unanswered, slots %h", misses_open(), dut.slot_valid));
    end
    auto_complete = 1'b0;
    ready_mode    = READY_HOLD;
    recent.delete();
  endtask

  // The free slot pick holds its entry until an open uses it, so a drain
  // leaves it on any slot. A few single requests bring it back to slot 0,
  // and 32 misses then open slots 0 to 31 in order.
  task automatic fill_slots();
    int rounds;
    rounds = 0;
    while (!(dut.slot_pick_valid && dut.slot_pick == 0)) begin
      if (++rounds > 4)
        abort($sformatf("free slot pick stays on slot %0d", dut.slot_pick));
      open_slots(1);
      drain();
    end
    open_slots(REQ_SLOTS);
  endtask

  task automatic expect_order(int first, int expected [$], string what);
    string wanted;
    bit    same;
    wanted = "";
    foreach (expected[k])
      wanted = k == 0 ? $sformatf("%0d", expected[k]) : {wanted, $sformatf(" %0d", expected[k])};
    same = tr_log.size() >= first + expected.size();
    foreach (expected[k])
      if (same && tr_log[first + k] != expected[k])
        same = 1'b0;
    if (!same)
      fail($sformatf("%s: slots sent in the order %s, expected %s", what,
                     order_text(first, expected.size()), wanted));
  endtask

  task automatic begin_case(string name);
    phase   = name;
    case_ok = 1'b1;
  endtask

  task automatic end_case(string name, string detail);
    case_passed.push_back(case_ok);
    $display("unit case %s: %s%s", name, case_ok ? "PASS" : "FAIL", detail);
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------
  // Request register on slot 28, send register on 29, and 30, 31, 2 and 5
  // waiting: the search from 29 goes on to 30 and 31 and wraps to 2.
  task automatic case_wrap();
    int first;
    int expected [$];
    begin_case("a, search wrapping past slot 31");
    fill_slots();
    let_requests(28);
    complete(2);
    complete(5);
    open_slots(2);
    if (!(dut.tr_valid && tr_rtag[SLOT_W-1:0] == 28 && dut.send_valid && dut.send_slot == 29
          && dut.slot_send == 32'hE000_0024))
      fail($sformatf("set-up: request register %0d, send register %0d (valid %0d), waiting %h",
                     tr_rtag[SLOT_W-1:0], dut.send_slot, dut.send_valid, dut.slot_send));
    first = tr_log.size();
    ready_mode = READY_OPEN;
    wait_requests(first + 6);
    expected = '{28, 29, 30, 31, 2, 5};
    expect_order(first, expected, "wrap");
    drain();
    end_case("a, search wrapping past slot 31", $sformatf(" (order %s)", order_text(first, 6)));
  endtask

  // Slot 3 opens near the take of slot 31, with 8 waiting below it, its miss
  // sent at several offsets ahead of the release of the request stream, and
  // once while the stream stalls with 31 in the request register. Opened
  // before that take, 3 must leave ahead of 8, and opened after the take of
  // 8, behind it. In between, the send register already holds 8, which then
  // leaves first although 3 waits at its take.
  task automatic case_open_at_send();
    int    first;
    int    pos_three;
    int    pos_eight;
    int    ahead;
    bit    hit;
    string timing;
    begin_case("b, slot that starts waiting in the cycle of a send");
    hit   = 1'b0;
    ahead = 0;
    for (int offset = 0; offset <= 10; offset++) begin
      fill_slots();
      let_requests(28);
      complete(8);
      open_slots(1);
      complete(3);
      if (!(dut.send_valid && dut.send_slot == 29 && dut.slot_send == 32'hE000_0100))
        fail($sformatf("set-up: send register %0d, waiting %h", dut.send_slot, dut.slot_send));
      first = tr_log.size();
      if (offset <= 9) begin
        add_miss(new_page());
        wait_cycles(offset);
      end else begin
        let_requests(3);
        open_slots(1);
      end
      ready_mode = READY_OPEN;
      wait_requests(first + 6);
      pos_three = -1;
      pos_eight = -1;
      for (int k = first; k < tr_log.size(); k++) begin
        if (tr_log[k] == 3)
          pos_three = k;
        if (tr_log[k] == 8)
          pos_eight = k;
      end
      if (pos_three < 0 || pos_eight < 0) begin
        fail($sformatf("offset %0d: slots 3 and 8 not both sent (order %s)", offset, order_text(first, 6)));
      end else if (wait_begin[3] < take_edge[31]) begin
        timing = "before the take of 31";
        if (pos_three > pos_eight)
          fail($sformatf("offset %0d: slot 3 waited at the take of 31 but left after 8", offset));
      end else if (wait_begin[3] < take_edge[8]) begin
        timing = wait_begin[3] == take_edge[31] ? "in the cycle of the take of 31" : "while the send register held 8";
        ahead += pos_eight < pos_three;
      end else begin
        timing = wait_begin[3] == take_edge[8] ? "in the cycle of the take of 8" : "after the take of 8";
        if (pos_three < pos_eight)
          fail($sformatf("offset %0d: slot 3 opened after the take of 8 but left ahead of it", offset));
      end
      hit |= began_with_take[3];
      $display("  case b %s: slot 3 opened %s, order %s",
               offset <= 9 ? $sformatf("offset %0d", offset) : "stalled", timing, order_text(first, 6));
      drain();
    end
    if (!hit)
      fail("no offset opened slot 3 in the cycle of a take");
    end_case("b, slot that starts waiting in the cycle of a send",
             $sformatf(" (%0d offsets sent 8 ahead of a waiting 3)", ahead));
  endtask

  // Completions for slots 0 to 15 while 16 to 31 are sent, slot 4 stale:
  // each completion holds the request register for a cycle, and slot 4 is
  // sent again after 31.
  task automatic case_completion_at_send();
    int first;
    int held;
    int expected [$];
    begin_case("c, completion taken in the cycle of a send");
    fill_slots();
    let_requests(16);
    stale_queue.push_back(4);
    wait_cycles(2);
    first = tr_log.size();
    held  = held_sends;
    ready_mode = READY_OPEN;
    for (int s = 0; s < 16; s++)
      cpl_queue.push_back(s);
    wait_requests(first + 17);
    expected.delete();
    for (int s = 16; s < REQ_SLOTS; s++)
      expected.push_back(s);
    expected.push_back(4);
    expect_order(first, expected, "completions during sends");
    if (held_sends == held)
      fail("no completion was taken in a cycle in which the request register would load");
    held = held_sends - held;
    drain();
    end_case("c, completion taken in the cycle of a send",
             $sformatf(" (%0d sends held by a completion, order %s)", held, order_text(first, 17)));
  endtask

  // Slots 10 to 19 out, 20 to 31 waiting, then a core reset. Afterwards the
  // send register starts empty on slot 0, 10 to 19 are orphans, and new misses
  // open 0 to 9, 20 and 21, which leave in that order.
  task automatic case_core_reset();
    int first;
    int expected [$];
    begin_case("d, core reset with requests waiting");
    fill_slots();
    let_requests(20);
    for (int s = 0; s < 10; s++)
      complete(s);
    add_miss(new_page());
    add_miss(new_page());
    wait_cycles(2);

    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(4);
    foreach (page_state[key])
      if (page_state[key] == PAGE_ADDED)
        page_state[key] = PAGE_LOST;
    foreach (id_busy[id])
      id_busy[id] = 1'b0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      slice_queue[s].delete();
      credits[s] = MISS_DEPTH;
    end
    for (int s = 0; s < REQ_SLOTS; s++) begin
      slot_sent[s]  = 1'b0;
      resend_due[s] = 1'b0;
    end
    cpl_queue.delete();
    rst_n = 1'b1;
    wait_cycles(2);

    if (dut.send_valid || dut.send_slot != 0 || dut.tr_valid || dut.slot_send != '0)
      fail($sformatf("after the reset: send register %0d (valid %0d), request register valid %0d, waiting %h",
                     dut.send_slot, dut.send_valid, dut.tr_valid, dut.slot_send));
    if (orphan != 32'h000F_FC00)
      fail($sformatf("orphans %h after the reset, expected slots 10 to 19", orphan));
    open_slots(12);
    first = tr_log.size();
    ready_mode = READY_OPEN;
    wait_requests(first + 12);
    expected.delete();
    for (int s = 0; s < 10; s++)
      expected.push_back(s);
    expected.push_back(20);
    expected.push_back(21);
    expect_order(first, expected, "after the core reset");
    drain();
    for (int s = 10; s < 20; s++)
      orphan_queue.push_back(s);
    wait_cycles(QUIET);
    if (orphan != '0)
      fail($sformatf("orphans %h left after their old headers", orphan));
    end_case("d, core reset with requests waiting", $sformatf(" (order %s)", order_text(first, 12)));
  endtask

  // Misses faster than the request stream, joins, stale marks and
  // completions in random order
  task automatic case_random();
    int   load;
    key_t key;
    begin_case("random traffic");
    ready_mode     = READY_RANDOM;
    ready_percent  = 30;
    auto_complete  = 1'b1;
    complete_delay = 6;
    for (int c = 0; c < RANDOM_CYCLES; c++) begin
      @(negedge clk);

      // Slow stream, oldest request completed at once, in the second half
      if (c == RANDOM_CYCLES / 2) begin
        ready_percent   = 12;
        complete_delay  = 2;
        complete_oldest = 1'b1;
      end

      load = 0;
      for (int s = 0; s < NUM_SLICES; s++)
        load += slice_queue[s].size();
      if (load < 8 && misses_open() < 120 && $urandom_range(99) < 60) begin
        if (recent.size() != 0 && $urandom_range(99) < 20) begin
          key = recent[$urandom_range(recent.size() - 1)];
          if (page_state[key] == PAGE_ADDED)
            add_miss(key);
        end else begin
          key = new_page();
          add_miss(key);
          recent.push_back(key);
          if (recent.size() > 16)
            void'(recent.pop_front());
        end
      end
      if ($urandom_range(999) < 5)
        for (int s = 0; s < REQ_SLOTS; s++)
          if (slot_sent[s] && !marked[s] && $urandom_range(3) == 0) begin
            stale_queue.push_back(s);
            break;
          end
    end
    complete_oldest = 1'b0;
    drain();
    end_case("random traffic", $sformatf(" (%0d Translation Requests)", tr_count));
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    bit passed;
    void'($urandom(11));
    foreach (credits[s])
      credits[s] = MISS_DEPTH;
    foreach (id_busy[id])
      id_busy[id] = 1'b0;
    for (int s = 0; s < REQ_SLOTS; s++) begin
      slot_sent[s]       = 1'b0;
      resend_due[s]      = 1'b0;
      marked[s]          = 1'b0;
      waiting[s]         = 1'b0;
      wait_takes[s]      = 0;
      wait_leaves[s]     = 0;
      wait_seen[s]       = '0;
      began_with_take[s] = 1'b0;
      sent_cycle[s]      = 0;
      wait_begin[s]      = 0;
      take_edge[s]       = 0;
    end

    // Power-on reset of both domains
    wait_cycles(8);
    rst_n      = 1'b1;
    keep_rst_n = 1'b1;
    wait_cycles(8);
    bound_on = 1'b1;

    case_wrap();
    case_open_at_send();
    case_completion_at_send();
    case_core_reset();
    case_random();

    phase = "end";
    $display("unit bound: %s (most takes of other slots during one wait %0d, limit %0d; most requests leaving the request register %0d, limit %0d)",
             bound_errors == 0 ? "PASS" : "FAIL", most_takes, TAKE_LIMIT, most_leaves, LEAVE_LIMIT);
    passed = bound_errors == 0;
    foreach (case_passed[k])
      passed &= case_passed[k];
    $display("unit bench: %0d Translation Requests, %0d completions", tr_count, cpl_count);
    if (passed)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  end

endmodule
