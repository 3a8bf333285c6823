// Elastic buffer of the response bits from rclk to cclk, with the response delay.
module rcf_elastic_buffer
  import rcf_slice_pkg::*;
(
  input  logic                   rclk,
  input  logic                   rclk_rst_n,
  input  logic [2*PINS-1:0]      rsp,

  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [2:0]             fill_level,
  input  logic [3:0]             rsp_delay,
  input  logic                   restart,
  output logic [2*PINS-1:0]      rsp_out,
  output logic                   running,
  output logic [2:0]             fill_status,
  output logic                   slip
);

  // WRITE SIDE
  // Every register here runs on the falling edge of rclk, which puts the
  // capture in the middle of the response eye. The pins feed one capture
  // register only, since the eye leaves about 1 ns after the port budget.
  logic [2*PINS-1:0]      captured;
  logic [2*PINS-1:0]      entry [EB_DEPTH];
  logic [EB_PTR_BITS-1:0] write_ptr;
  logic [EB_PTR_BITS-1:0] write_ptr_next;
  logic [EB_PTR_BITS-1:0] write_gray;

  assign write_ptr_next = write_ptr + 1'b1;

  always_ff @(negedge rclk) begin
    captured <= rsp;
    entry[write_ptr[EB_PTR_BITS-2:0]] <= captured;
  end

  always_ff @(negedge rclk or negedge rclk_rst_n) begin
    if (!rclk_rst_n) begin
      write_ptr <= '0;
      write_gray <= '0;
    end else begin
      write_ptr <= write_ptr_next;
      write_gray <= write_ptr_next ^ (write_ptr_next >> 1);
    end
  end

  // POINTER CROSSING
  logic [EB_PTR_BITS-1:0] write_gray_sync;
  logic [EB_PTR_BITS-1:0] write_ptr_sync;

  rcf_sync #(
    .WIDTH (EB_PTR_BITS),
    .STAGES(2)
  ) u_write_ptr_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (write_gray),
    .q    (write_gray_sync)
  );

  always_comb begin
    write_ptr_sync[EB_PTR_BITS-1] = write_gray_sync[EB_PTR_BITS-1];
    for (int i = EB_PTR_BITS - 2; i >= 0; i--) begin
      write_ptr_sync[i] = write_ptr_sync[i+1] ^ write_gray_sync[i];
    end
  end

  // READ SIDE
  logic [EB_PTR_BITS-1:0] read_ptr;
  logic [EB_PTR_BITS-1:0] fill;
  logic [2*PINS-1:0]      read_data;
  logic                   start;

  assign fill = write_ptr_sync - read_ptr;
  assign start = !running && (fill >= {1'b0, fill_level});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      read_ptr <= '0;
      read_data <= '0;
    end else if (restart) begin
      running <= 1'b0;
      read_ptr <= write_ptr_sync;
      read_data <= '0;
    end else if (running || start) begin
      running <= 1'b1;
      read_ptr <= read_ptr + 1'b1;
      read_data <= entry[read_ptr[EB_PTR_BITS-2:0]];
    end
  end

  // SLIP CHECK
  logic [EB_PTR_BITS-1:0] fill_low;
  logic [EB_PTR_BITS-1:0] fill_high;

  assign fill_low = {1'b0, fill_level} - 1'b1;
  assign fill_high = {1'b0, fill_level} + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slip <= 1'b0;
      fill_status <= '0;
    end else begin
      slip <= running && !restart && (fill < fill_low || fill > fill_high);
      fill_status <= fill[EB_PTR_BITS-1] ? 3'd7 : fill[2:0];
    end
  end

  // RESPONSE DELAY
  logic [2*PINS-1:0] delay_line [DELAY_STAGES];
  logic [2*PINS-1:0] delayed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DELAY_STAGES; i++) begin
        delay_line[i] <= '0;
      end
    end else begin
      delay_line[0] <= read_data;
      for (int i = 1; i < DELAY_STAGES; i++) begin
        delay_line[i] <= delay_line[i-1];
      end
    end
  end

  always_comb begin
    delayed = read_data;
    for (int i = 0; i < DELAY_STAGES; i++) begin
      if (rsp_delay == 4'(i + 1)) begin
        delayed = delay_line[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_out <= '0;
    end else begin
      rsp_out <= delayed;
    end
  end

endmodule
