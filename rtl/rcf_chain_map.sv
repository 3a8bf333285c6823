// Compactor map and chain masks: failing pins to the hit chains of a half.
module rcf_chain_map
  import rcf_slice_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  map_write,
  input  logic [2:0]            map_pin,
  input  logic [2:0]            map_candidate,
  input  logic [6:0]            map_entry,       // enable in 6, chain in 5:0

  input  logic                  stage_write,
  input  logic [1:0]            stage_word,      // word 3 commits
  input  logic [15:0]           stage_data,

  input  logic                  pattern_first,   // START half in the expect register
  input  logic [PINS-1:0]       fail,

  output logic [CHAINS-1:0]     hit_chains,
  output logic                  hit_any,
  output logic [PINS*CANDIDATES*7-1:0] map_table,
  output logic [CHAINS-1:0]     mask_stage,
  output logic [CHAINS-1:0]     mask_active,
  output logic                  mask_pending
);

  logic [CANDIDATES-1:0]   entry_enable [PINS];
  logic [CHAIN_BITS-1:0]   entry_chain [PINS][CANDIDATES];
  logic [CHAINS-1:0]       mask_next;
  logic [CHAINS-1:0]       mask_waiting;
  logic                    commit;
  logic [CHAINS-1:0]       named;
  logic [CHAINS-1:0]       hit_next;

  // MAP TABLE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PINS; p++) begin
        entry_enable[p] <= '0;
        for (int c = 0; c < CANDIDATES; c++) begin
          entry_chain[p][c] <= '0;
        end
      end
    end else if (map_write) begin
      for (int p = 0; p < PINS; p++) begin
        for (int c = 0; c < CANDIDATES; c++) begin
          if (map_pin == 3'(p) && map_candidate == 3'(c)) begin
            entry_enable[p][c] <= map_entry[6];
            entry_chain[p][c] <= map_entry[5:0];
          end
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PINS; p++) begin
      for (int c = 0; c < CANDIDATES; c++) begin
        map_table[(p*CANDIDATES+c)*7 +: 7] = {entry_enable[p][c], entry_chain[p][c]};
      end
    end
  end

  // MASKS
  // The commit write carries the last word, so the pending mask takes it
  // from the bus rather than from the staging register.
  always_comb begin
    mask_next = mask_stage;
    mask_next[48 +: 16] = stage_data;
  end

  // Each staging word has a write decode of its own. Yosys writes a
  // part-select with a variable base on the left as a select that starts
  // below bit 0, which Verilator reads as zeros for every word but the first.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_stage <= '0;
    end else if (stage_write) begin
      for (int word = 0; word < 4; word++) begin
        if (stage_word == 2'(word)) begin
          mask_stage[16*word +: 16] <= stage_data;
        end
      end
    end
  end

  assign commit = stage_write && stage_word == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_waiting <= '0;
      mask_pending <= 1'b0;
      mask_active <= '0;
    end else begin
      if (pattern_first && mask_pending) begin
        mask_active <= mask_waiting;
      end
      if (commit) begin
        mask_waiting <= mask_next;
        mask_pending <= 1'b1;
      end else if (pattern_first) begin
        mask_pending <= 1'b0;
      end
    end
  end

  // HIT VECTOR
  always_comb begin
    named = '0;
    for (int p = 0; p < PINS; p++) begin
      for (int c = 0; c < CANDIDATES; c++) begin
        if (fail[p] && entry_enable[p][c]) begin
          named = named | (CHAINS'(1) << entry_chain[p][c]);
        end
      end
    end
    hit_next = named & ~mask_active;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_chains <= '0;
      hit_any <= 1'b0;
    end else begin
      hit_chains <= hit_next;
      hit_any <= |hit_next;
    end
  end

endmodule
