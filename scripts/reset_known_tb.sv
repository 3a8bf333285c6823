// Holds every control output of the top to known values after reset.
`timescale 1ns/1ps

module reset_known_tb;

  localparam real CCLK_PERIOD = 8.474;
  localparam real HCLK_PERIOD = 10.0;
  localparam real TCLK_PERIOD = 40.0;
  localparam real RESET_NS = 200.0;       // core_rst_n and host_rst_n need 120 ns
  localparam real HOST_RELEASE_NS = 23.3; // host reset ends a little after the core's
  localparam int CHECKED_CYCLES = 256;
  localparam int SLICES = 4;

  logic cclk = 1'b0;
  logic c2clk = 1'b0;
  logic rclk0 = 1'b0;
  logic rclk1 = 1'b0;
  logic hclk = 1'b0;
  logic tclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic host_rst_n = 1'b0;
  logic exp_ready;
  logic [31:0] pf_fail;
  logic host_req_ready;
  logic [31:0] host_rsp_data;
  logic host_rsp_valid;
  logic [7:0] scan_out;

  // CLOCKS
  // c2clk rises with every second rising edge of cclk. The response clocks
  // run at cclk's rate with their own phases.
  always #(CCLK_PERIOD / 2) cclk = ~cclk;
  always @(posedge cclk) c2clk <= ~c2clk;
  initial begin
    #(2.1);
    forever #(CCLK_PERIOD / 2) rclk0 = ~rclk0;
  end
  initial begin
    #(5.3);
    forever #(CCLK_PERIOD / 2) rclk1 = ~rclk1;
  end
  always #(HCLK_PERIOD / 2) hclk = ~hclk;
  always #(TCLK_PERIOD / 2) tclk = ~tclk;

  // DESIGN
  // Inputs are idle and known, so that every unknown value comes from a
  // register that reset leaves unknown.
  beckum_rcf dut (
    .cclk(cclk),
    .c2clk(c2clk),
    .rclk0(rclk0),
    .rclk1(rclk1),
    .hclk(hclk),
    .tclk(tclk),
    .core_rst_n(core_rst_n),
    .host_rst_n(host_rst_n),
    .exp_data('0),
    .exp_valid(1'b0),
    .exp_ready(exp_ready),
    .pf_fail(pf_fail),
    .rsp0('0),
    .rsp1('0),
    .rsp2('0),
    .rsp3('0),
    .host_req_data('0),
    .host_req_valid(1'b0),
    .host_req_ready(host_req_ready),
    .host_rsp_data(host_rsp_data),
    .host_rsp_valid(host_rsp_valid),
    .host_rsp_ready(1'b1),
    .scan_in('0),
    .scan_out(scan_out),
    .scan_en(1'b0),
    .scan_mode(1'b0)
  );

  // CONTROL OUTPUTS
  // The top's ports and each slice's read valid and fail flags, in one
  // vector so that one sample covers them all.
  localparam int WATCHED = 1 + 32 + 1 + 1 + 8 + SLICES * 9;
  logic [WATCHED-1:0] watched;
  string names [WATCHED];

  assign watched[0] = exp_ready;
  assign watched[32:1] = pf_fail;
  assign watched[33] = host_req_ready;
  assign watched[34] = host_rsp_valid;
  assign watched[42:35] = scan_out;
  assign watched[43] = dut.u_slice0.reg_rvalid;
  assign watched[51:44] = dut.u_slice0.pf_fail;
  assign watched[52] = dut.u_slice1.reg_rvalid;
  assign watched[60:53] = dut.u_slice1.pf_fail;
  assign watched[61] = dut.u_slice2.reg_rvalid;
  assign watched[69:62] = dut.u_slice2.pf_fail;
  assign watched[70] = dut.u_slice3.reg_rvalid;
  assign watched[78:71] = dut.u_slice3.pf_fail;

  initial begin
    names[0] = "exp_ready";
    for (int bit_index = 0; bit_index < 32; bit_index++) names[1 + bit_index] = $sformatf("pf_fail[%0d]", bit_index);
    names[33] = "host_req_ready";
    names[34] = "host_rsp_valid";
    for (int bit_index = 0; bit_index < 8; bit_index++) names[35 + bit_index] = $sformatf("scan_out[%0d]", bit_index);
    for (int slice = 0; slice < SLICES; slice++) begin
      names[43 + 9 * slice] = $sformatf("u_slice%0d.reg_rvalid", slice);
      for (int bit_index = 0; bit_index < 8; bit_index++) names[44 + 9 * slice + bit_index] = $sformatf("u_slice%0d.pf_fail[%0d]", slice, bit_index);
    end
  end

  // RESET AND CHECK
  // Both resets are asserted from the start and released apart, away from
  // any clock edge. Every watched bit is then sampled on both edges of
  // cclk and hclk, and must be 0 or 1 each time.
  int unknown_samples [WATCHED];
  realtime first_unknown [WATCHED];
  int samples;
  bit checking;

  task automatic sample();
    if (checking) begin
      samples++;
      for (int index = 0; index < WATCHED; index++) begin
        if ($isunknown(watched[index])) begin
          if (unknown_samples[index] == 0) first_unknown[index] = $realtime;
          unknown_samples[index]++;
        end
      end
    end
  endtask

  always @(cclk) sample();
  always @(hclk) sample();

  initial begin
    int failed;
    int report;
    #(RESET_NS);
    core_rst_n = 1'b1;
    #(HOST_RELEASE_NS);
    host_rst_n = 1'b1;
    #(1.0);
    checking = 1'b1;
    repeat (CHECKED_CYCLES) @(posedge cclk);
    checking = 1'b0;
    failed = 0;
    report = $fopen("report.txt", "w");
    $fdisplay(report, "output samples unknown first_unknown_ns");
    for (int index = 0; index < WATCHED; index++) begin
      if (unknown_samples[index] != 0) begin
        failed++;
        $fdisplay(report, "%s %0d %0d %.3f", names[index], samples, unknown_samples[index], first_unknown[index]);
      end
    end
    $fdisplay(report, "%0d control outputs sampled %0d times from %.1f ns on, %0d ever unknown",
              WATCHED, samples, RESET_NS + HOST_RELEASE_NS + 1.0, failed);
    $fclose(report);
    if (failed != 0) begin
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
