// ============================================================================
// atc_xcheck_tb.sv
// Four-state reset check of the control outputs
// ============================================================================

`timescale 1ns/1ps

module atc_xcheck_tb;

  localparam int PORTS        = 8;
  localparam int REQ_W        = 80;
  localparam int RSP_W        = 64;
  localparam int ATS_W        = 128;
  localparam int SETTLE       = 8;
  localparam int RESET_CYCLES = 32;
  localparam int IDLE_CYCLES  = 400;
  localparam int TIMEOUT      = 4000;
  localparam int MAX_REPORTS  = 10;

  // --------------------------------------------------------------------------
  // Clocks and design ports
  // --------------------------------------------------------------------------
  logic                   core_clk   = 1'b0;
  logic                   fabric_clk = 1'b0;
  logic                   core_rst_n;
  logic                   fabric_rst_n;

  logic [PORTS-1:0]       cl_req_valid;
  logic [PORTS-1:0]       cl_req_ready;
  logic [PORTS*REQ_W-1:0] cl_req_data;
  logic [PORTS-1:0]       cl_rsp_valid;
  logic [PORTS-1:0]       cl_rsp_ready;
  logic [PORTS*RSP_W-1:0] cl_rsp_data;

  logic                   ats_out_valid;
  logic                   ats_out_ready;
  logic [ATS_W-1:0]       ats_out_data;
  logic                   ats_out_last;
  logic                   ats_in_valid;
  logic                   ats_in_ready;
  logic [ATS_W-1:0]       ats_in_data;
  logic                   ats_in_last;

  logic                   ahb_hsel;
  logic [11:0]            ahb_haddr;
  logic [1:0]             ahb_htrans;
  logic                   ahb_hwrite;
  logic [2:0]             ahb_hsize;
  logic [31:0]            ahb_hwdata;
  logic [31:0]            ahb_hrdata;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;

  logic                   sns_alarm;
  logic                   test_mode;
  logic                   scan_en;
  logic [11:0]            scan_in;
  logic [11:0]            scan_out;

  always #0.5  core_clk   = ~core_clk;
  always #1.25 fabric_clk = ~fabric_clk;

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
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .sns_alarm     (sns_alarm),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Unknown outputs
  // --------------------------------------------------------------------------
  // Checking starts once both resets have acted and never stops, through
  // every later reset of one domain or both.
  bit core_check   = 1'b0;
  bit fabric_check = 1'b0;
  int reports      = 0;
  int errors       = 0;
  string phase     = "start";

  function automatic void unknown(string what, logic [ATS_W-1:0] value);
    errors++;
    if (reports < MAX_REPORTS) begin
      reports++;
      $error("unknown %s = %h in phase %s at %0t", what, value, phase, $time);
    end
  endfunction

  always @(posedge core_clk) begin
    if (core_check) begin
      if ($isunknown(cl_req_ready))  unknown("cl_req_ready", ATS_W'(cl_req_ready));
      if ($isunknown(cl_rsp_valid))  unknown("cl_rsp_valid", ATS_W'(cl_rsp_valid));
      if ($isunknown(ats_out_valid)) unknown("ats_out_valid", ATS_W'(ats_out_valid));
      if ($isunknown(ats_out_last))  unknown("ats_out_last", ATS_W'(ats_out_last));
      if ($isunknown(ats_in_ready))  unknown("ats_in_ready", ATS_W'(ats_in_ready));
      if ($isunknown(scan_out))      unknown("scan_out", ATS_W'(scan_out));
      for (int port = 0; port < PORTS; port++) begin
        if (cl_rsp_valid[port] === 1'b1 && $isunknown(cl_rsp_data[port*RSP_W +: RSP_W]))
          unknown($sformatf("cl_rsp_data of port %0d", port), ATS_W'(cl_rsp_data[port*RSP_W +: RSP_W]));
      end
      if (ats_out_valid === 1'b1 && $isunknown(ats_out_data))
        unknown("ats_out_data", ats_out_data);
    end
  end

  always @(posedge fabric_clk) begin
    if (fabric_check) begin
      if ($isunknown(ahb_hreadyout)) unknown("ahb_hreadyout", ATS_W'(ahb_hreadyout));
      if ($isunknown(ahb_hresp))     unknown("ahb_hresp", ATS_W'(ahb_hresp));
      if ($isunknown(sns_alarm))     unknown("sns_alarm", ATS_W'(sns_alarm));
    end
  end

  // --------------------------------------------------------------------------
  // Outbound ATS messages
  // --------------------------------------------------------------------------
  logic [ATS_W-1:0] outbound [$];

  always @(posedge core_clk) begin
    if (ats_out_valid === 1'b1 && ats_out_ready === 1'b1)
      outbound.push_back(ats_out_data);
  end

  // --------------------------------------------------------------------------
  // Stimulus helpers
  // --------------------------------------------------------------------------
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  task automatic timed_out(string what);
    errors++;
    $error("timeout waiting for %s in phase %s at %0t", what, phase, $time);
  endtask

  task automatic lookup(int port, logic [51:0] vpn, logic [19:0] pasid, logic [7:0] tag);
    int waited = 0;
    @(negedge core_clk);
    cl_req_valid[port] = 1'b1;
    cl_req_data[port*REQ_W +: REQ_W] = {vpn, pasid, tag};
    do begin
      @(posedge core_clk);
      waited++;
    end while (cl_req_ready[port] !== 1'b1 && waited < TIMEOUT);
    if (waited >= TIMEOUT)
      timed_out($sformatf("cl_req_ready[%0d]", port));
    @(negedge core_clk);
    cl_req_valid[port] = 1'b0;
    cl_req_data[port*REQ_W +: REQ_W] = 'x;
  endtask

  task automatic wait_response(int port, output logic [RSP_W-1:0] data);
    int waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (!(cl_rsp_valid[port] === 1'b1 && cl_rsp_ready[port] === 1'b1) && waited < TIMEOUT);
    if (waited >= TIMEOUT)
      timed_out($sformatf("a response on port %0d", port));
    data = cl_rsp_data[port*RSP_W +: RSP_W];
  endtask

  task automatic wait_outbound(logic [3:0] kind, output logic [ATS_W-1:0] message);
    int waited = 0;
    while (waited < TIMEOUT) begin
      foreach (outbound[index]) begin
        if (outbound[index][127:124] == kind) begin
          message = outbound[index];
          outbound.delete(index);
          return;
        end
      end
      @(posedge core_clk);
      waited++;
    end
    timed_out($sformatf("an outbound message of type %0d", kind));
    message = 'x;
  endtask

  task automatic send_inbound(logic [ATS_W-1:0] header, logic [ATS_W-1:0] body);
    logic [ATS_W-1:0] beats [2];
    beats[0] = header;
    beats[1] = body;
    for (int beat = 0; beat < 2; beat++) begin
      int waited = 0;
      @(negedge core_clk);
      ats_in_valid = 1'b1;
      ats_in_data  = beats[beat];
      ats_in_last  = (beat == 1);
      do begin
        @(posedge core_clk);
        waited++;
      end while (ats_in_ready !== 1'b1 && waited < TIMEOUT);
      if (waited >= TIMEOUT)
        timed_out("ats_in_ready");
    end
    @(negedge core_clk);
    ats_in_valid = 1'b0;
    ats_in_data  = 'x;
    ats_in_last  = 1'bx;
  endtask

  // One AHB-Lite word access: address phase, then data phase until HREADYOUT.
  task automatic ahb_access(logic write, logic [11:0] address, logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited = 0;
    @(negedge fabric_clk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr  = address;
    ahb_hsize  = 3'b010;
    do begin
      @(posedge fabric_clk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < TIMEOUT);
    @(negedge fabric_clk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr  = 'x;
    ahb_hwrite = 1'bx;
    ahb_hwdata = write ? wdata : 'x;
    do begin
      @(posedge fabric_clk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < TIMEOUT);
    if (waited >= TIMEOUT)
      timed_out($sformatf("HREADYOUT at address %h", address));
    rdata = ahb_hrdata;
    @(negedge fabric_clk);
    ahb_hwdata = 'x;
  endtask

  // --------------------------------------------------------------------------
  // Transactions
  // --------------------------------------------------------------------------
  // A miss on two ports, their completions, a hit, register reads and one
  // invalidation with its completion.
  task automatic traffic(logic [19:0] pasid, logic [51:0] vpn);
    logic [ATS_W-1:0] request;
    logic [ATS_W-1:0] done;
    logic [RSP_W-1:0] response;
    logic [31:0]      rdata;

    fork
      lookup(0, vpn, pasid, 8'h11);
      lookup(5, vpn + 52'h200, pasid, 8'h55);
    join

    repeat (2) begin
      wait_outbound(4'h1, request);
      send_inbound({4'h3, 4'h0, request[119:112], 2'b00, 2'b00, 108'd0},
                   {76'd0, 40'h12340 + 40'(request[8:0]), 6'd0, 6'h03});
    end
    fork
      wait_response(0, response);
      wait_response(5, response);
    join

    lookup(0, vpn, pasid, 8'h12);
    wait_response(0, response);
    $display("%0t %s: hit response %h", $time, phase, response);

    ahb_access(1'b0, 12'h000, 32'd0, rdata);
    ahb_access(1'b0, 12'h010, 32'd0, rdata);
    ahb_access(1'b1, 12'h004, 32'h0000_4001, rdata);
    ahb_access(1'b0, 12'h014, 32'd0, rdata);

    send_inbound({4'h4, 24'd0, pasid, 75'd0, 5'd3}, {70'd0, 6'd0, vpn});
    wait_outbound(4'h2, done);
    $display("%0t %s: invalidate completion %h", $time, phase, done);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    logic [31:0] rdata;

    // All-unknown start: every input and every register is X
    core_rst_n   = 1'bx;
    fabric_rst_n = 1'bx;
    cl_req_valid = 'x;
    cl_req_data  = 'x;
    cl_rsp_ready = 'x;
    ats_out_ready = 1'bx;
    ats_in_valid = 1'bx;
    ats_in_data  = 'x;
    ats_in_last  = 1'bx;
    ahb_hsel     = 1'bx;
    ahb_haddr    = 'x;
    ahb_htrans   = 'x;
    ahb_hwrite   = 1'bx;
    ahb_hsize    = 'x;
    ahb_hwdata   = 'x;
    test_mode    = 1'bx;
    scan_en      = 1'bx;
    scan_in      = 'x;
    #5;

    // Both resets
    phase        = "both resets";
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    cl_req_valid = '0;
    cl_rsp_ready = '1;
    ats_out_ready = 1'b1;
    ats_in_valid = 1'b0;
    ahb_hsel     = 1'b0;
    ahb_htrans   = 2'b00;
    fabric_cycles(SETTLE);
    core_check   = 1'b1;
    fabric_check = 1'b1;
    core_cycles(RESET_CYCLES);
    @(negedge core_clk);
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;

    phase = "idle after both resets";
    core_cycles(IDLE_CYCLES);
    phase = "traffic after both resets";
    traffic(20'h00005, 52'h0_0000_1234_5000);

    // Core reset alone, while the fabric side keeps reading
    phase = "core reset alone";
    @(negedge core_clk);
    core_rst_n = 1'b0;
    fork
      core_cycles(RESET_CYCLES);
      ahb_access(1'b0, 12'h000, 32'd0, rdata);
    join
    @(negedge core_clk);
    core_rst_n = 1'b1;
    phase = "idle after core reset";
    core_cycles(IDLE_CYCLES);
    phase = "traffic after core reset";
    traffic(20'h00006, 52'h0_0000_2345_6000);

    // Fabric reset alone
    phase = "fabric reset alone";
    @(negedge fabric_clk);
    fabric_rst_n = 1'b0;
    fabric_cycles(RESET_CYCLES);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    phase = "idle after fabric reset";
    core_cycles(IDLE_CYCLES);
    phase = "traffic after fabric reset";
    traffic(20'h00007, 52'h0_0000_3456_7000);

    phase = "end";
    core_cycles(100);
    if (errors == 0)
      $display("XCHECK PASS: no control output unknown after reset");
    else
      $error("XCHECK FAIL: %0d unknown values or timeouts", errors);
    $finish;
  end

endmodule
