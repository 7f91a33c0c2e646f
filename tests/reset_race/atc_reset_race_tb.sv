// ============================================================================
// atc_reset_race_tb.sv
// Reset assertion seen one edge apart by kept state
// ============================================================================

`timescale 1ns/1ps

module atc_reset_race_tb;

  import atc_model_pkg::*;

  localparam int EARLY = 0;
  localparam int LATE  = 1;

  // A port change this far ahead of an edge is inside the reset ports'
  // timing budget of 1 ns, so it may take effect one edge later.
  localparam real LATE_CHANGE = 0.75;

  localparam int WAIT_LIMIT  = 4000;
  localparam int HOST_DELAY  = 12;
  localparam int RESET_EDGES = 6;

  localparam logic [19:0] PASID = 20'h00C31;
  localparam logic [1:0]  CONFIG_OLD = 2'h1;
  localparam logic [1:0]  CONFIG_NEW = 2'h2;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  real  core_period   = 1.0;
  real  fabric_period = 2.5;
  logic core_clk      = 1'b0;
  logic fabric_clk    = 1'b0;

  logic core_rst_n   [2] = '{1'b0, 1'b0};
  logic fabric_rst_n [2] = '{1'b0, 1'b0};

  initial begin
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(fabric_period * 0.37);
        forever #(fabric_period / 2.0) fabric_clk = ~fabric_clk;
      end
    join_none
  end

  // --------------------------------------------------------------------------
  // Inputs shared by both copies of the design
  // --------------------------------------------------------------------------
  logic [7:0]   cl_req_valid  = '0;
  logic [639:0] cl_req_data   = '0;
  logic [7:0]   cl_rsp_ready  = '1;
  logic         ats_out_ready = 1'b1;
  logic         ats_in_valid  = 1'b0;
  logic [127:0] ats_in_data   = '0;
  logic         ats_in_last   = 1'b0;
  logic         ahb_hsel      = 1'b0;
  logic [11:0]  ahb_haddr     = '0;
  logic [1:0]   ahb_htrans    = 2'b00;
  logic         ahb_hwrite    = 1'b0;
  logic [2:0]   ahb_hsize     = 3'b010;
  logic [31:0]  ahb_hwdata    = '0;
  logic         ahb_hready;
  logic         test_mode     = 1'b0;
  logic         scan_en       = 1'b0;
  logic [11:0]  scan_in       = '0;

  // --------------------------------------------------------------------------
  // Outputs of each copy
  // --------------------------------------------------------------------------
  logic [7:0]   cl_req_ready  [2];
  logic [7:0]   cl_rsp_valid  [2];
  logic [511:0] cl_rsp_data   [2];
  logic         ats_out_valid [2];
  logic [127:0] ats_out_data  [2];
  logic         ats_out_last  [2];
  logic         ats_in_ready  [2];
  logic [31:0]  ahb_hrdata    [2];
  logic         ahb_hreadyout [2];
  logic         ahb_hresp     [2];
  logic         sns_alarm     [2];
  logic [11:0]  scan_out      [2];

  // The early copy's reset port falls before edge E, the late copy's before
  // edge E + 1. Everything else is the same until the copy of the named
  // registers right after E.
  atc_top early (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n[EARLY]),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n[EARLY]),
    .cl_req_valid  (cl_req_valid),
    .cl_req_ready  (cl_req_ready[EARLY]),
    .cl_req_data   (cl_req_data),
    .cl_rsp_valid  (cl_rsp_valid[EARLY]),
    .cl_rsp_ready  (cl_rsp_ready),
    .cl_rsp_data   (cl_rsp_data[EARLY]),
    .ats_out_valid (ats_out_valid[EARLY]),
    .ats_out_ready (ats_out_ready),
    .ats_out_data  (ats_out_data[EARLY]),
    .ats_out_last  (ats_out_last[EARLY]),
    .ats_in_valid  (ats_in_valid),
    .ats_in_ready  (ats_in_ready[EARLY]),
    .ats_in_data   (ats_in_data),
    .ats_in_last   (ats_in_last),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata[EARLY]),
    .ahb_hreadyout (ahb_hreadyout[EARLY]),
    .ahb_hresp     (ahb_hresp[EARLY]),
    .sns_alarm     (sns_alarm[EARLY]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out[EARLY])
  );

  atc_top late (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n[LATE]),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n[LATE]),
    .cl_req_valid  (cl_req_valid),
    .cl_req_ready  (cl_req_ready[LATE]),
    .cl_req_data   (cl_req_data),
    .cl_rsp_valid  (cl_rsp_valid[LATE]),
    .cl_rsp_ready  (cl_rsp_ready),
    .cl_rsp_data   (cl_rsp_data[LATE]),
    .ats_out_valid (ats_out_valid[LATE]),
    .ats_out_ready (ats_out_ready),
    .ats_out_data  (ats_out_data[LATE]),
    .ats_out_last  (ats_out_last[LATE]),
    .ats_in_valid  (ats_in_valid),
    .ats_in_ready  (ats_in_ready[LATE]),
    .ats_in_data   (ats_in_data),
    .ats_in_last   (ats_in_last),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata[LATE]),
    .ahb_hreadyout (ahb_hreadyout[LATE]),
    .ahb_hresp     (ahb_hresp[LATE]),
    .sns_alarm     (sns_alarm[LATE]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out[LATE])
  );

  // --------------------------------------------------------------------------
  // Checked copy
  // --------------------------------------------------------------------------
  // The copy whose registers are overwritten is the one that the bench
  // drives and checks. Both see the same inputs, so they agree up to edge E.
  int target = EARLY;

  assign ahb_hready = ahb_hreadyout[target];

  // --------------------------------------------------------------------------
  // Error reporting
  // --------------------------------------------------------------------------
  int     errors       = 0;
  int     trial_errors = 0;
  longint cycle        = 0;

  function automatic void fail(string message);
    errors++;
    trial_errors++;
    $display("CHECK FAILED at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // --------------------------------------------------------------------------
  // Host page table
  // --------------------------------------------------------------------------
  function automatic logic [39:0] page_ppn(logic [51:0] vpn);
    return vpn[39:0] ^ 40'h00_5A5A_5000;
  endfunction

  localparam logic [5:0] PAGE_PERM = 6'h03;

  // --------------------------------------------------------------------------
  // Client ports
  // --------------------------------------------------------------------------
  typedef struct {
    logic [51:0] vpn;
    logic [7:0]  tag;
  } lookup_t;

  lookup_t     send_queue[PORTS][$];
  logic [51:0] waiting[PORTS][int];
  logic [7:0]  next_tag[PORTS];
  longint      issued   = 0;
  longint      answered = 0;

  function automatic void issue(int port, logic [51:0] vpn);
    lookup_t lookup;
    lookup.vpn = vpn;
    lookup.tag = next_tag[port];
    next_tag[port]++;
    send_queue[port].push_back(lookup);
    issued++;
  endfunction

  // --------------------------------------------------------------------------
  // Host requests and inbound messages
  // --------------------------------------------------------------------------
  typedef struct {
    logic [7:0]  rtag;
    logic [51:0] vpn;
  } request_t;

  typedef struct {
    longint       due;
    bit           orphan;
    int           slot;
    logic [127:0] header;
    logic [127:0] body;
  } message_t;

  request_t live[int];
  request_t owed[int];
  message_t inbound[$];
  message_t current;
  int       held[$];
  bit       host_busy        = 1'b0;
  int       host_beat        = 0;
  bit       host_hold        = 1'b0;
  bit       host_pause       = 1'b0;
  bit       out_block        = 1'b0;
  logic     expected_epoch   = 1'b0;
  longint   requests_seen    = 0;
  longint   expected_discard = 0;
  bit       slot_seen[REQUEST_SLOTS];
  logic [4:0] ic_owed[$];

  function automatic message_t completion_of(request_t request, int slot, bit orphan);
    message_t message;
    message.due    = cycle + HOST_DELAY;
    message.orphan = orphan;
    message.slot   = slot;
    message.header = completion_header(request.rtag, STATUS_OK);
    message.body   = completion_body(page_ppn(request.vpn), 6'd0, PAGE_PERM);
    return message;
  endfunction

  function automatic void translation_request(logic [127:0] beat);
    request_t request;
    string    problem;
    int       slot;
    problem = check_translation_request(beat, expected_epoch);
    if (problem != "")
      fail(problem);
    request.rtag = beat[119:112];
    request.vpn  = beat[51:0];
    slot         = int'(beat[116:112]);
    if (beat[99:80] != PASID)
      fail($sformatf("Translation Request for pasid %h", beat[99:80]));
    if (owed.exists(slot))
      fail($sformatf("slot %0d given out again (rtag %h, vpn %h) while the completion of its old request rtag %h is outstanding",
                     slot, request.rtag, request.vpn, owed[slot].rtag));
    if (live.exists(slot))
      fail($sformatf("slot %0d given out again while its request rtag %h is open", slot, live[slot].rtag));
    live[slot]      = request;
    slot_seen[slot] = 1'b1;
    requests_seen++;
    if (host_hold)
      held.push_back(slot);
    else
      inbound.push_back(completion_of(request, slot, 1'b0));
  endfunction

  function automatic void release_held();
    foreach (held[k])
      if (live.exists(held[k]))
        inbound.push_back(completion_of(live[held[k]], held[k], 1'b0));
    held.delete();
  endfunction

  // Completions of orphaned requests, sent when the bench asks for them
  function automatic void send_old_completions();
    foreach (owed[slot])
      inbound.push_back(completion_of(owed[slot], slot, 1'b1));
  endfunction

  function automatic message_t invalidate_of(logic [4:0] itag, logic [19:0] pasid, logic [51:0] vpn);
    message_t message;
    message.due    = cycle;
    message.orphan = 1'b0;
    message.slot   = 0;
    message.header = invalidate_header(itag, pasid);
    message.body   = invalidate_body(vpn, 6'd0);
    return message;
  endfunction

  // A completion header closes the open request with its rtag, or else the
  // orphan's old request, whose completion is discarded and counted. An
  // Invalidate Request is owed its completion from its header on.
  function automatic void header_taken(message_t message);
    int         slot;
    logic [7:0] rtag;
    if (message.header[127:124] == MSG_INVALIDATE_REQUEST) begin
      ic_owed.push_back(message.header[4:0]);
      return;
    end
    slot = message.slot;
    rtag = message.header[119:112];
    if (message.orphan) begin
      owed.delete(slot);
      expected_discard++;
    end else if (live.exists(slot) && live[slot].rtag == rtag) begin
      live.delete(slot);
    end else begin
      if (owed.exists(slot) && owed[slot].rtag == rtag)
        owed.delete(slot);
      expected_discard++;
    end
  endfunction

  function automatic void invalidate_completion(logic [127:0] beat);
    string problem;
    problem = check_invalidate_completion(beat);
    if (problem != "")
      fail(problem);
    if (ic_owed.size() == 0)
      fail($sformatf("Invalidate Completion itag %0d with no accepted Invalidate Request waiting (sent twice or never accepted)",
                     beat[4:0]));
    else if (ic_owed[0] != beat[4:0])
      fail($sformatf("Invalidate Completion itag %0d, expected itag %0d next", beat[4:0], ic_owed[0]));
    else
      void'(ic_owed.pop_front());
  endfunction

  // The checked copy's core reset: waiting lookups are lost, and every sent
  // request whose completion has not started is orphaned. The host keeps its
  // message in progress and its queue, because the link delivers them after
  // the reset.
  function automatic void core_reset_seen();
    for (int i = 0; i < PORTS; i++) begin
      waiting[i].delete();
      send_queue[i].delete();
    end
    cl_req_valid = '0;
    answered     = issued;
    foreach (live[slot])
      owed[slot] = live[slot];
    live.delete();
    held.delete();
    expected_discard = 0;
  endfunction

  // --------------------------------------------------------------------------
  // Cycle process
  // --------------------------------------------------------------------------
  int core_reset_edges = 0;

  always @(posedge core_clk) begin
    bit           transfer;
    logic [63:0]  response;
    logic [51:0]  vpn;
    cycle++;

    // Stream beats count at every edge, the first edge of a reset included
    if (ats_out_valid[target] === 1'b1 && ats_out_ready) begin
      if (ats_out_data[target][127:124] == MSG_TRANSLATION_REQUEST)
        translation_request(ats_out_data[target]);
      else if (ats_out_data[target][127:124] == MSG_INVALIDATE_COMPLETION)
        invalidate_completion(ats_out_data[target]);
      else
        fail($sformatf("ats_out message type %h", ats_out_data[target][127:124]));
    end

    transfer = ats_in_valid && ats_in_ready[target] === 1'b1;
    if (transfer) begin
      if (host_beat == 0)
        header_taken(current);
      host_beat++;
      if (host_beat == 2) begin
        host_busy = 1'b0;
        host_beat = 0;
      end
    end

    if (!core_rst_n[target]) begin
      core_reset_edges++;
      if (core_reset_edges == 1)
        core_reset_seen();
    end else begin
      core_reset_edges = 0;
    end

    // Client requests and responses
    if (core_reset_edges == 0) begin
      for (int i = 0; i < PORTS; i++) begin
        if (cl_req_valid[i] && cl_req_ready[target][i] === 1'b1) begin
          waiting[i][int'(cl_req_data[80*i +: 8])] = cl_req_data[80*i + 28 +: 52];
          cl_req_valid[i] <= 1'b0;
        end else if (!cl_req_valid[i] && send_queue[i].size() > 0) begin
          lookup_t lookup;
          lookup = send_queue[i].pop_front();
          cl_req_valid[i] <= 1'b1;
          cl_req_data[80*i +: 80] <= client_request(PASID, lookup.vpn, lookup.tag);
        end

        if (cl_rsp_valid[target][i] === 1'b1 && cl_rsp_ready[i]) begin
          response = cl_rsp_data[target][64*i +: 64];
          if (!waiting[i].exists(int'(response[7:0]))) begin
            fail($sformatf("port %0d response with tag %0d that no lookup holds", i, response[7:0]));
          end else begin
            vpn = waiting[i][int'(response[7:0])];
            waiting[i].delete(int'(response[7:0]));
            answered++;
            if (response[55:54] != STATUS_OK || response[47:8] != page_ppn(vpn) || response[53:48] != PAGE_PERM)
              fail($sformatf("port %0d lookup of vpn %h answered with status %b ppn %h perm %h, expected ppn %h perm %h",
                             i, vpn, response[55:54], response[47:8], response[53:48], page_ppn(vpn), PAGE_PERM));
          end
        end
      end
    end

    // Inbound stream, one message after another. A message in progress is
    // held through a reset and finished after it.
    if (core_reset_edges == 0 && !host_busy && !host_pause && inbound.size() > 0 && inbound[0].due <= cycle) begin
      current   = inbound.pop_front();
      host_busy = 1'b1;
      host_beat = 0;
    end
    if (host_busy && (transfer || !ats_in_valid)) begin
      ats_in_valid <= 1'b1;
      ats_in_data  <= host_beat == 0 ? current.header : current.body;
      ats_in_last  <= host_beat == 1;
    end else if (!host_busy) begin
      ats_in_valid <= 1'b0;
    end
    ats_out_ready <= !out_block;
  end

  // --------------------------------------------------------------------------
  // AHB-Lite master
  // --------------------------------------------------------------------------
  // Starts at a fabric_clk edge; returns at the edge that ends the data
  // phase, or as soon as the checked copy's fabric reset is asserted.
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit aborted);
    int count;
    aborted     = 1'b0;
    rdata       = '0;
    ahb_hsel   <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr  <= address;
    ahb_hwrite <= write;
    count       = 0;
    do begin
      @(posedge fabric_clk);
      count++;
    end while (ahb_hready !== 1'b1 && fabric_rst_n[target] && count < WAIT_LIMIT);
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= wdata;
    if (!fabric_rst_n[target]) begin
      aborted = 1'b1;
      return;
    end
    do begin
      @(posedge fabric_clk);
      count++;
    end while (ahb_hreadyout[target] !== 1'b1 && fabric_rst_n[target] && count < WAIT_LIMIT);
    if (!fabric_rst_n[target] || count >= WAIT_LIMIT) begin
      aborted = 1'b1;
      return;
    end
    rdata = ahb_hrdata[target];
    if (ahb_hresp[target] === 1'b1)
      fail($sformatf("AHB %s at %h gave ERROR", write ? "write" : "read", address));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] rdata);
    bit aborted;
    @(posedge fabric_clk);
    ahb_access(1'b0, address, '0, rdata, aborted);
    if (aborted)
      fail($sformatf("AHB read at %h did not complete", address));
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit          aborted;
    @(posedge fabric_clk);
    ahb_access(1'b1, address, wdata, rdata, aborted);
    if (aborted)
      fail($sformatf("AHB write at %h did not complete", address));
  endtask

  task automatic read_counters(output logic [31:0] value[COUNTERS]);
    ahb_write(REG_SNAPSHOT, 32'h1);
    for (int c = 0; c < COUNTERS; c++)
      ahb_read(REG_CNT_HIT + 12'(4 * c), value[c]);
  endtask

  // --------------------------------------------------------------------------
  // Sequencing helpers
  // --------------------------------------------------------------------------
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_answered(input string what);
    longint start;
    start = cycle;
    while (answered < issued && cycle - start < WAIT_LIMIT)
      @(posedge core_clk);
    if (answered < issued)
      fail($sformatf("%s: %0d lookups unanswered", what, issued - answered));
    wait_cycles(20);
  endtask

  task automatic wait_requests(input longint count, input string what);
    longint start;
    start = cycle;
    while (requests_seen < count && cycle - start < WAIT_LIMIT)
      @(posedge core_clk);
    if (requests_seen < count)
      fail($sformatf("%s: %0d of %0d Translation Requests sent", what, requests_seen, count));
  endtask

  task automatic wait_clear();
    longint start;
    start = cycle;
    while (!(cl_req_ready[target] != 8'h00 && !$isunknown(cl_req_ready[target])) && cycle - start < 2000)
      @(posedge core_clk);
    if (cl_req_ready[target] == 8'h00)
      fail("client ports never ready after reset");
  endtask

  // Both resets of both copies, as at power-on, so that the copies agree
  // again before each trial
  task automatic power_on();
    @(posedge core_clk);
    #(core_period * 0.25);
    core_rst_n   = '{1'b0, 1'b0};
    fabric_rst_n = '{1'b0, 1'b0};
    wait_cycles(12);
    #(core_period * 0.25);
    core_rst_n     = '{1'b1, 1'b1};
    fabric_rst_n   = '{1'b1, 1'b1};
    expected_epoch = 1'b0;
    owed.delete();
    live.delete();
    held.delete();
    inbound.delete();
    ic_owed.delete();
    host_busy  = 1'b0;
    host_beat  = 0;
    host_pause = 1'b0;
    host_hold  = 1'b0;
    out_block  = 1'b0;
    for (int s = 0; s < REQUEST_SLOTS; s++)
      slot_seen[s] = 1'b0;
    wait_clear();
  endtask

  // A core reset alone that both copies see on the same edge
  task automatic core_reset_both();
    @(posedge core_clk);
    #(core_period * 0.25);
    core_rst_n = '{1'b0, 1'b0};
    wait_cycles(RESET_EDGES);
    #(core_period * 0.25);
    core_rst_n     = '{1'b1, 1'b1};
    expected_epoch = ~expected_epoch;
    wait_clear();
  endtask

  // --------------------------------------------------------------------------
  // Register copies
  // --------------------------------------------------------------------------
  // Each group is copied as a whole from the other copy, so that it sees the
  // reset assertion one edge apart from the rest of the checked copy. The
  // groups are the registers that a core reset alone or a fabric reset alone
  // does not clear.
  `define RACE_COPY(path) \
    changed += $countones(early.path ^ late.path); \
    if (to == EARLY) \
      early.path = late.path; \
    else \
      late.path = early.path;

  // The ITag queue entries sit in a generate loop, so they are copied by
  // one process each. Only entries in the queue are counted as changed,
  // because free entries keep whatever earlier trials left in each copy.
  event copy_entries;
  int   entry_to      = EARLY;
  int   entry_changed = 0;

  for (genvar k = 0; k < ITAGS; k++) begin : g_entry_copy
    always @(copy_entries) begin
      if (5'(k - int'(early.u_ordering.itag_rd)) < early.u_ordering.itag_count)
        entry_changed += $countones(early.u_ordering.g_itag_entry[k].itag ^ late.u_ordering.g_itag_entry[k].itag);
      if (entry_to == EARLY)
        early.u_ordering.g_itag_entry[k].itag = late.u_ordering.g_itag_entry[k].itag;
      else
        late.u_ordering.g_itag_entry[k].itag = early.u_ordering.g_itag_entry[k].itag;
    end
  end

  // Returns the number of bits that the copy changed, apart from the ITag
  // queue entries
  function automatic int copy_group(string group, int to);
    int changed;
    changed = 0;
    case (group)

      // Core reset alone
      "core_in_reset": begin
        `RACE_COPY(u_miss_table.core_in_reset)
      end
      "epoch": begin
        `RACE_COPY(u_miss_table.epoch)
      end
      "orphan": begin
        `RACE_COPY(u_miss_table.orphan)
      end
      "awaiting": begin
        `RACE_COPY(u_miss_table.awaiting)
      end
      "itag_queue": begin
        `RACE_COPY(u_ordering.itag_rd)
        `RACE_COPY(u_ordering.itag_wr)
        `RACE_COPY(u_ordering.itag_count)
        `RACE_COPY(u_ordering.flush_count)
        entry_to = to;
        -> copy_entries;
      end
      "parser": begin
        `RACE_COPY(u_ats_parser.in_message)
        `RACE_COPY(u_ats_parser.header_seen)
        `RACE_COPY(u_ats_parser.have_header)
        `RACE_COPY(u_ats_parser.itag_push)
        `RACE_COPY(u_ats_parser.cpl_commit)
        `RACE_COPY(u_ats_parser.hdr_part)
        `RACE_COPY(u_ats_parser.hdr_slot)
        `RACE_COPY(u_ats_parser.start_part)
        `RACE_COPY(u_ats_parser.head_inv)
        `RACE_COPY(u_ats_parser.head_slot)
        `RACE_COPY(u_ats_parser.head_status)
        `RACE_COPY(u_ats_parser.head_pasid)
        `RACE_COPY(u_ats_parser.head_itag)
      end
      "keep": begin
        `RACE_COPY(u_reset_ctrl.keep_rst_n)
        `RACE_COPY(u_reset_ctrl.u_fabric_reset_to_core.meta)
        `RACE_COPY(u_reset_ctrl.u_fabric_reset_to_core.q)
      end
      "bridge_core": begin
        `RACE_COPY(u_reg_bridge.access_write)
        `RACE_COPY(u_reg_bridge.access_addr)
        `RACE_COPY(u_reg_bridge.access_wdata)
        `RACE_COPY(u_reg_bridge.reply_data)
      end

      // Fabric reset alone
      "fabric_state": begin
        if (early.u_reg_bridge.fabric_state != late.u_reg_bridge.fabric_state)
          changed++;
        if (to == EARLY)
          early.u_reg_bridge.fabric_state = late.u_reg_bridge.fabric_state;
        else
          late.u_reg_bridge.fabric_state = early.u_reg_bridge.fabric_state;
      end
      // An RTL whose bridge reads the fabric reset directly has no such copy
      "fabric_in_reset": begin
