// Proof model of the SRAM wrapper that keeps only one symbolic word.
module rcf_sram_2p_512x32 (
  input  logic        write_clk,
  input  logic        write_en,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_clk,
  input  logic        read_en,
  input  logic [8:0]  read_addr,
  output logic [31:0] read_data
);

  // Both come from free inputs of the harness, since the instance has no
  // port for them.
  logic [8:0]  watch_addr;
  logic [31:0] other_data;

  assign watch_addr = rcf_bitmap_harness.tracked;
  assign other_data = rcf_bitmap_harness.free_data;
  logic [31:0] watch_data;               // no initial value, like the macro

  logic collision;

  assign collision = write_en && (write_addr == read_addr);

  always_ff @(posedge write_clk) begin
    if (write_en && write_addr == watch_addr) begin
      watch_data <= write_data;
    end
  end

  // Every other word, and a word read on the edge that writes it, reads
  // as any value.
  always_ff @(posedge read_clk) begin
    if (read_en) begin
      if (read_addr == watch_addr && !collision) begin
        read_data <= watch_data;
      end else begin
        read_data <= other_data;
      end
    end
  end

endmodule
