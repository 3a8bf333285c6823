--- a/rtl/beckum_rcf.sv
+++ b/rtl/beckum_rcf.sv
@@ -448,6 +448,7 @@
   // PASS/FAIL
   logic [PINS-1:0] elbow_fail;
   logic [2*PINS-1:0] elbow_rsp;
+  logic [PINS-1:0] pf_enable;
 
   rcf_passfail_out u_passfail_out (
     .cclk      (cclk_int),
@@ -456,6 +457,7 @@
     .slice_rsp (slice_fail_rsp),
     .elbow_fail(elbow_fail),
     .elbow_rsp (elbow_rsp),
+    .pf_enable (pf_enable),
     .pf_fail   (pf_fail)
   );
 
@@ -526,7 +528,8 @@
     .pattern_active(pattern_active),
     .pattern_count (pattern_count),
     .log_level     (log_level),
-    .record_enable (record_enable)
+    .record_enable (record_enable),
+    .pf_enable     (pf_enable)
   );
 
 endmodule
--- a/rtl/rcf_passfail_out.sv
+++ b/rtl/rcf_passfail_out.sv
@@ -6,6 +6,7 @@
   input  logic                    rst_n,
   input  logic [PINS-1:0]         slice_fail,    // compare registers, cycle m+2
   input  logic [2*PINS-1:0]       slice_rsp,
+  input  logic [PINS-1:0]         pf_enable,     // PF_ENABLE1 and PF_ENABLE0
   output logic [PINS-1:0]         elbow_fail,    // cycle m+3
   output logic [2*PINS-1:0]       elbow_rsp,
   output logic [PINS-1:0]         pf_fail        // cycle m+4, at the north pins
@@ -25,11 +26,13 @@
   end
 
   // OUTPUT REGISTER
+  // A disabled pin's flag is held low here, after the elbow, so that fail
+  // records and counters still see every fail.
   always_ff @(posedge cclk or negedge rst_n) begin
     if (!rst_n) begin
       pf_fail <= '0;
     end else begin
-      pf_fail <= elbow_fail;
+      pf_fail <= elbow_fail & pf_enable;
     end
   end
 
--- a/rtl/rcf_top_regs.sv
+++ b/rtl/rcf_top_regs.sv
@@ -27,9 +27,16 @@
   input  logic [15:0]            pattern_count,
   input  logic [LOG_ADDR_BITS:0] log_level,
 
-  output logic                   record_enable
+  output logic                   record_enable,
+  output logic [PINS-1:0]        pf_enable
 );
 
+  // Release 1.1 registers. The package is shared with the slice, whose
+  // hardened layout stays as it is, so they are declared here.
+  localparam logic [9:0] TOP_PF_ENABLE0 = 10'h008;
+  localparam logic [9:0] TOP_PF_ENABLE1 = 10'h009;
+  localparam logic [15:0] TOP_ID_RELEASE = 16'hBEC2;
+
   logic write;
   logic [15:0] status;
   logic status_underrun;
@@ -53,6 +60,20 @@
     end
   end
 
+  // PF_ENABLE0 AND PF_ENABLE1
+  always_ff @(posedge cclk or negedge rst_n) begin
+    if (!rst_n) begin
+      pf_enable <= '1;
+    end else begin
+      if (write && reg_addr == TOP_PF_ENABLE0) begin
+        pf_enable[15:0] <= reg_wdata;
+      end
+      if (write && reg_addr == TOP_PF_ENABLE1) begin
+        pf_enable[31:16] <= reg_wdata;
+      end
+    end
+  end
+
   // STATUS
   // A new event in the cycle of a write-one-to-clear keeps its bit set.
   assign clear_status = write && (reg_addr == TOP_STATUS);
@@ -107,13 +128,15 @@
       reg_rvalid <= reg_valid && !reg_write;
       if (reg_valid && !reg_write) begin
         case (reg_addr)
-          TOP_ID:            reg_rdata <= TOP_ID_VALUE;
+          TOP_ID:            reg_rdata <= TOP_ID_RELEASE;
           TOP_CTRL:          reg_rdata <= {15'd0, record_enable};
           TOP_STATUS:        reg_rdata <= status;
           TOP_PATTERN_COUNT: reg_rdata <= pattern_count;
           TOP_DROP_COUNT:    reg_rdata <= dropped;
           TOP_PKT_COUNT:     reg_rdata <= packets;
           TOP_LOG_LEVEL:     reg_rdata <= {{(15-LOG_ADDR_BITS){1'b0}}, log_level};
+          TOP_PF_ENABLE0:    reg_rdata <= pf_enable[15:0];
+          TOP_PF_ENABLE1:    reg_rdata <= pf_enable[31:16];
           default:           reg_rdata <= '0;
         endcase
       end
