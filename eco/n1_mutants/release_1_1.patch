deliberate test bug: the release 1.1 register file, which has no DONE, must fail the N1 case
--- a/rtl/mgu_registers.v
+++ b/rtl/mgu_registers.v
@@ -74,7 +74,6 @@
   reg [1:0]  regions_open_q;
   reg        last_early_q;
   reg        last_missing_q;
-  reg        done_q;
   reg [31:0] regions_q;
   reg [31:0] stalls_q;
 
@@ -132,7 +131,7 @@
   wire [31:0] ctrl_value = {28'd0, ctrl_kernel_q, ctrl_format_q, ctrl_enable_q};
   wire [31:0] weights01_value = {4'd0, staged_weight1_q, 4'd0, staged_weight0_q};
   wire [31:0] weights23_value = {4'd0, staged_weight3_q, 4'd0, staged_weight2_q};
-  wire [31:0] status_value = {21'd0, done_q, last_missing_q, last_early_q, 4'd0, level, busy};
+  wire [31:0] status_value = {22'd0, last_missing_q, last_early_q, 4'd0, level, busy};
 
   reg [31:0] read_value;
 
@@ -254,7 +253,6 @@
       regions_open_q <= 2'd0;
       last_early_q <= 1'b0;
       last_missing_q <= 1'b0;
-      done_q <= 1'b0;
       regions_q <= 32'd0;
       stalls_q <= 32'd0;
     end else begin
@@ -273,13 +271,6 @@
       end else if (write_status && request_write_data[9]) begin
         last_missing_q <= 1'b0;
       end
-      // DONE is set by the event that counts REGIONS (finding N1 of the design
-      // review: BUSY alone never falls between back-to-back regions).
-      if (region_finished) begin
-        done_q <= 1'b1;
-      end else if (write_status && request_write_data[10]) begin
-        done_q <= 1'b0;
-      end
       if (region_finished) begin
         regions_q <= regions_next;
       end
