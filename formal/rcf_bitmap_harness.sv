// Proof harness: no hit on a tracked bitmap word is lost or misread.
module rcf_bitmap_harness
  import rcf_slice_pkg::*;
(
  input logic                 clk,
  input logic                 rst_n,
  input logic [WORD_BITS-1:0] tracked,
  input logic [31:0]          free_data,
  input logic                 hit_valid,
  input logic [WORD_BITS-1:0] hit_word,
  input logic [CHAINS-1:0]    hit_chains,
  input logic                 read_request,
  input logic [WORD_BITS-1:0] read_word,
  input logic                 read_cancel,
  input logic                 clear_request,
  input logic                 clear_all,
  input logic [WORD_BITS-1:0] clear_word
);

  logic              read_valid;
  logic [CHAINS-1:0] read_data;
  logic              clear_busy;
  logic              hits_in_flight;

  rcf_bitmap dut (
    .clk,
    .rst_n,
    .hit_valid,
    .hit_word,
    .hit_chains,
    .read_request,
    .read_word,
    .read_cancel,
    .read_valid,
    .read_data,
    .clear_request,
    .clear_all,
    .clear_word,
    .clear_busy,
    .hits_in_flight
  );

  // RESET IN THE FIRST CYCLE ONLY
  logic started;

  initial begin
    started = 1'b0;
  end

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (rst_n == started);
  end

  // TRACKED WORD
  logic [WORD_BITS-1:0] tracked_last;

  always_ff @(posedge clk) begin
    tracked_last <= tracked;
  end

  always_comb begin
    if (started) begin
      assume (tracked == tracked_last);
    end
  end

  // ENVIRONMENT OF THE SLICE
  // One read at a time, one request a cycle, clears only with no hit in
  // flight and none in the next cycle, and the cell position of a hit
  // during a sweep never ahead of the sweep.
  logic read_outstanding;
  logic clear_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_outstanding <= 1'b0;
      clear_last <= 1'b0;
    end else begin
      clear_last <= clear_request;
      if (read_request && !read_cancel) begin
        read_outstanding <= 1'b1;
      end else if (read_valid || read_cancel) begin
        read_outstanding <= 1'b0;
      end
    end
  end

  always_comb begin
    if (!rst_n) begin
      assume (!hit_valid && !read_request && !clear_request);
    end
    if (read_request) begin
      assume (!read_outstanding && !clear_request);
    end
    if (clear_request) begin
      assume (!hit_valid && !hits_in_flight);
    end
    if (clear_last) begin
      assume (!hit_valid);
    end
    if (hit_valid && dut.sweep_busy) begin
      assume (hit_word <= dut.sweep_word);
    end
  end

  // SHADOW OF THE TRACKED WORD
  // A core reset clears the bitmap, then each hit sets its chains and each
  // accepted clear empties the word.
  logic [CHAINS-1:0] shadow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow <= '0;
    end else if (clear_request && (clear_all || clear_word == tracked)) begin
      shadow <= '0;
    end else if (hit_valid && hit_word == tracked) begin
      shadow <= shadow | hit_chains;
    end
  end

  // EXPECTED READ RESULT
  // A read waits in the host register from the cycle after its request
  // and enters in the first cycle without a hit, after every earlier hit.
  logic                 read_waiting;
  logic                 read_on_tracked;
  logic                 read_expected_valid;
  logic [CHAINS-1:0]    read_expected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_waiting <= 1'b0;
      read_on_tracked <= 1'b0;
      read_expected_valid <= 1'b0;
      read_expected <= '0;
    end else begin
      if (read_request && !read_cancel) begin
        read_waiting <= 1'b1;
        read_on_tracked <= (read_word == tracked);
        read_expected_valid <= 1'b0;
      end else if (read_cancel) begin
        read_waiting <= 1'b0;
        read_expected_valid <= 1'b0;
      end else if (read_waiting && !hit_valid) begin
        read_waiting <= 1'b0;
        read_expected_valid <= 1'b1;
        read_expected <= shadow;
      end
    end
  end

  // IDLE COUNT
  logic [1:0] idle_cycles;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_cycles <= '0;
    end else if (hit_valid || read_request || clear_request || read_waiting || clear_busy || dut.sweep_busy) begin
      idle_cycles <= '0;
    end else if (idle_cycles != 2'd3) begin
      idle_cycles <= idle_cycles + 1'b1;
    end
  end

  // PROPERTIES
  always_comb begin
    if (rst_n) begin
      if (read_valid) begin
        assert (read_outstanding);
        assert (read_expected_valid);
      end
      if (read_valid && read_on_tracked) begin
        assert (read_data == read_expected);
      end
      if (idle_cycles == 2'd3) begin
        assert ({dut.u_sram_high.watch_data, dut.u_sram_low.watch_data} == shadow);
      end
    end
  end

  // INVARIANTS FOR INDUCTION
  // A word at or above the sweep position is empty in effect. Any other
  // tracked word with no write on its way holds the shadow in the memory.
  // The read tracking here follows the host operation through the stages.
  logic tracked_swept;
  logic tracked_in_flight;
  logic [CHAINS-1:0] stored;

  assign tracked_swept = dut.sweep_busy && tracked >= dut.sweep_word;
  assign tracked_in_flight = (dut.write1 && dut.write_word1 == tracked)
                          || (dut.write2 && dut.write_word2 == tracked)
                          || (dut.host_pending && dut.host_is_clear && dut.host_word == tracked);
  assign stored = {dut.u_sram_high.watch_data, dut.u_sram_low.watch_data};

  // Value that each write to the tracked word must carry, set as it enters.
  logic [CHAINS-1:0] expected1;
  logic [CHAINS-1:0] expected2;

  always_ff @(posedge clk) begin
    if (dut.write0 && dut.write_word0 == tracked) begin
      expected1 <= dut.merge0 ? (shadow | hit_chains) : '0;
    end
    expected2 <= expected1;
  end

  always_comb begin
    if (rst_n) begin
      if (tracked_swept) begin
        assert (shadow == '0);
      end
      if (!tracked_swept && !tracked_in_flight) begin
        assert (stored == shadow);
      end
      if (dut.write2 && dut.write_word2 == tracked) begin
        assert (dut.write_data == expected2);
      end
      assert (read_waiting == (dut.host_pending && !dut.host_is_clear));
      if (dut.host_pending && dut.host_is_clear) begin
        assert (clear_last);
      end
      assert (read_outstanding == (read_waiting || dut.host_read1 || dut.host_read2 || read_valid));
      if (dut.host_read1 || dut.host_read2 || read_valid) begin
        assert (read_expected_valid);
      end
      if (read_waiting) begin
        assert (read_on_tracked == (dut.host_word == tracked));
      end
      if (dut.host_read1) begin
        assert (read_on_tracked == (dut.read_word1 == tracked));
      end
    end
  end

  // REACHABILITY
  // The sweep after reset takes 512 cycles, so these are reached behind
  // it, in words that it has already passed.
  logic hit_tracked_last;

  always_ff @(posedge clk) begin
    hit_tracked_last <= rst_n && hit_valid && hit_word == tracked;
  end

  always_comb begin
    if (rst_n) begin
      cover (hit_tracked_last && hit_valid && hit_word == tracked && hit_chains != '0);
      cover (read_valid && read_on_tracked && read_data != '0);
      cover (read_valid && read_on_tracked && dut.use_last && read_data != '0);
      cover (read_valid && read_on_tracked && dut.use_previous && read_data != '0);
      cover (read_valid && read_on_tracked && dut.use_memory && read_data != '0);
    end
  end

endmodule
