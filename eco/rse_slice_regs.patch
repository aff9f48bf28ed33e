--- a/rtl/slice/rse_slice_regs.v
+++ b/rtl/slice/rse_slice_regs.v
@@ -147,11 +147,19 @@
     wire        count_event = error_event | (|corrected_words);
     wire [16:0] corrected_sum = {1'b0, corrected_count} + {14'd0, corrected_words};
 
+    // a write takes its fields off first, stopping at zero, and the events of
+    // its own cycle are added after, so that none is lost
+    wire        errors_write = store & (request_address == 8'h01) & ~reset;
+    wire [16:0] error_left = {1'b0, error_count} - {1'b0, request_data[15:0]};
+    wire [16:0] corrected_left = {1'b0, corrected_count} - {1'b0, request_data[31:16]};
+    wire [16:0] error_written = {1'b0, error_left[16] ? 16'd0 : error_left[15:0]} + {16'd0, error_event};
+    wire [16:0] corrected_written = {1'b0, corrected_left[16] ? 16'd0 : corrected_left[15:0]} + {14'd0, corrected_words};
+
     wire clk_errors;
 
     rse_clock_gate u_gate_errors (
         .clk         (clk),
-        .enable      (count_event | reset),
+        .enable      (count_event | errors_write | reset),
         .test_enable (scan_en),
         .gated_clk   (clk_errors)
     );
@@ -160,6 +168,9 @@
         if (reset) begin
             error_count <= 16'd0;
             corrected_count <= 16'd0;
+        end else if (errors_write) begin
+            error_count <= error_written[16] ? 16'hffff : error_written[15:0];
+            corrected_count <= corrected_written[16] ? 16'hffff : corrected_written[15:0];
         end else begin
             if (error_event & ~(&error_count))
                 error_count <= error_count + 16'd1;
