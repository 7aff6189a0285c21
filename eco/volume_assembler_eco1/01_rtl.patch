--- a/rtl/feature_accumulator.sv
+++ b/rtl/feature_accumulator.sv
@@ -172,6 +172,7 @@
     logic [SLOTS-1:0] recent;
     logic [3:0]       pins       [SLOTS];
     logic [3:0]       lossy_history;
+    logic             previous_lossy;
 
     // back-end stages
     logic                    stage_1_valid;
@@ -574,15 +575,19 @@
         result.x_max       = (run_last_column > x_max_pair) ? run_last_column : x_max_pair;
         result.plane_first = first_after;
         result.plane_last  = run_present ? stage_3.plane : last_before;
-        result.lossy       = lossy_a || lossy_b;
+        result.lossy       = lossy_a || lossy_b || (stage_3.new_label && previous_lossy);
         result.overflow    = operand_a.overflow || operand_b.overflow || wrapped
                           || count_total > 18'd65535 || sum_total > 30'h0FFF_FFFF
                           || moment_x_total > 28'h3FF_FFFF || moment_p_total > 26'h00F_FFFF;
     end
 
-    // records leave straight from the slot
+    // Records leave straight from the slot. Operations keep their order, so
+    // the flag of the last plane end belongs to the plane before the one
+    // being labeled. Its closes are the objects that got no run there, and
+    // its new labels may continue objects that lost their runs there, so a
+    // lossy plane may have cut either and marks both.
     assign record_valid = stage_3_valid && stage_3.close;
-    assign record_data  = {lossy_a, operand_a[126:0]};
+    assign record_data  = {lossy_a || (stage_3.close && previous_lossy), operand_a[126:0]};
 
     // ------------------------------------------------------------------------
     // Sequential state
@@ -722,6 +727,7 @@
         if (!rst_n) begin
             filled        <= '0;
             lossy_history <= 4'd0;
+            previous_lossy <= 1'b0;
             for (int i = 0; i < SLOTS; i++) begin
                 slot_data[i] <= '0;
             end
@@ -751,6 +757,7 @@
             end
             if (stage_3_valid && stage_3.plane_end) begin
                 lossy_history[stage_3.plane[1:0]] <= stage_3.lossy;
+                previous_lossy                    <= stage_3.lossy;
             end
         end
     end
--- a/rtl/run_arbiter.sv
+++ b/rtl/run_arbiter.sv
@@ -36,7 +36,7 @@
     localparam int LANE_POINTER = $clog2(LANE_DEPTH);
     localparam int PLANE_DEPTH  = 4;
 
-    // lane entry: {last, truncated, sum, end, start}
+    // lane entry: {last, lossy, sum, end, start}
     typedef logic [37:0] lane_entry_t;
     // item: {plane_end, lane, start, end, sum, plane, lossy}
     typedef logic [47:0] item_t;
@@ -119,9 +119,10 @@
                 logic [LANE_POINTER:0]   count_next;
                 logic [LANE_POINTER+2:0] committed;
 
-                // port capture, no logic ahead of the flops
+                // Port capture. A row end marked truncated or partial lacks
+                // runs of its plane, so either flag makes the plane lossy.
                 capture_valid[k] <= run_valid[k];
-                capture_data[k]  <= {run_last[k], run_truncated[k], run_sum[20*k +: 20],
+                capture_data[k]  <= {run_last[k], run_truncated[k] || run_partial[k], run_sum[20*k +: 20],
                                      run_end[8*k +: 8], run_start[8*k +: 8]};
 
                 if (!lane_enabled[k]) begin
