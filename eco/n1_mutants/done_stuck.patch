deliberate test bug: DONE is never set, so STATUS bit 10 stays 0 after every region
--- a/rtl/mgu_registers.v
+++ b/rtl/mgu_registers.v
@@ -278,3 +278,3 @@
       if (region_finished) begin
-        done_q <= 1'b1;
+        done_q <= 1'b0;
       end else if (write_status && request_write_data[10]) begin
