--- a/tb/beckum_rcf_tb.sv
+++ b/tb/beckum_rcf_tb.sv
@@ -354,6 +354,7 @@
   longint last_accept = 0;
 
   bit [31:0] pf_expect [longint];
+  bit [31:0] pf_raw [longint];       // fails before the enables
   bit [15:0] pf_pins [longint];
   bit [7:0] pf_tag [longint];
   bit pf_late [longint];       // flags of half 1, six cycles after the accepting edge
@@ -409,17 +410,31 @@
     return count;
   endfunction
 
+  // The halves on either side of an in-band enable write get checks of their own.
+  bit enable_written = 1'b0;
+
+  function automatic bit enable_packet(bit [29:0] word);
+    return word[28:26] == 3'd4 && (word[25:16] == PF_ENABLE0 || word[25:16] == PF_ENABLE1);
+  endfunction
+
   // The word accepted at edge E has its halves in the split register in cycles E+1 and E+2,
   // and their flags leave the output register at edges E+5 and E+6.
   function automatic void take_word(longint edge_index, slot_t slot);
     int compared_before;
+    bit compared;
     bit [31:0] flags;
     for (int h = 0; h < 2; h++) begin
       compared_before = model.compared_halves;
       flags = model.half(edge_index + 1 + h, slot.data[72 * h +: 72], response_at(edge_index + 1 + h));
