// Expect input register on c2clk with the word toggle and ready.
module rcf_expect_in (
  input  logic         c2clk,
  input  logic         rst_n,          // c2clk domain
  input  logic         core_running,   // cclk domain out of reset
  input  logic [143:0] exp_data,
  input  logic         exp_valid,
  output logic         exp_ready,
  output logic [143:0] word,
  output logic         word_toggle
);

  logic accept;

  assign accept = exp_valid && exp_ready;

  // READY
  // core_running comes from the cclk reset synchronizer. c2clk is a related
  // clock with aligned edges, so this is an ordinary timed path.
  always_ff @(posedge c2clk or negedge rst_n) begin
    if (!rst_n) begin
      exp_ready <= 1'b0;
    end else begin
      exp_ready <= core_running;
    end
  end

  // WORD AND TOGGLE
  // The word is loaded in every cycle and only the toggle marks a transfer.
  // The splitter reads half 1 on the edge that loads the next word, where it
  // still sees the old one.
  always_ff @(posedge c2clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
      word_toggle <= 1'b0;
    end else begin
      word <= exp_data;
      if (accept) begin
        word_toggle <= !word_toggle;
      end
    end
  end

endmodule
