module rcf_slice (cclk, rclk, rst_n, rclk_rst_n, rsp, exp_code, exp_shift, exp_compare, exp_first, pat_active,
    reg_valid, reg_write, reg_addr, reg_wdata, reg_cancel, reg_rdata, reg_rvalid, pf_fail, fail_rsp,
    scan_in, scan_en, scan_out);
 input cclk;
 input rclk;
 input rst_n;
 input rclk_rst_n;
 input [15:0] rsp;
 input [15:0] exp_code;
 input exp_shift;
 input exp_compare;
 input exp_first;
 input pat_active;
 input reg_valid;
 input reg_write;
 input [9:0] reg_addr;
 input [15:0] reg_wdata;
 input reg_cancel;
 output [15:0] reg_rdata;
 output reg_rvalid;
 output [7:0] pf_fail;
 output [15:0] fail_rsp;
 input [1:0] scan_in;
 input scan_en;
 output [1:0] scan_out;

 wire chain0_a;
 wire chain0_b;
 wire chain1_a;
 wire low;

 sg13g2_tielo tie_low (.L_LO(low));
 sg13g2_sdfrbpq_1 first0 (.CLK(cclk), .D(low), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(chain0_a));
 sg13g2_sdfrbpq_1 second0 (.CLK(cclk), .D(low), .RESET_B(rst_n), .SCD(chain0_a), .SCE(scan_en), .Q(chain0_b));
 sg13g2_sdfrbpq_1 third0 (.CLK(cclk), .D(low), .RESET_B(rst_n), .SCD(chain0_b), .SCE(scan_en), .Q(scan_out[0]));
 // The scan enable of this flop is tied low, so it loads D in shift mode.
 sg13g2_sdfrbpq_1 first1 (.CLK(rclk), .D(low), .RESET_B(rclk_rst_n), .SCD(scan_in[1]), .SCE(low), .Q(chain1_a));
 sg13g2_sdfrbpq_1 second1 (.CLK(rclk), .D(low), .RESET_B(rclk_rst_n), .SCD(chain1_a), .SCE(scan_en), .Q(scan_out[1]));
endmodule
