deliberate test bug: a write of 1 to STATUS bit 10 no longer clears DONE
--- a/rtl/mgu_registers.v
+++ b/rtl/mgu_registers.v
@@ -279,4 +279,2 @@
         done_q <= 1'b1;
-      end else if (write_status && request_write_data[10]) begin
-        done_q <= 1'b0;
       end
