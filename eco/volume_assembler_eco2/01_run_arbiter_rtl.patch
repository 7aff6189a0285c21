--- a/rtl/run_arbiter.sv
+++ b/rtl/run_arbiter.sv
@@ -71,8 +71,11 @@
     logic                    out_load;
     item_t                   out_item;
 
-    // planes started and not yet ended: {lanes, number}
+    // planes started and not yet ended: {lanes still awaited, number}, and
+    // whether a lane left the plane
     logic [11:0]             plane_queue [PLANE_DEPTH];
+    logic [PLANE_DEPTH-1:0]  plane_left;
+    logic [PLANE_DEPTH-1:0]  left_next;
     logic [1:0]              plane_read;
     logic [1:0]              plane_write;
     logic [2:0]              plane_count;
@@ -213,6 +216,14 @@
     assign in_plane      = plane_valid ? (current_lanes & lane_enabled) : 4'd0;
     assign all_done      = plane_valid && ((lane_done | ~in_plane) == 4'hF);
 
+    // A plane's lanes drop out of its set once their row end is taken, so a
+    // disabled lane still in a set leaves that plane before its row end
+    always_comb begin
+        for (int i = 0; i < PLANE_DEPTH; i++) begin
+            left_next[i] = plane_left[i] || (plane_queue[i][11:8] & ~lane_enabled) != 4'd0;
+        end
+    end
+
     always_comb begin
         for (int k = 0; k < 4; k++) begin
             candidate[k]    = head_valid[k] && !lane_head[k][37] && in_plane[k] && !lane_done[k];
@@ -247,7 +258,9 @@
 
     always_comb begin
         if (emit_plane_end) begin
-            out_item = {1'b1, 2'd0, 8'd0, 8'd0, 20'd0, current_plane, plane_lossy};
+            // The last awaited lane may leave in the cycle of the plane end
+            out_item = {1'b1, 2'd0, 8'd0, 8'd0, 20'd0, current_plane,
+                        plane_lossy || left_next[plane_read]};
         end else begin
             out_item = {1'b0, grant, lane_head[grant][7:0], lane_head[grant][15:8],
                         lane_head[grant][35:16], current_plane, 1'b0};
@@ -262,13 +275,24 @@
             plane_read   <= 2'd0;
             plane_write  <= 2'd0;
             plane_count  <= 3'd0;
+            plane_left   <= '0;
             for (int i = 0; i < PLANE_DEPTH; i++) begin
                 plane_queue[i] <= '0;
             end
         end else begin
+            // A lane that left a plane stays out of it, also once enabled again
+            for (int i = 0; i < PLANE_DEPTH; i++) begin
+                if (plane_start && plane_write == 2'(i)) begin
+                    plane_queue[i] <= {lane_enabled, plane_number};
+                    plane_left[i]  <= 1'b0;
+                end else begin
+                    plane_queue[i][11:8] <= plane_queue[i][11:8] & lane_enabled
+                                          & ~(plane_read == 2'(i) ? take_row_end : 4'd0);
+                    plane_left[i]        <= left_next[i];
+                end
+            end
             if (plane_start) begin
-                plane_queue[plane_write] <= {lane_enabled, plane_number};
-                plane_write              <= plane_write + 2'd1;
+                plane_write <= plane_write + 2'd1;
             end
             if (emit_plane_end) begin
                 plane_read  <= plane_read + 2'd1;
