// ============================================================================
// atc_slice_counters_tb.sv
// Slice event counters unit bench
// ============================================================================

`timescale 1ns/1ps

module atc_slice_counters_tb;

  localparam int COUNTERS   = 6;
  localparam int ROUNDS     = 36;
  localparam int ROUND_LEN  = 5000;
  localparam int SETTLE     = 4;
  localparam int TIMEOUT_NS = 1000000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        event_hit   = 1'b0;
  logic        event_miss  = 1'b0;
  logic        event_fill  = 1'b0;
  logic        event_merge = 1'b0;
  logic [2:0]  event_split = '0;
  logic        event_drop  = 1'b0;
  logic [2:0]  cnt_sel = '0;
  logic [31:0] cnt_value;

  always #0.5 clk = ~clk;

  atc_slice_counters dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_hit   (event_hit),
    .event_miss  (event_miss),
    .event_fill  (event_fill),
    .event_merge (event_merge),
    .event_split (event_split),
    .event_drop  (event_drop),
    .cnt_sel     (cnt_sel),
    .cnt_value   (cnt_value)
  );

  string       names [COUNTERS] = '{"hit", "miss", "fill", "merge", "split", "drop"};
  logic [31:0] model [COUNTERS];
  int          errors = 0;
  int          reads  = 0;
  bit          counting = 1'b0;

  function automatic void fail(string reason);
    $display("MUTANT BENCH FAIL: slice_counters: %s", reason);
    $error("slice_counters: %s", reason);
    errors++;
  endfunction

  // The model counts what the design sees at each rising edge out of reset
  always @(posedge clk) begin
    if (rst_n && counting) begin
      model[0] += 32'(event_hit);
      model[1] += 32'(event_miss);
      model[2] += 32'(event_fill);
      model[3] += 32'(event_merge);
      model[4] += 32'(event_split);
      model[5] += 32'(event_drop);
    end
  end

  task automatic quiet();
    event_hit   = 1'b0;
    event_miss  = 1'b0;
    event_fill  = 1'b0;
    event_merge = 1'b0;
    event_split = '0;
    event_drop  = 1'b0;
  endtask

  task automatic read_all(string when);
    quiet();
    repeat (SETTLE) @(negedge clk);
    for (int i = 0; i < COUNTERS; i++) begin
      cnt_sel = 3'(i);
      repeat (SETTLE) @(negedge clk);
      reads++;
      if (cnt_value !== model[i])
        fail($sformatf("%s counter reads %0d (0x%08h), expected %0d (0x%08h) %s",
                       names[i], cnt_value, cnt_value, model[i], model[i], when));
    end
  endtask

  // Each kind of event at a rate of its own, so that the counters cross
  // 0xffff at different times and with different increments
  task automatic random_events(int cycles);
    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);
      event_hit   = $urandom_range(99) < 60;
      event_miss  = $urandom_range(99) < 55;
      event_fill  = $urandom_range(99) < 70;
      event_merge = $urandom_range(99) < 50;
      event_split = 3'($urandom_range(4));
      event_drop  = $urandom_range(99) < 65;
    end
  endtask

  initial begin
    for (int i = 0; i < COUNTERS; i++) model[i] = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    counting = 1'b1;
    read_all("after reset");
    for (int r = 0; r < ROUNDS; r++) begin
      random_events(ROUND_LEN);
      read_all($sformatf("after round %0d", r));
    end
    // Every counter must have crossed the 16-bit carry
    for (int i = 0; i < COUNTERS; i++)
      if (model[i] < 32'h0001_0000)
        fail($sformatf("%s counter reached only %0d, short of the 16-bit carry", names[i], model[i]));
    $display("slice_counters bench: %0d reads; hit %0d, miss %0d, fill %0d, merge %0d, split %0d, drop %0d",
             reads, model[0], model[1], model[2], model[3], model[4], model[5]);
    if (errors == 0)
      $display("MUTANT BENCH PASS: slice_counters");
    $finish;
  end

  initial begin
    #(TIMEOUT_NS * 1ns);
    fail("watchdog");
    $finish;
  end

endmodule
