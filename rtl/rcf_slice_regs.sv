// Register bus target of the slice: control, status and readback.
module rcf_slice_regs
  import rcf_slice_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // BUS
  input  logic                  reg_valid,
  input  logic                  reg_write,
  input  logic [9:0]            reg_addr,
  input  logic [15:0]           reg_wdata,
  input  logic                  reg_cancel,
  output logic [15:0]           reg_rdata,
  output logic                  reg_rvalid,

  // ELASTIC BUFFER
  output logic [2:0]            fill_level,
  output logic [3:0]            rsp_delay,
  output logic                  eb_restart,
  input  logic                  eb_running,
  input  logic [2:0]            eb_fill,
  input  logic                  eb_slip,

  // CHAIN MAP
  output logic                  map_write,
  output logic [2:0]            map_pin,
  output logic [2:0]            map_candidate,
  output logic [6:0]            map_entry,
  output logic                  stage_write,
  output logic [1:0]            stage_word,
  output logic [15:0]           stage_data,
  input  logic [PINS*CANDIDATES*7-1:0] map_table,
  input  logic [CHAINS-1:0]     mask_stage,
  input  logic [CHAINS-1:0]     mask_active,
  input  logic                  mask_pending,

  // BITMAP AND COUNTERS
  input  logic                  clear_allowed,
  output logic                  bm_read_request,
  output logic [WORD_BITS-1:0]  bm_read_word,
  output logic                  bm_read_cancel,
  input  logic                  bm_read_valid,
  input  logic [CHAINS-1:0]     bm_read_data,
  output logic                  bm_clear_request,
  output logic                  bm_clear_all,
  output logic [WORD_BITS-1:0]  bm_clear_word,
  input  logic                  bm_clear_busy,
  output logic                  cnt_clear,
  input  logic [COUNT_BITS-1:0] count [CHAINS],
  input  logic                  cell_range
);

  // REQUEST REGISTER AT THE PINS
  // The address group is decoded here, so the read select in the next
  // cycle starts from one-hot group flags. The counter clear is decoded
  // here too, since it reaches every counter, and the counter select has an
  // offset register of its own to split the load of the 64-way select.
  logic        request_write;
  logic        request_read;
  logic [5:0]  request_addr;           // offset within the group
  logic [15:0] request_data;
  logic        request_low;            // 0x000 to 0x01F
  logic        request_map;            // 0x040 to 0x07F
  logic        request_count;          // 0x080 to 0x0BF
  logic        request_cnt_clear;
  logic [5:0]  count_index;            // copy of the offset for the counter select
  logic        cancel_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_write <= 1'b0;
      request_read <= 1'b0;
      request_addr <= '0;
      request_data <= '0;
      request_low <= 1'b0;
      request_map <= 1'b0;
      request_count <= 1'b0;
      request_cnt_clear <= 1'b0;
      count_index <= '0;
      cancel_q <= 1'b0;
    end else begin
      request_write <= reg_valid && reg_write;
      request_read <= reg_valid && !reg_write && !reg_cancel;
      request_addr <= reg_addr[5:0];
      request_data <= reg_wdata;
      request_low <= reg_addr[9:5] == 5'd0;
      request_map <= reg_addr[9:6] == ADDR_MAP[9:6];
      request_count <= reg_addr[9:6] == ADDR_COUNT[9:6];
      request_cnt_clear <= reg_valid && reg_write && reg_addr == ADDR_CNT_CLEAR;
      count_index <= reg_addr[5:0];
      cancel_q <= reg_cancel;
    end
  end

  // WRITE DECODE
  logic write_ctrl;
  logic write_status;
  logic write_bm_addr;
  logic write_bm_clear;
  logic write_cnt_clear;
  logic low_write;

  assign low_write = request_write && request_low;
  assign write_ctrl = low_write && request_addr[4:0] == ADDR_CTRL[4:0];
  assign write_status = low_write && request_addr[4:0] == ADDR_STATUS[4:0];
  assign write_bm_addr = low_write && request_addr[4:0] == ADDR_BM_ADDR[4:0];
  assign write_bm_clear = low_write && request_addr[4:0] == ADDR_BM_CLEAR[4:0];
  assign write_cnt_clear = request_cnt_clear;

  assign map_pin = request_addr[5:3];
  assign map_candidate = request_addr[2:0];
  assign map_entry = request_data[6:0];
  assign map_write = request_write && request_map && (32'(map_candidate) < CANDIDATES);

  assign stage_write = low_write && request_addr[4:2] == ADDR_MASK_STAGE[4:2];
  assign stage_word = request_addr[1:0];
  assign stage_data = request_data;

  // CONTROL
  logic [WORD_BITS-1:0] bm_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_level <= FILL_LEVEL_RESET;
      rsp_delay <= '0;
      bm_addr <= '0;
    end else begin
      if (write_ctrl) begin
        fill_level <= request_data[2:0];
        rsp_delay <= request_data[7:4];
      end
      if (write_bm_addr) begin
        bm_addr <= request_data[WORD_BITS-1:0];
      end
    end
  end

  // The restart is registered once more, which keeps the address decode off
  // the buffer's read data. Its exact cycle is not visible at the pins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eb_restart <= 1'b0;
    end else begin
      eb_restart <= write_ctrl && request_data[8];
    end
  end

  // CLEARS
  assign bm_clear_request = write_bm_clear && clear_allowed;
  assign bm_clear_all = request_data[15];
  assign bm_clear_word = request_data[WORD_BITS-1:0];
  assign cnt_clear = write_cnt_clear && clear_allowed;

  // STATUS
  logic slip_seen;
  logic clear_refused;
  logic cell_range_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slip_seen <= 1'b0;
      clear_refused <= 1'b0;
      cell_range_seen <= 1'b0;
    end else begin
      if (eb_slip) begin
        slip_seen <= 1'b1;
      end else if (write_status && request_data[STATUS_SLIP]) begin
        slip_seen <= 1'b0;
      end
      if ((write_bm_clear || write_cnt_clear) && !clear_allowed) begin
        clear_refused <= 1'b1;
      end else if (write_status && request_data[STATUS_CLEAR_REFUSED]) begin
        clear_refused <= 1'b0;
      end
      if (cell_range) begin
        cell_range_seen <= 1'b1;
      end else if (write_status && request_data[STATUS_CELL_RANGE]) begin
        cell_range_seen <= 1'b0;
      end
    end
  end

  // READ SELECT
  logic [15:0] read_value;
  logic [15:0] low_value;
  logic [15:0] status_value;
  logic [6:0]  map_value;

  always_comb begin
    status_value = '0;
    status_value[STATUS_SLIP] = slip_seen;
    status_value[STATUS_CLEAR_REFUSED] = clear_refused;
    status_value[STATUS_CELL_RANGE] = cell_range_seen;
    status_value[STATUS_EB_RUNNING] = eb_running;
    status_value[STATUS_FILL_LSB +: 3] = eb_fill;
    status_value[STATUS_CLEAR_BUSY] = bm_clear_busy;
    status_value[STATUS_MASK_PENDING] = mask_pending;
  end

  assign map_value = map_table[(32'(map_pin)*CANDIDATES + 32'(map_candidate))*7 +: 7];

  always_comb begin
    low_value = '0;
    unique case (request_addr[4:0])
      ADDR_ID[4:0]:                 low_value = ID_VALUE;
      ADDR_CTRL[4:0]:               low_value = {8'd0, rsp_delay, 1'b0, fill_level};
      ADDR_STATUS[4:0]:             low_value = status_value;
      ADDR_MASK_STAGE[4:0]:         low_value = mask_stage[15:0];
      ADDR_MASK_STAGE[4:0] + 5'd1:  low_value = mask_stage[31:16];
      ADDR_MASK_STAGE[4:0] + 5'd2:  low_value = mask_stage[47:32];
      ADDR_MASK_STAGE[4:0] + 5'd3:  low_value = mask_stage[63:48];
      ADDR_MASK_ACTIVE[4:0]:        low_value = mask_active[15:0];
      ADDR_MASK_ACTIVE[4:0] + 5'd1: low_value = mask_active[31:16];
      ADDR_MASK_ACTIVE[4:0] + 5'd2: low_value = mask_active[47:32];
      ADDR_MASK_ACTIVE[4:0] + 5'd3: low_value = mask_active[63:48];
      ADDR_BM_ADDR[4:0]:            low_value = {7'd0, bm_addr};
      ADDR_BM_DATA[4:0] + 5'd1:     low_value = bm_read_data[31:16];
      ADDR_BM_DATA[4:0] + 5'd2:     low_value = bm_read_data[47:32];
      ADDR_BM_DATA[4:0] + 5'd3:     low_value = bm_read_data[63:48];
      default:                      low_value = '0;
    endcase
  end

  assign read_value = ({16{request_low}} & low_value)
                    | ({16{request_map && 32'(map_candidate) < CANDIDATES}} & {9'd0, map_value})
                    | ({16{request_count}} & count[count_index]);

  // READ RESPONSE
  // A read of BM_DATA0 goes through the bitmap pipeline and answers when
  // the word comes back. A cancel drops it wherever it is.
  logic bitmap_read;
  logic bitmap_waiting;

  // The bitmap sees the cancel a cycle late, which keeps the pin off its
  // read data enables. The answer is dropped here at once, so a read that
  // completes in that cycle is never answered, though it still fills the
  // BM_DATA words.
  assign bitmap_read = request_read && request_low && request_addr[4:0] == ADDR_BM_DATA[4:0];
  assign bm_read_request = bitmap_read && !reg_cancel;
  assign bm_read_word = bm_addr;
  assign bm_read_cancel = cancel_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bitmap_waiting <= 1'b0;
      reg_rvalid <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (bm_read_request) begin
        bitmap_waiting <= 1'b1;
      end else if (reg_cancel || bm_read_valid) begin
        bitmap_waiting <= 1'b0;
      end
      reg_rvalid <= !reg_cancel && ((bitmap_waiting && bm_read_valid) || (request_read && !bitmap_read));
      if (bitmap_waiting && bm_read_valid) begin
        reg_rdata <= bm_read_data[15:0];
      end else if (request_read && !bitmap_read) begin
        reg_rdata <= read_value;
      end
    end
  end

endmodule
