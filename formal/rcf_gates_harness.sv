// Holds the 2.1 chain map and register bridge to their 2.0 registers, cycle by cycle.
module rcf_gates_harness
  import rcf_pkg::*;
  import rcf_slice_pkg::*;
(
  // CHAIN MAP INPUTS
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         map_write,
  input  logic [2:0]                   map_pin,
  input  logic [2:0]                   map_candidate,
  input  logic [6:0]                   map_entry,
  input  logic                         stage_write,
  input  logic [1:0]                   stage_word,
  input  logic [15:0]                  stage_data,
  input  logic                         pattern_first,

  // REGISTER BRIDGE INPUTS
  input  logic                         hclk,
  input  logic                         hclk_rst_n,
  input  logic                         core_down,
  input  logic                         start,
  input  logic                         held_write,
  input  logic [2:0]                   held_target,
  input  logic [9:0]                   held_addr,
  input  logic [15:0]                  held_wdata,
  input  logic                         cclk,
  input  logic                         cclk_rst_n,
  input  logic                         host_down,
  input  logic [PKT_TARGETS-1:0]       inband_valid,
  input  logic [9:0]                   inband_addr,
  input  logic [15:0]                  inband_data,
  input  logic [PKT_TARGETS-1:0][15:0] bus_rdata,
  input  logic [PKT_TARGETS-1:0]       bus_rvalid
);

  // The functional modes hold scan enable low.
  localparam logic SCAN_EN = 1'b0;

  // No pin fails. The hit vector's code is the same in both versions and
  // reads only registers that are compared here, and with free fails the
  // solver spent its time on the 64 chain decodes of each copy.
  localparam logic [rcf_slice_pkg::PINS-1:0] FAIL = '0;

  // CHAIN MAP
  logic [CHAINS-1:0]                   old_hit_chains, new_hit_chains;
  logic                                old_hit_any, new_hit_any;
  logic [rcf_slice_pkg::PINS*CANDIDATES*7-1:0] old_map_table, new_map_table;
  logic [CHAINS-1:0]                   old_mask_stage, new_mask_stage;
  logic [CHAINS-1:0]                   old_mask_active, new_mask_active;
  logic                                old_mask_pending, new_mask_pending;

  rcf_chain_map_2_0 old_map (
    .clk          (clk),
    .rst_n        (rst_n),
    .map_write    (map_write),
    .map_pin      (map_pin),
    .map_candidate(map_candidate),
    .map_entry    (map_entry),
    .stage_write  (stage_write),
    .stage_word   (stage_word),
    .stage_data   (stage_data),
    .pattern_first(pattern_first),
    .fail         (FAIL),
    .hit_chains   (old_hit_chains),
    .hit_any      (old_hit_any),
    .map_table    (old_map_table),
    .mask_stage   (old_mask_stage),
    .mask_active  (old_mask_active),
    .mask_pending (old_mask_pending)
  );

  rcf_chain_map new_map (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (SCAN_EN),
    .map_write    (map_write),
    .map_pin      (map_pin),
    .map_candidate(map_candidate),
    .map_entry    (map_entry),
    .stage_write  (stage_write),
    .stage_word   (stage_word),
    .stage_data   (stage_data),
    .pattern_first(pattern_first),
    .fail         (FAIL),
    .hit_chains   (new_hit_chains),
    .hit_any      (new_hit_any),
    .map_table    (new_map_table),
    .mask_stage   (new_mask_stage),
    .mask_active  (new_mask_active),
    .mask_pending (new_mask_pending)
  );

  // REGISTER BRIDGE
  logic                                old_idle, new_idle;
  logic                                old_done, new_done;
  logic [1:0]                          old_done_status, new_done_status;
  logic [15:0]                         old_done_rdata, new_done_rdata;
  logic [PKT_TARGETS-1:0]              old_bus_valid, new_bus_valid;
  logic [PKT_TARGETS-1:0]              old_bus_write, new_bus_write;
  logic [PKT_TARGETS-1:0][9:0]         old_bus_addr, new_bus_addr;
  logic [PKT_TARGETS-1:0][15:0]        old_bus_wdata, new_bus_wdata;
  logic [SLICES-1:0]                   old_bus_cancel, new_bus_cancel;

  rcf_register_bridge_2_0 old_bridge (
    .hclk        (hclk),
    .hclk_rst_n  (hclk_rst_n),
    .core_down   (core_down),
    .start       (start),
    .held_write  (held_write),
    .held_target (held_target),
    .held_addr   (held_addr),
    .held_wdata  (held_wdata),
    .idle        (old_idle),
    .done        (old_done),
    .done_status (old_done_status),
    .done_rdata  (old_done_rdata),
    .cclk        (cclk),
    .cclk_rst_n  (cclk_rst_n),
    .host_down   (host_down),
    .inband_valid(inband_valid),
    .inband_addr (inband_addr),
    .inband_data (inband_data),
    .bus_valid   (old_bus_valid),
    .bus_write   (old_bus_write),
    .bus_addr    (old_bus_addr),
    .bus_wdata   (old_bus_wdata),
    .bus_cancel  (old_bus_cancel),
    .bus_rdata   (bus_rdata),
    .bus_rvalid  (bus_rvalid)
  );

  rcf_register_bridge new_bridge (
    .hclk        (hclk),
    .hclk_rst_n  (hclk_rst_n),
    .core_down   (core_down),
    .start       (start),
    .held_write  (held_write),
    .held_target (held_target),
    .held_addr   (held_addr),
    .held_wdata  (held_wdata),
    .idle        (new_idle),
    .done        (new_done),
    .done_status (new_done_status),
    .done_rdata  (new_done_rdata),
    .cclk        (cclk),
    .cclk_rst_n  (cclk_rst_n),
    .scan_en     (SCAN_EN),
    .host_down   (host_down),
    .inband_valid(inband_valid),
    .inband_addr (inband_addr),
    .inband_data (inband_data),
    .bus_valid   (new_bus_valid),
    .bus_write   (new_bus_write),
    .bus_addr    (new_bus_addr),
    .bus_wdata   (new_bus_wdata),
    .bus_cancel  (new_bus_cancel),
    .bus_rdata   (bus_rdata),
    .bus_rvalid  (bus_rvalid)
  );

  // REGISTERS OF BOTH VERSIONS
  // The map table output is the map entries, and the bridge's handshake
  // and synchronizer registers are read through the hierarchy.
  logic map_same;
  logic bridge_same;

  assign map_same = old_map_table == new_map_table
      && old_mask_stage == new_mask_stage
      && old_map.mask_waiting == new_map.mask_waiting
      && old_mask_pending == new_mask_pending
      && old_mask_active == new_mask_active
      && old_hit_chains == new_hit_chains
      && old_hit_any == new_hit_any;

  assign bridge_same = old_bridge.request == new_bridge.request
      && old_done == new_done
      && old_bridge.done_aborted == new_bridge.done_aborted
      && old_done_rdata == new_done_rdata
      && old_bridge.u_acknowledge_sync.stage == new_bridge.u_acknowledge_sync.stage
      && old_bridge.u_cclk_ready_sync.stage == new_bridge.u_cclk_ready_sync.stage
      && old_bridge.u_request_sync.stage == new_bridge.u_request_sync.stage
      && old_bridge.bus_state == new_bridge.bus_state
      && old_bridge.acknowledge == new_bridge.acknowledge
      && old_bridge.cclk_ready == new_bridge.cclk_ready
      && old_bridge.read_value == new_bridge.read_value
      && old_bus_cancel == new_bus_cancel
      && old_bus_valid == new_bus_valid
      && old_bus_write == new_bus_write
      && old_bus_addr == new_bus_addr
      && old_bus_wdata == new_bus_wdata;

  // START STATE
  // Both versions start from the same register values, any of them, so
  // reset is one case among many. The step clock of the solver marks the
  // first state.
  (* gclk *) logic step;
  logic started = 1'b0;

  always_ff @(posedge step) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (map_same);
      assume (bridge_same);
    end
  end

  // PROPERTIES
  always_comb begin
    assert (map_same);
    assert (bridge_same);
  end

endmodule
