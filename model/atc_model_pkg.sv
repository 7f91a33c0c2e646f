// ============================================================================
// atc_model_pkg.sv
// Reference model of the translation cache
// ============================================================================

package atc_model_pkg;

  // --------------------------------------------------------------------------
  // Sizes and bounds
  // --------------------------------------------------------------------------
  localparam int PORTS           = 8;
  localparam int SLICES          = 4;
  localparam int REQUEST_SLOTS   = 32;
  localparam int WAITERS         = 128;
  localparam int ITAGS           = 32;
  localparam int CLEAR_ROWS      = 256;
  localparam int CLEAR_CYCLES    = 272;
  localparam int HEAD_WAIT_LIMIT = 16;
  localparam int WALK_ROWS       = 256;
  localparam int HIT_LATENCY_MAX = 9;

  // Array cycles an operation takes from lookups (read and write)
  localparam int OPERATION_LOSS  = 2;

  // Longest invalidation under full-rate lookups, in core cycles. A walk
  // takes one array cycle in two (R, gap, W, gap per row); the rest allows
  // for the pending-fill buffer ahead of it and for draining the response path.
  localparam int WALK_CYCLES       = WALK_ROWS * 4;
  localparam int INVALIDATE_MARGIN = 400;
  localparam int TARGETED_BOUND    = INVALIDATE_MARGIN;
  localparam int WALK_BOUND        = WALK_CYCLES + INVALIDATE_MARGIN;

  // A fill can wait in the slice FIFO behind one walk
  localparam int FILL_BOUND        = WALK_CYCLES + INVALIDATE_MARGIN;

  localparam real LOOKUPS_PER_CYCLE_MIN = 3.9;

  // The R1 lookups are counted at the client ports, so the count can differ
  // from the array's by the change in lookups held in the response path
  // between the ends of the window. That is at most the twelve response
  // credits of each slice and the two egress entries of each port. With
  // all-hit traffic bound to the slices the difference was 0 at every seed
  // tried.
  localparam int R1_LOOKUP_MARGIN = SLICES * 12 + PORTS * 2;

  // --------------------------------------------------------------------------
  // Message types and status codes
  // --------------------------------------------------------------------------
  localparam logic [3:0] MSG_TRANSLATION_REQUEST    = 4'h1;
  localparam logic [3:0] MSG_INVALIDATE_COMPLETION  = 4'h2;
  localparam logic [3:0] MSG_TRANSLATION_COMPLETION = 4'h3;
  localparam logic [3:0] MSG_INVALIDATE_REQUEST     = 4'h4;

  localparam logic [1:0] STATUS_OK    = 2'b00;
  localparam logic [1:0] STATUS_FAULT = 2'b01;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_SNS_CTRL       = 12'h004;
  localparam logic [11:0] REG_SNS_CODE       = 12'h008;
  localparam logic [11:0] REG_SNS_ALARM      = 12'h00C;
  localparam logic [11:0] REG_CONFIG         = 12'h010;
  localparam logic [11:0] REG_STATUS         = 12'h014;
  localparam logic [11:0] REG_SNAPSHOT       = 12'h018;
  localparam logic [11:0] REG_CNT_HIT        = 12'h020;
  localparam logic [11:0] REG_CNT_MISS       = 12'h024;
  localparam logic [11:0] REG_CNT_FILL       = 12'h028;
  localparam logic [11:0] REG_CNT_MERGE      = 12'h02C;
  localparam logic [11:0] REG_CNT_SPLIT      = 12'h030;
  localparam logic [11:0] REG_CNT_DROP       = 12'h034;
  localparam logic [11:0] REG_CNT_STALE      = 12'h038;
  localparam logic [11:0] REG_CNT_UNEXPECTED = 12'h03C;

  localparam logic [31:0] ID_VALUE       = 32'h4154_4301;
  localparam logic [31:0] CONFIG_RESET   = 32'h0000_0003;
  localparam logic [31:0] CONFIG_MASK    = 32'h0000_0003;
  localparam logic [31:0] SNS_CTRL_MASK  = 32'h0000_FF03;

  // Counter order in the register map and in the model
  localparam int CNT_HIT        = 0;
  localparam int CNT_MISS       = 1;
  localparam int CNT_FILL       = 2;
  localparam int CNT_MERGE      = 3;
  localparam int CNT_SPLIT      = 4;
  localparam int CNT_DROP       = 5;
  localparam int CNT_STALE      = 6;
  localparam int CNT_UNEXPECTED = 7;
  localparam int COUNTERS       = 8;

  // --------------------------------------------------------------------------
  // Types
  // --------------------------------------------------------------------------
  typedef logic [71:0] page_key_t;

  typedef struct packed {
    logic        fault;
    logic [39:0] ppn;
    logic [5:0]  perm;
  } translation_t;

  typedef struct packed {
    logic [19:0] pasid;
    logic [42:0] region;
    logic [8:0]  first;
    logic [8:0]  last;
    logic [39:0] base;
    logic [5:0]  perm;
  } range_t;

  // --------------------------------------------------------------------------
  // Address helpers
  // --------------------------------------------------------------------------
  function automatic page_key_t page_key(logic [19:0] pasid, logic [51:0] vpn);
    return {pasid, vpn};
  endfunction

  function automatic page_key_t region_key(logic [19:0] pasid, logic [42:0] region);
    return {9'd0, pasid, region};
  endfunction

  function automatic page_key_t block_key(logic [19:0] pasid, logic [48:0] block);
    return {3'd0, pasid, block};
  endfunction

  // Two low bits of an XOR fold of eight-bit chunks, chunk k rotated left
  // by 2k bits
  function automatic logic [1:0] slice_of(logic [19:0] pasid, logic [42:0] region);
    logic [63:0] key;
    logic [7:0]  chunk;
    logic [7:0]  folded;
    int          amount;
    key    = {1'b0, pasid, region};
    folded = 8'h00;
    for (int k = 0; k < 8; k++) begin
      chunk  = key[8*k +: 8];
      amount = (2 * k) % 8;
      folded ^= (chunk << amount) | (chunk >> ((8 - amount) % 8));
    end
    return folded[1:0];
  endfunction

  // Request order of one port. Lookups, and misses reaching the miss table,
  // keep request order only between two requests to one slice. Translation
  // Requests and responses keep none, so a check of order uses this alone.
  function automatic bit keeps_request_order(logic [19:0] pasid_first, logic [42:0] region_first,
                                             logic [19:0] pasid_second, logic [42:0] region_second);
    return slice_of(pasid_first, region_first) == slice_of(pasid_second, region_second);
  endfunction

  // Row of a way: the same fold over nine chunks of {pasid, key}, with a
  // skew of 0 and 1 for the region ways and 0 and 3 for the block ways
  function automatic logic [7:0] way_row(int way, logic [19:0] pasid, logic [51:0] vpn);
    logic [71:0] key;
    logic [7:0]  chunk;
    logic [7:0]  folded;
    int          skew;
    int          amount;
    key    = (way < 2) ? {9'd0, pasid, vpn[51:9]} : {3'd0, pasid, vpn[51:3]};
    skew   = (way == 1) ? 1 : ((way == 3) ? 3 : 0);
    folded = 8'h00;
    for (int k = 0; k < 9; k++) begin
      chunk  = key[8*k +: 8];
      amount = (k * skew) % 8;
      folded ^= (chunk << amount) | (chunk >> ((8 - amount) % 8));
    end
    return folded;
  endfunction

  function automatic logic [51:0] align_down(logic [51:0] vpn, int size_log2);
    logic [51:0] mask;
    mask = (size_log2 >= 52) ? '1 : ((52'd1 << size_log2) - 52'd1);
    return vpn & ~mask;
  endfunction

  function automatic logic [51:0] range_last(logic [51:0] vpn, int size_log2);
    logic [51:0] mask;
    mask = (size_log2 >= 52) ? '1 : ((52'd1 << size_log2) - 52'd1);
    return vpn | mask;
  endfunction

  // --------------------------------------------------------------------------
  // Message formats
  // --------------------------------------------------------------------------
  function automatic logic [79:0] client_request(logic [19:0] pasid, logic [51:0] vpn, logic [7:0] tag);
    return {vpn, pasid, tag};
  endfunction

  function automatic logic [63:0] client_response(logic [7:0] tag, translation_t value);
    if (value.fault)
      return {8'd0, STATUS_FAULT, 6'd0, 40'd0, tag};
    return {8'd0, STATUS_OK, value.perm, value.ppn, tag};
  endfunction

  function automatic logic [127:0] completion_header(logic [7:0] rtag, logic [1:0] status);
    logic [127:0] beat;
    beat            = '0;
    beat[127:124]   = MSG_TRANSLATION_COMPLETION;
    beat[119:112]   = rtag;
    beat[109:108]   = status;
    return beat;
  endfunction

  function automatic logic [127:0] completion_body(logic [39:0] ppn_base, logic [5:0] size_log2, logic [5:0] perm);
    logic [127:0] beat;
    beat        = '0;
    beat[51:12] = ppn_base;
    beat[11:6]  = size_log2;
    beat[5:0]   = perm;
    return beat;
  endfunction

  function automatic logic [127:0] invalidate_header(logic [4:0] itag, logic [19:0] pasid);
    logic [127:0] beat;
    beat           = '0;
    beat[127:124]  = MSG_INVALIDATE_REQUEST;
    beat[99:80]    = pasid;
    beat[4:0]      = itag;
    return beat;
  endfunction

  function automatic logic [127:0] invalidate_body(logic [51:0] vpn, logic [5:0] size_log2);
    logic [127:0] beat;
    beat        = '0;
    beat[51:0]  = vpn;
    beat[57:52] = size_log2;
    return beat;
  endfunction

  // Outbound formats: empty string when the beat is well formed
  function automatic string check_translation_request(logic [127:0] beat, logic epoch);
    if (beat[123:120] != 0 || beat[111:100] != 0 || beat[79:52] != 0)
      return "Translation Request has nonzero reserved bits";
    if (beat[118:117] != 2'b00)
      return "Translation Request tag bits [6:5] are not zero";
    if (beat[119] != epoch)
      return $sformatf("Translation Request epoch %0d, expected %0d", beat[119], epoch);
    return "";
  endfunction

  function automatic string check_invalidate_completion(logic [127:0] beat);
    if (beat[123:5] != 0)
      return "Invalidate Completion has nonzero reserved bits";
    return "";
  endfunction

  // --------------------------------------------------------------------------
  // Range algebra
  // --------------------------------------------------------------------------
  function automatic logic [39:0] range_ppn(range_t run, logic [8:0] offset);
    return run.base + 40'(offset - run.first);
  endfunction

  function automatic bit range_holds(range_t run, logic [19:0] pasid, logic [51:0] vpn);
    return run.pasid == pasid && run.region == vpn[51:9] &&
           run.first <= vpn[8:0] && vpn[8:0] <= run.last;
  endfunction

  function automatic bit range_covers(range_t outer, range_t inner);
    return outer.pasid == inner.pasid && outer.region == inner.region &&
           outer.first <= inner.first && inner.last <= outer.last;
  endfunction

  function automatic bit range_in_block(range_t run);
    return run.first[8:3] == run.last[8:3];
  endfunction

  // Entry ends on the page before the fill and continues it physically
  function automatic bit joins_left(range_t entry, range_t fill);
    return entry.pasid == fill.pasid && entry.region == fill.region && entry.perm == fill.perm &&
           {1'b0, entry.last} + 10'd1 == {1'b0, fill.first} &&
           range_ppn(entry, entry.last) + 40'd1 == fill.base;
  endfunction

  // Entry starts on the page after the fill and continues it physically
  function automatic bit joins_right(range_t entry, range_t fill);
    return entry.pasid == fill.pasid && entry.region == fill.region && entry.perm == fill.perm &&
           {1'b0, fill.last} + 10'd1 == {1'b0, entry.first} &&
           range_ppn(fill, fill.last) + 40'd1 == entry.base;
  endfunction

  function automatic range_t range_merge(range_t entry, range_t fill);
    range_t merged;
    merged = entry;
    if (fill.first < entry.first) begin
      merged.first = fill.first;
      merged.base  = fill.base;
    end
    if (fill.last > entry.last)
      merged.last = fill.last;
    return merged;
  endfunction

  // Cut [low, high] of one region out of an entry: bit 0 of the result
  // tells that a left piece remains, bit 1 a right piece
  function automatic logic [1:0] range_cut(range_t entry, logic [8:0] low, logic [8:0] high,
                                           output range_t left, output range_t right);
    logic [1:0] pieces;
    pieces = 2'b00;
    left   = entry;
    right  = entry;
    if (entry.first < low) begin
      pieces[0] = 1'b1;
      left.last = low - 9'd1;
    end
    if (entry.last > high) begin
      pieces[1]   = 1'b1;
      right.first = high + 9'd1;
      right.base  = range_ppn(entry, high + 9'd1);
    end
    return pieces;
  endfunction

  // Fill of a completion clipped to the region of the requested page
  function automatic range_t clip_completion(logic [19:0] pasid, logic [51:0] vpn,
                                             logic [39:0] ppn_base, int size_log2, logic [5:0] perm);
    range_t      fill;
    int          clipped;
    logic [51:0] range_base;
    logic [51:0] first_vpn;
    clipped        = (size_log2 > 9) ? 9 : size_log2;
    range_base     = align_down(vpn, size_log2);
    first_vpn      = align_down(vpn, clipped);
    fill.pasid     = pasid;
    fill.region    = vpn[51:9];
    fill.first     = first_vpn[8:0];
    fill.last      = first_vpn[8:0] + 9'((1 << clipped) - 1);
    fill.base      = ppn_base + 40'(first_vpn - range_base);
    fill.perm      = perm;
    return fill;
  endfunction

  // --------------------------------------------------------------------------
  // Pseudo-random source
  // --------------------------------------------------------------------------
  // Own generator, so that every simulator draws the same stimulus for a seed
  class random_source;
    logic [63:0] state;

    function new(int unsigned seed);
      state = {32'h9E37_79B9, seed} ^ 64'hD1B5_4A32_D192_ED03;
      if (state == 0)
        state = 64'd1;
      void'(next());
      void'(next());
    endfunction

    function logic [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0)
        return 0;
      return int'(next() % 64'(limit));
    endfunction

    function int between(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Host page table with retiring translations
  // --------------------------------------------------------------------------
  // A page answers with its current translation, or with an older one until
  // the Invalidate Completion of the invalidation that replaced it.
  typedef struct {
    translation_t value;
    int           itag;
  } old_translation_t;

  typedef struct packed {
    logic [39:0] base;
    logic [5:0]  perm;
  } region_map_t;

  class page_table;
    region_map_t      regions    [page_key_t];
    translation_t     pages      [page_key_t];
    int               overrides  [page_key_t];
    old_translation_t retiring   [page_key_t][$];
    page_key_t        retire_keys[int][$];

    function void map_region(logic [19:0] pasid, logic [42:0] region, logic [39:0] base, logic [5:0] perm);
      region_map_t entry;
      entry.base = base;
      entry.perm = perm;
      regions[region_key(pasid, region)] = entry;
    endfunction

    function translation_t translate(logic [19:0] pasid, logic [51:0] vpn);
      translation_t value;
      page_key_t    key;
      key = page_key(pasid, vpn);
      if (pages.exists(key))
        return pages[key];
      value = '0;
      value.fault = 1'b1;
      if (regions.exists(region_key(pasid, vpn[51:9]))) begin
        value.fault = 1'b0;
        value.ppn   = regions[region_key(pasid, vpn[51:9])].base + 40'(vpn[8:0]);
        value.perm  = regions[region_key(pasid, vpn[51:9])].perm;
      end
      return value;
    endfunction

    // Initial mapping of one page, with nothing to retire
    function void set_page(logic [19:0] pasid, logic [51:0] vpn, translation_t value);
      page_key_t key;
      page_key_t rkey;
      key  = page_key(pasid, vpn);
      rkey = region_key(pasid, vpn[51:9]);
      if (value.fault) begin
        value.ppn  = '0;
        value.perm = '0;
      end
      if (!pages.exists(key)) begin
        if (overrides.exists(rkey))
          overrides[rkey]++;
        else
          overrides[rkey] = 1;
      end
      pages[key] = value;
    endfunction

    // Page changed by the host ahead of Invalidate Request itag
    function void change_page(logic [19:0] pasid, logic [51:0] vpn, translation_t value, int itag);
      old_translation_t old;
      page_key_t        key;
      page_key_t        rkey;
      key       = page_key(pasid, vpn);
      rkey      = region_key(pasid, vpn[51:9]);
      if (value.fault) begin
        value.ppn  = '0;
        value.perm = '0;
      end
      old.value = translate(pasid, vpn);
      old.itag  = itag;
      if (old.value == value)
        return;
      retiring[key].push_back(old);
      retire_keys[itag].push_back(key);
      if (!pages.exists(key)) begin
        if (overrides.exists(rkey))
          overrides[rkey]++;
        else
          overrides[rkey] = 1;
      end
      pages[key] = value;
    endfunction

    function void retire(int itag);
      page_key_t key;
      if (!retire_keys.exists(itag))
        return;
      for (int i = 0; i < retire_keys[itag].size(); i++) begin
        key = retire_keys[itag][i];
        for (int k = retiring[key].size() - 1; k >= 0; k--)
          if (retiring[key][k].itag == itag)
            retiring[key].delete(k);
        if (retiring[key].size() == 0)
          retiring.delete(key);
      end
      retire_keys.delete(itag);
    endfunction

    function bit acceptable(logic [19:0] pasid, logic [51:0] vpn, translation_t value);
      page_key_t key;
      if (translate(pasid, vpn) == value)
        return 1'b1;
      key = page_key(pasid, vpn);
      if (retiring.exists(key))
        for (int k = 0; k < retiring[key].size(); k++)
          if (retiring[key][k].value == value)
            return 1'b1;
      return 1'b0;
    endfunction

    function bit retiring_page(logic [19:0] pasid, logic [51:0] vpn);
      return retiring.exists(page_key(pasid, vpn));
    endfunction

    // Aligned block of 2^size_log2 pages mapped with one base and one perm
    function bit contiguous(logic [19:0] pasid, logic [51:0] vpn, int size_log2);
      logic [51:0]  first;
      translation_t head;
      translation_t value;
      first = align_down(vpn, size_log2);
      head  = translate(pasid, first);
      if (head.fault)
        return 1'b0;
      if (size_log2 > 9) begin
        for (logic [51:0] page = first; page <= range_last(vpn, size_log2); page += 512) begin
          value = translate(pasid, page);
          if (!regions.exists(region_key(pasid, page[51:9])) || overrides.exists(region_key(pasid, page[51:9])))
            return 1'b0;
          if (value.fault || value.perm != head.perm || value.ppn != head.ppn + 40'(page - first))
            return 1'b0;
        end
        return 1'b1;
      end
      if (regions.exists(region_key(pasid, vpn[51:9])) && !overrides.exists(region_key(pasid, vpn[51:9])))
        return 1'b1;
      for (int i = 1; i < (1 << size_log2); i++) begin
        value = translate(pasid, first + 52'(i));
        if (value.fault || value.perm != head.perm || value.ppn != head.ppn + 40'(i))
          return 1'b0;
      end
      return 1'b1;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Cache contents and counters
  // --------------------------------------------------------------------------
  // One entry per way and key (region for ways 0 and 1, 32 KB block for
  // ways 2 and 3). Entries of other keys that share a hashed row are not
  // modelled, so predictions hold for small working sets only.
  class cache_model;
    range_t      ways  [4][page_key_t];
    longint      count [COUNTERS];
    logic [1:0]  victim[SLICES];
    bit          enable = 1'b1;
    bit          merge  = 1'b1;
    bit          exact  = 1'b1;

    function page_key_t way_key(int way, logic [19:0] pasid, logic [51:0] vpn);
      if (way < 2)
        return region_key(pasid, vpn[51:9]);
      return block_key(pasid, vpn[51:3]);
    endfunction

    function void clear();
      for (int w = 0; w < 4; w++)
        ways[w].delete();
      for (int c = 0; c < COUNTERS; c++)
        count[c] = 0;
      for (int s = 0; s < SLICES; s++)
        victim[s] = 2'd0;
      enable = 1'b1;
      merge  = 1'b1;
      exact  = 1'b1;
    endfunction

    // A key is tested in a statement of its own before its entry is read,
    // because a read inside a condition inserts a missing key in Verilator
    // and then every way looks occupied.
    function bit present(int way, logic [19:0] pasid, logic [51:0] vpn);
      return ways[way].exists(way_key(way, pasid, vpn));
    endfunction

    function bit lookup(logic [19:0] pasid, logic [51:0] vpn, output range_t run);
      page_key_t key;
      run = '0;
      if (enable)
        for (int w = 0; w < 4; w++) begin
          key = way_key(w, pasid, vpn);
          if (!ways[w].exists(key))
            continue;
          if (range_holds(ways[w][key], pasid, vpn)) begin
            run = ways[w][key];
            count[CNT_HIT]++;
            return 1'b1;
          end
        end
      count[CNT_MISS]++;
      return 1'b0;
    endfunction

    function void place(int way, range_t run);
      ways[way][way_key(way, run.pasid, {run.region, run.first})] = run;
    endfunction

    function void remove(int way, logic [19:0] pasid, logic [51:0] vpn);
      ways[way].delete(way_key(way, pasid, vpn));
    endfunction

    function void fill(range_t run);
      range_t      entry;
      logic [51:0] at;
      int          target;
      int          merge_way;
      range_t      merged;
      logic [1:0]  slice;
      if (!enable)
        return;
      at = {run.region, run.first};

      for (int w = 0; w < 4; w++) begin
        if (!present(w, run.pasid, at))
          continue;
        if (range_covers(ways[w][way_key(w, run.pasid, at)], run)) begin
          count[CNT_DROP]++;
          return;
        end
      end

      merge_way = -1;
      if (merge)
        for (int w = 0; w < 4 && merge_way < 0; w++)
          if (present(w, run.pasid, at)) begin
            entry = ways[w][way_key(w, run.pasid, at)];
            if (joins_left(entry, run) || joins_right(entry, run))
              merge_way = w;
          end
      if (merge_way >= 0) begin
        entry  = ways[merge_way][way_key(merge_way, run.pasid, at)];
        merged = range_merge(entry, run);
        count[CNT_MERGE]++;
        if (merge_way < 2 || range_in_block(merged)) begin
          place(merge_way, merged);
          return;
        end
        remove(merge_way, run.pasid, at);
        target = !present(0, run.pasid, at) ? 0 : (!present(1, run.pasid, at) ? 1 : 0);
        if (present(target, run.pasid, at))
          exact = 1'b0;
        place(target, merged);
        return;
      end

      count[CNT_FILL]++;
      target = -1;
      if (range_in_block(run)) begin
        if      (!present(2, run.pasid, at)) target = 2;
        else if (!present(3, run.pasid, at)) target = 3;
      end
      if (target < 0) begin
        if      (!present(0, run.pasid, at)) target = 0;
        else if (!present(1, run.pasid, at)) target = 1;
      end
      // Victim of the slice's round-robin counter. A run that spans blocks
      // takes way 0 or 1 by the counter's low bit.
      if (target < 0) begin
        slice  = slice_of(run.pasid, run.region);
        target = range_in_block(run) ? int'(victim[slice]) : int'(victim[slice][0]);
        victim[slice]++;
      end
      place(target, run);
    endfunction

    // Invalidation of [vpn, vpn + 2^size_log2) aligned, one PASID
    function void invalidate(logic [19:0] pasid, logic [51:0] vpn, int size_log2);
      logic [51:0] low;
      logic [51:0] high;
      bit          walk;
      range_t      entry;
      range_t      left;
      range_t      right;
      logic [1:0]  pieces;
      logic [8:0]  cut_low;
      logic [8:0]  cut_high;
      bit          cut      [4];
      range_t      spare    [4];
      bit          has_spare[4];
      page_key_t   keys     [$];
      page_key_t   key;
      low  = align_down(vpn, size_log2);
      high = range_last(vpn, size_log2);
      walk = size_log2 > 3;

      if (!walk) begin
        for (int w = 0; w < 4; w++) begin
          cut[w]       = 1'b0;
          has_spare[w] = 1'b0;
        end
        for (int w = 0; w < 4; w++) begin
          if (!present(w, pasid, low))
            continue;
          entry = ways[w][way_key(w, pasid, low)];
          if (entry.pasid != pasid || entry.region != low[51:9] ||
              entry.last < low[8:0] || entry.first > high[8:0])
            continue;
          cut[w] = 1'b1;
          pieces = range_cut(entry, low[8:0], high[8:0], left, right);
          remove(w, pasid, low);
          if (pieces[0])
            place(w, left);
          else if (pieces[1])
            place(w, right);
          if (pieces == 2'b11) begin
            count[CNT_SPLIT]++;
            has_spare[w] = 1'b1;
            spare[w]     = right;
          end
        end
        for (int w = 0; w < 4; w++)
          if (has_spare[w] && !cut[w ^ 1])
            place(w ^ 1, spare[w]);
        return;
      end

      for (int w = 0; w < 4; w++) begin
        keys.delete();
        if (ways[w].first(key))
          do
            keys.push_back(key);
          while (ways[w].next(key));
        foreach (keys[k]) begin
          entry = ways[w][keys[k]];
          if (entry.pasid != pasid)
            continue;
          if ({entry.region, entry.last} < low || {entry.region, entry.first} > high)
            continue;
          cut_low  = ({entry.region, 9'd0} >= low) ? 9'd0 : low[8:0];
          cut_high = ({entry.region, 9'd511} <= high) ? 9'd511 : high[8:0];
          pieces   = range_cut(entry, cut_low, cut_high, left, right);
          ways[w].delete(keys[k]);
          if (pieces[0])
            place(w, left);
          else if (pieces[1])
            place(w, right);
          if (pieces == 2'b11)
            count[CNT_SPLIT]++;
        end
      end
    endfunction
  endclass

endpackage