-      expect_flags(edge_index + 5 + h, flags,
-                   model.compared_halves != compared_before ? decisive_pins(slot.data[72 * h +: 72]) : 16'd0,
+      compared = model.compared_halves != compared_before;
+      expect_flags(edge_index + 5 + h, flags, compared ? decisive_pins(slot.data[72 * h +: 72]) : 16'd0,
                    slot.tags[8 * h +: 8], h == 1);
+      pf_raw[edge_index + 5 + h] = model.raw_flags;
+      if (compared && enable_written)
+        pf_name[edge_index + 5 + h] = "pf_enable_inband_next_half";
+      enable_written = model.packet_done && enable_packet(model.last_packet);
+      if (compared && enable_written)
+        pf_name[edge_index + 5 + h] = "pf_enable_inband_last_half";
     end
     last_accept = edge_index;
   endfunction
@@ -457,6 +472,49 @@
     exp_data = offering ? offered.data : '0;
   end
 
+  // HOST WRITES OF THE ENABLES
+  // While a host write of an enable register is open, a half whose flags left before the
+  // request was accepted must show the old enables and one whose flags left after the
+  // response was offered the new ones. Between the two, the halves may change once, from the
+  // old value to the new. The times stay far in the future until they are known.
+  localparam real NEVER_NS = 1.0e30;
+  bit enable_window = 1'b0;
+  bit [31:0] enable_before = '1;
+  bit [31:0] enable_after = '1;
+  bit enable_switched = 1'b0;
+  bit enable_request = 1'b0;          // the write is not yet answered or ended
+  real host_accepted_ns = NEVER_NS;
+  real host_offered_ns = NEVER_NS;
+
+  always @(posedge host_rsp_valid)
+    if (enable_request && host_accepted_ns < NEVER_NS && host_offered_ns == NEVER_NS)
+      host_offered_ns = $realtime;
+
+  function automatic bit [31:0] window_flags(bit [31:0] raw, bit [31:0] seen, output string name);
+    bit [31:0] old_flags;
+    bit [31:0] new_flags;
+    real left_ns;
+    left_ns = $realtime - period_ns;
+    old_flags = raw & enable_before;
+    new_flags = raw & enable_after;
+    name = "pf_enable_host_between";
+    if (left_ns < host_accepted_ns) begin
+      name = "pf_enable_host_before_accept";
+      return old_flags;
+    end
+    if (left_ns > host_offered_ns) begin
+      name = "pf_enable_host_after_response";
+      return new_flags;
+    end
+    if (seen === new_flags) begin
+      if (new_flags != old_flags)
+        enable_switched = 1'b1;
+      return new_flags;
+    end
+    check(!enable_switched, "pf_enable_host_one_change", "a half went back to the old enables");
+    return old_flags;
+  endfunction
+
   // PASS/FAIL CHECKER
   // The value seen at edge X was loaded at edge X-1.
   bit pf_checking = 1'b0;
@@ -469,6 +527,7 @@
 
   always @(posedge cclk) begin
     longint loaded;
+    string name;
     bit [31:0] expected;
     bit [7:0] tag;
     bit [15:0] pins;
@@ -482,7 +541,10 @@
           if (pf_fail[8 * s +: 8] !== expected[8 * s +: 8])
             training_fails[tag[3:0]][s]++;
       end else begin
-        check(pf_fail === expected, pf_name.exists(loaded) ? pf_name[loaded] : "pf_flags",
+        name = pf_name.exists(loaded) ? pf_name[loaded] : "pf_flags";
+        if (enable_window && pf_raw.exists(loaded) && pf_raw[loaded] != '0)
+          expected = window_flags(pf_raw[loaded], pf_fail, name);
+        check(pf_fail === expected, name,
               $sformatf("edge %0d pf_fail %h expected %h", loaded, pf_fail, expected));
         if (expected != '0 && pf_fail === expected)
           flag_cycles[pf_late.exists(loaded) && pf_late[loaded]]++;
@@ -496,6 +558,7 @@
       end
     end
     pf_expect.delete(loaded);
+    pf_raw.delete(loaded);
     pf_pins.delete(loaded);
     pf_tag.delete(loaded);
     pf_late.delete(loaded);
@@ -612,6 +675,8 @@
       while (!accepted && host_rst_n === 1'b1 && waited < HOST_TIMEOUT) begin
         @(posedge hclk);
         accepted = host_rst_n === 1'b1 && host_req_ready === 1'b1;
+        if (accepted && enable_request && host_accepted_ns == NEVER_NS)
+          host_accepted_ns = $realtime;
         waited++;
       end
       #1.0;
@@ -794,6 +859,7 @@
     plan.delete();
     offering = 1'b0;
     pf_expect.delete();
+    pf_raw.delete();
     pf_pins.delete();
     pf_tag.delete();
     pf_late.delete();
@@ -2221,6 +2287,225 @@
     expect_reg(4, PKT_COUNT, 16'hFFFF, "bus_pkt_count");
   endtask
 
+  // PASS/FAIL ENABLES
+  // Under the constant response every pin with a code fails, so the flags of a compared half
+  // show the enables that it used.
+  task automatic open_enable_window(bit [9:0] address, bit [15:0] data);
+    enable_before = model.pf_enable;
+    enable_after = enable_before;
+    if (address == PF_ENABLE0)
+      enable_after[15:0] = data;
+    else
+      enable_after[31:16] = data;
+    enable_switched = 1'b0;
+    host_accepted_ns = NEVER_NS;
+    host_offered_ns = NEVER_NS;
+    enable_window = 1'b1;
+    enable_request = 1'b1;
+  endtask
+
+  task automatic host_enable_write(bit [9:0] address, bit [15:0] data);
+    open_enable_window(address, data);
+    write_reg(4, address, data);
+    enable_request = 1'b0;
+  endtask
+
+  // A new enable value that differs from the old one in at least a quarter of its pins.
+  function automatic bit [15:0] other_enable(bit [15:0] old_value);
+    bit [15:0] change;
+    change = 16'($urandom());
+    while ($countones(change) < 4)
+      change = change | 16'(1 << $urandom_range(15));
+    return old_value ^ change;
+  endfunction
+
+  function automatic bit [29:0] enable_write(bit upper, bit [15:0] data);
+    return packet(4, upper ? PF_ENABLE1 : PF_ENABLE0, data);
+  endfunction
+
+  task automatic check_enables(string name);
+    expect_reg(4, PF_ENABLE0, 16'hFFFF, name);
+    expect_reg(4, PF_ENABLE1, 16'hFFFF, name);
+  endtask
+
+  // Random halves in patterns of 40, with enable writes carried by narrow packets back to back
+  // and by wide halves, and a few packets to other registers that must leave the enables alone.
+  task automatic enable_stream(int length, bit [31:0] pins);
+    bit [1:0] kind;
+    bit [15:0] written [2];
+    bit first;
+    bit last;
+    int choice;
+    written[0] = model.pf_enable[15:0];
+    written[1] = model.pf_enable[31:16];
+    for (int k = 0; k < length; k++) begin
+      first = k % 42 == 0;
+      last = k % 42 == 39 || k == length - 1;
+      choice = (first || last) ? 19 : $urandom_range(19);
+      if (build.narrow.size() == 0 && choice > 1) begin
+        written[k % 2] = other_enable(written[k % 2]);
+        build.queue_narrow(enable_write(k % 2, written[k % 2]));
+      end
+      if (choice == 0) begin
+        written[k % 2] = other_enable(written[k % 2]);
+        void'(build.add_wide(enable_write(k % 2, written[k % 2])));
+      end else if (choice == 1) begin
+        case ($urandom_range(2))
+          0: void'(build.add_wide(packet(4, 10'h00A, 16'h0000)));
+          1: void'(build.add_wide(packet(5, PF_ENABLE0, 16'h0000)));
+          default: void'(build.add_wide(packet(0, PF_ENABLE1, 16'h0000)));
+        endcase
+      end else begin
+        kind = choice < 4 ? KIND_IDLE : choice < 6 ? KIND_SHIFT : KIND_COMPARE;
+        void'(build.add_half(kind, first, last, build.codes_on(pins & ($urandom() | $urandom())), '0));
+      end
+    end
+    while (build.narrow.size() > 0)
+      void'(build.add_idle(1));
+    void'(build.add_idle(10));
+    flush();
+    wait_stream();
+  endtask
+
+  task automatic run_pf_enable();
+    bit [6:0] entries [4][64];
+    bit [15:0] value;
+    bit [15:0] written;
+    bit [15:0] old_value;
+    bit [63:0] response;
+    bit answered;
+    bring_up(1'b1);
+
+    // READ-BACK
+    read_reg(4, TOP_ID, value);
+    check(value === 16'hBEC2, "top_id_release", $sformatf("ID read %h", value));
+    check_enables("pf_enable_reset_value");
+    for (int k = 0; k < iteration_count; k++) begin
+      write_reg(4, PF_ENABLE0, 16'($urandom()));
+      write_reg(4, PF_ENABLE1, 16'($urandom()));
+      check_enables("pf_enable_readback");
+    end
+    write_reg(0, PF_ENABLE0, 16'h0000);
+    write_reg(4, 10'h00A, 16'h0000);
+    write_reg(4, 10'h208, 16'h0000);
+    write_reg(4, TOP_ID, 16'h0000);
+    check_enables("pf_enable_other_addresses");
+    expect_reg(4, 10'h00A, 16'hFFFF, "unlisted_reads_zero");
+    expect_reg(4, 10'h208, 16'hFFFF, "unlisted_reads_zero");
+    expect_reg(4, TOP_ID, 16'hFFFF, "top_id");
+
+    // IN-BAND WRITES IN MID-PATTERN
+    // Records are off, because every slice fails in most halves.
+    write_reg(4, TOP_CTRL, 16'h0000);
+    enable_stream(400, 32'hFFFF_FFFF);
+    require_seen("pf_enable_inband_last_half");
+    require_seen("pf_enable_inband_next_half");
+    check_enables("pf_enable_inband_readback");
+
+    // RECORDS, COUNTERS AND THE BITMAP OF DISABLED PINS
+    // One slice fails in each half, so that no record is dropped.
+    write_reg(4, TOP_CTRL, 16'h0001);
+    clear_bitmaps();
+    random_maps(entries);
+    load_maps(entries);
+    write_reg(4, PF_ENABLE0, 16'h0F3C);
+    write_reg(4, PF_ENABLE1, 16'hA500);
+    for (int k = 0; k < 64; k++)
+      void'(build.add_half(KIND_COMPARE, k == 0, k == 63, build.codes_on(32'($urandom_range(1, 255)) << (8 * (k % 4))), '0));
+    void'(build.add_idle(8));
+    flush();
+    wait_stream();
+    log_drain(1'b0, "pf_enable_disabled_records");
+    for (int s = 0; s < slice_count; s++) begin
+      check_counters(s, "pf_enable_disabled_counters");
+      for (int w = 0; w < 64; w += 7)
+        check_bitmap_word(s, w, "pf_enable_disabled_bitmap");
+    end
+
+    // HOST WRITES IN MID-PATTERN
+    write_reg(4, TOP_CTRL, 16'h0000);
+    for (int k = 0; k < 300; k++)
+      void'(build.add_half(KIND_COMPARE, k == 0, k == 299, build.codes_on(32'hFFFF_FFFF), '0));
+    void'(build.add_idle(8));
+    flush();
+    wait_until(built_cycle[16]);
+    for (int k = 0; k < 6; k++) begin
+      written = other_enable(k % 2 == 0 ? model.pf_enable[15:0] : model.pf_enable[31:16]);
+      host_enable_write(k % 2 == 0 ? PF_ENABLE0 : PF_ENABLE1, written);
+      wait_cycles($urandom_range(4, 12));
+    end
+    wait_stream();
+    enable_window = 1'b0;
+    require_seen("pf_enable_host_before_accept");
+    require_seen("pf_enable_host_after_response");
+    check_enables("pf_enable_host_readback");
+
+    // HOST RESET IN MID-TRAFFIC
+    // First with a write of PF_ENABLE1 in flight, which the reset may end before or after it
+    // reaches the register, then alone.
+    for (int k = 0; k < 200; k++)
+      void'(build.add_half(KIND_COMPARE, k == 0, k == 199, build.codes_on(32'hFFFF_FFFF), '0));
+    void'(build.add_idle(8));
+    flush();
+    wait_until(built_cycle[16]);
+    old_value = model.pf_enable[31:16];
+    written = other_enable(old_value);
+    open_enable_window(PF_ENABLE1, written);
+    fork
+      host_access({1'b1, 3'd4, 2'b00, PF_ENABLE1, written}, 1, response, answered);
+    join_none
+    wait (host_outstanding > 0);
+    wait_cycles($urandom_range(6));
+    host_reset();
+    enable_request = 1'b0;
+    wait_host_ready();
+    while (host_busy)
+      @(posedge hclk);
+    read_reg(4, PF_ENABLE1, value);
+    check(value === old_value || value === written, "pf_enable_host_reset_in_write",
+          $sformatf("PF_ENABLE1 read %h, old %h new %h", value, old_value, written));
+    wait_stream();
+    enable_window = 1'b0;
+    model.pf_enable[31:16] = value;
+    check(model.pf_enable != '1, "pf_enable_set_before_host_reset", "the enables are at their reset value");
+    for (int k = 0; k < 120; k++)
+      void'(build.add_half(KIND_COMPARE, k == 0, k == 119, build.codes_on(32'hFFFF_FFFF), '0));
+    void'(build.add_idle(8));
+    flush();
+    wait_until(built_cycle[16 + $urandom_range(40)]);
+    host_reset();
+    wait_host_ready();
+    wait_stream();
+    check_enables("pf_enable_kept_by_host_reset");
+    enable_stream(60, 32'hFFFF_FFFF);
+
+    // CORE RESET IN MID-TRAFFIC
+    check(model.pf_enable != '1, "pf_enable_set_before_core_reset", "the enables are at their reset value");
+    traffic_patterns(10, 16);
+    wait_cycles(60 + $urandom_range(40));
+    host_traffic = 1'b1;
+    fork
+      host_id_traffic();
+    join_none
+    wait (host_outstanding > 0);
+    assert_core_reset();
+    #(RESET_NS);
+    release_core_reset();
+    host_traffic = 1'b0;
+    wait_host_ready();
+    while (host_busy)
+      @(posedge hclk);
+    check_enables("pf_enable_core_reset");
+    expect_reg(4, TOP_CTRL, 16'hFFFF, "registers_after_core_reset");
+    write_reg(4, TOP_CTRL, 16'h0000);
+    for (int k = 0; k < 16; k++)
+      void'(build.add_half(KIND_COMPARE, k == 0, k == 15, build.codes_on(32'hFFFF_FFFF), '0));
+    void'(build.add_idle(8));
+    flush();
+    wait_stream();
+    check_status("pf_enable_status");
+  endtask
+
   // Each run is its own process, so that its code stays apart from the others.
   bit run_known = 1'b0;
 
@@ -2322,6 +2607,15 @@
       finish_run();
     end
   end
+
+  initial begin
+    #1.0;
+    if (test_name == "pf_enable") begin
+      run_known = 1'b1;
+      run_pf_enable();
+      finish_run();
+    end
+  end
 
   initial begin
     #2.0;
--- a/tb/rcf_model_pkg.sv
+++ b/tb/rcf_model_pkg.sv
@@ -31,9 +31,11 @@
   localparam bit [9:0] DROP_COUNT = 10'h004;
   localparam bit [9:0] PKT_COUNT = 10'h005;
   localparam bit [9:0] LOG_LEVEL = 10'h006;
+  localparam bit [9:0] PF_ENABLE0 = 10'h008;
+  localparam bit [9:0] PF_ENABLE1 = 10'h009;
 
   localparam bit [15:0] SLICE_ID_VALUE = 16'h5C81;
-  localparam bit [15:0] TOP_ID_VALUE = 16'hBEC1;
+  localparam bit [15:0] TOP_ID_VALUE = 16'hBEC2;
 
   // STATUS BITS
   localparam int SLIP = 0;
@@ -137,6 +139,7 @@
 
     // TOP STATE
     bit record_enable;
+    bit [31:0] pf_enable;
     bit [15:0] top_sticky;
     bit [15:0] pattern_count;
     bit [15:0] drop_count;
@@ -174,6 +177,7 @@
     bit packet_done;
     bit [29:0] last_packet;
     bit [63:0] last_hits [SLICES];
+    bit [31:0] raw_flags;
     int compared_halves;
 
     function new();
@@ -194,6 +198,7 @@
     // The bitmap lives in SRAM, which no reset clears, so its words are kept as they were.
     function void reset_core();
       record_enable = 1'b1;
+      pf_enable = '1;
       top_sticky = '0;
       pattern_count = '0;
       drop_count = '0;
@@ -240,7 +245,9 @@
 
     // EXPECT HALVES
     // Process one half that sits in the split register in cycle m. The comparator bits are the
-    // ones that the bench drove for that cycle, and the result is the pass/fail vector.
+    // ones that the bench drove for that cycle, and the result is the pass/fail vector. The
+    // enables are applied before the half's own packet is taken, since an in-band write acts
+    // from the next half on. raw_flags keeps the fails before the enables.
     function bit [31:0] half(longint m, bit [71:0] bits, bit [63:0] comparator);
       bit [1:0] kind;
       bit first;
@@ -266,6 +273,8 @@
           if (flags[8 * s +: 8] != '0)
             slice_fails(s, flags[8 * s +: 8], comparator[16 * s +: 16]);
       end
+      raw_flags = flags;
+      flags &= pf_enable;
 
       frame(m, bits);
 
@@ -458,6 +467,10 @@
         top_sticky &= ~(data & TOP_STICKY);
       else if (address == DROP_COUNT)
         drop_count = '0;
+      else if (address == PF_ENABLE0)
+        pf_enable[15:0] = data;
+      else if (address == PF_ENABLE1)
+        pf_enable[31:16] = data;
     endfunction
 
     // REGISTER READS
@@ -499,6 +512,8 @@
         DROP_COUNT: return drop_count;
         PKT_COUNT: return pkt_count;
         LOG_LEVEL: return 16'(records_waiting());
+        PF_ENABLE0: return pf_enable[15:0];
+        PF_ENABLE1: return pf_enable[31:16];
         default: return '0;
       endcase
     endfunction
