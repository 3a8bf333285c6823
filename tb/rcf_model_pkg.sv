package rcf_model_pkg;

  // SIZES
  localparam int SLICES = 4;
  localparam int PINS = 32;
  localparam int SLICE_PINS = 8;
  localparam int CHAINS = 64;
  localparam int CANDIDATES = 8;
  localparam int CELLS = 512;
  localparam int SOURCES = 5;         // four slices, then the underrun source
  localparam int MAP_ENTRIES = SLICE_PINS * CANDIDATES;
  localparam int UNDERRUN_SOURCE = 4;

  // REGISTER ADDRESSES
  localparam bit [9:0] SLICE_ID = 10'h000;
  localparam bit [9:0] SLICE_CTRL = 10'h001;
  localparam bit [9:0] SLICE_STATUS = 10'h002;
  localparam bit [9:0] MASK_STAGE0 = 10'h004;
  localparam bit [9:0] MASK_ACTIVE0 = 10'h008;
  localparam bit [9:0] BM_ADDR = 10'h010;
  localparam bit [9:0] BM_CLEAR = 10'h011;
  localparam bit [9:0] BM_DATA0 = 10'h014;
  localparam bit [9:0] CNT_CLEAR = 10'h018;
  localparam bit [9:0] MAP_BASE = 10'h040;
  localparam bit [9:0] COUNT_BASE = 10'h080;

  localparam bit [9:0] TOP_ID = 10'h000;
  localparam bit [9:0] TOP_CTRL = 10'h001;
  localparam bit [9:0] TOP_STATUS = 10'h002;
  localparam bit [9:0] PATTERN_COUNT = 10'h003;
  localparam bit [9:0] DROP_COUNT = 10'h004;
  localparam bit [9:0] PKT_COUNT = 10'h005;
  localparam bit [9:0] LOG_LEVEL = 10'h006;

  localparam bit [15:0] SLICE_ID_VALUE = 16'h5C81;
  localparam bit [15:0] TOP_ID_VALUE = 16'hBEC1;

  // STATUS BITS
  localparam int SLIP = 0;
  localparam int CLEAR_REFUSED = 1;
  localparam int CELL_RANGE = 2;
  localparam int EB_RUNNING = 3;
  localparam int CLEAR_BUSY = 7;
  localparam int MASK_PENDING = 8;

  localparam int UNDERRUN = 0;
  localparam int PKT_ERROR = 1;
  localparam int LOG_OVERFLOW = 2;
  localparam int MASK_LATE = 4;
  localparam int RECORD_DROP = 8;
  localparam int PATTERN_ACTIVE = 12;

  localparam bit [15:0] TOP_STICKY = 16'h0FF7;
  localparam bit [15:0] SLICE_STICKY = 16'h0007;

  // HALF KINDS
  localparam bit [1:0] KIND_IDLE = 2'd0;
  localparam bit [1:0] KIND_SHIFT = 2'd1;
  localparam bit [1:0] KIND_WIDE = 2'd2;
  localparam bit [1:0] KIND_COMPARE = 2'd3;

  // EXPECT CODES
  function automatic bit pin_fails(bit [1:0] code, bit [1:0] comparator);
    case (code)
      2'd0: return 1'b0;
      2'd1: return comparator != 2'b10;
      2'd2: return comparator != 2'b01;
      default: return comparator != 2'b00;
    endcase
  endfunction

  // Comparator bits are {low, high}, as rsp[2p+1] and rsp[2p].
  function automatic bit [1:0] passing_bits(bit [1:0] code, int unsigned choice);
    case (code)
      2'd0: return 2'(choice);
      2'd1: return 2'b10;
      2'd2: return 2'b01;
      default: return 2'b00;
    endcase
  endfunction

  function automatic bit [1:0] failing_bits(bit [1:0] code, int unsigned choice);
    bit [1:0] bits;
    bits = 2'(choice);
    if (!pin_fails(code, bits))
      bits = 2'b11;
    return bits;
  endfunction

  // A code that the comparator bits pass, so a response can be expected back.
  function automatic bit [1:0] code_of(bit [1:0] comparator);
    case (comparator)
      2'b10: return 2'd1;
      2'b01: return 2'd2;
      2'b00: return 2'd3;
      default: return 2'd0;
    endcase
  endfunction

  // RECORDS
  function automatic bit [63:0] fail_record(int slice, bit [15:0] pattern, bit [15:0] position,
                                            bit [7:0] fail_mask, bit [15:0] comparator);
    return {4'd1, 2'(slice), 2'd0, pattern, position, fail_mask, comparator};
  endfunction

  function automatic bit [63:0] underrun_record(bit [15:0] pattern, bit [15:0] position);
    return {4'd2, 2'd0, 2'd0, pattern, position, 8'd0, 16'd0};
  endfunction

  function automatic bit [29:0] packet(int target, bit [9:0] address, bit [15:0] data);
    return {1'b0, 3'(target), address, data};
  endfunction

  // Arrays of queues are kept as arrays of these, and changed only through their methods,
  // since a simulator was seen to lose pushes to a queue reached through an array index.
  class value_queue;
    bit [63:0] items [$];

    function void push(bit [63:0] value);
      items.push_back(value);
    endfunction

    function bit [63:0] pop();
      return items.pop_front();
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  class rcf_model;

    // TOP STATE
    bit record_enable;
    bit [15:0] top_sticky;
    bit [15:0] pattern_count;
    bit [15:0] drop_count;
    bit [15:0] pkt_count;
    bit pattern_active;
    bit comparing;
    bit [15:0] position;
    bit [15:0] pattern_number;
    int frame_length;
    bit [29:0] frame_bits;

    // SLICE STATE
    bit [15:0] ctrl [SLICES];
    bit [15:0] slice_sticky [SLICES];
    bit [15:0] stage [SLICES][4];
    bit [63:0] active_mask [SLICES];
    bit pending_valid [SLICES];
    bit [63:0] pending_mask [SLICES];
    value_queue commit_value [SLICES];
    value_queue commit_cycle [SLICES];
    value_queue late_window [SLICES];
    bit [6:0] map [SLICES][MAP_ENTRIES];
    bit [15:0] counter [SLICES][CHAINS];
    bit [63:0] bitmap [SLICES][CELLS];
    bit bitmap_known [SLICES][CELLS];
    bit [8:0] bm_address [SLICES];
    bit [63:0] bm_latch [SLICES];
    bit bm_latch_known [SLICES];

    // RECORDS PRODUCED AND NOT YET READ
    value_queue records [SOURCES];
    int produced [SOURCES];

    // EVENTS SEEN BY THE LAST CALL
    bit packet_done;
    bit [29:0] last_packet;
    bit [63:0] last_hits [SLICES];
    int compared_halves;

    function new();
      for (int s = 0; s < SLICES; s++) begin
        commit_value[s] = new();
        commit_cycle[s] = new();
        late_window[s] = new();
      end
      for (int q = 0; q < SOURCES; q++)
        records[q] = new();
      reset_core();
      for (int s = 0; s < SLICES; s++)
        for (int w = 0; w < CELLS; w++)
          bitmap_known[s][w] = 1'b0;
    endfunction

    // RESETS
    // The bitmap lives in SRAM, which no reset clears, so its words are kept as they were.
    function void reset_core();
      record_enable = 1'b1;
      top_sticky = '0;
      pattern_count = '0;
      drop_count = '0;
      pkt_count = '0;
      pattern_active = 1'b0;
      comparing = 1'b0;
      position = '0;
      pattern_number = '0;
      frame_length = 0;
      frame_bits = '0;
      compared_halves = 0;
      for (int s = 0; s < SLICES; s++) begin
        ctrl[s] = 16'h0004;
        slice_sticky[s] = '0;
        for (int k = 0; k < 4; k++)
          stage[s][k] = '0;
        active_mask[s] = '0;
        pending_valid[s] = 1'b0;
        pending_mask[s] = '0;
        commit_value[s].clear();
        commit_cycle[s].clear();
        late_window[s].clear();
        for (int e = 0; e < MAP_ENTRIES; e++)
          map[s][e] = '0;
        for (int c = 0; c < CHAINS; c++)
          counter[s][c] = '0;
        bm_address[s] = '0;
        bm_latch[s] = '0;
        bm_latch_known[s] = 1'b1;
      end
      empty_log();
    endfunction

    function void reset_host();
      empty_log();
    endfunction

    function void empty_log();
      for (int q = 0; q < SOURCES; q++) begin
        records[q].clear();
        produced[q] = 0;
      end
    endfunction

    // EXPECT HALVES
    // Process one half that sits in the split register in cycle m. The comparator bits are the
    // ones that the bench drove for that cycle, and the result is the pass/fail vector.
    function bit [31:0] half(longint m, bit [71:0] bits, bit [63:0] comparator);
      bit [1:0] kind;
      bit first;
      bit last;
      bit [31:0] flags;

      kind = bits[65:64];
      first = bits[66];
      last = bits[67];
      flags = '0;
      packet_done = 1'b0;
      for (int s = 0; s < SLICES; s++)
        last_hits[s] = '0;

      if (first)
        start_pattern(m);

      if (pattern_active && comparing && kind == KIND_COMPARE) begin
        compared_halves++;
        for (int n = 0; n < PINS; n++)
          flags[n] = pin_fails(bits[2 * n +: 2], comparator[2 * n +: 2]);
        for (int s = 0; s < SLICES; s++)
          if (flags[8 * s +: 8] != '0)
            slice_fails(s, flags[8 * s +: 8], comparator[16 * s +: 16]);
      end

      frame(m, bits);

      if (kind == KIND_SHIFT || kind == KIND_COMPARE)
        position++;
      if (last)
        pattern_active = 1'b0;
      return flags;
    endfunction

    // A c2clk cycle without a transfer: both of its halves are missing.
    function void missing_word();
      if (!pattern_active)
        return;
      top_sticky[UNDERRUN] = 1'b1;
      if (comparing)
        add_record(UNDERRUN_SOURCE, underrun_record(pattern_number, position));
      comparing = 1'b0;
    endfunction

    function void start_pattern(longint m);
      for (int s = 0; s < SLICES; s++) begin
        // in-band commits that landed by cycle m+1
        while (commit_cycle[s].size() > 0 && longint'(commit_cycle[s].items[0]) <= m - 4) begin
          pending_valid[s] = 1'b1;
          pending_mask[s] = commit_value[s].pop();
          void'(commit_cycle[s].pop());
        end
        if (pending_valid[s]) begin
          active_mask[s] = pending_mask[s];
          pending_valid[s] = 1'b0;
        end
        foreach (late_window[s].items[k])
          if (m - longint'(late_window[s].items[k]) >= 0 && m - longint'(late_window[s].items[k]) < 4)
            top_sticky[MASK_LATE + s] = 1'b1;
        while (late_window[s].size() > 0 && longint'(late_window[s].items[0]) < m - 8)
          void'(late_window[s].pop());
      end
      pattern_count++;
      pattern_number = pattern_count - 16'd1;
      pattern_active = 1'b1;
      comparing = 1'b1;
      position = '0;
    endfunction

    function void slice_fails(int s, bit [7:0] fail_mask, bit [15:0] comparator);
      bit [63:0] hits;
      bit [6:0] entry;

      if (record_enable)
        add_record(s, fail_record(s, pattern_number, position, fail_mask, comparator));

      hits = '0;
      for (int p = 0; p < SLICE_PINS; p++)
        if (fail_mask[p])
          for (int c = 0; c < CANDIDATES; c++) begin
            entry = map[s][8 * p + c];
            if (entry[6])
              hits[entry[5:0]] = 1'b1;
          end
      hits &= ~active_mask[s];
      last_hits[s] = hits;
      if (hits == '0)
        return;

      for (int c = 0; c < CHAINS; c++)
        if (hits[c] && counter[s][c] != 16'hFFFF)
          counter[s][c]++;
      if (position < CELLS)
        bitmap[s][position[8:0]] |= hits;
      else
        slice_sticky[s][CELL_RANGE] = 1'b1;
    endfunction

    function void add_record(int source, bit [63:0] record);
      records[source].push(record);
      produced[source]++;
    endfunction

    // CONFIGURATION PACKETS
    function void frame(longint m, bit [71:0] bits);
      if (bits[65:64] == KIND_WIDE) begin
        if (bits[31])
          take_packet(m, bits[29:0]);
        return;
      end
      if (bits[68]) begin
        frame_bits[3 * frame_length +: 3] = bits[71:69];
        frame_length++;
        if (frame_length == 10) begin
          take_packet(m, frame_bits);
          frame_length = 0;
        end
      end else if (frame_length != 0) begin
        top_sticky[PKT_ERROR] = 1'b1;
        frame_length = 0;
      end
    endfunction

    function void take_packet(longint n, bit [29:0] word);
      int target;
      target = int'(word[28:26]);
      pkt_count++;
      packet_done = 1'b1;
      last_packet = word;
      if (target < SLICES)
        slice_write(target, word[25:16], word[15:0], 1'b1, n);
      else if (target == 4)
        top_write(word[25:16], word[15:0]);
    endfunction

    // REGISTER WRITES
    // An in-band write carries the cycle n of its last half. A host write is applied when its
    // response arrives, which the bench arranges to be away from any pattern start.
    function void slice_write(int s, bit [9:0] address, bit [15:0] data, bit in_band, longint n);
      if (address == SLICE_CTRL)
        ctrl[s] = data & 16'h00F7;
      else if (address == SLICE_STATUS)
        slice_sticky[s] &= ~(data & SLICE_STICKY);
      else if (address >= MASK_STAGE0 && address < MASK_STAGE0 + 4) begin
        stage[s][address - MASK_STAGE0] = data;
        if (address == MASK_STAGE0 + 3)
          commit(s, in_band, n);
      end else if (address == BM_ADDR)
        bm_address[s] = data[8:0];
      else if (address == BM_CLEAR)
        bitmap_clear(s, data);
      else if (address == CNT_CLEAR)
        counter_clear(s);
      else if (address >= MAP_BASE && address < MAP_BASE + 10'(MAP_ENTRIES))
        map[s][address - MAP_BASE] = data[6:0];
    endfunction

    function void commit(int s, bit in_band, longint n);
      bit [63:0] value;
      value = {stage[s][3], stage[s][2], stage[s][1], stage[s][0]};
      if (in_band) begin
        commit_value[s].push(value);
        commit_cycle[s].push(n);
        late_window[s].push(n);
      end else begin
        pending_valid[s] = 1'b1;
        pending_mask[s] = value;
      end
    endfunction

    // Commits that have landed by the time the bench looks at a quiet bus.
    function void settle();
      for (int s = 0; s < SLICES; s++)
        while (commit_cycle[s].size() > 0) begin
          pending_valid[s] = 1'b1;
          pending_mask[s] = commit_value[s].pop();
          void'(commit_cycle[s].pop());
        end
    endfunction

    function bit clear_allowed();
      return !pattern_active;
    endfunction

    function void bitmap_clear(int s, bit [15:0] data);
      if (!clear_allowed()) begin
        slice_sticky[s][CLEAR_REFUSED] = 1'b1;
        return;
      end
      if (data[15]) begin
        for (int w = 0; w < CELLS; w++) begin
          bitmap[s][w] = '0;
          bitmap_known[s][w] = 1'b1;
        end
      end else begin
        bitmap[s][data[8:0]] = '0;
        bitmap_known[s][data[8:0]] = 1'b1;
      end
    endfunction

    function void counter_clear(int s);
      if (!clear_allowed()) begin
        slice_sticky[s][CLEAR_REFUSED] = 1'b1;
        return;
      end
      for (int c = 0; c < CHAINS; c++)
        counter[s][c] = '0;
    endfunction

    function void top_write(bit [9:0] address, bit [15:0] data);
      if (address == TOP_CTRL)
        record_enable = data[0];
      else if (address == TOP_STATUS)
        top_sticky &= ~(data & TOP_STICKY);
      else if (address == DROP_COUNT)
        drop_count = '0;
    endfunction

    // REGISTER READS
    // Live status bits that depend on the response clocks (EB_RUNNING, FILL, CLEAR_BUSY) are
    // left to the bench.
    function bit [15:0] slice_read(int s, bit [9:0] address);
      if (address == SLICE_ID)
        return SLICE_ID_VALUE;
      if (address == SLICE_CTRL)
        return ctrl[s];
      if (address == SLICE_STATUS)
        return slice_sticky[s] | (16'(pending_valid[s]) << MASK_PENDING);
      if (address >= MASK_STAGE0 && address < MASK_STAGE0 + 4)
        return stage[s][address - MASK_STAGE0];
      if (address >= MASK_ACTIVE0 && address < MASK_ACTIVE0 + 4)
        return active_mask[s][16 * (address - MASK_ACTIVE0) +: 16];
      if (address == BM_ADDR)
        return 16'(bm_address[s]);
      if (address == BM_DATA0) begin
        bm_latch[s] = bitmap[s][bm_address[s]];
        bm_latch_known[s] = bitmap_known[s][bm_address[s]];
        return bm_latch[s][15:0];
      end
      if (address > BM_DATA0 && address < BM_DATA0 + 4)
        return bm_latch[s][16 * (address - BM_DATA0) +: 16];
      if (address >= MAP_BASE && address < MAP_BASE + 10'(MAP_ENTRIES))
        return 16'(map[s][address - MAP_BASE]);
      if (address >= COUNT_BASE && address < COUNT_BASE + 10'(CHAINS))
        return counter[s][address - COUNT_BASE];
      return '0;
    endfunction

    function bit [15:0] top_read(bit [9:0] address);
      case (address)
        TOP_ID: return TOP_ID_VALUE;
        TOP_CTRL: return 16'(record_enable);
        TOP_STATUS: return top_sticky | (16'(pattern_active) << PATTERN_ACTIVE);
        PATTERN_COUNT: return pattern_count;
        DROP_COUNT: return drop_count;
        PKT_COUNT: return pkt_count;
        LOG_LEVEL: return 16'(records_waiting());
        default: return '0;
      endcase
    endfunction

    // FAIL LOG
    function int records_waiting();
      int total;
      total = 0;
      for (int q = 0; q < SOURCES; q++)
        total += records[q].size();
      return total;
    endfunction

    function int source_of(bit [63:0] record);
      if (record[63:60] == 4'd2)
        return UNDERRUN_SOURCE;
      return int'(record[59:58]);
    endfunction

    // Take a record read from the log. Records of one source must come in order; where drops
    // are possible, records skipped in that order are counted as dropped. Returns the number
    // skipped, or -1 when the record was never produced.
    function int take_record(bit [63:0] record, bit drops_possible);
      int source;
      int skipped;
      source = source_of(record);
      skipped = 0;
      foreach (records[source].items[k]) begin
        if (records[source].items[k] == record) begin
          for (int j = 0; j <= k; j++)
            void'(records[source].pop());
          drop_count = (drop_count > 16'hFFFF - 16'(skipped)) ? 16'hFFFF : drop_count + 16'(skipped);
          return skipped;
        end
        if (!drops_possible)
          return -1;
        skipped++;
      end
      return -1;
    endfunction

    // Records still waiting when the log reads empty were dropped.
    function int drop_waiting();
      int total;
      total = records_waiting();
      for (int q = 0; q < SOURCES; q++)
        records[q].clear();
      drop_count = (32'(drop_count) + total > 32'hFFFF) ? 16'hFFFF : drop_count + 16'(total);
      return total;
    endfunction

  endclass

endpackage
