// Elbow and output registers for the slices' pass/fail flags and comparator bits.
module rcf_passfail_out
  import rcf_pkg::*;
(
  input  logic                    cclk,
  input  logic                    rst_n,
  input  logic [PINS-1:0]         slice_fail,    // compare registers, cycle m+2
  input  logic [2*PINS-1:0]       slice_rsp,
  output logic [PINS-1:0]         elbow_fail,    // cycle m+3
  output logic [2*PINS-1:0]       elbow_rsp,
  output logic [PINS-1:0]         pf_fail        // cycle m+4, at the north pins
);

  // ELBOW REGISTER
  // Every slice passes exactly one register here, so the 32 flags of a half
  // stay together whichever arm they come from.
  always_ff @(posedge cclk or negedge rst_n) begin
    if (!rst_n) begin
      elbow_fail <= '0;
      elbow_rsp <= '0;
    end else begin
      elbow_fail <= slice_fail;
      elbow_rsp <= slice_rsp;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge cclk or negedge rst_n) begin
    if (!rst_n) begin
      pf_fail <= '0;
    end else begin
      pf_fail <= elbow_fail;
    end
  end

endmodule
