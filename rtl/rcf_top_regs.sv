// Registers of the top, target 4 of the register bus.
module rcf_top_regs
  import rcf_pkg::*;
(
  input  logic                   cclk,
  input  logic                   rst_n,

  // register bus
  input  logic                   reg_valid,
  input  logic                   reg_write,
  input  logic [9:0]             reg_addr,
  input  logic [15:0]            reg_wdata,
  output logic [15:0]            reg_rdata,
  output logic                   reg_rvalid,

  // events
  input  logic                   underrun,
  input  logic                   packet_seen,
  input  logic                   packet_error,
  input  logic                   log_overflow,
  input  logic [SLICES-1:0]      mask_late,
  input  logic [SLICES-1:0]      record_drop,
  input  logic [2:0]             drop_count,

  // live values
  input  logic                   pattern_active,
  input  logic [15:0]            pattern_count,
  input  logic [LOG_ADDR_BITS:0] log_level,

  output logic                   record_enable
);

  logic write;
  logic [15:0] status;
  logic status_underrun;
  logic status_packet_error;
  logic status_log_overflow;
  logic [SLICES-1:0] status_mask_late;
  logic [SLICES-1:0] status_record_drop;
  logic [15:0] dropped;
  logic [15:0] packets;
  logic [16:0] dropped_sum;
  logic clear_status;

  assign write = reg_valid && reg_write;

  // CTRL
  always_ff @(posedge cclk or negedge rst_n) begin
    if (!rst_n) begin
      record_enable <= 1'b1;
    end else if (write && reg_addr == TOP_CTRL) begin
      record_enable <= reg_wdata[0];
    end
  end

  // STATUS
  // A new event in the cycle of a write-one-to-clear keeps its bit set.
  assign clear_status = write && (reg_addr == TOP_STATUS);

  always_ff @(posedge cclk or negedge rst_n) begin
    if (!rst_n) begin
      status_underrun <= 1'b0;
      status_packet_error <= 1'b0;
      status_log_overflow <= 1'b0;
      status_mask_late <= '0;
      status_record_drop <= '0;
    end else begin
      status_underrun <= underrun || (status_underrun && !(clear_status && reg_wdata[0]));
      status_packet_error <= packet_error || (status_packet_error && !(clear_status && reg_wdata[1]));
      status_log_overflow <= log_overflow || (status_log_overflow && !(clear_status && reg_wdata[2]));
      status_mask_late <= mask_late | (status_mask_late & ~({SLICES{clear_status}} & reg_wdata[7:4]));
      status_record_drop <= record_drop | (status_record_drop & ~({SLICES{clear_status}} & reg_wdata[11:8]));
    end
  end

  assign status = {3'd0, pattern_active, status_record_drop, status_mask_late, 1'b0,
                   status_log_overflow, status_packet_error, status_underrun};

  // COUNTERS
  // A drop in the cycle of the clearing write is counted after the clear.
  assign dropped_sum = {1'b0, dropped} + {14'd0, drop_count};

  always_ff @(posedge cclk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= '0;
      packets <= '0;
    end else begin
      if (write && reg_addr == TOP_DROP_COUNT) begin
        dropped <= {13'd0, drop_count};
      end else if (dropped_sum[16]) begin
        dropped <= 16'hFFFF;
      end else begin
        dropped <= dropped_sum[15:0];
      end
      if (packet_seen) begin
        packets <= packets + 16'd1;
      end
    end
  end

  // READ
  always_ff @(posedge cclk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rvalid <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_rvalid <= reg_valid && !reg_write;
      if (reg_valid && !reg_write) begin
        case (reg_addr)
          TOP_ID:            reg_rdata <= TOP_ID_VALUE;
          TOP_CTRL:          reg_rdata <= {15'd0, record_enable};
          TOP_STATUS:        reg_rdata <= status;
          TOP_PATTERN_COUNT: reg_rdata <= pattern_count;
          TOP_DROP_COUNT:    reg_rdata <= dropped;
          TOP_PKT_COUNT:     reg_rdata <= packets;
          TOP_LOG_LEVEL:     reg_rdata <= {{(15-LOG_ADDR_BITS){1'b0}}, log_level};
          default:           reg_rdata <= '0;
        endcase
      end
    end
  end

endmodule
