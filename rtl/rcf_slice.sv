// One eight-pin slice: compare, chain mapping, fail bitmap and counters.
module rcf_slice
  import rcf_slice_pkg::*;
(
  input  logic        cclk,
  input  logic        rclk,
  input  logic        rst_n,
  input  logic        rclk_rst_n,
  input  logic [15:0] rsp,
  input  logic [15:0] exp_code,
  input  logic        exp_shift,
  input  logic        exp_compare,
  input  logic        exp_first,
  input  logic        pat_active,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  input  logic        reg_cancel,
  output logic [15:0] reg_rdata,
  output logic        reg_rvalid,
  output logic [7:0]  pf_fail,
  output logic [15:0] fail_rsp,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  input  logic        scan_en
);

  // EXPECT REGISTER AT THE PINS
  logic [15:0] code_q;
  logic        shift_q;
  logic        compare_q;
  logic        first_q;
  logic        active_q;

  always_ff @(posedge cclk or negedge rst_n) begin
    if (!rst_n) begin
      code_q <= '0;
      shift_q <= 1'b0;
      compare_q <= 1'b0;
      first_q <= 1'b0;
      active_q <= 1'b0;
    end else begin
      code_q <= exp_code;
      shift_q <= exp_shift;
      compare_q <= exp_compare;
      first_q <= exp_first;
      active_q <= pat_active;
    end
  end

  // CELL POSITION
  // The position stops at 512, which is beyond the bitmap, so it never
  // wraps back into range within a long pattern.
  logic [CELL_BITS-1:0] cell_left;
  logic [CELL_BITS-1:0] cell_expect;
  logic [CELL_BITS-1:0] cell_fail;
  logic [CELL_BITS-1:0] cell_hit;

  assign cell_expect = first_q ? '0 : cell_left;

  always_ff @(posedge cclk or negedge rst_n) begin
    if (!rst_n) begin
      cell_left <= '0;
      cell_fail <= '0;
      cell_hit <= '0;
    end else begin
      if (shift_q && !cell_expect[CELL_BITS-1]) begin
        cell_left <= cell_expect + 1'b1;
      end else begin
        cell_left <= cell_expect;
      end
      cell_fail <= cell_expect;
      cell_hit <= cell_fail;
    end
  end

  // RESPONSES
  logic [2:0]  fill_level;
  logic [3:0]  rsp_delay;
  logic        eb_restart;
  logic        eb_running;
  logic [2:0]  eb_fill;
  logic        eb_slip;
  logic [15:0] rsp_aligned;

  rcf_elastic_buffer u_elastic_buffer (
    .rclk       (rclk),
    .rclk_rst_n (rclk_rst_n),
    .rsp        (rsp),
    .clk        (cclk),
    .rst_n      (rst_n),
    .fill_level (fill_level),
    .rsp_delay  (rsp_delay),
    .restart    (eb_restart),
    .rsp_out    (rsp_aligned),
    .running    (eb_running),
    .fill_status(eb_fill),
    .slip       (eb_slip)
  );

  // COMPARE
  logic            compare_valid;
  logic [PINS-1:0] fail_map;

  assign compare_valid = active_q && shift_q && compare_q;

  rcf_compare u_compare (
    .clk     (cclk),
    .rst_n   (rst_n),
    .exp_code(code_q),
    .compare (compare_valid),
    .rsp     (rsp_aligned),
    .fail    (pf_fail),
    .fail_map(fail_map),
    .fail_rsp(fail_rsp)
  );

  // CHAIN MAP
  logic                          map_write;
  logic [2:0]                    map_pin;
  logic [2:0]                    map_candidate;
  logic [6:0]                    map_entry;
  logic                          stage_write;
  logic [1:0]                    stage_word;
  logic [15:0]                   stage_data;
  logic [CHAINS-1:0]             hit_chains;
  logic                          hit_any;
  logic [PINS*CANDIDATES*7-1:0]  map_table;
  logic [CHAINS-1:0]             mask_stage;
  logic [CHAINS-1:0]             mask_active;
  logic                          mask_pending;

  rcf_chain_map u_chain_map (
    .clk          (cclk),
    .rst_n        (rst_n),
    .map_write    (map_write),
    .map_pin      (map_pin),
    .map_candidate(map_candidate),
    .map_entry    (map_entry),
    .stage_write  (stage_write),
    .stage_word   (stage_word),
    .stage_data   (stage_data),
    .pattern_first(first_q),
    .fail         (fail_map),
    .hit_chains   (hit_chains),
    .hit_any      (hit_any),
    .map_table    (map_table),
    .mask_stage   (mask_stage),
    .mask_active  (mask_active),
    .mask_pending (mask_pending)
  );

  // BITMAP
  logic                 bitmap_hit;
  logic                 cell_range;
  logic                 bm_read_request;
  logic [WORD_BITS-1:0] bm_read_word;
  logic                 bm_read_cancel;
  logic                 bm_read_valid;
  logic [CHAINS-1:0]    bm_read_data;
  logic                 bm_clear_request;
  logic                 bm_clear_all;
  logic [WORD_BITS-1:0] bm_clear_word;
  logic                 bm_clear_busy;
  logic                 bm_hits_in_flight;

  assign bitmap_hit = hit_any && !cell_hit[CELL_BITS-1];
  assign cell_range = hit_any && cell_hit[CELL_BITS-1];

  rcf_bitmap u_bitmap (
    .clk           (cclk),
    .rst_n         (rst_n),
    .hit_valid     (bitmap_hit),
    .hit_word      (cell_hit[WORD_BITS-1:0]),
    .hit_chains    (hit_chains),
    .read_request  (bm_read_request),
    .read_word     (bm_read_word),
    .read_cancel   (bm_read_cancel),
    .read_valid    (bm_read_valid),
    .read_data     (bm_read_data),
    .clear_request (bm_clear_request),
    .clear_all     (bm_clear_all),
    .clear_word    (bm_clear_word),
    .clear_busy    (bm_clear_busy),
    .hits_in_flight(bm_hits_in_flight)
  );

  // FAIL COUNTERS
  logic                  cnt_clear;
  logic [COUNT_BITS-1:0] count [CHAINS];

  rcf_fail_counters u_fail_counters (
    .clk       (cclk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .hit_chains(hit_chains),
    .clear     (cnt_clear),
    .count     (count)
  );

  // CLEAR ACCEPTANCE
  // A half in the expect register, a fail flag or a hit still on its way
  // all count as a pattern in progress.
  logic clear_allowed;

  assign clear_allowed = !active_q && !(|fail_map) && !hit_any && !bm_hits_in_flight;

  // REGISTERS
  rcf_slice_regs u_regs (
    .clk             (cclk),
    .rst_n           (rst_n),
    .reg_valid       (reg_valid),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_cancel      (reg_cancel),
    .reg_rdata       (reg_rdata),
    .reg_rvalid      (reg_rvalid),
    .fill_level      (fill_level),
    .rsp_delay       (rsp_delay),
    .eb_restart      (eb_restart),
    .eb_running      (eb_running),
    .eb_fill         (eb_fill),
    .eb_slip         (eb_slip),
    .map_write       (map_write),
    .map_pin         (map_pin),
    .map_candidate   (map_candidate),
    .map_entry       (map_entry),
    .stage_write     (stage_write),
    .stage_word      (stage_word),
    .stage_data      (stage_data),
    .map_table       (map_table),
    .mask_stage      (mask_stage),
    .mask_active     (mask_active),
    .mask_pending    (mask_pending),
    .clear_allowed   (clear_allowed),
    .bm_read_request (bm_read_request),
    .bm_read_word    (bm_read_word),
    .bm_read_cancel  (bm_read_cancel),
    .bm_read_valid   (bm_read_valid),
    .bm_read_data    (bm_read_data),
    .bm_clear_request(bm_clear_request),
    .bm_clear_all    (bm_clear_all),
    .bm_clear_word   (bm_clear_word),
    .bm_clear_busy   (bm_clear_busy),
    .cnt_clear       (cnt_clear),
    .count           (count),
    .cell_range      (cell_range)
  );

  // SCAN
  // Chains are stitched in the layout, so the RTL only ties the outputs.
  assign scan_out = '0;

endmodule
