// Response compare and fail capture block with four slices and the shared top logic.
module beckum_rcf
  import rcf_pkg::*;
(
  // clocks and resets
  input  logic         cclk,
  input  logic         c2clk,
  input  logic         rclk0,
  input  logic         rclk1,
  input  logic         hclk,
  input  logic         tclk,
  input  logic         core_rst_n,
  input  logic         host_rst_n,

  // expect stream
  input  logic [143:0] exp_data,
  input  logic         exp_valid,
  output logic         exp_ready,

  // pass/fail
  output logic [31:0]  pf_fail,

  // responses
  input  logic [15:0]  rsp0,
  input  logic [15:0]  rsp1,
  input  logic [15:0]  rsp2,
  input  logic [15:0]  rsp3,

  // host link
  input  logic [31:0]  host_req_data,
  input  logic         host_req_valid,
  output logic         host_req_ready,
  output logic [31:0]  host_rsp_data,
  output logic         host_rsp_valid,
  input  logic         host_rsp_ready,

  // scan
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         scan_en,
  input  logic         scan_mode
);

  // CLOCKS
  logic cclk_int;
  logic c2clk_int;
  logic rclk0_int;
  logic rclk1_int;
  logic hclk_int;

  rcf_clock_mux u_cclk_mux (
    .func_clk   (cclk),
    .test_clk   (tclk),
    .select_test(scan_mode),
    .clk_out    (cclk_int)
  );

  rcf_clock_mux u_c2clk_mux (
    .func_clk   (c2clk),
    .test_clk   (tclk),
    .select_test(scan_mode),
    .clk_out    (c2clk_int)
  );

  rcf_clock_mux u_rclk0_mux (
    .func_clk   (rclk0),
    .test_clk   (tclk),
    .select_test(scan_mode),
    .clk_out    (rclk0_int)
  );

  rcf_clock_mux u_rclk1_mux (
    .func_clk   (rclk1),
    .test_clk   (tclk),
    .select_test(scan_mode),
    .clk_out    (rclk1_int)
  );

  rcf_clock_mux u_hclk_mux (
    .func_clk   (hclk),
    .test_clk   (tclk),
    .select_test(scan_mode),
    .clk_out    (hclk_int)
  );

  // RESETS
  logic cclk_rst_n;
  logic c2clk_rst_n;
  logic rclk0_rst_n;
  logic rclk1_rst_n;
  logic hclk_rst_n;

  rcf_reset_sync u_cclk_reset (
    .clk      (cclk_int),
    .rst_n_in (core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(cclk_rst_n)
  );

  rcf_reset_sync u_c2clk_reset (
    .clk      (c2clk_int),
    .rst_n_in (core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(c2clk_rst_n)
  );

  rcf_reset_sync u_rclk0_reset (
    .clk      (rclk0_int),
    .rst_n_in (core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(rclk0_rst_n)
  );

  rcf_reset_sync u_rclk1_reset (
    .clk      (rclk1_int),
    .rst_n_in (core_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(rclk1_rst_n)
  );

  rcf_reset_sync u_hclk_reset (
    .clk      (hclk_int),
    .rst_n_in (host_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(hclk_rst_n)
  );

  // CROSS-DOMAIN RESET FLUSH
  // Each side sees the other side's raw reset port through a synchronizer and
  // clears its half of the log and the bridge while it is low.
  logic host_running_cclk;
  logic core_running_hclk;
  logic core_down;
  logic host_down_arbiter;
  logic host_down_log;
  logic host_down_bridge;
  logic core_down_log;
  logic core_down_bridge;

  rcf_sync u_host_reset_sync (
    .clk  (cclk_int),
    .rst_n(cclk_rst_n),
    .d    (host_rst_n),
    .q    (host_running_cclk)
  );

  rcf_sync u_core_reset_sync (
    .clk  (hclk_int),
    .rst_n(hclk_rst_n),
    .d    (core_rst_n),
    .q    (core_running_hclk)
  );

  // Every unit takes the flush from its own register behind the synchronizer,
  // so that each copy drives a small local fanout. Synthesis keeps the equal
  // registers apart.
  always_ff @(posedge cclk_int or negedge cclk_rst_n) begin
    if (!cclk_rst_n) begin
      host_down_arbiter <= 1'b1;
      host_down_log <= 1'b1;
      host_down_bridge <= 1'b1;
    end else begin
      host_down_arbiter <= !host_running_cclk;
      host_down_log <= !host_running_cclk;
      host_down_bridge <= !host_running_cclk;
    end
  end

  always_ff @(posedge hclk_int or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      core_down_log <= 1'b1;
      core_down_bridge <= 1'b1;
    end else begin
      core_down_log <= !core_running_hclk;
      core_down_bridge <= !core_running_hclk;
    end
  end

  // The host link blocks host_req_ready straight from the synchronizer, so the
  // port falls one hclk edge before the flush registers are set.
  assign core_down = !core_running_hclk;

  // EXPECT INPUT AND SPLIT
  logic [143:0] word;
  logic word_toggle;
  logic [HALF_BITS-1:0] half;
  logic half_present;
  logic slot_missed;

  rcf_expect_in u_expect_in (
    .c2clk       (c2clk_int),
    .rst_n       (c2clk_rst_n),
    .core_running(cclk_rst_n),
    .exp_data    (exp_data),
    .exp_valid   (exp_valid),
    .exp_ready   (exp_ready),
    .word        (word),
    .word_toggle (word_toggle)
  );

  rcf_expect_split u_expect_split (
    .cclk        (cclk_int),
    .rst_n       (cclk_rst_n),
    .word        (word),
    .word_toggle (word_toggle),
    .half        (half),
    .half_present(half_present),
    .slot_missed (slot_missed)
  );

  // PATTERN TRACKER
  logic [CODE_BITS-1:0] exp_code;
  logic exp_shift;
  logic exp_compare;
  logic exp_first;
  logic pat_active;
  logic [15:0] half_cell;
  logic [15:0] left_pattern;
  logic underrun_seen;
  logic underrun;
  logic [15:0] underrun_pattern;
  logic [15:0] underrun_cell;
  logic pattern_active;
  logic [15:0] pattern_count;

  rcf_pattern_tracker u_pattern_tracker (
    .cclk            (cclk_int),
    .rst_n           (cclk_rst_n),
    .half            (half),
    .slot_missed     (slot_missed),
    .exp_code        (exp_code),
    .exp_shift       (exp_shift),
    .exp_compare     (exp_compare),
    .exp_first       (exp_first),
    .pat_active      (pat_active),
    .half_cell       (half_cell),
    .left_pattern    (left_pattern),
    .underrun_seen   (underrun_seen),
    .underrun        (underrun),
    .underrun_pattern(underrun_pattern),
    .underrun_cell   (underrun_cell),
    .pattern_active  (pattern_active),
    .pattern_count   (pattern_count)
  );

  // CONFIGURATION PACKETS
  logic [PKT_TARGETS-1:0] inband_valid;
  logic [9:0] inband_addr;
  logic [15:0] inband_data;
  logic packet_seen;
  logic packet_error;
  logic [SLICES-1:0] mask_late;

  rcf_config_decoder u_config_decoder (
    .cclk        (cclk_int),
    .rst_n       (cclk_rst_n),
    .half        (half),
    .half_present(half_present),
    .inband_valid(inband_valid),
    .inband_addr (inband_addr),
    .inband_data (inband_data),
    .packet_seen (packet_seen),
    .packet_error(packet_error),
    .mask_late   (mask_late)
  );

  // HOST LINK AND REGISTER BRIDGE
  logic bridge_idle;
  logic bridge_start;
  logic request_write;
  logic [2:0] request_target;
  logic [9:0] request_addr;
  logic [15:0] request_wdata;
  logic bridge_done;
  logic [1:0] bridge_status;
  logic [15:0] bridge_rdata;
  logic log_read;
  logic log_done;
  logic [63:0] log_read_record;

  logic [PKT_TARGETS-1:0] bus_valid;
  logic [PKT_TARGETS-1:0] bus_write;
  logic [PKT_TARGETS-1:0][9:0] bus_addr;
  logic [PKT_TARGETS-1:0][15:0] bus_wdata;
  logic [SLICES-1:0] bus_cancel;
  logic [PKT_TARGETS-1:0][15:0] bus_rdata;
  logic [PKT_TARGETS-1:0] bus_rvalid;

  rcf_host_link u_host_link (
    .hclk          (hclk_int),
    .rst_n         (hclk_rst_n),
    .core_down     (core_down),
    .host_req_data (host_req_data),
    .host_req_valid(host_req_valid),
    .host_req_ready(host_req_ready),
    .host_rsp_data (host_rsp_data),
    .host_rsp_valid(host_rsp_valid),
    .host_rsp_ready(host_rsp_ready),
    .bridge_idle   (bridge_idle),
    .bridge_start  (bridge_start),
    .request_write (request_write),
    .request_target(request_target),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .bridge_done   (bridge_done),
    .bridge_status (bridge_status),
    .bridge_rdata  (bridge_rdata),
    .log_read      (log_read),
    .log_done      (log_done),
    .log_record    (log_read_record)
  );

  rcf_register_bridge u_register_bridge (
    .hclk        (hclk_int),
    .hclk_rst_n  (hclk_rst_n),
    .core_down   (core_down_bridge),
    .start       (bridge_start),
    .held_write  (request_write),
    .held_target (request_target),
    .held_addr   (request_addr),
    .held_wdata  (request_wdata),
    .idle        (bridge_idle),
    .done        (bridge_done),
    .done_status (bridge_status),
    .done_rdata  (bridge_rdata),
    .cclk        (cclk_int),
    .cclk_rst_n  (cclk_rst_n),
    .host_down   (host_down_bridge),
    .inband_valid(inband_valid),
    .inband_addr (inband_addr),
    .inband_data (inband_data),
    .bus_valid   (bus_valid),
    .bus_write   (bus_write),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .bus_cancel  (bus_cancel),
    .bus_rdata   (bus_rdata),
    .bus_rvalid  (bus_rvalid)
  );

  // SLICES
  logic [PINS-1:0] slice_fail;
  logic [2*PINS-1:0] slice_fail_rsp;

  rcf_slice u_slice0 (
    .cclk       (cclk_int),
    .rclk       (rclk0_int),
    .rst_n      (cclk_rst_n),
    .rclk_rst_n (rclk0_rst_n),
    .rsp        (rsp0),
    .exp_code   (exp_code[15:0]),
    .exp_shift  (exp_shift),
    .exp_compare(exp_compare),
    .exp_first  (exp_first),
    .pat_active (pat_active),
    .reg_valid  (bus_valid[0]),
    .reg_write  (bus_write[0]),
    .reg_addr   (bus_addr[0]),
    .reg_wdata  (bus_wdata[0]),
    .reg_cancel (bus_cancel[0]),
    .reg_rdata  (bus_rdata[0]),
    .reg_rvalid (bus_rvalid[0]),
    .pf_fail    (slice_fail[7:0]),
    .fail_rsp   (slice_fail_rsp[15:0]),
    .scan_in    (scan_in[1:0]),
    .scan_out   (),
    .scan_en    (scan_en)
  );

  rcf_slice u_slice1 (
    .cclk       (cclk_int),
    .rclk       (rclk0_int),
    .rst_n      (cclk_rst_n),
    .rclk_rst_n (rclk0_rst_n),
    .rsp        (rsp1),
    .exp_code   (exp_code[31:16]),
    .exp_shift  (exp_shift),
    .exp_compare(exp_compare),
    .exp_first  (exp_first),
    .pat_active (pat_active),
    .reg_valid  (bus_valid[1]),
    .reg_write  (bus_write[1]),
    .reg_addr   (bus_addr[1]),
    .reg_wdata  (bus_wdata[1]),
    .reg_cancel (bus_cancel[1]),
    .reg_rdata  (bus_rdata[1]),
    .reg_rvalid (bus_rvalid[1]),
    .pf_fail    (slice_fail[15:8]),
    .fail_rsp   (slice_fail_rsp[31:16]),
    .scan_in    (scan_in[3:2]),
    .scan_out   (),
    .scan_en    (scan_en)
  );

  rcf_slice u_slice2 (
    .cclk       (cclk_int),
    .rclk       (rclk1_int),
    .rst_n      (cclk_rst_n),
    .rclk_rst_n (rclk1_rst_n),
    .rsp        (rsp2),
    .exp_code   (exp_code[47:32]),
    .exp_shift  (exp_shift),
    .exp_compare(exp_compare),
    .exp_first  (exp_first),
    .pat_active (pat_active),
    .reg_valid  (bus_valid[2]),
    .reg_write  (bus_write[2]),
    .reg_addr   (bus_addr[2]),
    .reg_wdata  (bus_wdata[2]),
    .reg_cancel (bus_cancel[2]),
    .reg_rdata  (bus_rdata[2]),
    .reg_rvalid (bus_rvalid[2]),
    .pf_fail    (slice_fail[23:16]),
    .fail_rsp   (slice_fail_rsp[47:32]),
    .scan_in    (scan_in[5:4]),
    .scan_out   (),
    .scan_en    (scan_en)
  );

  rcf_slice u_slice3 (
    .cclk       (cclk_int),
    .rclk       (rclk1_int),
    .rst_n      (cclk_rst_n),
    .rclk_rst_n (rclk1_rst_n),
    .rsp        (rsp3),
    .exp_code   (exp_code[63:48]),
    .exp_shift  (exp_shift),
    .exp_compare(exp_compare),
    .exp_first  (exp_first),
    .pat_active (pat_active),
    .reg_valid  (bus_valid[3]),
    .reg_write  (bus_write[3]),
    .reg_addr   (bus_addr[3]),
    .reg_wdata  (bus_wdata[3]),
    .reg_cancel (bus_cancel[3]),
    .reg_rdata  (bus_rdata[3]),
    .reg_rvalid (bus_rvalid[3]),
    .pf_fail    (slice_fail[31:24]),
    .fail_rsp   (slice_fail_rsp[63:48]),
    .scan_in    (scan_in[7:6]),
    .scan_out   (),
    .scan_en    (scan_en)
  );

  // Chains are stitched in the layout.
  assign scan_out = '0;

  // PASS/FAIL
  logic [PINS-1:0] elbow_fail;
  logic [2*PINS-1:0] elbow_rsp;

  rcf_passfail_out u_passfail_out (
    .cclk      (cclk_int),
    .rst_n     (cclk_rst_n),
    .slice_fail(slice_fail),
    .slice_rsp (slice_fail_rsp),
    .elbow_fail(elbow_fail),
    .elbow_rsp (elbow_rsp),
    .pf_fail   (pf_fail)
  );

  // RECORDS AND LOG
  logic record_enable;
  logic log_full;
  logic log_push;
  logic [63:0] log_record;
  logic [LOG_ADDR_BITS:0] log_level;
  logic [2:0] drop_count;
  logic [SLICES-1:0] record_drop;
  logic log_overflow;

  rcf_record_arbiter u_record_arbiter (
    .cclk            (cclk_int),
    .rst_n           (cclk_rst_n),
    .scan_en         (scan_en),
    .host_down       (host_down_arbiter),
    .record_enable   (record_enable),
    .left_pattern    (left_pattern),
    .half_cell       (half_cell),
    .elbow_fail      (elbow_fail),
    .elbow_rsp       (elbow_rsp),
    .underrun        (underrun),
    .underrun_pattern(underrun_pattern),
    .underrun_cell   (underrun_cell),
    .log_full        (log_full),
    .log_push        (log_push),
    .log_record      (log_record),
    .drop_count      (drop_count),
    .record_drop     (record_drop),
    .log_overflow    (log_overflow)
  );

  rcf_fail_log u_fail_log (
    .cclk       (cclk_int),
    .cclk_rst_n (cclk_rst_n),
    .host_down  (host_down_log),
    .push       (log_push),
    .record     (log_record),
    .full       (log_full),
    .level      (log_level),
    .hclk       (hclk_int),
    .hclk_rst_n (hclk_rst_n),
    .core_down  (core_down_log),
    .read       (log_read),
    .read_done  (log_done),
    .read_record(log_read_record)
  );

  // TOP REGISTERS
  rcf_top_regs u_top_regs (
    .cclk          (cclk_int),
    .rst_n         (cclk_rst_n),
    .reg_valid     (bus_valid[SLICES]),
    .reg_write     (bus_write[SLICES]),
    .reg_addr      (bus_addr[SLICES]),
    .reg_wdata     (bus_wdata[SLICES]),
    .reg_rdata     (bus_rdata[SLICES]),
    .reg_rvalid    (bus_rvalid[SLICES]),
    .underrun      (underrun_seen),
    .packet_seen   (packet_seen),
    .packet_error  (packet_error),
    .log_overflow  (log_overflow),
    .mask_late     (mask_late),
    .record_drop   (record_drop),
    .drop_count    (drop_count),
    .pattern_active(pattern_active),
    .pattern_count (pattern_count),
    .log_level     (log_level),
    .record_enable (record_enable)
  );

endmodule
