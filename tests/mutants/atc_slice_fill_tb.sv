// ============================================================================
// atc_slice_fill_tb.sv
// Slice fill engine unit bench
// ============================================================================

// The bench stands in for the array and the compare, and makes up the
// four ways' entries at each read grant. These may be any runs, including
// runs of ways 2 and 3 that leave their block, which the slice never holds.

`timescale 1ns/1ps

module atc_slice_fill_tb;

  import atc_pkg::*;

  localparam int TARGETED   = 400;
  localparam int WALKS      = 12;
  localparam int TIMEOUT_NS = 400000;

  // --------------------------------------------------------------------------
  // Clock and design ports
  // --------------------------------------------------------------------------
  logic                             clk = 1'b0;
  logic                             rst_n = 1'b0;

  logic                             command_valid = 1'b0;
  logic [ENTRY_W-1:0]               command_data  = '0;
  logic                             command_pop;
  logic                             read_request;
  logic                             fill_priority;
  logic                             read_grant = 1'b0;
  logic                             write_cycle;
  logic                             done_token;
  logic [NUM_WAYS-1:0][7:0]         fill_row;
  logic [NUM_WAYS-1:0]              write_enable;
  logic [NUM_WAYS-1:0][ENTRY_W-1:0] write_word;

  logic [PASID_W-1:0]               op_pasid;
  logic [REGION_W-1:0]              op_region;
  logic [REGION_W-1:0]              op_mask;
  logic [OFF_W-1:0]                 op_upper;
  logic [OFF_W-1:0]                 op_lower;
  logic [OFF_W-1:0]                 op_upper_step;
  logic [OFF_W-1:0]                 op_lower_step;
  logic                             op_left_ok;
  logic                             op_right_ok;
  logic [OFF_W-1:0]                 op_delta_low;
  logic [PPN_W-10:0]                op_delta_high;
  logic [PPN_W-10:0]                op_delta_high_next;
  logic [PERM_W-1:0]                op_perm;

  logic [NUM_WAYS-1:0]              way_valid = '0;
  logic [NUM_WAYS-1:0]              way_hit   = '0;
  logic [NUM_WAYS-1:0]              way_below = '0;
  logic [NUM_WAYS-1:0]              way_above = '0;
  logic [NUM_WAYS-1:0][OFF_W-1:0]   way_start = '0;
  logic [NUM_WAYS-1:0][OFF_W-1:0]   way_last  = '0;
  logic [NUM_WAYS-1:0][PPN_W-1:0]   way_base  = '0;
  logic [NUM_WAYS-1:0][PERM_W-1:0]  way_perm  = '0;

  logic                             event_fill;
  logic                             event_merge;
  logic                             event_drop;
  logic [2:0]                       event_split;

  always #0.5 clk = ~clk;

  atc_slice_fill dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .enable             (1'b1),
    .command_valid      (command_valid),
    .command_data       (command_data),
    .command_urgent     (1'b0),
    .command_pop        (command_pop),
    .read_request       (read_request),
    .fill_priority      (fill_priority),
    .read_grant         (read_grant),
    .write_cycle        (write_cycle),
    .done_token         (done_token),
    .fill_row           (fill_row),
    .write_enable       (write_enable),
    .write_word         (write_word),
    .op_pasid           (op_pasid),
    .op_region          (op_region),
    .op_mask            (op_mask),
    .op_upper           (op_upper),
    .op_lower           (op_lower),
    .op_upper_step      (op_upper_step),
    .op_lower_step      (op_lower_step),
    .op_left_ok         (op_left_ok),
    .op_right_ok        (op_right_ok),
    .op_delta_low       (op_delta_low),
    .op_delta_high      (op_delta_high),
    .op_delta_high_next (op_delta_high_next),
    .op_perm            (op_perm),
    .way_valid          (way_valid),
    .way_hit            (way_hit),
    .way_below          (way_below),
    .way_above          (way_above),
    .way_joinable       ('0),
    .way_adjacent_left  ('0),
    .way_start          (way_start),
    .way_last           (way_last),
    .way_base           (way_base),
    .way_perm           (way_perm),
    .event_fill         (event_fill),
    .event_merge        (event_merge),
    .event_drop         (event_drop),
    .event_split        (event_split)
  );

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------
  logic [PASID_W-1:0] inv_pasid;
  logic [VPN_W-1:0]   inv_vpn;
  int                 inv_size;
  bit                 walk;
  int                 first_page;
  int                 last_page;
  bit                 row_seen [256];
  int                 writes = 0;
  int                 grants = 0;
  bit                 entries_ready = 1'b0;
  int                 errors = 0;
  int                 split_rows = 0;
  int                 walk_split_rows = 0;
  int                 moved = 0;
  int                 cycle = 0;
  string              phase = "reset";

  // The entries made up for the operation in flight
  bit                 e_valid [NUM_WAYS];
  bit                 e_same [NUM_WAYS];
  int                 e_start [NUM_WAYS];
  int                 e_last [NUM_WAYS];
  logic [PPN_W-1:0]   e_base [NUM_WAYS];
  logic [PERM_W-1:0]  e_perm [NUM_WAYS];

  function automatic void fail(string reason);
    $display("MUTANT BENCH FAIL: slice_fill: %s (%s, cycle %0d)", reason, phase, cycle);
    $error("slice_fill: %s", reason);
    errors++;
  endfunction

  // One entry: a run inside the range, across it, across one of its ends,
  // beside it, or of another PASID or region
  task automatic make_entry(int w);
    int kind;
    int a;
    int b;
    kind = $urandom_range(9);
    e_valid[w] = $urandom_range(9) != 0;
    e_same[w]  = kind != 9;
    e_perm[w]  = PERM_W'($urandom);
    e_base[w]  = {PPN_W'($urandom) << 16} | PPN_W'($urandom_range(65535));
    a = $urandom_range(511);
    b = $urandom_range(511);
    if (a > b) begin
      int t;
      t = a; a = b; b = t;
    end
    case (kind)
      0, 1, 2: begin                    // across the whole range, if room
        a = (first_page > 0) ? $urandom_range(first_page - 1) : first_page;
        b = (last_page < 511) ? $urandom_range(511, last_page + 1) : last_page;
      end
      3: begin                          // inside the range
        a = $urandom_range(last_page, first_page);
        b = $urandom_range(last_page, a);
      end
      4: begin                          // across the first page
        a = (first_page > 0) ? $urandom_range(first_page - 1) : first_page;
        b = $urandom_range(last_page, first_page);
      end
      5: begin                          // across the last page
        a = $urandom_range(last_page, first_page);
        b = (last_page < 511) ? $urandom_range(511, last_page + 1) : last_page;
      end
      default: ;                        // anywhere
    endcase
    e_start[w] = a;
    e_last[w]  = b;
  endtask

  // The compare's way registers for the entries, as the compare states them
  task automatic present();
    for (int w = 0; w < NUM_WAYS; w++) begin
      way_valid[w] = e_valid[w];
      way_hit[w]   = e_valid[w] && e_same[w] && e_start[w] <= last_page && e_last[w] >= first_page;
      way_below[w] = e_start[w] < first_page;
      way_above[w] = e_last[w] > last_page;
      way_start[w] = OFF_W'(e_start[w]);
      way_last[w]  = OFF_W'(e_last[w]);
      way_base[w]  = e_base[w];
      way_perm[w]  = e_perm[w];
    end
  endtask

  // --------------------------------------------------------------------------
  // Array stand-in: grants every read at once, with new entries each time
  // --------------------------------------------------------------------------
  always @(negedge clk) begin
    cycle++;
    read_grant = 1'b0;
    if (rst_n && read_request && $urandom_range(3) != 0) begin
      read_grant = 1'b1;
      for (int w = 0; w < NUM_WAYS; w++)
        make_entry(w);
      present();
      entries_ready = 1'b1;
      grants++;
    end
  end

  // --------------------------------------------------------------------------
  // Write check
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (rst_n && write_cycle) begin
      bit                 cut [NUM_WAYS];
      bit                 split [NUM_WAYS];
      bit                 expect_write [NUM_WAYS];
      bit                 expect_valid [NUM_WAYS];
      int                 expect_start [NUM_WAYS];
      int                 expect_last [NUM_WAYS];
      logic [PPN_W-1:0]   expect_base [NUM_WAYS];
      logic [PERM_W-1:0]  expect_perm [NUM_WAYS];
      logic [ENTRY_W-1:0] word;
      bit                 any_split;
      int                 row;

      writes++;
      if (!entries_ready)
        fail("a write cycle with no read granted before it");
      entries_ready = 1'b0;

      // Rows: a walk's own row counter, else the block's hashed indices
      row = int'(fill_row[0]);
      for (int w = 0; w < NUM_WAYS; w++) begin
        logic [7:0] index;
        index = way_index(w, inv_pasid, inv_vpn);
        if (walk && fill_row[w] != fill_row[0])
          fail($sformatf("walk writes way %0d at row %0d and way 0 at row %0d", w, fill_row[w], fill_row[0]));
        if (!walk && fill_row[w] != index)
          fail($sformatf("targeted invalidation writes way %0d at row %0d, not at its block's index %0d",
                         w, fill_row[w], index));
      end
      if (walk) begin
        if (row_seen[row])
          fail($sformatf("walk writes row %0d twice", row));
        row_seen[row] = 1'b1;
      end

      any_split = 1'b0;
      for (int w = 0; w < NUM_WAYS; w++) begin
        cut[w]   = e_valid[w] && e_same[w] && e_start[w] <= last_page && e_last[w] >= first_page;
        split[w] = cut[w] && e_start[w] < first_page && e_last[w] > last_page;
        any_split |= split[w];
      end
      if (any_split) split_rows++;
      if (any_split && walk) walk_split_rows++;

      for (int w = 0; w < NUM_WAYS; w++) begin
        int partner;
        partner = w ^ 1;
        expect_write[w] = 1'b0;
        expect_valid[w] = 1'b0;
        expect_start[w] = 0;
        expect_last[w]  = 0;
        expect_base[w]  = '0;
        expect_perm[w]  = '0;
        if (cut[w]) begin
          expect_write[w] = 1'b1;
          expect_perm[w]  = e_perm[w];
          if (e_start[w] < first_page) begin
            // The left piece stays in place
            expect_valid[w] = 1'b1;
            expect_start[w] = e_start[w];
            expect_last[w]  = first_page - 1;
            expect_base[w]  = e_base[w];
          end else if (e_last[w] > last_page) begin
            // Cut on the left only: the right piece stays in place
            expect_valid[w] = 1'b1;
            expect_start[w] = last_page + 1;
            expect_last[w]  = e_last[w];
            expect_base[w]  = e_base[w] + PPN_W'(last_page + 1 - e_start[w]);
          end
        end else if (split[partner] && !walk) begin
          // The partner's right piece, at the row that was read
          expect_write[w] = 1'b1;
          expect_valid[w] = 1'b1;
          expect_start[w] = last_page + 1;
          expect_last[w]  = e_last[partner];
          expect_base[w]  = e_base[partner] + PPN_W'(last_page + 1 - e_start[partner]);
          expect_perm[w]  = e_perm[partner];
          moved++;
        end

        if (write_enable[w] !== expect_write[w]) begin
          string kind;
          string wrong;
          kind  = walk ? "walk" : "targeted invalidation";
          wrong = expect_write[w] ? "not written" : "written";
          fail($sformatf("%s: way %0d %s (ways cut %b%b%b%b, split %b%b%b%b, range %0d to %0d)",
                         kind, w, wrong,
                         cut[3], cut[2], cut[1], cut[0], split[3], split[2], split[1], split[0],
                         first_page, last_page));
        end else if (expect_write[w]) begin
          word = write_word[w];
          if (word[E_VALID] !== expect_valid[w])
            fail($sformatf("way %0d written with valid %b, expected %b", w, word[E_VALID], expect_valid[w]));
          else if (expect_valid[w]
                   && (int'(word[E_START_LO +: OFF_W]) != expect_start[w]
                       || int'(word[E_END_LO +: OFF_W]) != expect_last[w]
                       || word[E_BASE_LO +: PPN_W] !== expect_base[w]
                       || word[E_PERM_LO +: PERM_W] !== expect_perm[w]
                       || word[E_PASID_LO +: PASID_W] !== inv_pasid))
            fail($sformatf("way %0d written with pages %0d to %0d, base %h, perm %h; expected %0d to %0d, base %h, perm %h",
                           w, word[E_START_LO +: OFF_W], word[E_END_LO +: OFF_W], word[E_BASE_LO +: PPN_W],
                           word[E_PERM_LO +: PERM_W], expect_start[w], expect_last[w], expect_base[w],
                           expect_perm[w]));
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Invalidations, one at a time as the head of the fill FIFO
  // --------------------------------------------------------------------------
  task automatic invalidate(int size);
    logic [OFF_W-1:0] page_mask;
    int               limit;
    int               waited;
    int               writes_before;
    inv_size  = size;
    inv_pasid = PASID_W'($urandom);
    inv_vpn   = {VPN_W'($urandom) << 20} | VPN_W'($urandom_range(1048575));
    walk      = size > 3;
    page_mask = '0;
    for (int i = 0; i < OFF_W; i++)
      page_mask[i] = size > i;
    first_page = int'(inv_vpn[OFF_W-1:0] & ~page_mask);
    last_page  = int'(inv_vpn[OFF_W-1:0] | page_mask);
    for (int r = 0; r < 256; r++)
      row_seen[r] = 1'b0;
    writes_before = writes;

    command_data = '0;
    command_data[ENTRY_W-1]                 = 1'b1;
    command_data[INV_PASID_LO +: PASID_W]   = inv_pasid;
    command_data[INV_VPN_LO +: VPN_W]       = inv_vpn;
    command_data[INV_SIZE_LO +: 6]          = 6'(size);
    command_valid = 1'b1;

    limit  = walk ? 256 * 12 : 40;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!command_pop && waited < limit);
    if (!command_pop)
      fail($sformatf("size %0d invalidation not finished after %0d cycles", size, limit));
    @(negedge clk);
    command_valid = 1'b0;

    if (walk) begin
      for (int r = 0; r < 256; r++)
        if (!row_seen[r])
          fail($sformatf("size %0d walk did not write row %0d", size, r));
    end else if (writes - writes_before != 1) begin
      fail($sformatf("size %0d invalidation took %0d write cycles, not one", size, writes - writes_before));
    end
    repeat ($urandom_range(2)) @(negedge clk);
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    phase = "targeted invalidations";
    for (int i = 0; i < TARGETED; i++)
      invalidate($urandom_range(3));

    phase = "walks";
    for (int i = 0; i < WALKS; i++)
      invalidate(4 + (i % 6));       // 16 to 512 pages, inside one region

    $display("slice_fill bench: %0d write cycles, %0d with a split (%0d in walks), %0d right pieces moved",
             writes, split_rows, walk_split_rows, moved);
    if (walk_split_rows == 0 || moved == 0)
      fail("no split met in a walk or in a targeted invalidation");
    if (errors == 0)
      $display("MUTANT BENCH PASS: slice_fill");
    $finish;
  end

  initial begin
    #(TIMEOUT_NS * 1ns);
    fail("watchdog");
    $finish;
  end

endmodule