`ifndef RACE_NO_FABRIC_IN_RESET
        `RACE_COPY(u_reg_bridge.fabric_in_reset)
`endif
      end
      "handshake": begin
        `RACE_COPY(u_reg_bridge.req)
        `RACE_COPY(u_reg_bridge.done)
        `RACE_COPY(u_reg_bridge.u_ack_sync.meta)
        `RACE_COPY(u_reg_bridge.u_ack_sync.q)
        `RACE_COPY(u_reg_bridge.u_core_reset_sync.meta)
        `RACE_COPY(u_reg_bridge.u_core_reset_sync.q)
      end
      "fabric_cmd": begin
        `RACE_COPY(u_reg_bridge.fabric_cmd)
      end

      default: $fatal(1, "no register group %s", group);
    endcase
    return changed;
  endfunction

  // ==========================================================================
  // Orphan bits across a core reset
  // ==========================================================================
  // Slot A's request left long before the reset, slot B's `lead` edges
  // before edge E. Both must stay orphaned until their old completions
  // arrive, through a second core reset that brings the epoch bit back.
  task automatic orphan_trial(input string endpoint, input int to, input int lead, input int number);
    logic [31:0] counters[COUNTERS];
    logic [51:0] base;
    longint      start;
    int          changed;
    int          slots;

    target       = to;
    trial_errors = 0;
    base         = {43'h0_C000 + 43'(number * 4), 9'd0};
    power_on();

    // Slot A, then slot B held at ats_out_ until its edge
    host_hold = 1'b1;
    issue(0, base + 52'd1);
    wait_requests(requests_seen + 1, "slot A");
    out_block = 1'b1;
    wait_cycles(2);
    issue(1, base + 52'd2);
    start = cycle;
    while (ats_out_valid[target] !== 1'b1 && cycle - start < WAIT_LIMIT)
      @(posedge core_clk);

    // Ready high for one cycle, so that the request leaves at edge T
    wait_cycles(4);
    #(core_period * 0.25);
    out_block = 1'b0;
    @(posedge core_clk);
    #(core_period * 0.25);
    out_block = 1'b1;
    @(posedge core_clk);

    // Edge E is `lead` edges after T
    repeat (lead - 1) @(posedge core_clk);
    #(core_period - LATE_CHANGE);
    if (live.size() != 2)
      fail($sformatf("%0d requests open before the reset, expected 2", live.size()));
    core_rst_n[EARLY] = 1'b0;
    @(posedge core_clk);
    #(core_period * 0.1);
    changed = copy_group(endpoint, to);
    #(core_period - LATE_CHANGE - core_period * 0.1);
    core_rst_n[LATE] = 1'b0;
    wait_cycles(RESET_EDGES);
    #(core_period * 0.25);
    core_rst_n     = '{1'b1, 1'b1};
    expected_epoch = ~expected_epoch;
    out_block      = 1'b0;
    host_hold      = 1'b0;
    wait_clear();
    if (owed.size() != 2)
      fail($sformatf("%0d requests orphaned by the reset, expected 2", owed.size()));

    // More misses than free slots, answered as they come
    for (int k = 0; k < 36; k++)
      issue(k % PORTS, base + 52'(16 + k));
    wait_answered("after the first reset");

    // Second reset: the epoch bit has its old value again
    core_reset_both();
    host_hold = 1'b1;
    for (int k = 0; k < PORTS; k++)
      issue(k, base + 52'(64 + k));
    wait_requests(requests_seen + PORTS, "after the second reset");
    send_old_completions();
    wait_cycles(60);
    host_hold = 1'b0;
    release_held();
    wait_answered("old completions after the second reset");
    if (owed.size() != 0)
      fail($sformatf("%0d old completions not delivered", owed.size()));

    // Every slot is free again once the old completions have arrived
    host_hold = 1'b1;
    for (int s = 0; s < REQUEST_SLOTS; s++)
      slot_seen[s] = 1'b0;
    for (int k = 0; k < REQUEST_SLOTS; k++)
      issue(k % PORTS, base + 52'(128 + k));
    wait_cycles(400);
    slots = 0;
    for (int s = 0; s < REQUEST_SLOTS; s++)
      slots += int'(slot_seen[s]);
    if (slots != REQUEST_SLOTS)
      fail($sformatf("%0d of %0d request slots open at once after the old completions", slots, REQUEST_SLOTS));
    host_hold = 1'b0;
    release_held();
    wait_answered("all slots");

    read_counters(counters);
    if (64'(counters[CNT_UNEXPECTED]) != expected_discard)
      fail($sformatf("CNT_UNEXPECTED %0d, expected %0d", counters[CNT_UNEXPECTED], expected_discard));

    $display("orphan trial %0d, %s copied %s, reset %0d edges after slot B's request: copy changed %0d bits, %s",
             number, endpoint, to == EARLY ? "late to early" : "early to late", lead, changed,
             trial_errors == 0 ? "PASS" : "FAIL");
  endtask

  // ==========================================================================
  // Register command across a fabric reset
  // ==========================================================================
  // The previous bridge command is a CONFIG write of CONFIG_OLD that a core
  // reset has since undone, or a SNAPSHOT write. The access in progress is a
  // CONFIG write of CONFIG_NEW, or a STATUS read. The fabric reset falls
  // `offset` edges from the edge that takes the access's address phase.
  task automatic command_trial(input string kind, input string group, input int to, input int offset, input int number);
    logic [31:0] captured[COUNTERS];
    logic [31:0] reread[COUNTERS];
    logic [31:0] value;
    logic [51:0] base;
    bit          aborted;
    int          changed;
    string       names[COUNTERS] = '{"CNT_HIT", "CNT_MISS", "CNT_FILL", "CNT_MERGE", "CNT_SPLIT", "CNT_DROP",
                                     "CNT_STALE", "CNT_UNEXPECTED"};

    target       = to;
    trial_errors = 0;
    base         = {43'h0_D000 + 43'(number * 4), 9'd0};
    power_on();

    if (kind == "config") begin
      ahb_write(REG_CONFIG, 32'(CONFIG_OLD));
      core_reset_both();
    end else begin
      for (int k = 0; k < 4; k++)
        issue(k, base + 52'(k));
      wait_answered("snapshot set-up");
      for (int k = 0; k < 8; k++)
        issue(k, base + 52'(k % 4));
      wait_answered("snapshot set-up");
      read_counters(captured);
      ahb_write(REG_SNAPSHOT, 32'h1);
      for (int k = 0; k < 8; k++)
        issue(k, base + 52'(k % 4));
      wait_answered("snapshot set-up");
    end

    // The address phase is taken at edge P; edge E is P + offset
    @(posedge fabric_clk);
    fork
      begin
        @(posedge fabric_clk);
        if (kind == "config")
          ahb_access(1'b1, REG_CONFIG, 32'(CONFIG_NEW), value, aborted);
        else
          ahb_access(1'b0, REG_STATUS, '0, value, aborted);
      end
      begin
        repeat (offset + 1) @(posedge fabric_clk);
        #(fabric_period - LATE_CHANGE);
        fabric_rst_n[EARLY] = 1'b0;
        @(posedge fabric_clk);
        #(fabric_period * 0.1);
        changed = copy_group(group, to);
        #(fabric_period - LATE_CHANGE - fabric_period * 0.1);
        fabric_rst_n[LATE] = 1'b0;
      end
    join
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    repeat (RESET_EDGES) @(posedge fabric_clk);
    #(fabric_period * 0.25);
    fabric_rst_n = '{1'b1, 1'b1};
    repeat (2) @(posedge fabric_clk);

    if (kind == "config") begin
      ahb_read(REG_CONFIG, value);
      if (value[1:0] != CONFIG_RESET[1:0] && value[1:0] != CONFIG_NEW)
        fail($sformatf("CONFIG reads %h after a fabric reset during a write of %h; the previous command wrote %h",
                       value, CONFIG_NEW, CONFIG_OLD));
    end else begin
      for (int c = 0; c < COUNTERS; c++) begin
        ahb_read(REG_CNT_HIT + 12'(4 * c), reread[c]);
        if (reread[c] != captured[c])
          fail($sformatf("%s reads %0d after a fabric reset during a STATUS read, %0d at the last SNAPSHOT write",
                         names[c], reread[c], captured[c]));
      end
    end

    $display("command trial %0d, %s, %s copied %s, reset at address phase %s%0d edges: copy changed %0d, %s",
             number, kind, group, to == EARLY ? "late to early" : "early to late", offset < 0 ? "- " : "+ ",
             offset < 0 ? -offset : offset, changed, trial_errors == 0 ? "PASS" : "FAIL");
  endtask

  // ==========================================================================
  // Stream state across a core reset
  // ==========================================================================
  // Two requests are outstanding and the Invalidate Completion of ITag
  // ITAG_HELD waits at ats_out_. From edge H the host sends back to back the
  // completion of the first request, Invalidate Request ITAG_CUT and the
  // completion of the second, and the held Invalidate Completion leaves at
  // H + 1. Edge E is H + delta. After the clear new misses go out before
  // the host goes on, so a slot whose orphan bit was lost is seen given out
  // again, and a last Invalidate Request checks that parsing resumes.
  localparam logic [19:0] OTHER_PASID = 20'h00D77;
  localparam logic [4:0]  ITAG_HELD   = 5'd5;
  localparam logic [4:0]  ITAG_CUT    = 5'd6;
  localparam logic [4:0]  ITAG_AFTER  = 5'd9;

  task automatic stream_trial(input string group, input int to, input int delta, input int number);
    logic [31:0] counters[COUNTERS];
    logic [51:0] base;
    message_t    completions[$];
    longint      start;
    int          changed;
    int          slots;

    target        = to;
    trial_errors  = 0;
    entry_changed = 0;
    changed       = 0;
    base          = {43'h0_E000 + 43'(number * 4), 9'd0};
    power_on();

    // Two requests out, their completions kept back
    host_pause = 1'b1;
    issue(0, base + 52'd1);
    issue(1, base + 52'd2);
    wait_requests(requests_seen + 2, "stream set-up");
    wait_cycles(HOST_DELAY + 2);
    completions = inbound;
    inbound.delete();
    if (completions.size() != 2)
      fail($sformatf("%0d completions queued, expected 2", completions.size()));

    // Invalidate Completion held at ats_out_
    out_block = 1'b1;
    inbound.push_back(invalidate_of(ITAG_HELD, OTHER_PASID, base));
    host_pause = 1'b0;
    start = cycle;
    while ((host_busy || inbound.size() > 0) && cycle - start < WAIT_LIMIT)
      @(posedge core_clk);
    host_pause = 1'b1;
    while (!(ats_out_valid[target] === 1'b1 && ats_out_data[target][127:124] == MSG_INVALIDATE_COMPLETION)
           && cycle - start < WAIT_LIMIT)
      @(posedge core_clk);
    if (ats_out_valid[target] !== 1'b1)
      fail("Invalidate Completion of the set-up never presented");

    foreach (completions[k])
      completions[k].due = cycle;
    inbound.push_back(completions[0]);
    inbound.push_back(invalidate_of(ITAG_CUT, OTHER_PASID, base + 52'd1));
    if (completions.size() > 1)
      inbound.push_back(completions[1]);
    wait_cycles(4);

    // Relative edges: this loop body runs just after edge H + r
    for (int r = -4; r <= 8; r++) begin
      #(core_period * 0.1);
      if (r == delta)
        changed = copy_group(group, to);
      #(core_period * 0.15);
      if (r == delta - 1)
        core_rst_n[EARLY] = 1'b0;
      if (r == delta)
        core_rst_n[LATE] = 1'b0;
      if (r == -2)
        host_pause = 1'b0;
      if (r == -1)
        out_block = 1'b0;
      if (r == 0)
        out_block = 1'b1;
      @(posedge core_clk);
    end
    wait_cycles(RESET_EDGES);
    #(core_period * 0.25);
    core_rst_n     = '{1'b1, 1'b1};
    expected_epoch = ~expected_epoch;
    host_pause     = 1'b1;
    out_block      = 1'b0;
    wait_clear();

    // New requests before any old completion
    for (int k = 0; k < PORTS; k++)
      issue(k, base + 52'(16 + k));
    wait_requests(requests_seen + PORTS, "after the reset");
    inbound.push_back(invalidate_of(ITAG_AFTER, OTHER_PASID, base + 52'd2));
    host_pause = 1'b0;
    wait_answered("after the reset");
    start = cycle;
    while ((ic_owed.size() > 0 || host_busy || inbound.size() > 0) && cycle - start < WAIT_LIMIT)
      @(posedge core_clk);
    foreach (ic_owed[k])
      fail($sformatf("Invalidate Request itag %0d accepted and never completed", ic_owed[k]));
    if (host_busy || inbound.size() > 0)
      fail($sformatf("%0d inbound messages never taken", inbound.size() + int'(host_busy)));
    foreach (owed[slot])
      fail($sformatf("old completion of slot %0d never delivered", slot));

    // Every slot is free again
    host_hold = 1'b1;
    for (int s = 0; s < REQUEST_SLOTS; s++)
      slot_seen[s] = 1'b0;
    for (int k = 0; k < REQUEST_SLOTS; k++)
      issue(k % PORTS, base + 52'(128 + k));
    wait_cycles(400);
    slots = 0;
    for (int s = 0; s < REQUEST_SLOTS; s++)
      slots += int'(slot_seen[s]);
    if (slots != REQUEST_SLOTS)
      fail($sformatf("%0d of %0d request slots open at once after the reset", slots, REQUEST_SLOTS));
    host_hold = 1'b0;
    release_held();
    wait_answered("all slots");

    read_counters(counters);
    if (64'(counters[CNT_UNEXPECTED]) != expected_discard)
      fail($sformatf("CNT_UNEXPECTED %0d, expected %0d", counters[CNT_UNEXPECTED], expected_discard));
    if (counters[CNT_STALE] != 0)
      fail($sformatf("CNT_STALE %0d, expected 0", counters[CNT_STALE]));

    $display("stream trial %0d, %s copied %s, reset at H %s%0d edges: copy changed %0d bits, %s",
             number, group, to == EARLY ? "late to early" : "early to late", delta < 0 ? "- " : "+ ",
             delta < 0 ? -delta : delta, changed + entry_changed, trial_errors == 0 ? "PASS" : "FAIL");
  endtask

  // ==========================================================================
  // Register command across a core reset
  // ==========================================================================
  // The previous command is a CONFIG write of CONFIG_OLD that a core reset
  // has since undone. The access in progress is a CONFIG write of CONFIG_NEW
  // or a STATUS read, and edge E is the core edge `offset` after the fabric
  // edge P that takes its address phase. The access is held through the
  // reset, so it must finish. An acknowledge raised before the reset ends
  // the data phase within four fabric cycles of the assertion, so a write
  // that finishes more than ANSWER_MARGIN after the release was answered
  // after the reset and must hold.
  localparam real ANSWER_MARGIN = 10.0;

  task automatic core_command_trial(input string kind, input string group, input int to, input int offset,
                                    input int number);
    logic [31:0] value;
    bit          aborted;
    int          changed;
    realtime     finished;
    realtime     released;

    target       = to;
    trial_errors = 0;
    changed      = 0;
    power_on();
    ahb_write(REG_CONFIG, 32'(CONFIG_OLD));
    core_reset_both();

    @(posedge fabric_clk);
    fork
      begin
        @(posedge fabric_clk);
        if (kind == "config")
          ahb_access(1'b1, REG_CONFIG, 32'(CONFIG_NEW), value, aborted);
        else
          ahb_access(1'b0, REG_STATUS, '0, value, aborted);
        finished = $realtime;
        if (aborted)
          fail($sformatf("%s access did not complete across a core reset", kind));
      end
      begin
        repeat (2) @(posedge fabric_clk);
        repeat (offset) @(posedge core_clk);
        #(core_period - LATE_CHANGE);
        core_rst_n[EARLY] = 1'b0;
        @(posedge core_clk);
        #(core_period * 0.1);
        changed = copy_group(group, to);
        #(core_period - LATE_CHANGE - core_period * 0.1);
        core_rst_n[LATE] = 1'b0;
        wait_cycles(RESET_EDGES);
        #(core_period * 0.25);
        core_rst_n     = '{1'b1, 1'b1};
        released       = $realtime;
        expected_epoch = ~expected_epoch;
      end
    join
    wait_clear();

    ahb_read(REG_CONFIG, value);
    if (kind == "config") begin
      if (value[1:0] != CONFIG_RESET[1:0] && value[1:0] != CONFIG_NEW)
        fail($sformatf("CONFIG holds %h after a core reset during a write of %h; the previous command wrote %h",
                       value, CONFIG_NEW, CONFIG_OLD));
      else if (value[1:0] != CONFIG_NEW && finished > released + ANSWER_MARGIN)
        fail($sformatf("CONFIG holds %h after a write of %h that completed %0.1f ns after the core reset's release",
                       value, CONFIG_NEW, finished - released));
    end else if (value[1:0] != CONFIG_RESET[1:0]) begin
      fail($sformatf("CONFIG holds %h after a core reset during a STATUS read; the previous command wrote %h",
                     value, CONFIG_OLD));
    end

    $display("core command trial %0d, %s, %s copied %s, reset %0d core edges after the address phase: copy changed %0d bits, %s",
             number, kind, group, to == EARLY ? "late to early" : "early to late", offset, changed,
             trial_errors == 0 ? "PASS" : "FAIL");
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin
    string cases;
    int    number;
    int    leads[];
    string endpoints[];
    string core_groups[];
    string fabric_groups[];
    string kinds[];
    string core_kinds[];
    int    errors_before;

    leads         = '{1, 2, 3, 6};
    endpoints     = '{"orphan", "awaiting"};
    core_groups   = '{"core_in_reset", "epoch", "orphan", "awaiting", "itag_queue", "parser", "keep"};
    fabric_groups = '{"fabric_state", "fabric_in_reset", "handshake", "fabric_cmd"};
    kinds         = '{"config", "snapshot"};
    core_kinds    = '{"config", "status"};
    cases         = "all";
    void'($value$plusargs("cases=%s", cases));
    for (int i = 0; i < PORTS; i++)
      next_tag[i] = '0;
    number = 0;

    if (cases == "all" || cases == "orphan") begin
      errors_before = errors;
      foreach (endpoints[e])
        for (int to = EARLY; to <= LATE; to++)
          foreach (leads[l]) begin
            orphan_trial(endpoints[e], to, leads[l], number);
            number++;
          end
      $display("reset race bench: orphan trials done, %0d checks failed", errors - errors_before);
    end
    if (cases == "all" || cases == "stream") begin
      errors_before = errors;
      foreach (core_groups[g])
        for (int to = EARLY; to <= LATE; to++)
          for (int delta = -2; delta <= 6; delta++) begin
            stream_trial(core_groups[g], to, delta, number);
            number++;
          end
      $display("reset race bench: stream trials done, %0d checks failed", errors - errors_before);
    end
    if (cases == "all" || cases == "core") begin
      errors_before = errors;
      foreach (core_kinds[k])
        for (int to = EARLY; to <= LATE; to++)
          for (int offset = 0; offset <= 22; offset += 2) begin
            core_command_trial(core_kinds[k], "bridge_core", to, offset, number);
            number++;
          end
      $display("reset race bench: core command trials done, %0d checks failed", errors - errors_before);
    end
    if (cases == "all" || cases == "command") begin
      errors_before = errors;
      foreach (fabric_groups[g])
        foreach (kinds[k])
          for (int to = EARLY; to <= LATE; to++)
            for (int offset = -1; offset <= 8; offset++) begin
              command_trial(kinds[k], fabric_groups[g], to, offset, number);
              number++;
            end
      $display("reset race bench: command trials done, %0d checks failed", errors - errors_before);
    end

    $display("reset race bench: %0d trials, %0d checks failed", number, errors);
    if (errors == 0)
      $display("RACE PASS");
    else
      $display("RACE FAIL");
    $finish;
  end

endmodule
