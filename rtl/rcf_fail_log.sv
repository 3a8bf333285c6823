// Fail log of 512 records of 64 bits, written on cclk and read on hclk.
module rcf_fail_log
  import rcf_pkg::*;
(
  // write side
  input  logic                   cclk,
  input  logic                   cclk_rst_n,
  input  logic                   host_down,     // host reset seen on cclk
  input  logic                   push,
  input  logic [63:0]            record,
  output logic                   full,
  output logic [LOG_ADDR_BITS:0] level,

  // read side
  input  logic                   hclk,
  input  logic                   hclk_rst_n,
  input  logic                   core_down,     // core reset seen on hclk
  input  logic                   read,
  output logic                   read_done,
  output logic [63:0]            read_record
);

  localparam int POINTER_BITS = LOG_ADDR_BITS + 1;

  // Each side decodes the other side's pointer into a register behind three
  // synchronizer stages, which puts it one edge behind the reset flush (two
  // stages and a flush register). A pointer that jumps on the other side's
  // reset is therefore never used before the flush blocks it.
  localparam int POINTER_STAGES = 3;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic [POINTER_BITS-1:0] read_seen;
  logic                    write_enable;
  logic [LOG_ADDR_BITS-1:0] write_addr;
  logic [59:0]             write_data;     // record less its constant bits

  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic [POINTER_BITS-1:0] write_seen;
  logic                    empty;
  logic                    read_enable;
  logic [LOG_ADDR_BITS-1:0] read_addr;
  logic                    read_capture;
  logic [63:0]             read_data;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] value);
    logic [POINTER_BITS-1:0] result;
    result[POINTER_BITS-1] = value[POINTER_BITS-1];
    for (int bit_index = POINTER_BITS - 2; bit_index >= 0; bit_index--) begin
      result[bit_index] = result[bit_index+1] ^ value[bit_index];
    end
    return result;
  endfunction

  // WRITE SIDE
  rcf_sync #(
    .WIDTH (POINTER_BITS),
    .STAGES(POINTER_STAGES)
  ) u_read_pointer_sync (
    .clk  (cclk),
    .rst_n(cclk_rst_n),
    .d    (read_gray),
    .q    (read_gray_synced)
  );

  // The decoded read pointer is registered to keep the Gray decode out of the
  // arbiter's path. Seeing the reader a cycle late only makes full last longer.
  always_ff @(posedge cclk or negedge cclk_rst_n) begin
    if (!cclk_rst_n) begin
      read_seen <= '0;
    end else begin
      read_seen <= from_gray(read_gray_synced);
    end
  end

  assign level = write_pointer - read_seen;
  assign full = (write_pointer[POINTER_BITS-1] != read_seen[POINTER_BITS-1])
             && (write_pointer[LOG_ADDR_BITS-1:0] == read_seen[LOG_ADDR_BITS-1:0]);

  // The Gray pointer follows the binary one a cycle later, on the edge that
  // writes the macro, so the reader never sees an entry before it is written.
  always_ff @(posedge cclk or negedge cclk_rst_n) begin
    if (!cclk_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      write_enable <= 1'b0;
    end else if (host_down) begin
      write_pointer <= '0;
      write_gray <= '0;
      write_enable <= 1'b0;
    end else begin
      write_gray <= to_gray(write_pointer);
      write_enable <= push;
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
    end
  end

  // Address and data are loaded in every cycle and used only with write_enable.
  // Record bits 63:62 and 57:56 are always 0, so they are not registered.
  always_ff @(posedge cclk or negedge cclk_rst_n) begin
    if (!cclk_rst_n) begin
      write_addr <= '0;
      write_data <= '0;
    end else begin
      write_addr <= write_pointer[LOG_ADDR_BITS-1:0];
      write_data <= {record[61:58], record[55:0]};
    end
  end

  // MACROS
  rcf_sram_2p_512x32 u_low (
    .write_clk (cclk),
    .write_en  (write_enable),
    .write_addr(write_addr),
    .write_data(write_data[31:0]),
    .read_clk  (hclk),
    .read_en   (read_enable),
    .read_addr (read_addr),
    .read_data (read_data[31:0])
  );

  rcf_sram_2p_512x32 u_high (
    .write_clk (cclk),
    .write_en  (write_enable),
    .write_addr(write_addr),
    .write_data({2'b00, write_data[59:56], 2'b00, write_data[55:32]}),
    .read_clk  (hclk),
    .read_en   (read_enable),
    .read_addr (read_addr),
    .read_data (read_data[63:32])
  );

  // READ SIDE
  rcf_sync #(
    .WIDTH (POINTER_BITS),
    .STAGES(POINTER_STAGES)
  ) u_write_pointer_sync (
    .clk  (hclk),
    .rst_n(hclk_rst_n),
    .d    (write_gray),
    .q    (write_gray_synced)
  );

  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      write_seen <= '0;
    end else begin
      write_seen <= from_gray(write_gray_synced);
    end
  end

  assign empty = core_down || (read_pointer == write_seen);

  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (core_down) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      read_gray <= to_gray(read_pointer);
      if (read && !empty) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // The macro address and enable come straight from registers, and its output
  // is captured with nothing in between, because the read access takes most
  // of the hclk period at the slow corner.
  always_ff @(posedge hclk or negedge hclk_rst_n) begin
    if (!hclk_rst_n) begin
      read_enable <= 1'b0;
      read_addr <= '0;
      read_capture <= 1'b0;
      read_done <= 1'b0;
      read_record <= '0;
    end else begin
      read_enable <= read && !empty;
      if (read) begin
        read_addr <= read_pointer[LOG_ADDR_BITS-1:0];
      end
      read_capture <= read_enable;
      read_done <= read_capture || (read && empty);
      if (read_capture) begin
        read_record <= read_data;
      end else if (read && empty) begin
        read_record <= '0;
      end
    end
  end

endmodule
