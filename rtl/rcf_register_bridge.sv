// Carries host register accesses from hclk onto the cclk register buses.
module rcf_register_bridge
  import rcf_pkg::*;
(
  // hclk side
  input  logic                         hclk,
  input  logic                         hclk_rst_n,
  input  logic                         core_down,      // core reset seen on hclk
  input  logic                         start,
  input  logic                         held_write,     // stable until idle
  input  logic [2:0]                   held_target,
  input  logic [9:0]                   held_addr,
  input  logic [15:0]                  held_wdata,
  output logic                         idle,
  output logic                         done,
  output logic [1:0]                   done_status,
  output logic [15:0]                  done_rdata,

  // cclk side
  input  logic                         cclk,
  input  logic                         cclk_rst_n,
  input  logic                         host_down,      // host reset seen on cclk
  input  logic [PKT_TARGETS-1:0]       inband_valid,
  input  logic [9:0]                   inband_addr,
  input  logic [15:0]                  inband_data,
  output logic [PKT_TARGETS-1:0]       bus_valid,
  output logic [PKT_TARGETS-1:0]       bus_write,
  output logic [PKT_TARGETS-1:0][9:0]  bus_addr,
  output logic [PKT_TARGETS-1:0][15:0] bus_wdata,
  output logic [SLICES-1:0]            bus_cancel,
  input  logic [PKT_TARGETS-1:0][15:0] bus_rdata,
  input  logic [PKT_TARGETS-1:0]       bus_rvalid
);

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_PENDING,
    BUS_READ_WAIT,
    BUS_DONE
  } bus_state_t;

  // The request and acknowledge synchronizers take one edge more than the
  // reset flush (two synchronizer stages and a flush register), so an edge
  // caused by the other side's reset is never acted on before the flush
  // blocks it.
  localparam int HANDSHAKE_STAGES = 4;

  logic        request;          // hclk, level of the four-phase handshake
  logic        done_aborted;
  logic        acknowledge_seen;
  logic        cclk_ready_seen;

  bus_state_t  bus_state;
  logic        request_seen;
  logic        acknowledge;      // cclk
  logic        cclk_ready;
  logic [15:0] read_value;       // cclk, stable while acknowledge is high
  logic [PKT_TARGETS-1:0] host_issue;
  logic        issue;
  logic        target_inband;
  logic        target_rvalid;
  logic [15:0] target_rdata;

  // HCLK SIDE
  rcf_sync #(
    .STAGES(HANDSHAKE_STAGES)
  ) u_acknowledge_sync (
    .clk  (hclk),
    .rst_n(hclk_rst_n),
    .d    (acknowledge),
    .q    (acknowledge_seen)
  );

  rcf_sync u_cclk_ready_sync (
    .clk  (hclk),
    .rst_n(hclk_rst_n),
    .d    (cclk_ready),
    .q    (cclk_ready_seen)
  );

  assign done_status = done_aborted ? HOST_ABORTED : HOST_OK;

  assign idle = !request && !acknowledge_seen && cclk_ready_seen && !core_down;

  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      request <= 1'b0;
      done <= 1'b0;
      done_aborted <= 1'b0;
      done_rdata <= '0;
    end else begin
      done <= 1'b0;
      if (request && core_down) begin
        request <= 1'b0;
        done <= 1'b1;
        done_aborted <= 1'b1;
        done_rdata <= '0;
      end else if (request && acknowledge_seen) begin
        request <= 1'b0;
        done <= 1'b1;
        done_aborted <= 1'b0;
        done_rdata <= held_write ? 16'd0 : read_value;
      end else if (start) begin
        request <= 1'b1;
      end
    end
  end

  // CCLK SIDE
  rcf_sync #(
    .STAGES(HANDSHAKE_STAGES)
  ) u_request_sync (
    .clk  (cclk),
    .rst_n(cclk_rst_n),
    .d    (request),
    .q    (request_seen)
  );

  // In-band writes win, and a host access waits for a cycle without one to
  // its own target.
  assign issue = (bus_state == BUS_PENDING) && !host_down && !target_inband;

  // Only targets 0 to 4 reach the bridge, so the other codes select nothing.
  always_comb begin
    target_inband = 1'b0;
    target_rvalid = 1'b0;
    target_rdata = '0;
    for (int target = 0; target < PKT_TARGETS; target++) begin
      if (held_target == 3'(target)) begin
        target_inband = inband_valid[target];
        target_rvalid = bus_rvalid[target];
        target_rdata = bus_rdata[target];
      end
    end
  end

  always_comb begin
    for (int target = 0; target < PKT_TARGETS; target++) begin
      host_issue[target] = issue && (held_target == 3'(target));
    end
  end

  always_ff @(posedge cclk or negedge cclk_rst_n) begin
    if (!cclk_rst_n) begin
      bus_state <= BUS_IDLE;
      acknowledge <= 1'b0;
      cclk_ready <= 1'b0;
      bus_cancel <= '0;
    end else begin
      cclk_ready <= !host_down;
      bus_cancel <= '0;
      if (host_down) begin
        bus_state <= BUS_IDLE;
        acknowledge <= 1'b0;
        if (bus_state == BUS_READ_WAIT && held_target != TARGET_TOP) begin
          bus_cancel[held_target[1:0]] <= 1'b1;
        end
      end else begin
        case (bus_state)
          BUS_IDLE: begin
            if (request_seen) begin
              bus_state <= BUS_PENDING;
            end
          end
          BUS_PENDING: begin
            if (issue) begin
              bus_state <= held_write ? BUS_DONE : BUS_READ_WAIT;
              acknowledge <= held_write;
            end
          end
          BUS_READ_WAIT: begin
            if (target_rvalid) begin
              bus_state <= BUS_DONE;
              acknowledge <= 1'b1;
            end
          end
          default: begin
            if (!request_seen) begin
              bus_state <= BUS_IDLE;
              acknowledge <= 1'b0;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge cclk) begin
    if (bus_state == BUS_READ_WAIT && target_rvalid) begin
      read_value <= target_rdata;
    end
  end

  // BUS REGISTERS
  always_ff @(posedge cclk or negedge cclk_rst_n) begin
    if (!cclk_rst_n) begin
      bus_valid <= '0;
      bus_write <= '0;
      bus_addr <= '0;
      bus_wdata <= '0;
    end else begin
      for (int target = 0; target < PKT_TARGETS; target++) begin
        bus_valid[target] <= inband_valid[target] || host_issue[target];
        if (inband_valid[target]) begin
          bus_write[target] <= 1'b1;
          bus_addr[target] <= inband_addr;
          bus_wdata[target] <= inband_data;
        end else if (host_issue[target]) begin
          bus_write[target] <= held_write;
          bus_addr[target] <= held_addr;
          bus_wdata[target] <= held_wdata;
        end
      end
    end
  end

endmodule
