// Fail bitmap: read-modify-write of one word per cell position over two SRAMs.
module rcf_bitmap
  import rcf_slice_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 hit_valid,
  input  logic [WORD_BITS-1:0] hit_word,
  input  logic [CHAINS-1:0]    hit_chains,

  input  logic                 read_request,
  input  logic [WORD_BITS-1:0] read_word,
  input  logic                 read_cancel,
  output logic                 read_valid,
  output logic [CHAINS-1:0]    read_data,

  input  logic                 clear_request,   // already accepted
  input  logic                 clear_all,
  input  logic [WORD_BITS-1:0] clear_word,
  output logic                 clear_busy,
  output logic                 hits_in_flight
);

  // HOST OPERATION WAITING FOR A SLOT
  logic                 host_pending;
  logic                 host_is_clear;
  logic [WORD_BITS-1:0] host_word;
  logic                 host_issue;

  // SWEEP OF A FULL CLEAR
  logic                 sweep_busy;
  logic                 sweep_requested;
  logic [WORD_BITS-1:0] sweep_word;
  logic                 sweep_issue;
  logic                 sweep_advance;

  // STAGE 0 OPERATION
  logic                 read0;
  logic                 write0;
  logic                 merge0;
  logic                 host_read0;
  logic                 zero0;
  logic [WORD_BITS-1:0] read_word0;
  logic [WORD_BITS-1:0] write_word0;

  // STAGE 1
  logic                 read1;
  logic                 write1;
  logic                 merge1;
  logic                 host_read1;
  logic                 zero1;
  logic [WORD_BITS-1:0] read_word1;
  logic [WORD_BITS-1:0] write_word1;
  logic [CHAINS-1:0]    chains1;
  logic                 match_last;
  logic                 match_previous;

  // STAGE 2
  logic                 write2;
  logic                 merge2;
  logic                 host_read2;
  logic [WORD_BITS-1:0] write_word2;
  logic [CHAINS-1:0]    chains2;
  logic                 use_last;
  logic                 use_previous;
  logic                 use_memory;
  logic [CHAINS-1:0]    memory_data;     // SRAM read data, nothing in front
  logic [CHAINS-1:0]    base;
  logic [CHAINS-1:0]    write_data;

  // WRITES ALREADY MADE
  logic                 last_write;
  logic [WORD_BITS-1:0] last_word;
  logic [CHAINS-1:0]    last_data;
  logic [CHAINS-1:0]    previous_data;

  logic [CHAINS-1:0]    sram_read_data;

  // OPERATION SELECT
  // Hits take every slot they need. A host operation takes the next free
  // slot. A host read does not write, so the sweep writes in the same slot.
  assign host_issue = host_pending && !hit_valid;
  assign sweep_issue = sweep_busy && !hit_valid && !(host_pending && host_is_clear);

  always_comb begin
    read0 = 1'b0;
    write0 = 1'b0;
    merge0 = 1'b0;
    host_read0 = 1'b0;
    read_word0 = hit_word;
    write_word0 = hit_word;
    if (hit_valid) begin
      read0 = 1'b1;
      write0 = 1'b1;
      merge0 = 1'b1;
    end else if (host_pending && host_is_clear) begin
      write0 = 1'b1;
      write_word0 = host_word;
    end else begin
      if (host_pending) begin
        read0 = 1'b1;
        host_read0 = !read_cancel;
        read_word0 = host_word;
      end
      if (sweep_busy) begin
        write0 = 1'b1;
        write_word0 = sweep_word;
      end
    end
  end

  // Words at or above the sweep position are already cleared in effect, so
  // their memory content is ignored until the sweep has written them.
  assign zero0 = sweep_busy && (read_word0 >= sweep_word);

  // A hit on the sweep position writes that word itself, so the sweep
  // moves past it and never clears the hit afterwards.
  assign sweep_advance = sweep_issue || (hit_valid && hit_word == sweep_word);

  // A hit above the sweep position would be cleared later. The cell
  // position restarts at 0 and moves one word a half at most, so it never
  // passes the sweep.
  always_ff @(posedge clk) begin
    if (sweep_busy && hit_valid) begin
      assert (hit_word <= sweep_word);
    end
  end

  // HOST OPERATION REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      host_is_clear <= 1'b0;
      host_word <= '0;
    end else if (clear_request && !clear_all) begin
      host_pending <= 1'b1;
      host_is_clear <= 1'b1;
      host_word <= clear_word;
    end else if (read_request) begin
      host_pending <= !read_cancel;
      host_is_clear <= 1'b0;
      host_word <= read_word;
    end else if (host_issue || (read_cancel && !host_is_clear)) begin
      host_pending <= 1'b0;
    end
  end

  // SWEEP
  // The bitmap is unknown after power-up, so a core reset starts a sweep.
  // Only a sweep that the host asked for shows as busy, because words ahead
  // of the sweep already read as empty.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_busy <= 1'b1;
      sweep_requested <= 1'b0;
      sweep_word <= '0;
    end else if (clear_request && clear_all) begin
      sweep_busy <= 1'b1;
      sweep_requested <= 1'b1;
      sweep_word <= '0;
    end else if (sweep_busy && sweep_advance) begin
      sweep_word <= sweep_word + 1'b1;
      if (sweep_word == WORD_BITS'(WORDS - 1)) begin
        sweep_busy <= 1'b0;
        sweep_requested <= 1'b0;
      end
    end
  end

  assign clear_busy = (sweep_busy && sweep_requested) || (host_pending && host_is_clear);

  // STAGE 1 REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read1 <= 1'b0;
      write1 <= 1'b0;
      merge1 <= 1'b0;
      host_read1 <= 1'b0;
      zero1 <= 1'b0;
      read_word1 <= '0;
      write_word1 <= '0;
      chains1 <= '0;
    end else begin
      read1 <= read0;
      write1 <= write0;
      merge1 <= merge0;
      host_read1 <= host_read0;
      zero1 <= zero0;
      read_word1 <= read_word0;
      write_word1 <= write_word0;
      chains1 <= hit_chains;
    end
  end

  // FORWARDING SELECT
  // The write in this cycle's stage 2 lands after the stage 1 read, and the
  // write of the cycle before landed on the same edge as that read, when
  // the macro's read data is undefined. Both are taken from registers.
  assign match_last = write2 && (write_word2 == read_word1);
  assign match_previous = last_write && (last_word == read_word1);

  // STAGE 2 REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write2 <= 1'b0;
      merge2 <= 1'b0;
      host_read2 <= 1'b0;
      write_word2 <= '0;
      chains2 <= '0;
      use_last <= 1'b0;
      use_previous <= 1'b0;
      use_memory <= 1'b0;
    end else begin
      write2 <= write1;
      merge2 <= merge1;
      host_read2 <= host_read1 && !read_cancel;
      write_word2 <= write_word1;
      chains2 <= chains1;
      use_last <= read1 && match_last;
      use_previous <= read1 && !match_last && match_previous;
      use_memory <= read1 && !match_last && !match_previous && !zero1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_data <= '0;
    end else begin
      memory_data <= sram_read_data;
    end
  end

  // MERGE
  // Selects are registered and one-hot or zero, so an unknown read word
  // never passes a deselected input. Clears write zero.
  assign base = ({CHAINS{use_last}} & last_data)
              | ({CHAINS{use_previous}} & previous_data)
              | ({CHAINS{use_memory}} & memory_data);
  assign write_data = {CHAINS{merge2}} & (base | chains2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_write <= 1'b0;
      last_word <= '0;
      last_data <= '0;
      previous_data <= '0;
    end else begin
      last_write <= write2;
      last_word <= write_word2;
      last_data <= write_data;
      previous_data <= last_data;
    end
  end

  // HOST READ RESULT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_data <= '0;
    end else begin
      read_valid <= host_read2 && !read_cancel;
      if (host_read2 && !read_cancel) begin
        read_data <= base;
      end
    end
  end

  assign hits_in_flight = merge1 || merge2;

  // MEMORIES
  rcf_sram_2p_512x32 u_sram_low (
    .write_clk (clk),
    .write_en  (write2),
    .write_addr(write_word2),
    .write_data(write_data[31:0]),
    .read_clk  (clk),
    .read_en   (read0),
    .read_addr (read_word0),
    .read_data (sram_read_data[31:0])
  );

  rcf_sram_2p_512x32 u_sram_high (
    .write_clk (clk),
    .write_en  (write2),
    .write_addr(write_word2),
    .write_data(write_data[63:32]),
    .read_clk  (clk),
    .read_en   (read0),
    .read_addr (read_word0),
    .read_data (sram_read_data[63:32])
  );

endmodule
