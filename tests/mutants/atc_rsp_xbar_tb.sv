// ============================================================================
// atc_rsp_xbar_tb.sv
// Response crossbar unit bench
// ============================================================================

`timescale 1ns/1ps

module atc_rsp_xbar_tb;

  import atc_pkg::*;

  localparam int SOURCES      = NUM_SLICES + 1;
  localparam int MISS_SOURCE  = NUM_SLICES;
  localparam int ANSWER_W     = CLR_STATUS_LO + 2;
  localparam int RANDOM_CYCLES = 6000;
  localparam int TIMEOUT_NS    = 200000;

  // --------------------------------------------------------------------------
  // Clock and design ports
  // --------------------------------------------------------------------------
  logic                                 clk = 1'b0;
  logic                                 rst_n = 1'b0;

  logic [NUM_SLICES-1:0]                slice_rsp_valid = '0;
  logic [NUM_SLICES-1:0][SRSP_W-1:0]    slice_rsp_data  = '0;
  logic [NUM_SLICES-1:0]                slice_rsp_credit;
  logic                                 ans_valid = 1'b0;
  logic [PORT_W-1:0]                    ans_port  = '0;
  logic [CL_RSP_W-1:0]                  ans_data  = '0;
  logic                                 ans_ready;
  logic [NUM_PORTS-1:0]                 egress_space = '0;
  logic [NUM_PORTS-1:0]                 egress_load;
  logic [NUM_PORTS-1:0][CL_RSP_W-1:0]   egress_data;
  logic [NUM_PORTS-1:0]                 egress_mark;
  logic                                 drain_done;

  always #0.5 clk = ~clk;

  atc_rsp_xbar dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .slice_rsp_valid  (slice_rsp_valid),
    .slice_rsp_data   (slice_rsp_data),
    .slice_rsp_credit (slice_rsp_credit),
    .ans_valid        (ans_valid),
    .ans_port         (ans_port),
    .ans_data         (ans_data),
    .ans_ready        (ans_ready),
    .egress_space     (egress_space),
    .egress_marked    ('0),
    .egress_load      (egress_load),
    .egress_data      (egress_data),
    .egress_mark      (egress_mark),
    .drain_req        (1'b0),
    .drain_done       (drain_done)
  );

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------
  // A response is named by a serial number, kept in its ppn's low bits, so
  // each client word is unique.
  typedef struct {
    int                  source;
    int                  port;
    logic [CL_RSP_W-1:0] word;
    int                  queued;     // edge count at which it entered its queue
  } rsp_t;

  rsp_t        sent [int];           // by serial, until delivered
  int          port_open [NUM_PORTS];
  int          source_open [SOURCES];
  int          order [$];            // sources in delivery order (one port)
  int          credits [NUM_SLICES];
  int          serial   = 0;
  int          edges    = 0;
  int          bypassed = 0;
  int          delivered = 0;
  int          errors   = 0;
  string       phase    = "reset";

  // Pending pushes, presented at the next falling edge
  bit                  push_slice [NUM_SLICES];
  logic [SRSP_W-1:0]   push_slice_data [NUM_SLICES];
  bit                  ans_pending = 1'b0;
  int                  ans_serial;
  int                  slice_serial [NUM_SLICES];

  function automatic void fail(string reason);
    $display("MUTANT BENCH FAIL: rsp_xbar: %s (%s, edge %0d)", reason, phase, edges);
    $error("rsp_xbar: %s", reason);
    errors++;
  endfunction

  function automatic logic [CL_RSP_W-1:0] client_word(logic [1:0] status, logic [PERM_W-1:0] perm,
                                                      logic [PPN_W-1:0] ppn, logic [TAG_W-1:0] tag);
    client_word = '0;
    client_word[CLR_TAG_LO +: TAG_W]     = tag;
    client_word[CLR_PPN_LO +: PPN_W]     = ppn;
    client_word[CLR_PERM_LO +: PERM_W]   = perm;
    client_word[CLR_STATUS_LO +: 2]      = status;
  endfunction

  // Queue one response from a source to a port for the next falling edge.
  // Slice responses keep to the credits; a miss answer waits for ans_ready.
  function automatic bit offer(int source, int port);
    logic [PERM_W-1:0] perm;
    logic [PPN_W-1:0]  ppn;
    logic [TAG_W-1:0]  tag;
    logic [1:0]        status;
    rsp_t              r;
    if (source < NUM_SLICES) begin
      if (push_slice[source] || credits[source] == 0)
        return 1'b0;
    end else if (ans_pending) begin
      return 1'b0;
    end
    perm   = PERM_W'($urandom);
    ppn    = {PPN_W'($urandom) << 20} | PPN_W'(serial);
    tag    = TAG_W'($urandom);
    status = (source == MISS_SOURCE && $urandom_range(3) == 0) ? STATUS_FAULT : STATUS_OK;
    if (status == STATUS_FAULT) begin
      perm = '0;
      ppn  = PPN_W'(serial);
    end
    r.source = source;
    r.port   = port;
    r.word   = client_word(status, perm, ppn, tag);
    r.queued = -1;
    sent[serial] = r;
    port_open[port]++;
    source_open[source]++;
    if (source < NUM_SLICES) begin
      push_slice[source]      = 1'b1;
      slice_serial[source]    = serial;
      push_slice_data[source] = '0;
      push_slice_data[source][SRSP_PORT_LO +: PORT_W]   = PORT_W'(port);
      push_slice_data[source][SRSP_PERM_LO +: PERM_W]   = perm;
      push_slice_data[source][SRSP_PPN_LO +: PPN_W]     = ppn;
      push_slice_data[source][SRSP_TAG_LO +: TAG_W]     = tag;
      push_slice_data[source][SRSP_STATUS_LO +: 2]      = STATUS_OK;
      credits[source]--;
    end else begin
      ans_pending = 1'b1;
      ans_serial  = serial;
    end
    serial++;
    return 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Drivers, at the falling edge
  // --------------------------------------------------------------------------
  always @(negedge clk) begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      slice_rsp_valid[s] = push_slice[s];
      slice_rsp_data[s]  = push_slice[s] ? push_slice_data[s] : SRSP_W'($urandom);
    end
    // A miss answer is held until ans_ready takes it
    if (ans_pending && !ans_valid) begin
      ans_valid = 1'b1;
      ans_port  = PORT_W'(sent[ans_serial].port);
      ans_data  = sent[ans_serial].word;
      ans_data[CL_RSP_W-1:ANSWER_W] = $urandom;   // bits the crossbar does not keep
    end
  end

  // --------------------------------------------------------------------------
  // Monitor, at the rising edge
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (rst_n) begin
      edges++;

      // Responses that enter their queues at this edge
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (slice_rsp_valid[s]) begin
          sent[slice_serial[s]].queued = edges;
          push_slice[s] = 1'b0;
        end
        if (slice_rsp_credit[s])
          credits[s]++;
        if (credits[s] > RSP_DEPTH)
          fail($sformatf("slice %0d got more response credits than it holds", s));
      end
      if (ans_valid && ans_ready) begin
        sent[ans_serial].queued = edges;
        ans_valid   <= 1'b0;
        ans_pending = 1'b0;
      end

      for (int p = 0; p < NUM_PORTS; p++) begin
        int found;
        found = -1;

        // The bypass: the only response open for its port, the only one
        // open at its source, written into its queue at the last edge, and
        // the egress entry free
        foreach (sent[k]) begin
          int src;
          src = sent[k].source;
          if (sent[k].port == p && port_open[p] == 1 && source_open[src] == 1
              && sent[k].queued == edges - 1 && egress_space[p]) begin
            if (!egress_load[p])
              fail($sformatf("port %0d: response from source %0d, queued at edge %0d with the staging queue empty and the egress entry free, was not loaded at the next edge",
                             p, sent[k].source, sent[k].queued));
            else
              bypassed++;
          end
        end

        if (egress_load[p]) begin
          if (!egress_space[p])
            fail($sformatf("port %0d loaded with no egress entry free", p));
          foreach (sent[k]) begin
            if (found < 0 && sent[k].port == p && sent[k].queued >= 0 && sent[k].queued < edges
                && sent[k].word == egress_data[p])
              found = k;
          end
          if (found < 0) begin
            fail($sformatf("port %0d loaded %h, which no open response of the port carries", p, egress_data[p]));
          end else begin
            int src;
            src = sent[found].source;
            order.push_back(src);
            port_open[p]--;
            source_open[src]--;
            sent.delete(found);
            delivered++;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequences
  // --------------------------------------------------------------------------
  task automatic do_reset();
    rst_n = 1'b0;
    egress_space = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      push_slice[s] = 1'b0;
      credits[s]    = RSP_DEPTH;
    end
    ans_pending = 1'b0;
    ans_valid   = 1'b0;
    sent.delete();
    for (int p = 0; p < NUM_PORTS; p++) port_open[p] = 0;
    for (int k = 0; k < SOURCES; k++) source_open[k] = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
  endtask

  task automatic wait_empty(int limit);
    int waited = 0;
    while (sent.size() != 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (sent.size() != 0)
      fail($sformatf("%0d responses still not delivered after %0d cycles", sent.size(), limit));
  endtask

  // Every source in turn is the first to answer every port after a reset.
  task automatic first_after_reset();
    for (int k = 0; k < SOURCES; k++) begin
      phase = $sformatf("first response of each port from source %0d", k);
      do_reset();
      egress_space = '1;
      for (int p = 0; p < NUM_PORTS; p++) begin
        void'(offer(k, p));
        wait_empty(20);
        @(negedge clk);
      end
    end
  endtask

  // After a lone response from source k, one response from every source to
  // the same port in the same cycle leaves in the order k+1, ..., k.
  task automatic round_robin();
    int expect_order [$];
    for (int p = 0; p < NUM_PORTS; p += 3) begin
      for (int k = 0; k < SOURCES; k++) begin
        phase = $sformatf("round robin on port %0d after source %0d", p, k);
        egress_space = '1;
        void'(offer(k, p));
        wait_empty(20);
        @(negedge clk);
        order.delete();
        egress_space = '0;
        for (int j = 0; j < NUM_SLICES; j++)
          void'(offer(j, p));
        void'(offer(MISS_SOURCE, p));
        // Let every head reach its queue before the port takes any
        repeat (4) @(negedge clk);
        egress_space = '1;
        wait_empty(40);
        expect_order.delete();
        for (int j = 1; j <= SOURCES; j++)
          expect_order.push_back((k + j) % SOURCES);
        if (order != expect_order)
          fail($sformatf("port %0d took the sources in the order %p, not in round robin after source %0d (%p)",
                         p, order, k, expect_order));
        @(negedge clk);
      end
    end
  endtask

  // Random traffic with random egress space: every response delivered once,
  // and the bypass rule wherever it applies.
  task automatic random_traffic();
    phase = "random traffic";
    for (int c = 0; c < RANDOM_CYCLES; c++) begin
      for (int s = 0; s < SOURCES; s++)
        if ($urandom_range(99) < 30)
          void'(offer(s, $urandom_range(NUM_PORTS - 1)));
      for (int p = 0; p < NUM_PORTS; p++)
        egress_space[p] = $urandom_range(99) < 75;
      @(negedge clk);
    end
    egress_space = '1;
    wait_empty(400);
  endtask

  initial begin
    first_after_reset();
    do_reset();
    round_robin();
    random_traffic();
    $display("rsp_xbar bench: %0d responses delivered, %0d checked for the bypass", delivered, bypassed);
    if (errors == 0 && bypassed >= SOURCES * NUM_PORTS)
      $display("MUTANT BENCH PASS: rsp_xbar");
    else if (errors == 0)
      fail("too few responses met the bypass rule");
    $finish;
  end

  initial begin
    #(TIMEOUT_NS * 1ns);
    fail("watchdog");
    $finish;
  end

endmodule
