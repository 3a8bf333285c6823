class half_builder;

  bit [71:0] bits [$];
  bit [63:0] response [$];
  bit [7:0] tag [$];
  bit [2:0] narrow [$];

  function bit [63:0] random_codes();
    bit [63:0] codes;
    for (int n = 0; n < 32; n++)
      codes[2 * n +: 2] = 2'(1 + $urandom_range(2));
    return codes;
  endfunction

  // Codes that fail under the constant response (both comparator bits high) on the listed pins.
  function bit [63:0] codes_on(bit [31:0] pins);
    bit [63:0] codes;
    codes = '0;
    for (int n = 0; n < 32; n++)
      if (pins[n])
        codes[2 * n +: 2] = 2'(1 + $urandom_range(2));
    return codes;
  endfunction

  function bit [31:0] random_fail();
    return ($urandom_range(3) == 0) ? (32'd1 << $urandom_range(31)) : 32'd0;
  endfunction

  function bit [63:0] response_for(bit [63:0] codes, bit [31:0] fails);
    bit [63:0] value;
    for (int n = 0; n < 32; n++)
      value[2 * n +: 2] = fails[n] ? rcf_model_pkg::failing_bits(codes[2 * n +: 2], $urandom())
                                   : rcf_model_pkg::passing_bits(codes[2 * n +: 2], $urandom());
    return value;
  endfunction

  // Returns the index of the half within the build.
  function int add_half(bit [1:0] kind, bit first, bit last, bit [63:0] codes, bit [31:0] fails,
                        bit [7:0] half_tag = 8'hFF);
    bit [71:0] half_bits;
    half_bits = {3'b000, 1'b0, last, first, kind, codes};
    if (kind != rcf_model_pkg::KIND_WIDE && narrow.size() > 0) begin
      half_bits[71:69] = narrow.pop_front();
      half_bits[68] = 1'b1;
    end
    bits.push_back(half_bits);
    response.push_back(response_for(codes, fails));
    tag.push_back(half_tag);
    return bits.size() - 1;
  endfunction

  function int add_idle(int count);
    int index;
    index = -1;
    for (int k = 0; k < count; k++)
      index = add_half(rcf_model_pkg::KIND_IDLE, 1'b0, 1'b0, '0, '0);
    return index;
  endfunction

  function int add_wide(bit [29:0] word);
    return add_half(rcf_model_pkg::KIND_WIDE, 1'b0, 1'b0, {32'd0, 1'b1, 1'b0, word}, '0);
  endfunction

  function void queue_narrow(bit [29:0] word);
    for (int k = 0; k < 10; k++)
      narrow.push_back(word[3 * k +: 3]);
  endfunction

  function void clear();
    bits.delete();
    response.delete();
    tag.delete();
  endfunction

endclass

class bench_checks;

  int errors = 0;
  int passes [string];

  function void check(bit ok, string name, string message);
    if (!passes.exists(name))
      passes[name] = 0;
    if (ok) begin
      passes[name] = passes[name] + 1;
    end else begin
      errors++;
      if (errors <= 40)
        $display("%0.1f ns ERROR %s: %s", $realtime, name, message);
    end
  endfunction

endclass

module beckum_rcf_tb;

  import rcf_model_pkg::*;

  // SETTINGS
  localparam int LEAD = 14;                 // cycles between driving a response and its compare
  localparam real HCLK_HALF = 5.0;
  localparam real TCLK_HALF = 20.0;
  localparam real RESET_NS = 120.0;
  localparam int HOST_TIMEOUT = 6000;       // hclk cycles
  localparam real WATCHDOG_NS = 2.0e6;
  localparam bit [7:0] NO_TAG = 8'hFF;

  real period_ns = 8.474;
  real half_period = 4.237;
  string test_name = "basic";
  int seed = 1;
  bit verbose = 1'b0;

  // PORTS
  logic cclk = 1'b0;
  logic c2clk = 1'b0;
  logic rclk0 = 1'b0;
  logic rclk1 = 1'b0;
  logic hclk = 1'b0;
  logic tclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic host_rst_n = 1'b0;
  logic [143:0] exp_data = '0;
  logic exp_valid = 1'b0;
  wire exp_ready;
  wire [31:0] pf_fail;
  logic [15:0] rsp0 = '0;
  logic [15:0] rsp1 = '0;
  logic [15:0] rsp2 = '0;
  logic [15:0] rsp3 = '0;
  logic [31:0] host_req_data = '0;
  logic host_req_valid = 1'b0;
  wire host_req_ready;
  wire [31:0] host_rsp_data;
  wire host_rsp_valid;
  logic host_rsp_ready = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;

  beckum_rcf dut (
    .cclk          (cclk),
    .c2clk         (c2clk),
    .rclk0         (rclk0),
    .rclk1         (rclk1),
    .hclk          (hclk),
    .tclk          (tclk),
    .core_rst_n    (core_rst_n),
    .host_rst_n    (host_rst_n),
    .exp_data      (exp_data),
    .exp_valid     (exp_valid),
    .exp_ready     (exp_ready),
    .pf_fail       (pf_fail),
    .rsp0          (rsp0),
    .rsp1          (rsp1),
    .rsp2          (rsp2),
    .rsp3          (rsp3),
    .host_req_data (host_req_data),
    .host_req_valid(host_req_valid),
    .host_req_ready(host_req_ready),
    .host_rsp_data (host_rsp_data),
    .host_rsp_valid(host_rsp_valid),
    .host_rsp_ready(host_rsp_ready),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode)
  );

  rcf_model model = new();

  // LOOP BOUNDS
  // Loops around host accesses take their bounds from variables, so that the simulator keeps
  // them rolled instead of copying every access into the loop.
  int slice_count = 4;
  int word_count = 4;
  int iteration_count = 4;
  int chain_count = 64;
  int sweep_12 = 12;
  int sweep_14 = 14;
  int sweep_22 = 22;

  // CHECKS
  bench_checks checks = new();
  half_builder build = new();

  function automatic void check(bit ok, string name, string message);
    checks.check(ok, name, message);
  endfunction

  // A named check that has to happen at least once in a run.
  function automatic void require_seen(string name);
    check(checks.passes.exists(name) && checks.passes[name] > 0, name, "never exercised");
  endfunction

  task automatic finish_run();
    foreach (checks.passes[name])
      $display("CHECK %s %0d", name, checks.passes[name]);
    if (checks.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", checks.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    $display("watchdog: run %s did not finish", test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // POWER-ON
  // The resets fall once with scan_mode high, before the first clock edge,
  // so that they reach every register through the synchronizers' bypass.
  // From a random start state a synchronizer output can otherwise begin
  // low and never fall, and registers behind a stopped gated clock keep
  // their start values.
  initial begin
    scan_mode = 1'b1;
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    #0.2;
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    #0.2;
    scan_mode = 1'b0;
  end

  // CLOCKS
  // cycle is the index of the last cclk rising edge. c2clk rises on odd cycles.
  longint cycle = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    half_period = period_ns / 2.0;
    #5.0;
    forever begin
      cycle++;
      cclk = 1'b1;
      c2clk = ~c2clk;
      #(half_period);
      cclk = 1'b0;
      #(half_period);
    end
  end

  initial begin
    #1.3;
    forever begin
      hclk = 1'b1;
      #(HCLK_HALF);
      hclk = 1'b0;
      #(HCLK_HALF);
    end
  end

  initial begin
    #3.0;
    forever begin
      tclk = 1'b1;
      #(TCLK_HALF);
      tclk = 1'b0;
      #(TCLK_HALF);
    end
  end

  // RESPONSES
  // Each arm's rclk runs at the cclk period, at a phase behind the cclk edge that a test may
  // change while the core is in reset. The response for cycle index+LEAD is driven 2 ns after
  // the rclk rising edge and captured on the falling edge.
  real rclk_phase [2] = '{2.9, 6.1};
  bit constant_response = 1'b0;
  bit [15:0] response_plan [4][longint];

  always @(posedge cclk) begin
    fork
      response_edge(0, cycle);
      response_edge(1, cycle);
    join_none
  end

  task automatic response_edge(int arm, longint index);
    real phase;
    phase = rclk_phase[arm];
    #(phase);
    if (arm == 0)
      rclk0 = 1'b1;
    else
      rclk1 = 1'b1;
    #(2.0);
    drive_response(arm, index + LEAD);
    #(half_period - 2.0);
    if (arm == 0)
      rclk0 = 1'b0;
    else
      rclk1 = 1'b0;
  endtask

  function automatic bit [15:0] planned_response(int s, longint index);
    bit [15:0] value;
    if (constant_response)
      return 16'hFFFF;
    if (!response_plan[s].exists(index)) begin
      value = 16'($urandom());
      response_plan[s][index] = value;
    end
    return response_plan[s][index];
  endfunction

  function automatic void drive_response(int arm, longint index);
    if (arm == 0) begin
      rsp0 = planned_response(0, index);
      rsp1 = planned_response(1, index);
    end else begin
      rsp2 = planned_response(2, index);
      rsp3 = planned_response(3, index);
    end
  endfunction

  function automatic bit [63:0] response_at(longint m);
    bit [63:0] value;
    for (int s = 0; s < 4; s++)
      value[16 * s +: 16] = planned_response(s, m);
    return value;
  endfunction

  // EXPECT STREAM
  // A slot is one c2clk cycle of the producer: a word, or a cycle without one. Slots are
  // planned ahead so that the responses of their halves can be driven LEAD cycles early.
  typedef struct packed {
    bit valid;
    bit [143:0] data;
    bit [63:0] response1;
    bit [63:0] response0;
    bit [15:0] tags;
    longint edge_index;
  } slot_t;

  slot_t plan [$];
  slot_t offered;
  bit offering = 1'b0;
  longint plan_edge = 0;
  bit core_running = 1'b0;     // the bench treats the core as out of reset
  longint core_release = 0;    // cycle of the last core_rst_n release
  longint last_accept = 0;

  bit [31:0] pf_expect [longint];
  bit [15:0] pf_pins [longint];
  bit [7:0] pf_tag [longint];
  bit pf_late [longint];       // flags of half 1, six cycles after the accepting edge
  string pf_name [longint];    // a named check for the flags of one half

  function automatic longint next_edge(bit immediate);
    longint earliest;
    longint edge_index;
    edge_index = plan_edge + 2;
    if (plan.size() == 0 && !offering) begin
      earliest = immediate ? cycle + 2 : cycle + LEAD + 4;
      if (earliest % 2 == 0)
        earliest++;
      if (edge_index < earliest)
        edge_index = earliest;
    end
    return edge_index;
  endfunction

  function automatic longint push_slot(bit valid, bit [143:0] data, bit [63:0] response0,
                                       bit [63:0] response1, bit [15:0] tags, bit immediate);
    slot_t slot;
    slot.edge_index = next_edge(immediate);
    slot.valid = valid;
    slot.data = data;
    slot.response0 = response0;
    slot.response1 = response1;
    slot.tags = tags;
    plan_edge = slot.edge_index;
    for (int s = 0; s < 4; s++) begin
      if (!response_plan[s].exists(slot.edge_index + 1))
        response_plan[s][slot.edge_index + 1] = response0[16 * s +: 16];
      if (!response_plan[s].exists(slot.edge_index + 2))
        response_plan[s][slot.edge_index + 2] = response1[16 * s +: 16];
    end
    plan.push_back(slot);
    return slot.edge_index;
  endfunction

  function automatic void expect_flags(longint at, bit [31:0] flags, bit [15:0] pins, bit [7:0] tag, bit late);
    pf_expect[at] = flags;
    pf_pins[at] = pins;
    pf_tag[at] = tag;
    pf_late[at] = late;
  endfunction

  function automatic bit [15:0] decisive_pins(bit [71:0] bits);
    bit [15:0] count;
    count = '0;
    for (int n = 0; n < 32; n++)
      if (bits[2 * n +: 2] != 2'd0)
        count++;
    return count;
  endfunction

  // The word accepted at edge E has its halves in the split register in cycles E+1 and E+2,
  // and their flags leave the output register at edges E+5 and E+6.
  function automatic void take_word(longint edge_index, slot_t slot);
    int compared_before;
    bit [31:0] flags;
    for (int h = 0; h < 2; h++) begin
      compared_before = model.compared_halves;
      flags = model.half(edge_index + 1 + h, slot.data[72 * h +: 72], response_at(edge_index + 1 + h));
      expect_flags(edge_index + 5 + h, flags,
                   model.compared_halves != compared_before ? decisive_pins(slot.data[72 * h +: 72]) : 16'd0,
                   slot.tags[8 * h +: 8], h == 1);
    end
    last_accept = edge_index;
  endfunction

  // A reset is judged from the edge after the one at which it was seen, to keep clear of a
  // reset that the bench changes in the same time step as the edge.
  bit core_low_at_c2clk = 1'b0;

  always @(posedge c2clk) begin
    bit accepted;
    longint old_index;
    accepted = offering && exp_valid && exp_ready === 1'b1;
    if (core_rst_n !== 1'b1 && core_low_at_c2clk)
      check(exp_ready === 1'b0, "exp_ready_low_in_reset", "exp_ready high while the core is in reset");
    else if (core_running && cycle > core_release + 16)
      check(exp_ready === 1'b1, "exp_ready_high", "exp_ready low while the core is out of reset");
    if (core_running && core_rst_n === 1'b1) begin
      if (accepted)
        take_word(cycle, offered);
      else
        model.missing_word();
    end
    core_low_at_c2clk = core_rst_n !== 1'b1;
    if (accepted)
      offering = 1'b0;
    if (!offering && plan.size() > 0 && plan[0].edge_index <= cycle + 2) begin
      offered = plan.pop_front();
      offering = offered.valid;
    end
    for (int s = 0; s < 4; s++)
      while (response_plan[s].first(old_index) && old_index < cycle - 64)
        response_plan[s].delete(old_index);
    #1.0;
    exp_valid = offering;
    exp_data = offering ? offered.data : '0;
  end

  // PASS/FAIL CHECKER
  // The value seen at edge X was loaded at edge X-1.
  bit pf_checking = 1'b0;
  int training_fails [16][4];
  bit measuring = 1'b0;
  longint measured_pins = 0;
  longint measure_first = -1;
  longint measure_last = -1;
  longint flag_cycles [2] = '{0, 0};

  always @(posedge cclk) begin
    longint loaded;
    bit [31:0] expected;
    bit [7:0] tag;
    bit [15:0] pins;
    loaded = cycle - 1;
    expected = pf_expect.exists(loaded) ? pf_expect[loaded] : 32'd0;
    tag = pf_tag.exists(loaded) ? pf_tag[loaded] : NO_TAG;
    pins = pf_pins.exists(loaded) ? pf_pins[loaded] : 16'd0;
    if (pf_checking && core_rst_n === 1'b1) begin
      if (tag != NO_TAG) begin
        for (int s = 0; s < 4; s++)
          if (pf_fail[8 * s +: 8] !== expected[8 * s +: 8])
            training_fails[tag[3:0]][s]++;
      end else begin
        check(pf_fail === expected, pf_name.exists(loaded) ? pf_name[loaded] : "pf_flags",
              $sformatf("edge %0d pf_fail %h expected %h", loaded, pf_fail, expected));
        if (expected != '0 && pf_fail === expected)
          flag_cycles[pf_late.exists(loaded) && pf_late[loaded]]++;
        if (measuring && pins != 0) begin
          if (measure_first < 0)
            measure_first = loaded;
          measure_last = loaded;
          if (pf_fail === expected)
            measured_pins += pins;
        end
      end
    end
    pf_expect.delete(loaded);
    pf_pins.delete(loaded);
    pf_tag.delete(loaded);
    pf_late.delete(loaded);
    pf_name.delete(loaded);
  end

  // HOST LINK
  bit host_busy = 1'b0;
  bit host_checking = 1'b0;
  bit rsp_stall = 1'b0;
  int host_outstanding = 0;
  bit host_accepted_before = 1'b0;
  bit rsp_held_before = 1'b0;
  logic [31:0] rsp_data_before = '0;
  int core_low_edges = 0;
  int ready_rises_in_reset = 0;
  logic ready_before = 1'b0;

  always @(posedge hclk) begin
    #1.0;
    host_rsp_ready = rsp_stall ? ($urandom_range(3) != 0) : 1'b1;
  end

  function automatic int response_words(logic [31:0] request);
    return (!request[31] && request[30:28] == 3'd5) ? 2 : 1;
  endfunction

  bit host_low_at_hclk = 1'b0;

  always @(posedge hclk) begin
    if (core_rst_n === 1'b0)
      core_low_edges++;
    else
      core_low_edges = 0;
    if (host_rst_n !== 1'b1 && !host_low_at_hclk) begin
      host_low_at_hclk = 1'b1;
      host_outstanding = 0;
      host_accepted_before = 1'b0;
      rsp_held_before = 1'b0;
    end else if (host_rst_n !== 1'b1) begin
      host_outstanding = 0;
      host_accepted_before = 1'b0;
      rsp_held_before = 1'b0;
      if (host_checking) begin
        check(host_req_ready === 1'b0, "host_ports_low_in_host_reset", "host_req_ready high in host reset");
        check(host_rsp_valid === 1'b0, "host_ports_low_in_host_reset", "host_rsp_valid high in host reset");
      end
    end else if (host_checking) begin
      check(!$isunknown(host_req_ready) && !$isunknown(host_rsp_valid), "host_control_known",
            "host_req_ready or host_rsp_valid unknown");
      if (host_accepted_before)
        check(host_req_ready === 1'b0, "host_ready_rule", "host_req_ready did not fall with the request");
      if (host_outstanding > 0)
        check(host_req_ready !== 1'b1, "host_ready_rule", "host_req_ready high with a response due");
      if (core_low_edges >= 3) begin
        check(host_req_ready === 1'b0, "host_ready_low_in_core_reset", "host_req_ready high in core reset");
        if (host_req_ready === 1'b1 && ready_before !== 1'b1)
          ready_rises_in_reset++;
      end
      if (rsp_held_before)
        check(host_rsp_valid === 1'b1 && host_rsp_data === rsp_data_before, "host_rsp_held",
              "a response offered was withdrawn or changed before it transferred");
      if (host_rsp_valid === 1'b1 && host_rsp_ready) begin
        check(host_outstanding > 0, "no_spurious_response", "a response without a request");
        if (host_outstanding > 0)
          host_outstanding--;
      end
      host_accepted_before = host_req_valid && host_req_ready === 1'b1;
      if (host_accepted_before)
        host_outstanding += response_words(host_req_data);
      rsp_held_before = host_rsp_valid === 1'b1 && !host_rsp_ready;
      rsp_data_before = host_rsp_data;
    end
    ready_before = host_req_ready;
    host_low_at_hclk = host_rst_n !== 1'b1;
  end

  // One request and its response words, carried out by the host driver below. answered is 0
  // when a host reset ended the access.
  bit host_go = 1'b0;
  bit [31:0] host_request = '0;
  int host_words = 1;
  bit [63:0] host_response = '0;
  bit host_answered = 1'b0;

  task automatic host_access(input bit [31:0] request, input int words, output bit [63:0] response,
                             output bit answered);
    while (host_busy)
      @(posedge hclk);
    host_busy = 1'b1;
    host_request = request;
    host_words = words;
    host_go = 1'b1;
    wait (!host_go);
    response = host_response;
    answered = host_answered;
    host_busy = 1'b0;
  endtask

  initial begin : host_driver
    int waited;
    bit accepted;
    bit got;
    forever begin
      wait (host_go);
      host_answered = 1'b0;
      host_response = '0;
      @(posedge hclk);
      #1.0;
      host_req_data = host_request;
      host_req_valid = 1'b1;
      accepted = 1'b0;
      waited = 0;
      while (!accepted && host_rst_n === 1'b1 && waited < HOST_TIMEOUT) begin
        @(posedge hclk);
        accepted = host_rst_n === 1'b1 && host_req_ready === 1'b1;
        waited++;
      end
      #1.0;
      host_req_valid = 1'b0;
      if (!accepted && host_rst_n === 1'b1)
        check(1'b0, "host_timeout", $sformatf("request %h not accepted", host_request));
      for (int w = 0; w < host_words && accepted; w++) begin
        got = 1'b0;
        waited = 0;
        while (!got && host_rst_n === 1'b1 && waited < HOST_TIMEOUT) begin
          @(posedge hclk);
          if (host_rst_n === 1'b1 && host_rsp_valid === 1'b1 && host_rsp_ready) begin
            host_response[32 * w +: 32] = host_rsp_data;
            got = 1'b1;
          end
          waited++;
        end
        if (!got && host_rst_n === 1'b1)
          check(1'b0, "host_timeout", $sformatf("no response to request %h", host_request));
        if (!got)
          accepted = 1'b0;
        else if (w == host_words - 1)
          host_answered = 1'b1;
      end
      host_go = 1'b0;
    end
  end

  task automatic host_write(int target, bit [9:0] address, bit [15:0] data, output bit [1:0] status,
                            output bit answered);
    bit [63:0] response;
    host_access({1'b1, 3'(target), 2'b00, address, data}, 1, response, answered);
    status = response[31:30];
    if (answered)
      check(response[29:0] == '0, "host_write_response", "nonzero bits below STATUS");
    if (answered && status == 2'd0) begin
      if (target < 4)
        model.slice_write(target, address, data, 1'b0, 0);
      else if (target == 4)
        model.top_write(address, data);
    end
  endtask

  task automatic host_read(int target, bit [9:0] address, output bit [15:0] value, output bit [1:0] status,
                           output bit answered);
    bit [63:0] response;
    host_access({1'b0, 3'(target), 2'b00, address, 16'h0000}, 1, response, answered);
    status = response[31:30];
    value = response[15:0];
  endtask

  task automatic write_reg(int target, bit [9:0] address, bit [15:0] data);
    bit [1:0] status;
    bit answered;
    host_write(target, address, data, status, answered);
    check(answered && status == 2'd0, "host_write_done",
          $sformatf("write %0d:%h answered %0d status %0d", target, address, answered, status));
  endtask

  task automatic read_reg(int target, bit [9:0] address, output bit [15:0] value);
    bit [1:0] status;
    bit answered;
    host_read(target, address, value, status, answered);
    check(answered && status == 2'd0, "host_read_done",
          $sformatf("read %0d:%h answered %0d status %0d", target, address, answered, status));
  endtask

  // Read a register and compare the bits in mask with the model.
  task automatic expect_reg(int target, bit [9:0] address, bit [15:0] mask, string name);
    bit [15:0] value;
    bit [15:0] expected;
    read_reg(target, address, value);
    expected = target < 4 ? model.slice_read(target, address) : model.top_read(address);
    check((value & mask) === (expected & mask), name,
          $sformatf("register %0d:%h read %h expected %h (mask %h)", target, address, value, expected, mask));
  endtask

  task automatic log_read(output bit [63:0] record, output bit answered);
    host_access({1'b0, 3'd5, 2'b00, 10'h000, 16'h0000}, 2, record, answered);
  endtask

  // Read one record and match it with the model. Returns 0 when the log was empty.
  task automatic log_take(bit drops_possible, string name, output bit found);
    bit [63:0] record;
    bit answered;
    int skipped;
    found = 1'b0;
    log_read(record, answered);
    check(answered, "log_read_answered", "fail log read not answered");
    if (!answered)
      return;
    if (verbose)
      $display("%0.1f ns log record %h", $realtime, record);
    if (record[63:60] == 4'd0)
      return;
    found = 1'b1;
    skipped = model.take_record(record, drops_possible);
    check(skipped >= 0, name, $sformatf("record %h was not expected, next of its source %h", record,
                                        model.records[model.source_of(record)].items.size() > 0 ?
                                        model.records[model.source_of(record)].items[0] : 64'd0));
  endtask

  // Read until the log is empty, and check that every record the model holds came out.
  task automatic log_drain(bit drops_possible, string name);
    bit found;
    int count;
    count = 0;
    found = 1'b1;
    while (found && count < 600) begin
      log_take(drops_possible, name, found);
      count++;
    end
    if (drops_possible)
      void'(model.drop_waiting());
    check(model.records_waiting() == 0, name,
          $sformatf("%0d records never left the log", model.records_waiting()));
  endtask

  // Split register cycle of each half of the last flush.
  longint built_cycle [$];

  function automatic void flush(bit immediate = 1'b0);
    longint edge_index;
    if (build.bits.size() % 2 == 1)
      void'(build.add_idle(1));
    built_cycle.delete();
    for (int k = 0; k < build.bits.size(); k += 2) begin
      edge_index = push_slot(1'b1, {build.bits[k + 1], build.bits[k]}, build.response[k],
                             build.response[k + 1], {build.tag[k + 1], build.tag[k]}, immediate && k == 0);
      built_cycle.push_back(edge_index + 1);
      built_cycle.push_back(edge_index + 2);
    end
    build.clear();
  endfunction

  function automatic void push_gap();
    flush();
    void'(push_slot(1'b0, '0, build.response_for('0, '0), build.response_for('0, '0), {NO_TAG, NO_TAG}, 1'b0));
  endfunction

  // A pattern of compared halves with the given fails per half.
  function automatic void add_pattern(int length, bit [31:0] fails [$]);
    for (int k = 0; k < length; k++)
      void'(build.add_half(KIND_COMPARE, k == 0, k == length - 1, build.random_codes(), k < fails.size() ? fails[k] : 32'd0));
  endfunction

  // WAITING
  task automatic wait_cycles(int count);
    repeat (count) @(posedge cclk);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target)
      @(posedge cclk);
  endtask

  // Wait until every planned word has been taken and its flags and records have left.
  task automatic wait_stream();
    while (plan.size() > 0 || offering)
      @(posedge cclk);
    wait_cycles(24);
    model.settle();
  endtask

  task automatic wait_host_ready();
    int waited;
    waited = 0;
    while (host_req_ready !== 1'b1 && waited < 2000) begin
      @(posedge hclk);
      waited++;
    end
    check(host_req_ready === 1'b1, "host_ready_after_reset", "host_req_ready never rose");
  endtask

  // RESETS
  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    core_running = 1'b0;
    pf_checking = 1'b0;
    plan.delete();
    offering = 1'b0;
    pf_expect.delete();
    pf_pins.delete();
    pf_tag.delete();
    pf_late.delete();
    model.reset_core();
  endtask

  task automatic release_core_reset();
    core_rst_n = 1'b1;
    model.reset_core();
    core_release = cycle;
    core_running = 1'b1;
    pf_checking = 1'b1;
  endtask

  task automatic core_reset(real length_ns = RESET_NS);
    assert_core_reset();
    #(length_ns);
    release_core_reset();
  endtask

  task automatic host_reset(real length_ns = RESET_NS);
    host_rst_n = 1'b0;
    model.reset_host();
    #(length_ns);
    host_rst_n = 1'b1;
    model.reset_host();
  endtask

  // Both resets from the start, released at unrelated times.
  task automatic bring_up(bit constant);
    constant_response = constant;
    core_rst_n = 1'b0;
    host_rst_n = 1'b0;
    #(RESET_NS + 80.0 + $urandom_range(20));
    host_rst_n = 1'b1;
    model.reset_host();
    #($urandom_range(30) * 0.7);
    release_core_reset();
    host_checking = 1'b1;
    wait_host_ready();
    wait_cycles(8);
  endtask

  // SLICE SET-UP
  bit [2:0] fill_level [4] = '{3'd4, 3'd4, 3'd4, 3'd4};
  bit [3:0] aligned_delay [4] = '{4'd0, 4'd0, 4'd0, 4'd0};

  task automatic wait_buffers_running();
    bit [15:0] value;
    int tries;
    for (int s = 0; s < slice_count; s++) begin
      tries = 0;
      value = '0;
      while (!value[EB_RUNNING] && tries < 40) begin
        read_reg(s, SLICE_STATUS, value);
        tries++;
      end
      check(value[EB_RUNNING] === 1'b1, "eb_running", $sformatf("slice %0d never set EB_RUNNING", s));
    end
  endtask

  // Alignment from data: one training pattern for each RSP_DELAY, then the value with no fails.
  task automatic align_slices();
    bit [63:0] codes;
    bit [63:0] comparator;
    int zero_count;
    wait_buffers_running();
    for (int d = 0; d < 16; d++)
      for (int s = 0; s < 4; s++)
        training_fails[d][s] = 0;
    void'(build.add_wide(packet(4, TOP_CTRL, 16'h0000)));
    for (int d = 0; d < 16; d++) begin
      for (int s = 0; s < 4; s++)
        void'(build.add_wide(packet(s, SLICE_CTRL, {8'h00, 4'(d), 1'b0, fill_level[s]})));
      void'(build.add_idle(8));
      for (int k = 0; k < 16; k++) begin
        for (int n = 0; n < 32; n++) begin
          comparator[2 * n +: 2] = 2'($urandom_range(2));
          codes[2 * n +: 2] = code_of(comparator[2 * n +: 2]);
        end
        void'(build.add_half(KIND_COMPARE, k == 0, k == 15, codes, '0, 8'(d)));
        build.response[build.response.size() - 1] = comparator;
      end
      void'(build.add_idle(2));
    end
    flush();
    wait_stream();
    for (int s = 0; s < 4; s++) begin
      zero_count = 0;
      for (int d = 15; d >= 0; d--)
        if (training_fails[d][s] == 0) begin
          zero_count++;
          aligned_delay[s] = 4'(d);
        end
      check(zero_count == 1, "DR5_alignment_from_data",
            $sformatf("slice %0d has %0d delays without fails", s, zero_count));
      void'(build.add_wide(packet(s, SLICE_CTRL, {8'h00, aligned_delay[s], 1'b0, fill_level[s]})));
    end
    void'(build.add_wide(packet(4, TOP_CTRL, 16'h0001)));
    void'(build.add_idle(10));
    flush();
    wait_stream();
  endtask

  task automatic clear_bitmaps();
    bit [15:0] value;
    int tries;
    for (int s = 0; s < slice_count; s++)
      write_reg(s, BM_CLEAR, 16'h8000);
    for (int s = 0; s < slice_count; s++) begin
      tries = 0;
      value = 16'hFFFF;
      while (value[CLEAR_BUSY] !== 1'b0 && tries < 200) begin
        read_reg(s, SLICE_STATUS, value);
        tries++;
      end
      check(value[CLEAR_BUSY] === 1'b0, "clear_all_done", $sformatf("slice %0d stays CLEAR_BUSY", s));
    end
  endtask

  // Load every map entry through wide packets, which take one half each.
  task automatic load_maps(bit [6:0] entries [4][64], bit descending = 1'b0);
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < 64; k++)
        void'(build.add_wide(packet(s, MAP_BASE + 10'(descending ? 63 - k : k),
                                    {9'd0, entries[s][descending ? 63 - k : k]})));
    void'(build.add_idle(12));
    flush();
    wait_stream();
  endtask

  function automatic void random_maps(output bit [6:0] entries [4][64]);
    for (int s = 0; s < 4; s++)
      for (int e = 0; e < 64; e++)
        entries[s][e] = {$urandom_range(7) != 0, 6'($urandom_range(63))};
  endfunction

  task automatic check_bitmap_word(int s, int word, string name);
    bit [15:0] value;
    write_reg(s, BM_ADDR, 16'(word));
    expect_reg(s, BM_DATA0, 16'hFFFF, name);
    for (int k = 1; k < word_count; k++)
      expect_reg(s, BM_DATA0 + 10'(k), 16'hFFFF, name);
  endtask

  task automatic check_counters(int s, string name, bit all_chains = 1'b0);
    for (int c = 0; c < chain_count; c++)
      if (all_chains || model.counter[s][c] != 0 || c % 16 == 0)
        expect_reg(s, COUNT_BASE + 10'(c), 16'hFFFF, name);
  endtask

  task automatic check_status(string name);
    bit [15:0] value;
    for (int s = 0; s < slice_count; s++) begin
      expect_reg(s, SLICE_STATUS, 16'h0107, name);
      read_reg(s, SLICE_STATUS, value);
      check(value[SLIP] === 1'b0, "no_slip", $sformatf("slice %0d SLIP set", s));
      check(value[EB_RUNNING] === 1'b1, "eb_running", $sformatf("slice %0d not running", s));
      check(int'(value[6:4]) + 1 >= int'(fill_level[s]) && int'(value[6:4]) <= int'(fill_level[s]) + 1, "fill_in_range",
            $sformatf("slice %0d fill %0d level %0d", s, value[6:4], fill_level[s]));
    end
    expect_reg(4, TOP_STATUS, 16'h1FF7, name);
  endtask

  // RUNS
  // HELPERS FOR RUNS
  task automatic clear_top_status();
    write_reg(4, TOP_STATUS, 16'h0FF7);
  endtask

  task automatic clear_slice_status(int s);
    write_reg(s, SLICE_STATUS, 16'h0007);
  endtask

  // WORKLOAD
  // Back-to-back patterns of compared halves, a mask update in every pattern carried by narrow
  // packets, and the host reading the log and counters while records flow.
  bit stream_done = 1'b0;

  task automatic run_workload();
    bit [6:0] entries [4][64];
    bit found;
    bit [15:0] value;
    bit [15:0] last_value [4][64];
    int s;
    int c;
    int length;
    real compares_per_cycle;
    longint window;
    bring_up(1'b0);
    align_slices();
    clear_bitmaps();
    random_maps(entries);
    load_maps(entries);
    for (int k = 0; k < word_count; k++)
      expect_reg(k, MAP_BASE + 10'($urandom_range(63)), 16'hFFFF, "map_readback");
    for (int k = 0; k < 4; k++)
      for (int j = 0; j < 64; j++)
        last_value[k][j] = '0;

    length = 96;
    for (int p = 0; p < 8; p++) begin
      for (int w = 0; w < 4; w++)
        build.queue_narrow(packet(p % 4, MASK_STAGE0 + 10'(w), 16'($urandom() & $urandom())));
      for (int k = 0; k < length; k++)
        void'(build.add_half(KIND_COMPARE, k == 0, k == length - 1, build.random_codes(), build.random_fail()));
    end
    measuring = 1'b1;
    stream_done = 1'b0;
    flush();
    fork
      begin
        wait_stream();
        measuring = 1'b0;
        stream_done = 1'b1;
      end
      begin
        rsp_stall = 1'b1;
        for (int k = 0; !stream_done; k++) begin
          log_take(1'b0, "workload_records", found);
          if (k % 2 == 0) begin
            s = $urandom_range(3);
            c = $urandom_range(63);
            read_reg(s, COUNT_BASE + 10'(c), value);
            check(value >= last_value[s][c] && value <= model.counter[s][c], "workload_counters_in_traffic",
                  $sformatf("slice %0d chain %0d read %0d after %0d, model %0d", s, c, value,
                            last_value[s][c], model.counter[s][c]));
            last_value[s][c] = value;
          end
        end
        rsp_stall = 1'b0;
      end
    join

    log_drain(1'b0, "workload_records");
    for (int k = 0; k < word_count; k++) begin
      check_counters(k, "workload_counters");
      for (int j = 0; j < word_count; j++)
        expect_reg(k, MASK_ACTIVE0 + 10'(j), 16'hFFFF, "workload_mask_active");
      for (int j = 0; j < 6; j++)
        check_bitmap_word(k, $urandom_range(length - 1), "workload_bitmap");
    end
    expect_reg(4, PATTERN_COUNT, 16'hFFFF, "workload_pattern_count");
    expect_reg(4, PKT_COUNT, 16'hFFFF, "workload_pkt_count");
    check_status("workload_status");

    window = measure_last - measure_first + 1;
    compares_per_cycle = window > 0 ? real'(measured_pins) / real'(window) : 0.0;
    check(compares_per_cycle == 32.0, "DR6_pin_compares_per_cycle",
          $sformatf("%0.3f pin compares per cycle over %0d cycles", compares_per_cycle, window));
    $display("FIGURE pin_compares_per_cycle %0.2f", compares_per_cycle);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // BASIC
  task automatic run_basic();
    bit [6:0] entries [4][64];
    bit [63:0] response;
    bit [63:0] codes;
    bit [63:0] comparator;
    bit [15:0] value;
    bit answered;
    bit found;
    bit [9:0] unlisted [6] = '{10'h003, 10'h00C, 10'h012, 10'h019, 10'h0C0, 10'h3FF};
    int dr9_half;
    bring_up(1'b0);

    // REGISTER MAP AFTER RESET
    for (int s = 0; s < slice_count; s++) begin
      expect_reg(s, SLICE_ID, 16'hFFFF, "slice_id");
      expect_reg(s, SLICE_CTRL, 16'h00F7, "register_reset_values");
      expect_reg(s, SLICE_STATUS, 16'h0107, "register_reset_values");
      for (int k = 0; k < word_count; k++) begin
        expect_reg(s, MASK_STAGE0 + 10'(k), 16'hFFFF, "register_reset_values");
        expect_reg(s, MASK_ACTIVE0 + 10'(k), 16'hFFFF, "register_reset_values");
      end
      expect_reg(s, BM_ADDR, 16'hFFFF, "register_reset_values");
      for (int k = 1; k < word_count; k++)
        expect_reg(s, BM_DATA0 + 10'(k), 16'hFFFF, "register_reset_values");
      expect_reg(s, MAP_BASE + 10'($urandom_range(63)), 16'hFFFF, "register_reset_values");
      expect_reg(s, COUNT_BASE + 10'($urandom_range(63)), 16'hFFFF, "register_reset_values");
      foreach (unlisted[k])
        expect_reg(s, unlisted[k], 16'hFFFF, "unlisted_reads_zero");
    end
    expect_reg(4, TOP_ID, 16'hFFFF, "top_id");
    for (int a = 1; a < 8; a++)
      expect_reg(4, 10'(a), 16'hFFFF, "register_reset_values");
    expect_reg(4, 10'h3FF, 16'hFFFF, "unlisted_reads_zero");

    // WRITES THAT MUST NOT STICK
    write_reg(0, 10'h003, 16'hFFFF);
    write_reg(2, SLICE_ID, 16'h1234);
    write_reg(4, TOP_ID, 16'h1234);
    write_reg(4, 10'h00F, 16'hFFFF);
    expect_reg(0, 10'h003, 16'hFFFF, "unlisted_reads_zero");
    expect_reg(2, SLICE_ID, 16'hFFFF, "slice_id");
    expect_reg(4, TOP_ID, 16'hFFFF, "top_id");
    expect_reg(4, 10'h00F, 16'hFFFF, "unlisted_reads_zero");

    // TARGETS WITHOUT REGISTERS
    for (int t = 5; t < 8; t++) begin
      host_access({1'b1, 3'(t), 2'b00, 10'h001, 16'hABCD}, 1, response, answered);
      check(answered && response[31:0] == 32'd0, "null_target_response", $sformatf("target %0d write %h", t, response));
    end
    for (int t = 6; t < 8; t++) begin
      host_access({1'b0, 3'(t), 2'b00, 10'h000, 16'h0000}, 1, response, answered);
      check(answered && response[31:0] == 32'd0, "null_target_response", $sformatf("target %0d read %h", t, response));
    end
    log_read(response, answered);
    check(answered && response[63:60] == 4'd0, "empty_log_type0", $sformatf("empty log gave %h", response));

    align_slices();
    clear_bitmaps();

    // MAP WRITE DECODE
    // Each entry names its own chain and all but the last written are enabled, so a write that
    // also lands on another entry shows there. The second pass writes in the opposite order.
    for (int pass = 0; pass < 2; pass++) begin
      for (int s = 0; s < 4; s++)
        for (int e = 0; e < 64; e++)
          entries[s][e] = pass == 0 ? {e != 63, 6'(e)} : {e != 0, ~6'(e)};
      load_maps(entries, pass == 1);
      for (int s = 0; s < slice_count; s++)
        for (int e = 0; e < 64; e++)
          expect_reg(s, MAP_BASE + 10'(e), 16'hFFFF, "map_write_decode");
    end

    random_maps(entries);
    for (int e = 0; e < word_count; e++)
      write_reg(e, MAP_BASE + 10'(e), {9'd0, 1'b1, 6'(e + 1)});
    load_maps(entries);
    for (int e = 0; e < 8; e++)
      expect_reg(e % 4, MAP_BASE + 10'($urandom_range(63)), 16'hFFFF, "map_readback");

    // CODES
    // Every code meets every pair of comparator bits over eight halves.
    for (int k = 0; k < 8; k++) begin
      for (int n = 0; n < 32; n++) begin
        codes[2 * n +: 2] = 2'(n % 4);
        comparator[2 * n +: 2] = 2'((n / 4 + k) % 4);
      end
      void'(build.add_half(KIND_COMPARE, k == 0, k == 7, codes, '0));
      build.response[build.response.size() - 1] = comparator;
    end
    void'(build.add_idle(4));

    // DR9: FAILS OF FOUR SLICES IN ONE HALF
    for (int k = 0; k < 6; k++)
      if (k == 2)
        dr9_half = build.add_half(KIND_COMPARE, 1'b0, 1'b0, build.random_codes(), 32'h8101_0101);
      else
        void'(build.add_half(KIND_COMPARE, k == 0, k == 5, build.random_codes(), build.random_fail()));
    void'(build.add_idle(4));

    // CASE 4: HALVES THAT ARE NOT COMPARED
    void'(build.add_half(KIND_IDLE, 1'b1, 1'b0, build.random_codes(), 32'hFFFF_FFFF));
    void'(build.add_half(KIND_SHIFT, 1'b0, 1'b0, build.random_codes(), 32'hFFFF_FFFF));
    void'(build.add_half(KIND_COMPARE, 1'b0, 1'b0, build.random_codes(), 32'h0000_0101));
    void'(build.add_wide(packet(3, BM_ADDR, 16'h0005)));
    void'(build.add_half(KIND_SHIFT, 1'b0, 1'b0, build.random_codes(), 32'h0F0F_0F0F));
    void'(build.add_half(KIND_IDLE, 1'b0, 1'b0, build.random_codes(), 32'hFFFF_FFFF));
    void'(build.add_half(KIND_COMPARE, 1'b0, 1'b0, build.random_codes(), 32'h0101_0000));
    void'(build.add_half(KIND_SHIFT, 1'b0, 1'b0, build.random_codes(), 32'hFFFF_FFFF));
    void'(build.add_half(KIND_COMPARE, 1'b0, 1'b1, build.random_codes(), 32'h1010_1010));
    void'(build.add_half(KIND_COMPARE, 1'b0, 1'b0, build.random_codes(), 32'hFFFF_FFFF));
    void'(build.add_idle(6));
    for (int p = 0; p < 3; p++)
      for (int k = 0; k < 12; k++)
        void'(build.add_half(k % 3 == 1 ? KIND_SHIFT : KIND_COMPARE, k == 0, k == 11, build.random_codes(), build.random_fail()));
    void'(build.add_idle(6));
    flush();
    pf_name[built_cycle[dr9_half] + 4] = "DR9_one_output_cycle";
    wait_stream();
    require_seen("DR9_one_output_cycle");

    log_drain(1'b0, "records_match");
    for (int s = 0; s < slice_count; s++) begin
      check_counters(s, "counters_match");
      for (int w = 0; w < sweep_12; w++)
        check_bitmap_word(s, w, "case4_bitmap_positions");
    end
    check(flag_cycles[0] > 0 && flag_cycles[1] > 0, "pf_latency_5_and_6",
          "flags were not seen at both latencies");

    // CLEARS BETWEEN PATTERNS
    for (int s = 0; s < slice_count; s++) begin
      write_reg(s, CNT_CLEAR, 16'h0000);
      check_counters(s, "counter_clear", 1'b1);
    end
    write_reg(2, BM_CLEAR, 16'h0001);
    check_bitmap_word(2, 1, "bitmap_clear_word");
    expect_reg(2, SLICE_STATUS, 16'h0107, "clear_accepted");

    // PACKETS
    void'(build.add_wide(packet(5, 10'h001, 16'h1111)));
    void'(build.add_wide(packet(7, 10'h001, 16'h1111)));
    void'(build.add_wide({1'b0, 3'd2, 10'h010, 16'h0033}));
    build.bits[build.bits.size() - 1][31] = 1'b0;
    build.queue_narrow(packet(4, TOP_CTRL, 16'h0001));
    void'(build.add_idle(12));
    for (int k = 0; k < 4; k++)
      build.narrow.push_back(3'b101);
    void'(build.add_idle(6));
    flush();
    wait_stream();
    expect_reg(4, PKT_COUNT, 16'hFFFF, "pkt_count");
    expect_reg(2, BM_ADDR, 16'hFFFF, "wide_packet_without_valid_ignored");
    expect_reg(4, TOP_STATUS, 16'h1FF7, "pkt_error");
    check(model.top_sticky[PKT_ERROR], "pkt_error", "the partial packet was not seen by the model");
    clear_top_status();
    expect_reg(4, TOP_STATUS, 16'h1FF7, "status_write_one_clears");
    expect_reg(4, PATTERN_COUNT, 16'hFFFF, "pattern_count");
    check_status("basic_status");
    log_read(response, answered);
    check(answered && response[63:60] == 4'd0, "empty_log_type0", $sformatf("empty log gave %h", response));
  endtask

  // ALIGN
  // Sweep both arms' rclk phases over one period, each arm at its own phase, and align after
  // every core reset. The last two steps restart the read side at other fill levels, first the
  // odd levels 3 and 5 and then the extremes 2 and 6. None of them may count as a slip.
  task automatic run_align();
    bit [31:0] fails [$];
    int phase_step;
    bring_up(1'b0);
    for (int step = 0; step < 8; step++) begin
      assert_core_reset();
      phase_step = step % 7;
      rclk_phase[0] = 0.25 + phase_step * (period_ns - 0.5) / 6.0;
      rclk_phase[1] = 0.25 + ((phase_step * 5 + 3) % 7) * (period_ns - 0.5) / 6.0;
      if (rclk_phase[1] > period_ns - 0.25)
        rclk_phase[1] = period_ns - 0.25;
      #(RESET_NS + $urandom_range(9));
      release_core_reset();
      wait_host_ready();
      for (int s = 0; s < 4; s++)
        fill_level[s] = 3'd4;
      if (step >= 6) begin
        for (int s = 0; s < slice_count; s++) begin
          fill_level[s] = step == 6 ? 3'(3 + s % 2 * 2) : 3'(2 + s % 2 * 4);
          write_reg(s, SLICE_CTRL, {7'd0, 1'b1, 5'd0, fill_level[s]});
        end
      end
      align_slices();
      for (int p = 0; p < 3; p++)
        for (int k = 0; k < 20; k++)
          void'(build.add_half(KIND_COMPARE, k == 0, k == 19, build.random_codes(), build.random_fail()));
      void'(build.add_idle(4));
      flush();
      wait_stream();
      check_status(step == 6 ? "restart_at_odd_level" : "DR8_rclk_reset_release");
      for (int s = 0; s < slice_count; s++)
        expect_reg(s, SLICE_CTRL, 16'h00F7, "aligned_ctrl");
      log_drain(1'b0, "align_records");
      $display("align step %0d phases %0.2f %0.2f delays %0d %0d %0d %0d", step, rclk_phase[0], rclk_phase[1],
               aligned_delay[0], aligned_delay[1], aligned_delay[2], aligned_delay[3]);
    end

    // SLIP
    // A new FILL_LEVEL four away without a restart puts the fill out of range, and the old
    // level brings it back, so SLIP is set once and then cleared by writing 1.
    for (int s = 0; s < slice_count; s++) begin
      write_reg(s, SLICE_CTRL, {8'h00, aligned_delay[s], 1'b0, 3'(8 - int'(fill_level[s]))});
      wait_cycles(4);
      write_reg(s, SLICE_CTRL, {8'h00, aligned_delay[s], 1'b0, fill_level[s]});
      model.slice_sticky[s][SLIP] = 1'b1;
      expect_reg(s, SLICE_STATUS, 16'h0107, "slip_sticky");
      write_reg(s, SLICE_STATUS, 16'h0001);
      expect_reg(s, SLICE_STATUS, 16'h0107, "slip_write_one_clears");
    end
    check_status("slip_cleared");

    // RESTART WHILE COMPARING
    // Each slice is checked only where its response is certain: aligned before its restart,
    // all comparator bits low in the stopped cycles but the last, and X codes from then on.
    begin : restart_compare
      bit [2:0] restart_level;
      bit [63:0] codes;
      bit [31:0] fails;
      int restart_half [4];
      int stopped_first [4];
      int stopped_last [4];
      int pattern_first;
      int pattern_last;
      longint driven_by;
      longint taken_from;

      // one chain a pin
      for (int s = 0; s < 4; s++)
        for (int p = 0; p < 8; p++)
          void'(build.add_wide(packet(s, MAP_BASE + 10'(8 * p), {9'd0, 1'b1, 6'(8 * s + p)})));
      void'(build.add_idle(8));
      flush();
      wait_stream();

      restart_level = 3'd4;
      pattern_last = 0;
      for (int s = 0; s < 4; s++) begin
        restart_half[s] = build.add_wide(packet(s, SLICE_CTRL, {7'd0, 1'b1, aligned_delay[s], 1'b0, restart_level}));
        stopped_first[s] = restart_half[s] + 6 + int'(aligned_delay[s]);   // on the bus 3 halves later
        stopped_last[s] = stopped_first[s] + int'(restart_level) - 2;
        if (stopped_last[s] + 1 > pattern_last)
          pattern_last = stopped_last[s] + 1;
      end
      pattern_first = restart_half[3] + 1;

      // A slice's first stopped half expects Z on every pin. Elsewhere in the stopped cycles
      // the pins drive failing bits for Z and passing bits for L and H, so a response that
      // slipped through in place of the low bits would turn every flag over.
      for (int i = pattern_first; i <= pattern_last; i++) begin
        codes = build.random_codes();
        fails = build.random_fail();
        for (int s = 0; s < 4; s++) begin
          if (i > stopped_last[s]) begin
            codes[16 * s +: 16] = '0;
            fails[8 * s +: 8] = '0;
          end else if (i >= stopped_first[s]) begin
            if (i == stopped_first[s])
              codes[16 * s +: 16] = '1;
            for (int p = 0; p < 8; p++)
              fails[8 * s + p] = codes[16 * s + 2 * p +: 2] == 2'd3;
          end
        end
        void'(build.add_half(KIND_COMPARE, i == pattern_first, i == pattern_last, codes, fails));
      end
      void'(build.add_idle(6));
      flush();
      for (int s = 0; s < 4; s++)
        for (int i = stopped_first[s]; i <= stopped_last[s]; i++)
          pf_name[built_cycle[i] + 4] = "restart_stopped_compare";

      // The model takes the comparator bits of a half from the response plan, which has driven
      // the pins by then. The entries of the stopped cycles are cleared in between, once the
      // last is driven and before the first half is taken.
      driven_by = 0;
      taken_from = built_cycle[pattern_last];
      for (int s = 0; s < 4; s++) begin
        if (built_cycle[stopped_last[s]] - LEAD + 2 > driven_by)
          driven_by = built_cycle[stopped_last[s]] - LEAD + 2;
        if (built_cycle[stopped_first[s]] - 3 < taken_from)
          taken_from = built_cycle[stopped_first[s]] - 3;
      end
      wait_until(driven_by);
      check(cycle <= taken_from, "restart_plan_in_time",
            $sformatf("cycle %0d, stopped halves taken from cycle %0d", cycle, taken_from));
      for (int s = 0; s < 4; s++)
        for (int i = stopped_first[s]; i <= stopped_last[s]; i++)
          response_plan[s][built_cycle[i]] = '0;
      wait_stream();
      require_seen("restart_stopped_compare");

      log_drain(1'b0, "restart_records");
      for (int s = 0; s < slice_count; s++) begin
        check_counters(s, "restart_counters");
        for (int i = stopped_first[s]; i <= stopped_last[s]; i++)
          check_bitmap_word(s, i - pattern_first, "restart_bitmap");
        fill_level[s] = restart_level;
      end
      check_status("restart_status");
    end
  endtask

  // UNDERRUN
  task automatic run_underrun();
    bit [71:0] bits [$];
    bit [63:0] responses [$];
    bit [15:0] value;
    bit [63:0] record;
    bit answered;
    int gap_at;
    bring_up(1'b0);
    align_slices();
    clear_bitmaps();

    // SKIPPING PRODUCER
    // Word 8 is never sent. The fails planned after it must not show.
    for (int k = 0; k < 16; k++)
      void'(build.add_half(KIND_COMPARE, k == 0, 1'b0, build.random_codes(), build.random_fail()));
    push_gap();
    for (int k = 18; k < 40; k++)
      void'(build.add_half(KIND_COMPARE, 1'b0, k == 39, build.random_codes(), 32'h0001_0001));
    void'(build.add_idle(4));
    push_gap();
    push_gap();

    // NORMAL COMPARE AGAIN FROM THE NEXT START
    for (int k = 0; k < 16; k++)
      void'(build.add_half(KIND_COMPARE, k == 0, k == 15, build.random_codes(), build.random_fail()));
    void'(build.add_idle(2));
    flush();

    // HOLDING PRODUCER
    // The late word and the words behind it meet the responses of their original slots.
    for (int k = 0; k < 40; k++)
      void'(build.add_half(KIND_COMPARE, k == 0, k == 39, build.random_codes(), '0));
    bits = build.bits;
    responses = build.response;
    build.bits.delete();
    build.response.delete();
    build.tag.delete();
    gap_at = 8;
    for (int w = 0; w < 20; w++) begin
      if (w == gap_at)
        void'(push_slot(1'b0, '0, responses[2 * w], responses[2 * w + 1], {NO_TAG, NO_TAG}, 1'b0));
      void'(push_slot(1'b1, {bits[2 * w + 1], bits[2 * w]},
                      w >= gap_at && w < 19 ? responses[2 * w + 2] : responses[2 * w],
                      w >= gap_at && w < 19 ? responses[2 * w + 3] : responses[2 * w + 1],
                      {NO_TAG, NO_TAG}, 1'b0));
    end

    // CASE 5: NO UNDERRUN AFTER END
    void'(build.add_half(KIND_COMPARE, 1'b1, 1'b0, build.random_codes(), build.random_fail()));
    void'(build.add_half(KIND_COMPARE, 1'b0, 1'b1, build.random_codes(), build.random_fail()));
    push_gap();
    void'(build.add_half(KIND_COMPARE, 1'b1, 1'b1, build.random_codes(), build.random_fail()));
    void'(build.add_half(KIND_IDLE, 1'b0, 1'b0, '0, '0));
    push_gap();
    void'(build.add_half(KIND_IDLE, 1'b0, 1'b0, '0, '0));
    void'(build.add_half(KIND_COMPARE, 1'b1, 1'b0, build.random_codes(), build.random_fail()));
    push_gap();
    void'(build.add_half(KIND_COMPARE, 1'b0, 1'b1, build.random_codes(), 32'hFFFF_FFFF));
    void'(build.add_idle(3));
    for (int k = 0; k < 10; k++)
      void'(build.add_half(KIND_COMPARE, k == 0, k == 9, build.random_codes(), build.random_fail()));
    void'(build.add_idle(4));
    flush();
    wait_stream();

    check(model.produced[UNDERRUN_SOURCE] == 3, "DR3_one_underrun_record",
          $sformatf("model produced %0d underrun records", model.produced[UNDERRUN_SOURCE]));
    log_drain(1'b0, "DR3_underrun_records");
    expect_reg(4, TOP_STATUS, 16'h1FF7, "underrun_status");
    clear_top_status();
    expect_reg(4, TOP_STATUS, 16'h1FF7, "underrun_status");

    // CASE 5: CLEARS AFTER END, NOT BEFORE
    // An underrun stops the compare, but the pattern stays active until its END.
    for (int k = 0; k < 10; k++)
      void'(build.add_half(KIND_COMPARE, k == 0, 1'b0, build.random_codes(), '0));
    push_gap();
    for (int k = 0; k < 300; k++)
      void'(build.add_half(KIND_SHIFT, 1'b0, k == 299, build.random_codes(), '0));
    void'(build.add_idle(4));
    flush();
    wait_until(built_cycle[100]);
    write_reg(0, BM_CLEAR, 16'h0003);
    expect_reg(4, TOP_STATUS, 16'h1000, "case5_active_after_underrun");
    wait_stream();
    expect_reg(0, SLICE_STATUS, 16'h0107, "case5_clear_refused_before_end");
    check(model.slice_sticky[0][CLEAR_REFUSED], "case5_clear_refused_before_end", "model accepted the clear");
    clear_slice_status(0);
    write_reg(0, BM_CLEAR, 16'h0003);
    expect_reg(0, SLICE_STATUS, 16'h0107, "case5_clear_accepted_after_end");
    expect_reg(4, TOP_STATUS, 16'h1FF7, "case5_active_after_underrun");
    log_drain(1'b0, "DR3_underrun_records");
    log_read(record, answered);
    check(answered && record[63:60] == 4'd0, "empty_log_type0", "log not empty");
  endtask

  // MASK
  // Map: pin 0 of each slice names chains 0 to 7 and pin 1 chains 8 to 15. Under the constant
  // response every pin with a code fails, so the hits of a START half show which mask it used.
  bit hammer_on = 1'b0;
  bit hammering = 1'b0;

  // Host writes to the slice's own bus for as long as the stream runs.
  task automatic hammer(int s);
    while (hammering)
      write_reg(s, BM_ADDR, 16'($urandom_range(511)));
  endtask

  task automatic chain_counters(int s, int count, string name);
    for (int c = 0; c < count; c++)
      expect_reg(s, COUNT_BASE + 10'(c), 16'hFFFF, name);
  endtask

  // Stage a mask on slice s with narrow packets, commit it, and start a pattern `distance`
  // halves after the commit's last half.
  task automatic mask_case(int s, int distance, bit [15:0] word0, bit commit, string name);
    bit [31:0] pins;
    if (verbose)
      $display("%0.1f ns mask case slice %0d distance %0d commit %0d", $realtime, s, distance, commit);
    pins = 32'h0101_0101;
    build.queue_narrow(packet(s, MASK_STAGE0, word0));
    build.queue_narrow(packet(s, MASK_STAGE0 + 10'd1, 16'h0000));
    build.queue_narrow(packet(s, MASK_STAGE0 + 10'd2, 16'h0000));
    if (commit)
      build.queue_narrow(packet(s, MASK_STAGE0 + 10'd3, 16'h0000));
    void'(build.add_idle(commit ? 40 : 30));
    if (distance > 1)
      void'(build.add_idle(distance - 1));
    for (int k = 0; k < 3; k++)
      void'(build.add_half(KIND_COMPARE, k == 0, k == 2, build.codes_on(pins | (k == 1 ? 32'h0202_0202 : 32'd0)), '0));
    void'(build.add_idle(10));
    flush();
    hammering = hammer_on;
    fork
      hammer(s);
    join_none
    wait_stream();
    hammering = 1'b0;
    while (host_busy)
      @(posedge hclk);
    chain_counters(s, 16, name);
    for (int k = 0; k < word_count; k++)
      expect_reg(s, MASK_ACTIVE0 + 10'(k), 16'hFFFF, name);
    expect_reg(s, SLICE_STATUS, 16'h0107, name);
    expect_reg(4, TOP_STATUS, 16'h1FF7, name);
    clear_top_status();
    log_drain(1'b0, "mask_records");
  endtask

  task automatic plain_pattern(int s);
    for (int k = 0; k < 3; k++)
      void'(build.add_half(KIND_COMPARE, k == 0, k == 2, build.codes_on(32'h0101_0101), '0));
    void'(build.add_idle(10));
    flush();
    wait_stream();
    chain_counters(s, 16, "mask_follow_up");
    for (int k = 0; k < word_count; k++)
      expect_reg(s, MASK_ACTIVE0 + 10'(k), 16'hFFFF, "mask_follow_up");
    log_drain(1'b0, "mask_records");
  endtask

  function automatic void mask_maps(output bit [6:0] entries [4][64]);
    for (int s = 0; s < 4; s++)
      for (int e = 0; e < 64; e++)
        entries[s][e] = e < 16 ? {1'b1, 6'(e)} : 7'd0;
  endfunction

  task automatic run_mask();
    bit [6:0] entries [4][64];
    bring_up(1'b1);
    clear_bitmaps();
    mask_maps(entries);
    load_maps(entries);
    for (int pass = 0; pass < 2; pass++) begin
      hammer_on = pass == 1;
      for (int s = 0; s < slice_count; s++) begin
        mask_case(s, 5, 16'h000F ^ 16'(pass), 1'b1, "DR4_commit_in_time");
        mask_case(s, 4, 16'h00F0 ^ 16'(pass), 1'b1, "DR4_commit_in_time");
        mask_case(s, 3, 16'h0F00 ^ 16'(pass), 1'b1, "DR4_commit_late");
        plain_pattern(s);
        check(model.active_mask[s][15:0] == (16'h0F00 ^ 16'(pass)), "DR4_late_commit_next_start",
              "the late commit did not take effect at the following START");
      end
    end
    hammer_on = 1'b0;

    // CASE 6: HALF-WRITTEN MASK
    // Three staged words without a commit, then a commit too late for the next START.
    for (int s = 0; s < slice_count; s++) begin
      mask_case(s, 8, 16'hFFFF, 1'b0, "case6_half_written_mask");
      mask_case(s, 1, 16'h5555, 1'b1, "case6_late_commit_keeps_old_mask");
      plain_pattern(s);
    end

    // HOST COMMIT
    for (int k = 0; k < word_count; k++)
      write_reg(3, MASK_STAGE0 + 10'(k), 16'h0000);
    expect_reg(3, SLICE_STATUS, 16'h0107, "host_commit_pending");
    plain_pattern(3);
    expect_reg(3, SLICE_STATUS, 16'h0107, "host_commit_pending");
    for (int s = 0; s < slice_count; s++)
      for (int k = 0; k < word_count; k++)
        expect_reg(s, MASK_STAGE0 + 10'(k), 16'hFFFF, "mask_stage_readback");
    log_drain(1'b0, "mask_records");
    require_seen("DR4_commit_late");
  endtask

  // BITMAP
  // Map: pin 0 names chains 5 and 40, pin 1 chain 9, pin 2 chain 63, in every slice.
  function automatic void bitmap_maps(output bit [6:0] entries [4][64]);
    for (int s = 0; s < 4; s++)
      for (int e = 0; e < 64; e++)
        entries[s][e] = '0;
    for (int s = 0; s < 4; s++) begin
      entries[s][0] = {1'b1, 6'd5};
      entries[s][1] = {1'b1, 6'd40};
      entries[s][8] = {1'b1, 6'd9};
      entries[s][16] = {1'b1, 6'd63};
    end
  endfunction

  // A pattern of eight halves whose last half hits word 7 of slice 0.
  task automatic hit_word_seven(output longint end_cycle);
    for (int k = 0; k < 8; k++)
      void'(build.add_half(KIND_COMPARE, k == 0, k == 7, k == 7 ? build.codes_on(32'h0000_0001) : '0, '0));
    void'(build.add_idle(8));
    flush();
    end_cycle = built_cycle[7];
  endtask

  // COUNTERS OVER THEIR RANGE
  // Every pin names eight chains of its own and fails in each half, so every counter counts
  // one hit a half, through all its values to saturation.
  task automatic count_every_chain(int halves, string name);
    bit [6:0] entries [4][64];
    for (int s = 0; s < 4; s++)
      for (int e = 0; e < 64; e++)
        entries[s][e] = {1'b1, 6'(e)};
    load_maps(entries);
    for (int s = 0; s < slice_count; s++)
      write_reg(s, CNT_CLEAR, 16'h0000);
    void'(build.add_wide(packet(4, TOP_CTRL, 16'h0000)));
    void'(build.add_idle(8));
    for (int k = 0; k < halves; k++)
      void'(build.add_half(KIND_COMPARE, k == 0, k == halves - 1, build.random_codes(), 32'hFFFF_FFFF));
    void'(build.add_idle(8));
    void'(build.add_wide(packet(4, TOP_CTRL, 16'h0001)));
    void'(build.add_idle(8));
    flush();
    wait_stream();
    for (int s = 0; s < slice_count; s++)
      check_counters(s, name, 1'b1);
  endtask

  task automatic run_bitmap();
    bit [6:0] entries [4][64];
    bit [63:0] response;
    bit [63:0] word;
    bit [15:0] value;
    bit [15:0] status;
    bit answered;
    bit refused;
    bit accepted_seen;
    bit refused_seen;
    bit hit_seen;
    longint end_cycle;
    longint begin_cycle;
    bring_up(1'b1);
    clear_bitmaps();
    bitmap_maps(entries);
    load_maps(entries);

    // REPEAT HITS ON ONE WORD
    // Patterns of one half each all hit word 0, on different chains, back to back.
    for (int k = 0; k < 12; k++)
      void'(build.add_half(KIND_COMPARE, 1'b1, 1'b1, build.codes_on(32'h0000_0001 << (8 * (k % 4) + k % 3)), '0));
    void'(build.add_idle(8));
    flush();
    wait_stream();
    for (int s = 0; s < slice_count; s++) begin
      check_bitmap_word(s, 0, "repeat_hits_merge");
      check_counters(s, "repeat_hits_merge");
    end

    // Then every slice hits word 0 on three chains in turn, in halves one apart and then two
    // apart, so that each read of the word meets the write before it in the pipeline.
    for (int gap = 1; gap <= 2; gap++) begin
      for (int s = 0; s < slice_count; s++)
        write_reg(s, BM_CLEAR, 16'h0000);
      for (int k = 0; k < 3 * gap; k++)
        void'(build.add_half(KIND_COMPARE, 1'b1, 1'b1, k % gap == 0 ? build.codes_on(32'h0101_0101 << (k / gap)) : '0, '0));
      void'(build.add_idle(8));
      flush();
      wait_stream();
      for (int s = 0; s < slice_count; s++)
        check_bitmap_word(s, 0, "repeat_hits_forwarded");
    end

    // DR7: CLEAR OF A WORD AROUND ITS IN-FLIGHT UPDATE
    // The clear is refused while the pattern is active or the hit is in flight, else accepted;
    // either way the word and CLEAR_REFUSED must agree, and once accepted it stays accepted.
    accepted_seen = 1'b0;
    refused_seen = 1'b0;
    for (int k = 0; k < sweep_22; k++) begin
      hit_word_seven(end_cycle);
      wait_until(end_cycle - 10 + k);
      host_access({1'b1, 3'd0, 2'b00, BM_CLEAR, 16'h0007}, 1, response, answered);
      check(answered && response[31:30] == 2'd0, "host_write_done", "bitmap clear not answered");
      wait_stream();
      read_reg(0, SLICE_STATUS, status);
      refused = status[CLEAR_REFUSED];
      write_reg(0, BM_ADDR, 16'h0007);
      word = '0;
      for (int j = 0; j < word_count; j++) begin
        read_reg(0, BM_DATA0 + 10'(j), value);
        word[16 * j +: 16] = value;
      end
      check(refused ? word === model.bitmap[0][7] : word === 64'd0,
            "DR7_clear_around_update", $sformatf("offset %0d refused %0d word %h", k, refused, word));
      check(!(accepted_seen && refused), "DR7_clear_around_update",
            $sformatf("offset %0d refused after a clear at an earlier offset was accepted", k));
      if (refused) begin
        refused_seen = 1'b1;
        model.bitmap[0][7] = word;
        write_reg(0, SLICE_STATUS, 16'h0002);
        write_reg(0, BM_CLEAR, 16'h0007);
      end else begin
        accepted_seen = 1'b1;
        model.bitmap[0][7] = '0;
      end
      model.slice_sticky[0][CLEAR_REFUSED] = 1'b0;
      check_bitmap_word(0, 7, "DR7_clear_around_update");
    end
    check(accepted_seen && refused_seen, "DR7_sweep_spans_both", "the sweep did not see both outcomes");

    // READ OF A WORD AROUND ITS IN-FLIGHT UPDATE
    hit_seen = 1'b0;
    for (int k = 0; k < sweep_22; k++) begin
      write_reg(0, BM_ADDR, 16'h0007);
      hit_word_seven(end_cycle);
      wait_until(end_cycle - 10 + k);
      read_reg(0, BM_DATA0, value);
      check(value === 16'h0020 || value === 16'h0000, "DR7_read_around_update",
            $sformatf("offset %0d read %h", k, value));
      check(!(hit_seen && value !== 16'h0020), "DR7_read_around_update",
            $sformatf("offset %0d lost a hit that an earlier read saw", k));
      hit_seen = hit_seen | (value === 16'h0020);
      wait_stream();
      void'(model.slice_read(0, BM_DATA0));
      check_bitmap_word(0, 7, "DR7_read_around_update");
      write_reg(0, BM_CLEAR, 16'h0007);
    end
    check(hit_seen, "DR7_read_around_update", "no read saw the hit");

    // CLEARS REFUSED WHILE A PATTERN IS ACTIVE
    // Hits in every half also keep the bitmap read of word 2 waiting until the pattern ends.
    void'(build.add_wide(packet(4, TOP_CTRL, 16'h0000)));
    void'(build.add_idle(8));
    for (int k = 0; k < 200; k++)
      void'(build.add_half(KIND_COMPARE, k == 0, k == 199, build.codes_on(32'h0101_0101 << (k % 3)), '0));
    void'(build.add_idle(8));
    void'(build.add_wide(packet(4, TOP_CTRL, 16'h0001)));
    void'(build.add_idle(8));
    flush();
    wait_until(built_cycle[60]);
    write_reg(1, BM_CLEAR, 16'h0003);
    write_reg(1, CNT_CLEAR, 16'h0000);
    write_reg(2, BM_CLEAR, 16'h8000);
    write_reg(3, BM_ADDR, 16'h0003);
    read_reg(3, BM_DATA0, value);
    check(value === model.bitmap[3][3][15:0], "slow_read_has_earlier_hits",
          $sformatf("read %h expected %h", value, model.bitmap[3][3][15:0]));
    void'(model.slice_read(3, BM_DATA0));
    wait_stream();
    for (int s = 1; s < slice_count; s++) begin
      expect_reg(s, SLICE_STATUS, 16'h0107, "clear_refused_in_pattern");
      check_counters(s, "clear_refused_in_pattern", 1'b1);
      for (int w = 0; w < word_count; w++)
        check_bitmap_word(s, w, "clear_refused_in_pattern");
      clear_slice_status(s);
    end

    // CELL POSITIONS OF 512 AND ABOVE
    for (int k = 0; k < 520; k++)
      void'(build.add_half(k == 3 || k == 515 ? KIND_COMPARE : KIND_SHIFT, k == 0, k == 519,
                     k == 3 ? build.codes_on(32'h0000_0001) : k == 515 ? build.codes_on(32'h0000_0002) : '0, '0));
    void'(build.add_idle(8));
    flush();
    wait_stream();
    for (int s = 0; s < slice_count; s++) begin
      check_bitmap_word(s, 3, "cell_range_not_written");
      check_counters(s, "cell_range_counted");
    end
    expect_reg(0, SLICE_STATUS, 16'h0107, "cell_range_status");
    check(model.slice_sticky[0][CELL_RANGE], "cell_range_status", "model did not set CELL_RANGE");
    log_drain(1'b0, "bitmap_records");

    // CLEAR_BUSY OVER A SWEEP
    // A clear of all words stays busy for the 512 cycles of its sweep.
    for (int s = 0; s < slice_count; s++) begin
      begin_cycle = cycle;
      write_reg(s, BM_CLEAR, 16'h8000);
      read_reg(s, SLICE_STATUS, status);
      check(status[CLEAR_BUSY] === 1'b1, "clear_all_busy", $sformatf("slice %0d not busy after a clear of all words", s));
      for (int tries = 0; status[CLEAR_BUSY] === 1'b1 && tries < 200; tries++)
        read_reg(s, SLICE_STATUS, status);
      check(status[CLEAR_BUSY] === 1'b0 && cycle - begin_cycle >= 512, "clear_all_busy",
            $sformatf("slice %0d busy until %0d cycles after the clear", s, cycle - begin_cycle));
    end

    // HITS CATCHING UP WITH A CLEAR OF ALL WORDS
    // Hits in every half start soon after an in-band clear of all words, reach its sweep a few
    // words in and then move on with it. Every word they hit must keep its hit, and the sweep
    // still has about 400 words to go when the stream has ended.
    void'(build.add_wide(packet(4, TOP_CTRL, 16'h0000)));
    for (int s = 0; s < slice_count; s++)
      void'(build.add_wide(packet(s, BM_CLEAR, 16'h8000)));
    void'(build.add_idle(8));
    for (int k = 0; k < 100; k++)
      void'(build.add_half(KIND_COMPARE, k == 0, k == 99, build.codes_on(32'h0101_0101 << (k % 3)), '0));
    void'(build.add_idle(8));
    void'(build.add_wide(packet(4, TOP_CTRL, 16'h0001)));
    void'(build.add_idle(8));
    flush();
    wait_stream();
    for (int s = 0; s < slice_count; s++) begin
      read_reg(s, SLICE_STATUS, status);
      check(status[CLEAR_BUSY] === 1'b1, "clear_all_busy",
            $sformatf("slice %0d not busy while its sweep is still behind the hits", s));
    end
    for (int s = 0; s < slice_count; s++)
      for (int w = 0; w < 100; w += 9)
        check_bitmap_word(s, w, "hits_behind_clear_all");

    count_every_chain(65540, "counter_saturation");
  endtask

  // CORE RESET
  // Core reset alone in mid-traffic, at its minimum length, released at each cclk phase of
  // c2clk. The first word is offered during the reset and must transfer in the first cycle
  // of exp_ready, with its flags at latencies 5 and 6.
  bit host_traffic = 1'b0;
  int aborted_seen = 0;

  task automatic host_id_traffic();
    bit [15:0] value;
    bit [1:0] status;
    bit answered;
    int target;
    while (host_traffic) begin
      target = $urandom_range(4);
      host_read(target, SLICE_ID, value, status, answered);
      if (answered) begin
        check((status == 2'd0 && value == (target == 4 ? TOP_ID_VALUE : SLICE_ID_VALUE)) ||
              (status == 2'd1 && value == 16'h0000), "own_data_or_aborted",
              $sformatf("read of target %0d gave status %0d data %h", target, status, value));
        if (status == 2'd1)
          aborted_seen++;
      end
    end
  endtask

  task automatic traffic_patterns(int count, int length);
    for (int p = 0; p < count; p++)
      for (int k = 0; k < length; k++)
        void'(build.add_half(KIND_COMPARE, k == 0, k == length - 1,
                       ($urandom_range(3) == 0) ? build.codes_on(32'd1 << $urandom_range(31)) : '0, '0));
    flush();
  endtask

  task automatic run_core_reset();
    bit [6:0] entries [4][64];
    bit [63:0] record;
    bit answered;
    longint release_edge;
    bring_up(1'b1);
    clear_bitmaps();
    mask_maps(entries);
    load_maps(entries);
    for (int iteration = 0; iteration < iteration_count; iteration++) begin
      traffic_patterns(20, 16);
      wait_cycles(60 + $urandom_range(60));
      host_traffic = 1'b1;
      fork
        host_id_traffic();
      join_none
      wait (host_outstanding > 0);
      #(3.0 + $urandom_range(10));
      assert_core_reset();
      // first word, held through the reset
      void'(build.add_half(KIND_COMPARE, 1'b1, 1'b0, build.codes_on(32'h8101_0101), '0));
      void'(build.add_half(KIND_COMPARE, 1'b0, 1'b1, build.codes_on(32'h4010_0808), '0));
      void'(build.add_idle(6));
      flush(1'b1);
      #(RESET_NS);
      release_edge = cycle + 1;
      while (release_edge % 2 != iteration % 2)
        release_edge++;
      wait_until(release_edge);
      #(1.0);
      release_core_reset();
      wait_cycles(4);
      host_traffic = 1'b0;
      wait_stream();
      while (host_busy)
        @(posedge hclk);
      check(pf_checking && model.pattern_count == 16'd1, "DR1_first_word_after_release",
            "the word held through the reset did not start a pattern");
      log_drain(1'b0, "DR2_log_emptied_by_core_reset");
      expect_reg(4, PATTERN_COUNT, 16'hFFFF, "registers_after_core_reset");
      expect_reg(4, TOP_CTRL, 16'hFFFF, "registers_after_core_reset");
      for (int s = 0; s < slice_count; s++)
        expect_reg(s, MAP_BASE + 10'($urandom_range(15)), 16'hFFFF, "registers_after_core_reset");
      log_read(record, answered);
      check(answered && record[63:60] == 4'd0, "empty_log_type0", "log not empty");
      load_maps(entries);
      clear_bitmaps();
    end
    check(flag_cycles[0] > 0 && flag_cycles[1] > 0, "DR1_latency_5_and_6", "flags not seen at both latencies");
    check(aborted_seen > 0, "aborted_access", "no host access was aborted by a core reset");
    check(ready_rises_in_reset == 0, "case1_host_ready_no_glitch", "host_req_ready rose during a core reset");
    check_status("core_reset_status");
  endtask

  // HOST RESET
  task automatic run_host_reset();
    bit [6:0] entries [4][64];
    bit [15:0] value;
    bit [1:0] status;
    bit [63:0] response;
    bit [63:0] record;
    bit answered;
    bit read_answered;
    bit [6:0] old_entry;
    bit [6:0] new_entry;
    bit [15:0] slow_value;
    bit [1:0] slow_status;
    int entry;
    bring_up(1'b1);
    clear_bitmaps();
    mask_maps(entries);
    load_maps(entries);
    write_reg(4, TOP_CTRL, 16'h0000);

    // CASE 3: A SLOW BITMAP READ CANCELLED BY THE RESET
    // Slice 1 hits in every half, so a bitmap read waits for the pattern to end.
    write_reg(1, BM_ADDR, 16'h0002);
    for (int k = 0; k < 900; k++)
      void'(build.add_half(KIND_COMPARE, k == 0, k == 899, build.codes_on(32'h0000_0100 | (k % 5 == 0 ? 32'h0001_0000 : 0)), '0));
    void'(build.add_idle(8));
    flush();
    wait_until(built_cycle[20]);
    read_answered = 1'b0;
    fork
      begin
        host_read(1, BM_DATA0, slow_value, slow_status, read_answered);
      end
    join_none
    repeat (40)
      @(posedge hclk);
    check(!read_answered, "case3_read_pending", "the bitmap read was answered during the hits");
    host_reset();
    wait_host_ready();
    while (host_busy)
      @(posedge hclk);
    check(!read_answered, "case3_read_cancelled", "the cancelled read was answered");
    read_reg(1, SLICE_ID, value);
    check(value === SLICE_ID_VALUE, "case3_next_read_own_data", $sformatf("slice ID read %h", value));
    read_reg(1, SLICE_CTRL, value);
    check(value === model.ctrl[1], "case3_next_read_own_data", $sformatf("slice CTRL read %h", value));

    // CASE 1: MAP WRITE IN FLIGHT, HOST RESET JUST BEFORE A CCLK EDGE
    for (int k = 0; k < sweep_12; k++) begin
      entry = 32 + k;
      old_entry = model.map[2][entry];
      new_entry = {1'b1, 6'($urandom_range(63))};
      fork
        host_access({1'b1, 3'd2, 2'b00, MAP_BASE + 10'(entry), 9'd0, new_entry}, 1, response, answered);
      join_none
      wait (host_outstanding > 0);
      repeat (k / 2)
        @(posedge cclk);
      @(posedge cclk);
      #(period_ns - 0.2 - (k % 2) * half_period);
      host_reset();
      wait_host_ready();
      while (host_busy)
        @(posedge hclk);
      read_reg(2, MAP_BASE + 10'(entry), value);
      check(value[6:0] === old_entry || value[6:0] === new_entry, "case1_no_wrong_map_entry",
            $sformatf("entry %0d read %h, old %h new %h", entry, value, old_entry, new_entry));
      model.map[2][entry] = value[6:0];
    end
    for (int e = 0; e < chain_count; e++)
      expect_reg(2, MAP_BASE + 10'(e), 16'hFFFF, "case1_no_register_changed");
    wait_stream();

    // THE CORE WENT ON
    for (int w = 0; w < 8; w++)
      check_bitmap_word(1, w, "host_reset_core_unchanged");
    check_counters(1, "host_reset_core_unchanged", 1'b1);
    check_counters(2, "host_reset_core_unchanged");
    expect_reg(4, PATTERN_COUNT, 16'hFFFF, "host_reset_core_unchanged");
    expect_reg(4, TOP_CTRL, 16'hFFFF, "host_reset_core_unchanged");

    // LOG EMPTIED
    write_reg(4, TOP_CTRL, 16'h0001);
    traffic_patterns(4, 12);
    wait_stream();
    check(model.records_waiting() > 0, "host_reset_log_emptied", "no records before the reset");
    host_reset();
    wait_host_ready();
    log_read(record, answered);
    check(answered && record[63:60] == 4'd0, "host_reset_log_emptied", $sformatf("log gave %h", record));
    expect_reg(4, DROP_COUNT, 16'hFFFF, "host_reset_not_dropped");
    traffic_patterns(4, 12);
    wait_stream();
    log_drain(1'b0, "records_after_host_reset");
    check_status("host_reset_status");
  endtask

  // RESETS
  task automatic run_resets();
    bit [6:0] entries [4][64];
    bit [15:0] value;
    bit [63:0] response;
    bit [63:0] record;
    bit answered;
    bit [6:0] old_entry;
    bit [6:0] new_entry;
    int entry;
    longint record_cycle;
    bring_up(1'b1);
    mask_maps(entries);

    // BOTH TOGETHER IN MID-TRAFFIC
    for (int order = 0; order < 2; order++) begin
      load_maps(entries);
      traffic_patterns(10, 16);
      wait_cycles(80);
      host_rst_n = 1'b0;
      model.reset_host();
      assert_core_reset();
      #(RESET_NS);
      if (order == 0) begin
        host_rst_n = 1'b1;
        #(37.0);
        release_core_reset();
      end else begin
        release_core_reset();
        #(23.0);
        host_rst_n = 1'b1;
      end
      wait_host_ready();
      log_read(record, answered);
      check(answered && record[63:60] == 4'd0, "both_resets_log_empty", $sformatf("log gave %h", record));
      for (int a = 0; a < 7; a++)
        expect_reg(4, 10'(a), 16'hEFFF, "both_resets_registers");
      expect_reg(0, MAP_BASE, 16'hFFFF, "both_resets_registers");
    end

    // EACH RESET AT EACH CYCLE OF A REGISTER TRANSFER
    load_maps(entries);
    for (int which = 0; which < 2; which++)
      for (int k = 0; k < sweep_14; k++) begin
        entry = 20 + k;
        old_entry = model.map[0][entry];
        new_entry = {1'b1, 6'($urandom_range(63))};
        answered = 1'b0;
        response = '0;
        fork
          host_access({1'b1, 3'd0, 2'b00, MAP_BASE + 10'(entry), 9'd0, new_entry}, 1, response, answered);
        join_none
        wait (host_outstanding > 0);
        #(k * 3.7);
        if (which == 0)
          core_reset();
        else
          host_reset();
        wait_host_ready();
        while (host_busy)
          @(posedge hclk);
        if (which == 0) begin
          check(answered && (response[31:30] == 2'd0 || (response[31:30] == 2'd1 && response[29:0] == '0)),
                "DR2_defined_response", $sformatf("offset %0d response %h answered %0d", k, response, answered));
        end else begin
          check(!answered || response[31:30] == 2'd0, "DR2_defined_response",
                $sformatf("offset %0d response %h", k, response));
        end
        read_reg(0, MAP_BASE + 10'(entry), value);
        if (which == 0)
          check(value === 16'h0000, "DR2_core_reset_clears_map", $sformatf("entry %0d read %h", entry, value));
        else
          check(value[6:0] === old_entry || value[6:0] === new_entry, "case1_no_wrong_map_entry",
                $sformatf("entry %0d read %h, old %h new %h", entry, value, old_entry, new_entry));
        model.map[0][entry] = value[6:0];
        expect_reg(1, SLICE_ID, 16'hFFFF, "next_read_own_data");
        log_read(record, answered);
        check(answered && record[63:60] == 4'd0, "DR2_log_empty_after_reset", $sformatf("log gave %h", record));
      end

    // EACH RESET AT EACH CYCLE OF A RECORD ON ITS WAY TO THE LOG
    for (int which = 0; which < 2; which++)
      for (int k = 0; k < sweep_12; k++) begin
        void'(build.add_half(KIND_COMPARE, 1'b1, 1'b1, build.codes_on(32'h0000_0100), '0));
        void'(build.add_idle(5));
        flush();
        record_cycle = built_cycle[0];
        wait_until(record_cycle + k);
        #(0.5 + $urandom_range(6));
        if (which == 0)
          core_reset();
        else
          host_reset();
        wait_host_ready();
        wait_stream();
        log_read(record, answered);
        check(answered && record[63:60] == 4'd0, "DR2_record_crossing_reset", $sformatf("offset %0d log gave %h", k, record));
        model.empty_log();
        expect_reg(4, DROP_COUNT, 16'hFFFF, "reset_losses_not_dropped");
      end
    check_status("resets_status");
  endtask

  // LOG
  // One record every cycle of the stream, from the slices in turn.
  task automatic record_stream(int count);
    for (int k = 0; k < 2 * count; k++)
      void'(build.add_half(KIND_COMPARE, k == 0, k == 2 * count - 1,
                     k % 2 == 0 ? build.codes_on(32'h0000_0001 << (8 * ((k / 2) % 4) + (k / 8) % 8)) : '0, '0));
    void'(build.add_idle(8));
    flush();
    wait_stream();
  endtask

  task automatic run_log();
    bit [63:0] record;
    bit answered;
    bit found;
    bit [15:0] value;
    int produced;
    int taken [5];
    int skipped;
    bring_up(1'b1);

    // FULL LOG
    // The log fills twice: from empty after reset, where both pointers are 0, and after 127
    // more records have passed, where their low seven bits are 1.
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        record_stream(127);
        log_drain(1'b0, "log_offset");
      end
      record_stream(540);
      produced = model.records_waiting();
      check(produced == 540, "log_full_setup", $sformatf("%0d records made", produced));
      read_reg(4, LOG_LEVEL, value);
      check(value == 16'd512, "log_full_level", $sformatf("LOG_LEVEL %0d", value));
      read_reg(4, DROP_COUNT, value);
      check(value == 16'(produced - 512), "log_full_drop_count", $sformatf("DROP_COUNT %0d", value));
      read_reg(4, TOP_STATUS, value);
      check(value[LOG_OVERFLOW] === 1'b1 && value[11:8] == 4'd0, "log_full_overflow", $sformatf("STATUS %h", value));
      for (int k = 0; k < 512; k++) begin
        log_take(1'b0, "log_full_order", found);
        check(found, "log_full_order", $sformatf("log empty after %0d records", k));
      end
      log_read(record, answered);
      check(answered && record[63:60] == 4'd0, "empty_pop_type0", $sformatf("pop after 512 gave %h", record));
      check(model.drop_waiting() == produced - 512, "log_full_drop_count", "records kept past the full log");
      model.top_sticky[LOG_OVERFLOW] = 1'b1;
      expect_reg(4, DROP_COUNT, 16'hFFFF, "log_full_drop_count");
      expect_reg(4, LOG_LEVEL, 16'hFFFF, "log_level_empty");
      write_reg(4, DROP_COUNT, 16'h0000);
      expect_reg(4, DROP_COUNT, 16'hFFFF, "drop_count_write_clears");
      expect_reg(4, TOP_STATUS, 16'h1FF7, "log_overflow_sticky");
      clear_top_status();
      expect_reg(4, TOP_STATUS, 16'h1FF7, "log_overflow_sticky");
    end

    // QUEUE OVERFLOW
    // All four slices fail in 24 halves in a row, faster than one record a cycle can leave.
    for (int k = 0; k < 24; k++)
      void'(build.add_half(KIND_COMPARE, k == 0, k == 23, build.codes_on(32'h0101_0101 << (k % 8)), '0));
    void'(build.add_idle(8));
    flush();
    wait_stream();
    for (int q = 0; q < 5; q++)
      taken[q] = model.produced[q];
    found = 1'b1;
    while (found)
      log_take(1'b1, "queue_overflow_order", found);
    skipped = model.drop_waiting();
    read_reg(4, DROP_COUNT, value);
    check(value == model.drop_count && value > 0, "queue_overflow_drop_count",
          $sformatf("DROP_COUNT %0d, model %0d", value, model.drop_count));
    read_reg(4, TOP_STATUS, value);
    check(value[11:8] == 4'hF && value[LOG_OVERFLOW] === 1'b0, "queue_overflow_record_drop",
          $sformatf("STATUS %h", value));
  endtask

  // BUS
  // An in-band write and a host access to one register, with the host request swept across
  // the in-band write. The outcome may change once, from the in-band value to the host value.
  task automatic run_bus();
    bit [15:0] value;
    bit [15:0] previous;
    bit host_won;
    bit host_seen;
    bit inband_seen;
    bit new_seen;
    longint packet_cycle;
    bring_up(1'b1);
    for (int target = 0; target < 5; target += 4) begin
      host_seen = 1'b0;
      inband_seen = 1'b0;
      for (int k = -12; k <= sweep_12; k++) begin
        void'(build.add_idle(2));
        void'(build.add_wide(target == 4 ? packet(4, TOP_CTRL, 16'h0000)
                                   : packet(0, MASK_STAGE0, 16'h1000 + 16'(k + 12))));
        void'(build.add_idle(29));
        flush();
        packet_cycle = built_cycle[2];
        wait_until(packet_cycle + k);
        write_reg(target, target == 4 ? TOP_CTRL : MASK_STAGE0, target == 4 ? 16'h0001 : 16'h2000 + 16'(k + 12));
        wait_stream();
        read_reg(target, target == 4 ? TOP_CTRL : MASK_STAGE0, value);
        host_won = target == 4 ? value == 16'h0001 : value == 16'h2000 + 16'(k + 12);
        check(host_won || value == (target == 4 ? 16'h0000 : 16'h1000 + 16'(k + 12)), "bus_same_address_write",
              $sformatf("target %0d offset %0d read %h", target, k, value));
        check(!(host_seen && !host_won), "bus_same_address_write",
              $sformatf("target %0d offset %0d in-band value won after the host had won earlier", target, k));
        host_seen = host_seen | host_won;
        inband_seen = inband_seen | !host_won;
        if (target == 4)
          model.record_enable = value[0];
        else
          model.stage[0][0] = value;
      end
      check(host_seen && inband_seen, "bus_sweep_spans_both", $sformatf("target %0d", target));
    end

    // HOST READ AFTER IN-BAND WRITES
    new_seen = 1'b0;
    for (int k = -12; k <= sweep_12; k++) begin
      previous = model.stage[1][1];
      void'(build.add_idle(2));
      void'(build.add_wide(packet(1, MASK_STAGE0 + 10'd1, 16'h3000 + 16'(k + 12))));
      void'(build.add_idle(29));
      flush();
      packet_cycle = built_cycle[2];
      wait_until(packet_cycle + k);
      read_reg(1, MASK_STAGE0 + 10'd1, value);
      check(value == previous || value == 16'h3000 + 16'(k + 12), "bus_read_after_inband",
            $sformatf("offset %0d read %h previous %h", k, value, previous));
      check(!(k >= 6 && value != 16'h3000 + 16'(k + 12)), "bus_read_after_inband",
            $sformatf("offset %0d read %h missed the in-band write", k, value));
      new_seen = new_seen | (value == 16'h3000 + 16'(k + 12));
      wait_stream();
    end
    check(new_seen, "bus_read_after_inband", "no read saw the in-band write");
    expect_reg(1, MASK_STAGE0 + 10'd1, 16'hFFFF, "bus_read_after_inband");
    expect_reg(4, PKT_COUNT, 16'hFFFF, "bus_pkt_count");
  endtask

  // Each run is its own process, so that its code stays apart from the others.
  bit run_known = 1'b0;

  initial begin
    #1.0;
    if (test_name == "workload") begin
      run_known = 1'b1;
      run_workload();
      finish_run();
    end
  end

  initial begin
    #1.0;
    if (test_name == "basic") begin
      run_known = 1'b1;
      run_basic();
      finish_run();
    end
  end

  initial begin
    #1.0;
    if (test_name == "align") begin
      run_known = 1'b1;
      run_align();
      finish_run();
    end
  end

  initial begin
    #1.0;
    if (test_name == "underrun") begin
      run_known = 1'b1;
      run_underrun();
      finish_run();
    end
  end

  initial begin
    #1.0;
    if (test_name == "mask") begin
      run_known = 1'b1;
      run_mask();
      finish_run();
    end
  end

  initial begin
    #1.0;
    if (test_name == "bitmap") begin
      run_known = 1'b1;
      run_bitmap();
      finish_run();
    end
  end

  initial begin
    #1.0;
    if (test_name == "core_reset") begin
      run_known = 1'b1;
      run_core_reset();
      finish_run();
    end
  end

  initial begin
    #1.0;
    if (test_name == "host_reset") begin
      run_known = 1'b1;
      run_host_reset();
      finish_run();
    end
  end

  initial begin
    #1.0;
    if (test_name == "resets") begin
      run_known = 1'b1;
      run_resets();
      finish_run();
    end
  end

  initial begin
    #1.0;
    if (test_name == "log") begin
      run_known = 1'b1;
      run_log();
      finish_run();
    end
  end

  initial begin
    #1.0;
    if (test_name == "bus") begin
      run_known = 1'b1;
      run_bus();
      finish_run();
    end
  end

  initial begin
    #2.0;
    if (!run_known) begin
      check(1'b0, "test_name", $sformatf("unknown run %s", test_name));
      finish_run();
    end
  end

endmodule
