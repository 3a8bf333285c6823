// Host request and response channels on hclk.
module rcf_host_link
  import rcf_pkg::*;
(
  input  logic        hclk,
  input  logic        rst_n,

  // ports
  input  logic [31:0] host_req_data,
  input  logic        host_req_valid,
  output logic        host_req_ready,
  output logic [31:0] host_rsp_data,
  output logic        host_rsp_valid,
  input  logic        host_rsp_ready,

  // register bridge
  input  logic        bridge_idle,
  output logic        bridge_start,
  output logic        bridge_write,
  output logic [2:0]  bridge_target,
  output logic [9:0]  bridge_addr,
  output logic [15:0] bridge_wdata,
  input  logic        bridge_done,
  input  logic [1:0]  bridge_status,
  input  logic [15:0] bridge_rdata,

  // fail log
  output logic        log_read,
  input  logic        log_done,
  input  logic [63:0] log_record    // held until the next read
);

  typedef enum logic [1:0] {
    LINK_IDLE,
    LINK_BRIDGE,
    LINK_LOG,
    LINK_RESPOND
  } link_state_t;

  link_state_t state;
  link_state_t state_next;
  logic accept;
  logic request_write;
  logic [2:0] request_target;
  logic upper_pending;       // the second word of a log record follows
  logic response_taken;

  // REQUEST DECODE
  assign accept = host_req_valid && host_req_ready;
  assign request_write = host_req_data[31];
  assign request_target = host_req_data[30:28];

  assign bridge_start = accept && (request_target <= HOST_TARGET_TOP);
  assign bridge_write = request_write;
  assign bridge_target = request_target;
  assign bridge_addr = host_req_data[25:16];
  assign bridge_wdata = host_req_data[15:0];

  assign log_read = accept && (request_target == HOST_TARGET_LOG) && !request_write;

  assign response_taken = host_rsp_valid && host_rsp_ready;

  // STATE
  always_comb begin
    state_next = state;
    case (state)
      LINK_IDLE: begin
        if (bridge_start) begin
          state_next = LINK_BRIDGE;
        end else if (log_read) begin
          state_next = LINK_LOG;
        end else if (accept) begin
          state_next = LINK_RESPOND;
        end
      end
      LINK_BRIDGE: begin
        if (bridge_done) begin
          state_next = LINK_RESPOND;
        end
      end
      LINK_LOG: begin
        if (log_done) begin
          state_next = LINK_RESPOND;
        end
      end
      default: begin
        if (response_taken && !upper_pending) begin
          state_next = LINK_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= LINK_IDLE;
      host_req_ready <= 1'b0;
    end else begin
      state <= state_next;
      host_req_ready <= (state_next == LINK_IDLE) && bridge_idle;
    end
  end

  // RESPONSE
  // Log writes and targets 6 and 7 are answered at once with status done.
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      host_rsp_valid <= 1'b0;
      host_rsp_data <= '0;
      upper_pending <= 1'b0;
    end else begin
      if (state == LINK_IDLE && accept && !bridge_start && !log_read) begin
        host_rsp_valid <= 1'b1;
        host_rsp_data <= '0;
      end else if (state == LINK_BRIDGE && bridge_done) begin
        host_rsp_valid <= 1'b1;
        host_rsp_data <= {bridge_status, 14'd0, bridge_rdata};
      end else if (state == LINK_LOG && log_done) begin
        host_rsp_valid <= 1'b1;
        host_rsp_data <= log_record[31:0];
        upper_pending <= 1'b1;
      end else if (response_taken) begin
        if (upper_pending) begin
          host_rsp_data <= log_record[63:32];
          upper_pending <= 1'b0;
        end else begin
          host_rsp_valid <= 1'b0;
        end
      end
    end
  end

endmodule
