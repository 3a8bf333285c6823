// Host request and response channels on hclk.
module rcf_host_link
  import rcf_pkg::*;
(
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        core_down,        // core reset seen on hclk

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
  output logic        request_write,    // held from acceptance to the next one
  output logic [2:0]  request_target,
  output logic [9:0]  request_addr,
  output logic [15:0] request_wdata,
  input  logic        bridge_done,
  input  logic [1:0]  bridge_status,
  input  logic [15:0] bridge_rdata,

  // fail log
  output logic        log_read,
  input  logic        log_done,
  input  logic [63:0] log_record    // held until the next read
);

  typedef enum logic [2:0] {
    LINK_IDLE,
    LINK_DECODE,
    LINK_BRIDGE,
    LINK_LOG,
    LINK_RESPOND
  } link_state_t;

  link_state_t state;
  link_state_t state_next;
  logic ready;
  logic accept;
  logic answer_now;          // log writes and targets 6 and 7
  logic upper_pending;       // the second word of a log record follows
  logic response_taken;

  // READY
  // The synchronized core reset also blocks the port directly, so that
  // host_req_ready falls on the hclk edge that first sees it.
  assign host_req_ready = ready && !core_down;
  assign accept = host_req_valid && host_req_ready;
  assign response_taken = host_rsp_valid && host_rsp_ready;

  // REQUEST REGISTER
  // It has no reset, because the cclk side of the bridge may still be copying
  // it onto a register bus when a host reset arrives.
  always_ff @(posedge hclk) begin
    if (accept) begin
      request_write <= host_req_data[31];
      request_target <= host_req_data[30:28];
      request_addr <= host_req_data[25:16];
      request_wdata <= host_req_data[15:0];
    end
  end

  // DECODE
  assign bridge_start = (state == LINK_DECODE) && (request_target <= HOST_TARGET_TOP);
  assign log_read = (state == LINK_DECODE) && (request_target == HOST_TARGET_LOG) && !request_write;
  assign answer_now = (state == LINK_DECODE) && !bridge_start && !log_read;

  // STATE
  always_comb begin
    state_next = state;
    case (state)
      LINK_IDLE: begin
        if (accept) begin
          state_next = LINK_DECODE;
        end
      end
      LINK_DECODE: begin
        if (bridge_start) begin
          state_next = LINK_BRIDGE;
        end else if (log_read) begin
          state_next = LINK_LOG;
        end else begin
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
      ready <= 1'b0;
    end else begin
      state <= state_next;
      ready <= (state_next == LINK_IDLE) && bridge_idle;
    end
  end

  // RESPONSE
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      host_rsp_valid <= 1'b0;
      host_rsp_data <= '0;
      upper_pending <= 1'b0;
    end else begin
      if (answer_now) begin
        host_rsp_valid <= 1'b1;
        host_rsp_data <= {HOST_OK, 30'd0};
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
