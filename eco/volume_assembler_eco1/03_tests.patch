--- a/tb/volume_assembler_tb.sv
+++ b/tb/volume_assembler_tb.sv
@@ -85,6 +85,7 @@
         int        watch_low;
         int        watch_high;
         int        watch_hits;
+        int        watch_lossy;
 
         function new(va_model model, string test_name);
             this.model     = model;
@@ -178,9 +179,11 @@
             r = unpack_record(bits);
             received_count++;
             overflow_count += r.overflow;
-            // records that touch columns where no object may appear
-            if (int'(r.x_max) >= watch_low && int'(r.x_min) <= watch_high)
+            // records that touch the watched columns
+            if (int'(r.x_max) >= watch_low && int'(r.x_min) <= watch_high) begin
                 watch_hits++;
+                watch_lossy += r.lossy;
+            end
             if (trace)
                 note($sformatf("record %s", record_text(r)));
             if (!accept(r))
@@ -2400,6 +2403,104 @@
     endtask
 
     // ------------------------------------------------------------------------
+    // Test: lossy planes from partial and truncated rows
+    // ------------------------------------------------------------------------
+    task automatic watch_columns(int low, int high);
+        board.watch_low   = low;
+        board.watch_high  = high;
+        board.watch_hits  = 0;
+        board.watch_lossy = 0;
+    endtask
+
+    // Partial rows make a plane lossy. A SHEAR write restarts lane 2 under an
+    // object across seam 512. Every record with a run in the seven partial
+    // planes, closed by one of them or started in the plane after them must
+    // carry the lossy flag.
+    task automatic partial_rows_at_seam();
+        int first;
+        int partial_first;
+        first         = line_sequence;
+        partial_first = first + 5;
+
+        // seam object over the seven partial planes, a lane 1 bystander, a lane 2 object cut in two
+        scene.rect(first + 2, partial_first + 11, 490, 530);
+        scene.rect(partial_first + 2, partial_first + 4, 300, 320);
+        scene.rect(first + 2, partial_first + 9, 600, 620);
+        watch_columns(511, 512);
+
+        // The write lands well inside line partial_first, so the bench and the
+        // block restart lane 2 between the same two starts.
+        send_lines_background(20);
+        wait_line(partial_first + 1);
+        #(line_period * 0.4);
+        reg_write(lane_address(2, LREG_SHEAR0), shear_written[2][0]);
+        model.write_shear(2, 0, shear_written[2][0]);
+        join_background();
+        drain();
+
+        check_counters("partial rows at a seam", 0, 0, 0);
+        note($sformatf("SHEAR write to lane 2 under an object across seam 512: %0d of %0d seam records lossy",
+                       board.watch_lossy, board.watch_hits));
+        if (board.watch_hits != 1 || board.watch_lossy != 1)
+            fail($sformatf("object across seam 512 with partial rows in lane 2: %0d of %0d records lossy, 1 of 1 expected",
+                           board.watch_lossy, board.watch_hits));
+        watch_columns(1, 0);
+        clear_counters();
+    endtask
+
+    // An object that loses its only run of a plane to a row of more than 64
+    // runs closes at the end of that plane, and its continuation starts in the
+    // next plane. Both records must carry the lossy flag.
+    task automatic object_lost_to_truncated_row();
+        int first;
+        int plane;
+        first = line_sequence;
+        plane = first + 5;
+
+        // A comb of 64 teeth ahead of the object in lane 1, so its run is the
+        // 65th and is dropped. The bar above the teeth keeps them one object.
+        // As 64 objects closing together they lose about 15 records to the
+        // pending map.
+        scene.set(plane - 1, 256, 383);
+        for (int i = 0; i < 64; i++)
+            scene.set(plane, 256 + 2 * i, 256 + 2 * i);
+        scene.rect(plane - 3, plane + 2, 456, 486);
+        // lane 2 objects ending the plane before the truncated one and in it
+        scene.rect(plane - 3, plane - 2, 700, 720);
+        scene.rect(plane - 2, plane - 1, 730, 750);
+        watch_columns(456, 486);
+
+        send_lines(12);
+        drain();
+
+        check_counters("object lost to a truncated row", 0, 0, 0);
+        note($sformatf("object without a run in a truncated plane: %0d of %0d records over columns 456 to 486 lossy",
+                       board.watch_lossy, board.watch_hits));
+        if (board.watch_hits != 2 || board.watch_lossy != 2)
+            fail($sformatf("object cut by a truncated plane: %0d of %0d records lossy, 2 of 2 expected",
+                           board.watch_lossy, board.watch_hits));
+        watch_columns(1, 0);
+        clear_counters();
+    endtask
+
+    // Lanes 0 and 3 stay disabled, so only two correction tables are written.
+    task automatic test_lossy();
+        random_configuration(0, 0);
+        for (int k = 1; k <= 2; k++) begin
+            program_lane(k);
+            program_table(k);
+        end
+        enable_lanes(4'b0110);
+        set_skew(12);
+        board.strict_epoch = model.epoch;
+        settle_alignment(8);
+        clear_counters();
+
+        partial_rows_at_seam();
+        object_lost_to_truncated_row();
+    endtask
+
+    // ------------------------------------------------------------------------
     // Main
     // ------------------------------------------------------------------------
     initial begin
@@ -2440,6 +2541,7 @@
             "topology":     test_topology();
             "backpressure": test_backpressure();
             "lanes":        test_lanes();
+            "lossy":        test_lossy();
             default:        known = 0;
         endcase
         if (!known)
