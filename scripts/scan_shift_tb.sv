// Shifts a random pattern through every scan chain of a netlist.
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef BECKUM_RCF
  localparam int CHAINS = 8;
`else
  localparam int CHAINS = 2;
`endif
  localparam real PERIOD = 40.0;

  logic tclk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sampled;
  int cycles;
  int log_file;

  always #(PERIOD / 2) tclk = ~tclk;

  // DESIGN IN SHIFT MODE
  // Resets are held off and every other input is low. Functional clocks are
  // held low at the top, where the clock muxes select tclk.
`ifdef BECKUM_RCF
  beckum_rcf dut (
    .cclk(1'b0),
    .c2clk(1'b0),
    .rclk0(1'b0),
    .rclk1(1'b0),
    .hclk(1'b0),
    .tclk(tclk),
    .core_rst_n(1'b1),
    .host_rst_n(1'b1),
    .exp_data('0),
    .exp_valid(1'b0),
    .exp_ready(),
    .pf_fail(),
    .rsp0('0),
    .rsp1('0),
    .rsp2('0),
    .rsp3('0),
    .host_req_data('0),
    .host_req_valid(1'b0),
    .host_req_ready(),
    .host_rsp_data(),
    .host_rsp_valid(),
    .host_rsp_ready(1'b0),
    .scan_mode(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  rcf_slice dut (
    .cclk(tclk),
    .rclk(tclk),
    .rst_n(1'b1),
    .rclk_rst_n(1'b1),
    .rsp('0),
    .exp_code('0),
    .exp_shift(1'b0),
    .exp_compare(1'b0),
    .exp_first(1'b0),
    .pat_active(1'b0),
    .reg_valid(1'b0),
    .reg_write(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .reg_cancel(1'b0),
    .reg_rdata(),
    .reg_rvalid(),
    .pf_fail(),
    .fail_rsp(),
    .scan_in(scan_in),
    .scan_en(scan_en),
    .scan_out(scan_out)
  );
`endif

  // SHIFT AND RECORD
  // A quarter period after each rising edge the outputs are sampled and
  // then the inputs change, away from the falling edge on which the
  // elastic buffer's flops shift.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles");
    end
    log_file = $fopen("shift.txt", "w");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge tclk);
      #(PERIOD / 4);
      sampled = scan_out;
      scan_in = CHAINS'($urandom);
      $fdisplay(log_file, "%0d %b %b", cycle, scan_in, sampled);
    end
    $fclose(log_file);
    $finish;
  end

endmodule
