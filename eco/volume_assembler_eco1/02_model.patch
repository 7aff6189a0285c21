--- a/tb/va_model.sv
+++ b/tb/va_model.sv
@@ -311,6 +311,7 @@
         int          seam_west   [LANES];
         int          seam_east   [LANES];
         bit          plane_lossy;
+        bit          previous_plane_lossy;
 
         // outputs
         expected_t  expected[$];
@@ -370,11 +371,12 @@
                 got_run[l]   = 0;
                 won_union[l] = 0;
             end
-            line_index         = 0;
-            label_drop_count   = 0;
-            tag_mismatch_count = 0;
-            planes_started     = 0;
-            closes             = 0;
+            line_index           = 0;
+            label_drop_count     = 0;
+            tag_mismatch_count   = 0;
+            planes_started       = 0;
+            closes               = 0;
+            previous_plane_lossy = 0;
             new_epoch();
         endfunction
 
@@ -617,7 +619,8 @@
                 f.moment_x    = 0;
                 f.moment_p    = 0;
                 f.overflow    = 0;
-                f.lossy       = 0;
+                // a new label may continue an object that lost its runs in the plane before
+                f.lossy       = previous_plane_lossy;
                 f.epoch       = epoch;
             end
             f.count    = saturate(f.count + length, COUNT_MAX, f.overflow);
@@ -733,6 +736,7 @@
         function void label_plane(int plane, bit partial [LANES]);
             run_t runs      [LANES][$];
             bit   truncated [LANES];
+            bit   lossy_row [LANES];
             int   slot;
             slot = (plane % RING_SLOTS + RING_SLOTS) % RING_SLOTS;
             for (int k = 0; k < LANES; k++) begin
@@ -740,12 +744,13 @@
                 truncated[k] = 0;
                 if (lane_enabled[k])
                     extract_row(k, slot, partial[k], runs[k], truncated[k]);
+                lossy_row[k] = truncated[k] || partial[k];
             end
-            label_runs(plane, runs, truncated);
+            label_runs(plane, runs, lossy_row);
         endfunction
 
         // the rows' runs interleaved as the arbiter takes them, then the plane end
-        function void label_runs(int plane, run_t runs [LANES][$], bit truncated [LANES]);
+        function void label_runs(int plane, run_t runs [LANES][$], bit lossy_row [LANES]);
             int most;
             bit referenced [LABELS];
             plane_lossy = 0;
@@ -756,7 +761,7 @@
                 current_list[k].delete();
                 if (!lane_enabled[k])
                     continue;
-                if (truncated[k])
+                if (lossy_row[k])
                     plane_lossy = 1;
                 if (runs[k].size() > most)
                     most = runs[k].size();
@@ -774,13 +779,16 @@
             for (int k = 0; k < LANES; k++)
                 foreach (current_list[k][i])
                     referenced[current_list[k][i].label] = 1;
+            // A live root either had a run in this plane or closes at its end,
+            // and both take the flag. The closing one may have lost its runs here.
             if (plane_lossy)
                 for (int l = 0; l < LABELS; l++)
-                    if (allocated[l] && is_root[l] && got_run[l])
+                    if (allocated[l] && is_root[l])
                         feature[l].lossy = 1;
             end_plane(plane, referenced);
             for (int k = 0; k < LANES; k++)
                 previous_list[k] = current_list[k];
+            previous_plane_lossy = plane_lossy;
         endfunction
 
         local function void end_plane(int plane, bit referenced [LABELS]);
