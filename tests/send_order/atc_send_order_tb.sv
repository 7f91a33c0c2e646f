// ============================================================================
// atc_send_order_tb.sv
// Translation Request send order seen at the ports
// ============================================================================

`timescale 1ns/1ps

module atc_send_order_tb;

  import atc_model_pkg::*;

  // A waiting request can follow the 31 takes of other slots and the two
  // requests already held in the request and outbound registers.
  localparam int WAIT_LIMIT     = REQUEST_SLOTS + 1;
  localparam int READY_EVERY    = 4;
  localparam int RESET_CYCLES   = 16;
  localparam int CLEAR_LIMIT    = 2000;
  localparam int TRAFFIC_CYCLES = 1500;
  localparam int STALL_LIMIT    = 400;
  localparam int MIN_REQUESTS   = 300;
  localparam logic [19:0] PASID = 20'h00051;

  // The park opens a freed slot 4 cycles after the edge that takes its
  // completion's last beat, and the margin of one ats_out_ready period keeps
  // every request counted after the allowance inside the slot's wait.
  localparam int ALLOWANCE      = 8;

  // --------------------------------------------------------------------------
  // Clocks, resets and design ports
  // --------------------------------------------------------------------------
  real          core_period   = 1.0;
  real          fabric_period = 2.5;
  logic         core_clk      = 1'b0;
  logic         fabric_clk    = 1'b0;
  logic         core_rst_n    = 1'b0;
  logic         fabric_rst_n  = 1'b0;

  logic [7:0]   cl_req_valid  = '0;
  logic [7:0]   cl_req_ready;
  logic [639:0] cl_req_data   = '0;
  logic [7:0]   cl_rsp_valid;
  logic [7:0]   cl_rsp_ready  = '1;
  logic [511:0] cl_rsp_data;

  logic         ats_out_valid;
  logic         ats_out_ready = 1'b0;
  logic [127:0] ats_out_data;
  logic         ats_out_last;
  logic         ats_in_valid  = 1'b0;
  logic         ats_in_ready;
  logic [127:0] ats_in_data   = '0;
  logic         ats_in_last   = 1'b0;

  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         sns_alarm;
  logic [11:0]  scan_out;

  atc_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .cl_req_valid  (cl_req_valid),
    .cl_req_ready  (cl_req_ready),
    .cl_req_data   (cl_req_data),
    .cl_rsp_valid  (cl_rsp_valid),
    .cl_rsp_ready  (cl_rsp_ready),
    .cl_rsp_data   (cl_rsp_data),
    .ats_out_valid (ats_out_valid),
    .ats_out_ready (ats_out_ready),
    .ats_out_data  (ats_out_data),
    .ats_out_last  (ats_out_last),
    .ats_in_valid  (ats_in_valid),
    .ats_in_ready  (ats_in_ready),
    .ats_in_data   (ats_in_data),
    .ats_in_last   (ats_in_last),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'h000),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .sns_alarm     (sns_alarm),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (12'h000),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------
  int host_delay     = 8;
  bit trace          = 1'b0;
  bit settings_ready = 1'b0;

  initial begin
    string period_text;
    if ($value$plusargs("period_ns=%s", period_text))
      core_period = period_text.atoreal();
    fabric_period = 2.5 * core_period;
    void'($value$plusargs("host_delay=%d", host_delay));
    trace = $test$plusargs("trace");
    settings_ready = 1'b1;
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(fabric_period * 0.37);
        forever #(fabric_period / 2.0) fabric_clk = ~fabric_clk;
      end
    join_none
  end

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------
  typedef struct {
    logic [7:0]  rtag;
    logic [39:0] ppn;
    longint      due;
  } reply_t;

  longint      cycle         = 0;
  bit          traffic_on    = 1'b0;
  longint      last_request  = 0;
  int          errors        = 0;

  longint      page_count[8];
  reply_t      replies[$];
  reply_t      current;
  bit          host_busy     = 1'b0;
  int          host_beat     = 0;

  // Wait of each slot, from the completion that freed it
  bit          waiting    [REQUEST_SLOTS];
  longint      wait_start [REQUEST_SLOTS];
  int          wait_raw   [REQUEST_SLOTS];
  int          wait_counted[REQUEST_SLOTS];
  int          waits_done [REQUEST_SLOTS];

  longint      requests_total = 0;
  longint      completions    = 0;
  longint      lookups        = 0;
  int          broken         = 0;

  // Longest waits, [0] from a completion and [1] from the start of traffic
  bit          from_start [REQUEST_SLOTS];
  int          worst_raw [2];
  int          worst_counted [2];
  longint      worst_cycles [2];
  int          worst_slot [2];
  bit          worst_open [2];

  function automatic void fail(string message);
    errors++;
    if (errors <= 10)
      $display("CHECK FAILED at cycle %0d: %s", cycle, message);
  endfunction

  function automatic logic [51:0] page_of(int port, longint number);
    return {3'(port), 40'(number), 9'(number * 37)};
  endfunction

  // --------------------------------------------------------------------------
  // Wait accounting
  // --------------------------------------------------------------------------
  function automatic void note_wait(int slot, bit still_open);
    int     kind;
    longint cycles;
    kind   = from_start[slot];
    cycles = cycle - wait_start[slot];
    worst_raw[kind] = wait_raw[slot] > worst_raw[kind] ? wait_raw[slot] : worst_raw[kind];
    if (wait_counted[slot] > worst_counted[kind] || worst_slot[kind] < 0) begin
      worst_counted[kind] = wait_counted[slot];
      worst_slot[kind]    = slot;
      worst_open[kind]    = still_open;
    end
    worst_cycles[kind] = cycles > worst_cycles[kind] ? cycles : worst_cycles[kind];
    if (wait_counted[slot] > WAIT_LIMIT) begin
      broken++;
      fail($sformatf("slot %0d %s behind %0d other Translation Requests counted after the allowance, limit %0d",
                     slot, still_open ? "still waits" : "waited", wait_counted[slot], WAIT_LIMIT));
    end
  endfunction

  function automatic void start_wait(int slot, bit at_start);
    waiting[slot]      = 1'b1;
    from_start[slot]   = at_start;
    wait_start[slot]   = cycle;
    wait_raw[slot]     = 0;
    wait_counted[slot] = 0;
  endfunction

  function automatic void request_left(int slot);
    for (int s = 0; s < REQUEST_SLOTS; s++)
      if (waiting[s] && s != slot) begin
        wait_raw[s]++;
        if (cycle > wait_start[s] + ALLOWANCE)
          wait_counted[s]++;
      end
    if (waiting[slot]) begin
      note_wait(slot, 1'b0);
      waiting[slot] = 1'b0;
      waits_done[slot]++;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Cycle process: monitors and drivers
  // --------------------------------------------------------------------------
  always @(posedge core_clk) begin
    bit         transfer;
    int         slot;
    logic [7:0] tag;
    reply_t     reply;
    cycle++;

    // Client ports: a new page on every port in every cycle
    for (int i = 0; i < 8; i++) begin
      if (traffic_on && cl_req_valid[i] && cl_req_ready[i] === 1'b1) begin
        lookups++;
        page_count[i]++;
      end
      if (traffic_on) begin
        tag = 8'(page_count[i]);
        cl_req_valid[i]         <= 1'b1;
        cl_req_data[80*i +: 80] <= client_request(PASID, page_of(i, page_count[i]), tag);
      end else begin
        cl_req_valid[i] <= 1'b0;
      end
    end

    // Outbound stream: Translation Requests
    if (traffic_on) begin
      transfer = ats_out_valid === 1'b1 && ats_out_ready;
      if (ats_out_valid === 1'b1 && $isunknown(ats_out_data))
        fail("ats_out data unknown while valid");
      if (transfer && ats_out_data[127:124] == MSG_TRANSLATION_REQUEST) begin
        slot = int'(ats_out_data[116:112]);
        if (trace)
          $display("%0.1f cycle %0d request slot %0d vpn %h", $realtime, cycle, slot, ats_out_data[51:0]);
        request_left(slot);
        requests_total++;
        last_request = cycle;
        reply.rtag = ats_out_data[119:112];
        reply.ppn  = ats_out_data[39:0] ^ 40'h55_0000_0000;
        reply.due  = cycle + host_delay;
        replies.push_back(reply);
      end else if (transfer) begin
        fail($sformatf("ats_out message type %h", ats_out_data[127:124]));
      end
    end
    ats_out_ready <= (cycle + 1) % READY_EVERY == 0;

    // Inbound stream: one completion per request, a fixed delay after it
    transfer = ats_in_valid && ats_in_ready === 1'b1;
    if (transfer) begin
      host_beat++;
      if (host_beat == 2) begin
        slot = int'(current.rtag[4:0]);
        if (trace)
          $display("%0.1f cycle %0d completion slot %0d", $realtime, cycle, slot);
        completions++;
        start_wait(slot, 1'b0);
        host_busy = 1'b0;
        host_beat = 0;
      end
    end
    if (!host_busy && replies.size() != 0 && replies[0].due <= cycle) begin
      current   = replies.pop_front();
      host_busy = 1'b1;
      host_beat = 0;
    end
    if (host_busy && (transfer || !ats_in_valid)) begin
      ats_in_valid <= 1'b1;
      ats_in_data  <= host_beat == 0 ? completion_header(current.rtag, STATUS_OK)
                                     : completion_body(current.ppn, 6'd0, 6'h03);
      ats_in_last  <= host_beat == 1;
    end else if (!host_busy) begin
      ats_in_valid <= 1'b0;
      ats_in_last  <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------
  always @(posedge core_clk) begin
    if (traffic_on && cycle - last_request > STALL_LIMIT) begin
      $display("Watchdog: no Translation Request for %0d cycles", STALL_LIMIT);
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin
    wait (settings_ready);
    #((RESET_CYCLES + CLEAR_LIMIT + TRAFFIC_CYCLES + 500) * core_period);
    $display("Watchdog: run did not end after %0d cycles", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    longint start;
    string  state [2];
    for (int i = 0; i < 8; i++)
      page_count[i] = 0;
    for (int s = 0; s < REQUEST_SLOTS; s++) begin
      waiting[s]      = 1'b0;
      wait_start[s]   = 0;
      wait_raw[s]     = 0;
      wait_counted[s] = 0;
      waits_done[s]   = 0;
      from_start[s]   = 1'b0;
    end
    for (int k = 0; k < 2; k++) begin
      worst_raw[k]     = 0;
      worst_counted[k] = 0;
      worst_cycles[k]  = 0;
      worst_slot[k]    = -1;
      worst_open[k]    = 1'b0;
    end
    wait (settings_ready);
    $display("Send order, host delay %0d cycles, ats_out_ready one cycle in %0d, allowance %0d cycles",
             host_delay, READY_EVERY, ALLOWANCE);

    // Both resets, then the array clear
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(core_period * 0.25);
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    start = cycle;
    while (!(cl_req_ready != 8'h00 && !$isunknown(cl_req_ready)) && cycle - start < CLEAR_LIMIT)
      @(posedge core_clk);
    if (cl_req_ready == 8'h00 || $isunknown(cl_req_ready)) begin
      $display("client ports never ready after reset");
      $display("BENCH FAIL");
      $finish;
    end

    // Every slot waits from the start of traffic until its first request
    @(posedge core_clk);
    #(core_period * 0.25);
    traffic_on    = 1'b1;
    last_request  = cycle;
    for (int s = 0; s < REQUEST_SLOTS; s++)
      start_wait(s, 1'b1);
    repeat (TRAFFIC_CYCLES) @(posedge core_clk);

    // Slots still waiting count their wait so far
    for (int s = 0; s < REQUEST_SLOTS; s++)
      if (waiting[s])
        note_wait(s, 1'b1);
    for (int s = 0; s < REQUEST_SLOTS; s++)
      if (waits_done[s] == 0)
        fail($sformatf("slot %0d sent no Translation Request in %0d cycles of traffic", s, TRAFFIC_CYCLES));
    if (requests_total < MIN_REQUESTS)
      fail($sformatf("%0d Translation Requests, at least %0d expected", requests_total, MIN_REQUESTS));

    $display("Traffic %0d cycles: %0d lookups, %0d Translation Requests, %0d completions",
             TRAFFIC_CYCLES, lookups, requests_total, completions);
    for (int k = 0; k < 2; k++)
      state[k] = worst_open[k] ? ", still waiting" : "";
    $display("Longest wait in Translation Requests: %0d from a completion, %0d counted after %0d cycles (slot %0d%s); %0d from the start of traffic, %0d counted (slot %0d%s); limit %0d",
             worst_raw[0], worst_counted[0], ALLOWANCE, worst_slot[0], state[0],
             worst_raw[1], worst_counted[1], worst_slot[1], state[1], WAIT_LIMIT);
    $display("Longest wait in cycles: %0d from a completion, %0d from the start of traffic",
             worst_cycles[0], worst_cycles[1]);
    if (broken > 0)
      $display("%0d waits broke the limit of %0d", broken, WAIT_LIMIT);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
