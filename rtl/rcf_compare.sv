// Compare of expect codes against comparator bits, with the fail register.
module rcf_compare
  import rcf_slice_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [2*PINS-1:0] exp_code,
  input  logic              compare,      // a compared half of an active pattern
  input  logic [2*PINS-1:0] rsp,
  output logic [PINS-1:0]   fail,
  output logic [PINS-1:0]   fail_map,     // same flags, for the chain map
  output logic [2*PINS-1:0] fail_rsp
);

  logic [PINS-1:0] pin_fail;

  // CODE CHECK
  // rsp[2p] is the high comparator and rsp[2p+1] the low one.
  always_comb begin
    for (int p = 0; p < PINS; p++) begin
      unique case (exp_code[2*p +: 2])
        2'd1:    pin_fail[p] = !(rsp[2*p+1] && !rsp[2*p]);
        2'd2:    pin_fail[p] = !(!rsp[2*p+1] && rsp[2*p]);
        2'd3:    pin_fail[p] = rsp[2*p+1] || rsp[2*p];
        default: pin_fail[p] = 1'b0;
      endcase
    end
  end

  // FAIL REGISTER
  // The flags are held twice, so the output pins do not carry the load of
  // the chain map's decoders.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
      fail_map <= '0;
      fail_rsp <= '0;
    end else begin
      fail <= compare ? pin_fail : '0;
      fail_map <= compare ? pin_fail : '0;
      fail_rsp <= rsp;
    end
  end

endmodule
