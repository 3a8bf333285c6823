// Assembles in-band configuration packets into register bus writes.
module rcf_config_decoder
  import rcf_pkg::*;
(
  input  logic                   cclk,
  input  logic                   rst_n,
  input  logic [HALF_BITS-1:0]   half,
  input  logic                   half_present,

  // in-band write, cycle n+2, loaded into the bus registers
  output logic [PKT_TARGETS-1:0] inband_valid,
  output logic [9:0]             inband_addr,
  output logic [15:0]            inband_data,

  // status events
  output logic                   packet_seen,
  output logic                   packet_error,
  output logic [SLICES-1:0]      mask_late
);

  logic [1:0] kind;
  logic wide;
  logic start;
  logic narrow_valid;
  logic [2:0] narrow_bits;
  logic [26:0] narrow_shift;
  logic [3:0] narrow_count;
  logic narrow_done;
  logic wide_done;
  logic [PKT_BITS-2:0] packet;  // bit 29 is reserved and not kept
  logic packet_valid;
  logic [2:0] packet_target;
  logic [9:0] packet_addr;
  logic start_delayed;
  logic [SLICES-1:0] commit;
  logic [SLICES-1:0] commit_delayed;
  logic [SLICES-1:0] commit_delayed_twice;

  assign kind = half[CTL_KIND_LSB+1:CTL_KIND_LSB];
  assign wide = half_present && (kind == KIND_WIDE);
  assign start = half[CTL_START];
  assign narrow_valid = half[CTL_PKT_VALID];
  assign narrow_bits = half[CTL_PKT_LSB+2:CTL_PKT_LSB];

  // NARROW FRAMING
  // Wide halves and slots without a word leave the framing as it is.
  assign narrow_done = half_present && !wide && narrow_valid && (narrow_count == 4'(PKT_NIBBLES - 1));
  assign wide_done = wide && half[31];

  always_ff @(posedge cclk or negedge rst_n) begin
    if (!rst_n) begin
      narrow_shift <= '0;
      narrow_count <= '0;
      packet_error <= 1'b0;
    end else begin
      packet_error <= 1'b0;
      if (half_present && !wide) begin
        if (!narrow_valid) begin
          narrow_count <= '0;
          packet_error <= (narrow_count != 4'd0);
        end else if (narrow_done) begin
          narrow_count <= '0;
        end else begin
          narrow_shift <= {narrow_bits, narrow_shift[26:3]};
          narrow_count <= narrow_count + 4'd1;
        end
      end
    end
  end

  // PACKET REGISTER, CYCLE n+1
  always_ff @(posedge cclk or negedge rst_n) begin
    if (!rst_n) begin
      packet <= '0;
      packet_valid <= 1'b0;
      start_delayed <= 1'b0;
    end else begin
      packet_valid <= narrow_done || wide_done;
      start_delayed <= start;
      if (wide_done) begin
        packet <= half[PKT_BITS-2:0];
      end else if (narrow_done) begin
        packet <= {narrow_bits[1:0], narrow_shift};
      end
    end
  end

  assign packet_seen = packet_valid;
  assign packet_target = packet[28:26];
  assign packet_addr = packet[25:16];

  // WRITE REGISTER, CYCLE n+2
  // Targets 5 to 7 decode to no bus and are dropped here.
  always_ff @(posedge cclk or negedge rst_n) begin
    if (!rst_n) begin
      inband_valid <= '0;
      inband_addr <= '0;
      inband_data <= '0;
    end else begin
      for (int target = 0; target < PKT_TARGETS; target++) begin
        inband_valid[target] <= packet_valid && (packet_target == 3'(target));
      end
      if (packet_valid) begin
        inband_addr <= packet_addr;
        inband_data <= packet[15:0];
      end
    end
  end

  // MASK DEADLINE
  // A commit in the split register in cycle n is late for a start half in
  // cycles n to n+3. It is decoded in n+1, so the start of cycle n is taken
  // from start_delayed, and the window runs on for two more cycles.
  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      commit[slice] = packet_valid && (packet_target == 3'(slice)) && (packet_addr == ADDR_MASK_COMMIT);
    end
  end

  always_ff @(posedge cclk or negedge rst_n) begin
    if (!rst_n) begin
      commit_delayed <= '0;
      commit_delayed_twice <= '0;
      mask_late <= '0;
    end else begin
      commit_delayed <= commit;
      commit_delayed_twice <= commit_delayed;
      mask_late <= ({SLICES{start}} & (commit | commit_delayed | commit_delayed_twice))
                 | ({SLICES{start_delayed}} & commit);
    end
  end

endmodule
