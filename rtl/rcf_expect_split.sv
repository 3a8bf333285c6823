// Splits each expect word into two cclk halves in the split register.
module rcf_expect_split
  import rcf_pkg::*;
(
  input  logic                 cclk,
  input  logic                 rst_n,
  input  logic [143:0]         word,          // c2clk register
  input  logic                 word_toggle,   // c2clk register
  output logic [HALF_BITS-1:0] half,
  output logic                 half_present,  // the half came with a word
  output logic                 slot_missed    // half 0 of a c2clk slot with no word
);

  logic toggle_seen;
  logic locked;       // slot phase known from the first word
  logic second;       // this edge takes half 1
  logic word_taken;   // the current slot has a word
  logic new_word;
  logic take_first;
  logic [HALF_BITS-1:0] selected;

  // SLOT PHASE
  // The toggle only changes at a c2clk edge, so cclk first sees it one cycle
  // later. That edge takes half 0 and the next one half 1, whichever cclk edge
  // left reset first. Half 1 is read on the c2clk edge that loads the next word,
  // where the c2clk register still holds the old one.
  assign new_word = (word_toggle != toggle_seen);
  assign take_first = !second && new_word;

  always_ff @(posedge cclk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      locked <= 1'b0;
      second <= 1'b0;
      word_taken <= 1'b0;
    end else if (second) begin
      second <= 1'b0;
    end else begin
      toggle_seen <= word_toggle;
      locked <= locked || new_word;
      second <= locked || new_word;
      word_taken <= new_word;
    end
  end

  // SPLIT REGISTER
  assign selected = second ? word[2*HALF_BITS-1:HALF_BITS] : word[HALF_BITS-1:0];

  always_ff @(posedge cclk or negedge rst_n) begin
    if (!rst_n) begin
      half <= '0;
      half_present <= 1'b0;
      slot_missed <= 1'b0;
    end else begin
      half[CODE_BITS-1:0] <= selected[CODE_BITS-1:0];
      if (take_first || (second && word_taken)) begin
        half[HALF_BITS-1:CODE_BITS] <= selected[HALF_BITS-1:CODE_BITS];
        half_present <= 1'b1;
      end else begin
        half[HALF_BITS-1:CODE_BITS] <= '0;
        half_present <= 1'b0;
      end
      slot_missed <= !second && !new_word && locked;
    end
  end

endmodule
