// ============================================================================
// atc_send_unit_tb.sv
// Miss table send order, directed cases and bound
// ============================================================================

`timescale 1ns/1ps

module atc_send_unit_tb;

  import atc_pkg::*;

  localparam int SLOT_W        = $clog2(REQ_SLOTS);
  localparam int MISS_IDS      = 1 << (PORT_W + TAG_W);
  localparam int ITAG_W        = $clog2(ITAGS);
  localparam int LEAVE_LIMIT   = REQ_SLOTS;
  localparam int WAIT_LIMIT    = 3000;
  localparam int QUIET         = 24;
  localparam int RANDOM_CYCLES = 2500;
  localparam int TIMEOUT_NS    = 200000;

  localparam int READY_HOLD    = 0;
  localparam int READY_OPEN    = 1;
  localparam int READY_CREDIT  = 2;
  localparam int READY_RANDOM  = 3;

  localparam logic [3:0] TYPE_REQUEST         = 4'h1;
  localparam logic [3:0] TYPE_INVALIDATE_DONE = 4'h2;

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
  logic                                tr_ready;
  logic                                bench_ready  = 1'b0;
  logic [TAG_W-1:0]                    tr_rtag;
  logic [PASID_W-1:0]                  tr_pasid;
  logic [VPN_W-1:0]                    tr_vpn;
  logic                                out_tr_valid = 1'b0;
  logic [SLOT_W-1:0]                   out_tr_slot  = '0;

  logic                                builder_on    = 1'b0;
  logic                                builder_ready;
  logic                                builder_tr_valid;
  logic [SLOT_W-1:0]                   builder_tr_slot;
  logic                                builder_ic_valid;
  logic                                ats_out_valid;
  logic                                ats_out_ready = 1'b1;
  logic [ATS_W-1:0]                    ats_out_data;
  logic                                ats_out_last;
  logic                                ic_valid      = 1'b0;
  logic                                ic_ready;
  logic [ITAG_W-1:0]                   ic_itag       = '0;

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
    .out_tr_valid    (builder_on ? builder_tr_valid : out_tr_valid),
    .out_tr_slot     (builder_on ? builder_tr_slot : out_tr_slot),
    .ats_out_ready   (ats_out_ready),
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

  // Outbound register of the top, attached for the cases seen on ats_out_.
  // Otherwise the bench drives the request stream and the send marks itself.
  assign tr_ready = builder_on ? builder_ready : bench_ready;

  atc_ats_builder builder (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .core_ready    (1'b1),
    .ic_valid      (ic_valid),
    .ic_ready      (ic_ready),
    .ic_itag       (ic_itag),
    .tr_valid      (tr_valid && builder_on),
    .tr_ready      (builder_ready),
    .tr_rtag       (tr_rtag),
    .tr_pasid      (tr_pasid),
    .tr_vpn        (tr_vpn),
    .ats_out_valid (ats_out_valid),
    .ats_out_ready (ats_out_ready),
    .ats_out_data  (ats_out_data),
    .ats_out_last  (ats_out_last),
    .out_tr_valid  (builder_tr_valid),
    .out_tr_slot   (builder_tr_slot),
    .out_ic_valid  (builder_ic_valid)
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
  int          port_log [$];
  bit          port_sent [REQ_SLOTS];
  int          ic_queue [$];
  bit          ic_taken = 1'b0;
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
  int          take_limit = REQ_SLOTS - 1;
  bit          wait_from_open = 1'b0;

  // Results
  string       chosen;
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

  // Requests in the order seen on ats_out_ with the builder attached, else
  // in the order that they left the request register
  function automatic int sent_size();
    return builder_on ? port_log.size() : tr_log.size();
  endfunction

  function automatic int sent_slot(int k);
    return builder_on ? port_log[k] : tr_log[k];
  endfunction

  function automatic string order_text(int first, int count);
    string text;
    text = "";
    for (int k = first; k < first + count && k < sent_size(); k++)
      text = k == first ? $sformatf("%0d", sent_slot(k)) : {text, $sformatf(" %0d", sent_slot(k))};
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
      READY_OPEN:   bench_ready = 1'b1;
      READY_CREDIT: bench_ready = ready_credit > 0;
      READY_RANDOM: bench_ready = $urandom_range(99) < ready_percent;
      default:      bench_ready = 1'b0;
    endcase
    ats_out_ready = builder_on ? bench_ready : 1'b1;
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
        if (slot_sent[s] && cycle - sent_cycle[s] >= complete_delay && cycle - sent_cycle[s] >= 2
            && (!builder_on || port_sent[s])) begin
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

    // Invalidate Completions, from outside the miss table
    if (ic_valid && ic_taken) begin
      ic_valid = 1'b0;
      ic_taken = 1'b0;
    end
    if (!ic_valid && ic_queue.size() != 0 && rst_n) begin
      ic_valid = 1'b1;
      ic_itag  = ITAG_W'(ic_queue.pop_front());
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
        if (ready_mode == READY_CREDIT && !builder_on)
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
        port_sent[slot]  = 1'b0;
        mirror_pending   = 1'b1;
        mirror_slot      = SLOT_W'(slot);
      end

      // Messages on ats_out_
      if (ats_out_valid && ats_out_ready) begin
        idle = 0;
        if (ats_out_last !== 1'b1)
          fail("ats_out message without last");
        if (ats_out_data[127:124] == TYPE_REQUEST) begin
          slot = int'(ats_out_data[116:112]);
          port_log.push_back(slot);
          port_sent[slot] = 1'b1;
          if (ready_mode == READY_CREDIT)
            ready_credit--;
        end else if (ats_out_data[127:124] != TYPE_INVALIDATE_DONE) begin
          fail($sformatf("ats_out message type %h", ats_out_data[127:124]));
        end
      end
      if (ic_valid && ic_ready === 1'b1)
        ic_taken = 1'b1;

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
  // the starting edge belongs to the time before the wait. The bad input
  // +wait_from_open counts that take as well.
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
          if (wait_from_open && began_with_take[s]) begin
            wait_takes[s]                 = 1;
            wait_seen[s][take_slot_before] = 1'b1;
          end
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
            if (wait_takes[s] == take_limit + 1)
              bound_fail($sformatf("slot %0d waits behind %0d takes of other slots, limit %0d",
                                   s, wait_takes[s], take_limit));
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

  // --------------------------------------------------------------------------
  // Send order model and waits on ats_out_
  // --------------------------------------------------------------------------
  // A model of the send register, run from the ports. A slot waits from the
  // edge after its open or its stale drop, so the search at that edge passes
  // it over. Each request that leaves the request register must be the
  // model's oldest take.
  bit                   model_wait [REQ_SLOTS];
  bit                   model_stale [REQ_SLOTS];
  bit                   model_valid       = 1'b0;
  int                   model_slot        = 0;
  int                   model_takes [$];
  logic [REQ_SLOTS-1:0] model_open_before = '0;
  int                   model_checked     = 0;
  int                   order_errors      = 0;

  bit                   port_wait [REQ_SLOTS];
  int                   port_others [REQ_SLOTS];
  int                   port_final [REQ_SLOTS];
  int                   port_limit        = REQ_SLOTS + 1;
  int                   most_port         = 0;
  int                   port_slot_before  = -1;

  bit                   stream_on          = 1'b0;
  int                   stream_length      = 0;
  int                   stream_requests    = 0;
  int                   stream_gaps        = 0;
  int                   stream_ics         = 0;
  int                   stream_completions = 0;
  logic [1:0]           cpl_history        = '0;

  function automatic void order_fail(string reason);
    order_errors++;
    if (order_errors <= 10)
      $display("ORDER FAILED (%s, cycle %0d): %s", phase, cycle, reason);
  endfunction

  // With +wait_from_open the request that left at the starting edge counts
  function automatic void start_port_wait(int slot, int other);
    if (!builder_on)
      return;
    port_wait[slot]   = 1'b1;
    port_others[slot] = wait_from_open && other >= 0 && other != slot;
  endfunction

  always @(posedge clk) begin
    bit take;
    bit drop;
    int found;
    int left;
    int slot;
    int expected;

    if (!rst_n) begin
      for (int s = 0; s < REQ_SLOTS; s++) begin
        model_wait[s]  = 1'b0;
        model_stale[s] = 1'b0;
        port_wait[s]   = 1'b0;
      end
      model_valid = 1'b0;
      model_slot  = 0;
      model_takes.delete();
      model_open_before = '0;
      port_slot_before  = -1;
    end else begin
      if (!builder_on)
        for (int s = 0; s < REQ_SLOTS; s++)
          port_wait[s] = 1'b0;

      // Slots opened at the edge before
      for (int s = 0; s < REQ_SLOTS; s++)
        if (slot_valid[s] && !model_open_before[s]) begin
          model_wait[s]  = 1'b1;
          model_stale[s] = 1'b0;
          start_port_wait(s, port_slot_before);
        end

      // Request register
      if (tr_valid && tr_ready) begin
        left = int'(tr_rtag[SLOT_W-1:0]);
        if (model_takes.size() == 0) begin
          order_fail($sformatf("slot %0d left the request register, which the model holds empty", left));
        end else begin
          expected = model_takes.pop_front();
          model_checked++;
          if (left != expected)
            order_fail($sformatf("slot %0d left the request register, the model took slot %0d", left, expected));
        end
      end

      // Take and search of the send register
      take = model_valid && (!tr_valid || tr_ready) && !(cpl_valid && cpl_ready);
      if (take || !model_valid) begin
        found = -1;
        for (int k = 1; k <= REQ_SLOTS && found < 0; k++) begin
          slot = (model_slot + k) % REQ_SLOTS;
          if (model_wait[slot] && !(model_valid && slot == model_slot))
            found = slot;
        end
        if (take) begin
          model_takes.push_back(model_slot);
          model_wait[model_slot] = 1'b0;
        end
        model_valid = found >= 0;
        if (found >= 0)
          model_slot = found;
      end

      // Translation Requests on ats_out_
      left = -1;
      if (builder_on && ats_out_valid && ats_out_ready && ats_out_data[127:124] == TYPE_REQUEST) begin
        left = int'(ats_out_data[116:112]);
        for (int s = 0; s < REQ_SLOTS; s++)
          if (port_wait[s] && s != left) begin
            port_others[s]++;
            if (port_others[s] == port_limit + 1)
              bound_fail($sformatf("slot %0d waits behind %0d other Translation Requests on ats_out_, limit %0d",
                                   s, port_others[s], port_limit));
          end
        if (port_wait[left]) begin
          port_wait[left]  = 1'b0;
          port_final[left] = port_others[left];
          if (port_others[left] > most_port)
            most_port = port_others[left];
        end
      end

      // Gaps in the stream, each after a completion taken two edges before
      if (stream_on && stream_requests < stream_length) begin
        if (left >= 0) begin
          stream_requests++;
        end else if (stream_requests > 0 && ats_out_valid && ats_out_ready) begin
          stream_ics++;
        end else if (stream_requests > 0 && ats_out_ready) begin
          stream_gaps++;
          if (!cpl_history[1])
            fail($sformatf("no message on ats_out_ after %0d of %0d requests, and no completion taken two cycles before",
                           stream_requests, stream_length));
        end
        if (stream_requests > 0 && cpl_valid && cpl_ready)
          stream_completions++;
      end
      cpl_history = {cpl_history[0], cpl_valid && cpl_ready};

      // Stale drops at this edge, then new marks
      drop = cpl_valid && cpl_ready && slot_valid[cpl_slot] && model_stale[cpl_slot];
      if (drop) begin
        model_wait[cpl_slot]  = 1'b1;
        model_stale[cpl_slot] = 1'b0;
        start_port_wait(int'(cpl_slot), left);
      end
      for (int s = 0; s < REQ_SLOTS; s++)
        if (mark_stale[s])
          model_stale[s] = 1'b1;
      model_open_before = slot_valid;
      port_slot_before  = left;
    end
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
    target       = sent_size() + count;
    ready_credit = count;
    ready_mode   = READY_CREDIT;
    waited = 0;
    while (sent_size() < target || idle < QUIET) begin
      @(negedge clk);
      if (++waited > WAIT_LIMIT)
        abort($sformatf("%0d of %0d Translation Requests left", count - (target - sent_size()), count));
    end
    ready_mode = READY_HOLD;
  endtask

  task automatic complete(int slot);
    int target;
    int waited;
    if (!slot_sent[slot] || (builder_on && !port_sent[slot]))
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
    while (sent_size() < count) begin
      @(negedge clk);
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("%0d Translation Requests, %0d expected", sent_size(), count));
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
    same = sent_size() >= first + expected.size();
    foreach (expected[k])
      if (same && sent_slot(first + k) != expected[k])
        same = 1'b0;
    if (!same)
      fail($sformatf("%s: slots sent in the order %s, expected %s", what,
                     order_text(first, expected.size()), wanted));
  endtask

  // The builder is switched only while the table is empty
  task automatic use_builder(bit on);
    if (builder_on == on)
      return;
    if (slot_valid != '0 || tr_valid || ats_out_valid)
      abort("builder switched with requests out");
    @(negedge clk);
    builder_on = on;
    ready_mode = READY_HOLD;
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
  // once while the stream stalls with 31 in the request register. The take
  // of 31 loads the send register from slot 0. Waiting before that edge, 3
  // must leave ahead of 8. Opened at that edge or later, 3 is passed over
  // once and leaves right after 8.
  task automatic case_open_at_send();
    int    first;
    int    pos_three;
    int    pos_eight;
    int    passed;
    bit    hit;
    string timing;
    begin_case("b, slot that starts waiting in the cycle of a send");
    hit    = 1'b0;
    passed = 0;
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
      end else begin
        if (wait_begin[3] == take_edge[31])
          timing = "in the cycle of the take of 31";
        else if (wait_begin[3] < take_edge[8])
          timing = "while the send register held 8";
        else
          timing = wait_begin[3] == take_edge[8] ? "in the cycle of the take of 8" : "after the take of 8";
        if (pos_three != pos_eight + 1)
          fail($sformatf("offset %0d: slot 3 opened %s but did not leave right after 8", offset, timing));
        passed += wait_begin[3] < take_edge[8];
      end
      hit |= began_with_take[3];
      $display("  case b %s: slot 3 opened %s, order %s",
               offset <= 9 ? $sformatf("offset %0d", offset) : "stalled", timing, order_text(first, 6));
      drain();
    end
    if (!hit)
      fail("no offset opened slot 3 in the cycle of a take");
    end_case("b, slot that starts waiting in the cycle of a send",
             $sformatf(" (%0d offsets passed over a waiting 3 once)", passed));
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

  // The stream is held with 0 in the outbound register, 1 in the request
  // register, 5 in the send register and 7 to 31, 2, 3 and 4 waiting. Slot 6
  // opens at the edge that releases the stream and takes 5, so the search
  // passes it over, and 0, 1 and 5 wait again after stale drops. Slot 6 then
  // waits behind 31 takes and 33 requests on ats_out_.
  task automatic case_held_requests();
    string name;
    int    first;
    int    waited;
    bit    opened;
    int    errors_before;
    int    on_port;
    int    takes;
    int    expected [$];
    name = "e, request behind the request and outbound registers";
    begin_case(name);
    use_builder(1'b1);
    fill_slots();
    let_requests(REQ_SLOTS);

    // Slots 2, 3, 4 and 6 stay out while the others reopen
    complete(0);
    for (int s = 1; s < REQ_SLOTS; s++)
      if (!(s inside {2, 3, 4, 6}))
        complete(s);
    open_slots(REQ_SLOTS - 4);
    complete(2);
    complete(3);
    complete(4);
    open_slots(3);
    if (!(ats_out_valid && builder_tr_slot == 0 && tr_valid && tr_rtag[SLOT_W-1:0] == 1
          && dut.send_valid && dut.send_slot == 5 && dut.slot_send == 32'hFFFF_FFBC))
      fail($sformatf("set-up: outbound register %0d (valid %0d), request register %0d (valid %0d), send register %0d (valid %0d), waiting %h",
                     builder_tr_slot, ats_out_valid, tr_rtag[SLOT_W-1:0], tr_valid, dut.send_slot, dut.send_valid,
                     dut.slot_send));

    // Release the stream at the edge that opens slot 6
    complete(6);
    first         = sent_size();
    errors_before = bound_errors;
    add_miss(new_page());
    opened = 1'b0;
    waited = 0;
    while (!opened) begin
      @(negedge clk);
      #0.1;
      if (dut.insert_open && dut.slot_pick == 6) begin
        ready_mode    = READY_OPEN;
        ats_out_ready = 1'b1;
        opened        = 1'b1;
      end else if (++waited > WAIT_LIMIT) begin
        abort("slot 6 did not open");
      end
    end
    wait_cycles(3);
    if (wait_begin[6] != take_edge[5] || !began_with_take[6])
      fail("set-up: slot 6 did not open at the take of 5");

    // Stale drops of 0, 1 and 5 after they left on ats_out_
    stale_queue.push_back(0);
    stale_queue.push_back(1);
    stale_queue.push_back(5);
    wait_cycles(4);
    cpl_queue.push_back(0);
    cpl_queue.push_back(1);
    cpl_queue.push_back(5);
    wait_requests(first + 35);

    expected = '{0, 1, 5};
    for (int s = 7; s < REQ_SLOTS; s++)
      expected.push_back(s);
    expected = {expected, 0, 1, 2, 3, 4, 5, 6};
    expect_order(first, expected, "held requests");
    on_port = port_wait[6] ? -1 : port_final[6];
    takes   = wait_takes[6];
    if (on_port != REQ_SLOTS + 1 || takes != REQ_SLOTS - 1)
      fail($sformatf("slot 6 waited behind %0d requests on ats_out_ and %0d takes, the case needs %0d and %0d",
                     on_port, takes, REQ_SLOTS + 1, REQ_SLOTS - 1));
    if (bound_errors != errors_before)
      fail("the bound failed during the case");
    drain();
    end_case(name, $sformatf(" (slot 6 behind %0d Translation Requests on ats_out_, limit %0d, and %0d takes, limit %0d)",
                             on_port, port_limit, takes, take_limit));
  endtask

  // Slots 12 to 31 stream out while completions for 0 to 11 arrive, 4 of
  // them stale, and two Invalidate Completions go out. Every cycle of the
  // stream without a message must follow a completion taken two edges
  // before, which kept the request register from loading. The Invalidate
  // Completions are driven straight into the builder, because their source
  // lies outside the miss table.
  task automatic case_stream_gaps();
    string name;
    int    first;
    int    expected [$];
    name = "f, gaps in the request stream";
    begin_case(name);
    use_builder(1'b1);
    fill_slots();
    let_requests(12);
    stale_queue.push_back(4);
    wait_cycles(3);

    first              = sent_size();
    stream_length      = REQ_SLOTS - 12 + 1;
    stream_requests    = 0;
    stream_gaps        = 0;
    stream_ics         = 0;
    stream_completions = 0;
    stream_on          = 1'b1;
    ready_mode         = READY_OPEN;
    for (int s = 0; s < 12; s++)
      cpl_queue.push_back(s);
    wait_cycles(4);
    ic_queue.push_back(1);
    wait_cycles(6);
    ic_queue.push_back(2);
    wait_requests(first + stream_length);
    wait_cycles(2);
    stream_on = 1'b0;

    expected.delete();
    for (int s = 12; s < REQ_SLOTS; s++)
      expected.push_back(s);
    expected.push_back(4);
    expect_order(first, expected, "stream");
    if (stream_ics != 2)
      fail($sformatf("%0d Invalidate Completions inside the stream, 2 sent", stream_ics));
    if (stream_gaps == 0)
      fail("no completion held the stream");
    if (stream_gaps > stream_completions)
      fail($sformatf("%0d cycles without a message for %0d completions", stream_gaps, stream_completions));
    drain();
    end_case(name, $sformatf(" (%0d requests, %0d cycles without a message, each after one of %0d completions, %0d Invalidate Completions)",
                             stream_requests, stream_gaps, stream_completions, stream_ics));
  endtask

  // One request out and nothing else waiting, so the send register holds
  // none and keeps that slot. After the stale drop the search must end on
  // the register's own slot and send the request again.
  task automatic case_lone_resend();
    string name;
    int    slot;
    int    first;
    name = "g, stale request sent again with nothing else waiting";
    begin_case(name);
    use_builder(1'b1);
    ready_mode = READY_OPEN;
    first = sent_size();
    open_slots(1);
    if (sent_size() == first) begin
      fail($sformatf("slot %0d, open alone, not sent", dut.send_slot));
      end_case(name, "");
      abort("the request of the case stays unsent");
    end
    slot = sent_slot(sent_size() - 1);
    if (dut.send_valid || dut.send_slot != slot || slot_valid != 32'(1) << slot)
      fail($sformatf("set-up: send register %0d (valid %0d), slots %h open, expected slot %0d alone",
                     dut.send_slot, dut.send_valid, slot_valid, slot));
    stale_queue.push_back(slot);
    wait_cycles(2);
    first = sent_size();
    complete(slot);
    if (sent_size() == first) begin
      fail($sformatf("slot %0d not sent again after its stale completion was dropped", slot));
      end_case(name, "");
      abort("the request of the case stays unsent");
    end
    if (sent_slot(first) != slot)
      fail($sformatf("slot %0d sent after the drop of slot %0d", sent_slot(first), slot));
    drain();
    end_case(name, $sformatf(" (slot %0d sent again)", slot));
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
  function automatic bit selected(string letter);
    for (int k = 0; k < chosen.len(); k++)
      if (chosen.substr(k, k) == letter)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    bit passed;
    void'($urandom(11));
    if (!$value$plusargs("cases=%s", chosen))
      chosen = "abcdefgr";
    void'($value$plusargs("take_limit=%d", take_limit));
    void'($value$plusargs("port_limit=%d", port_limit));
    wait_from_open = $test$plusargs("wait_from_open");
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
      port_sent[s]       = 1'b0;
      port_final[s]      = 0;
    end

    // Power-on reset of both domains
    wait_cycles(8);
    rst_n      = 1'b1;
    keep_rst_n = 1'b1;
    wait_cycles(8);
    bound_on = 1'b1;

    if (selected("a"))
      case_wrap();
    if (selected("b"))
      case_open_at_send();
    if (selected("c"))
      case_completion_at_send();
    if (selected("d"))
      case_core_reset();
    if (selected("e"))
      case_held_requests();
    if (selected("f"))
      case_stream_gaps();
    if (selected("g"))
      case_lone_resend();
    if (selected("r")) begin
      use_builder(1'b0);
      case_random();
    end

    phase = "end";
    if (model_takes.size() != 0)
      order_fail($sformatf("%0d takes of the model never left the request register", model_takes.size()));
    $display("unit bound: %s (most takes of other slots during one wait %0d, limit %0d; most requests leaving the request register %0d, limit %0d; most on ats_out_ %0d, limit %0d)",
             bound_errors == 0 ? "PASS" : "FAIL", most_takes, take_limit, most_leaves, LEAVE_LIMIT, most_port, port_limit);
    $display("unit order: %s (%0d requests checked against the send register model, %0d out of order)",
             order_errors == 0 ? "PASS" : "FAIL", model_checked, order_errors);
    passed = bound_errors == 0 && order_errors == 0;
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
