--- a/tb/volume_assembler_tb.sv
+++ b/tb/volume_assembler_tb.sv
@@ -157,6 +157,8 @@
             for (int i = scan_from; i < index; i++) begin
                 if (model.expected[i].matched)
                     continue;
+                if (model.outcome_skipped(i, e))
+                    continue;
                 if (model.expected[i].close_epoch < e.close_epoch ||
                     (model.expected[i].close_epoch == e.close_epoch && model.expected[i].close_plane < e.close_plane)) begin
                     model.expected[i].matched = 1;
@@ -167,6 +169,7 @@
                 end
             end
             model.expected[index].matched = 1;
+            model.outcome_taken(index);
             last_epoch = e.close_epoch;
             last_close = e.close_plane;
             while (scan_from < model.expected.size() && model.expected[scan_from].matched)
@@ -186,6 +189,16 @@
             end
             if (trace)
                 note($sformatf("record %s", record_text(r)));
+            // a record that came before the model relabeled a plane that a lane left is tried again first
+            if (model.relabeled) begin
+                record_t waiting [$];
+                waiting         = received;
+                model.relabeled = 0;
+                received.delete();
+                foreach (waiting[i])
+                    if (!accept(waiting[i]))
+                        received.push_back(waiting[i]);
+            end
             if (!accept(r))
                 received.push_back(r);
         endfunction
@@ -213,6 +226,7 @@
                                                record_text(model.expected[j].rec)));
                 end
             missing_now = 0;
+            model.settle_outcomes();
             for (int i = scan_from; i < model.expected.size(); i++)
                 if (!model.expected[i].matched) begin
                     model.expected[i].matched = 1;
@@ -719,6 +733,8 @@
             cfg_write <= host_write;
             cfg_addr  <= host_address;
             cfg_wdata <= host_wdata;
+            if (host_write && model != null)
+                lane_write(host_address, host_wdata);
             guard = 0;
             forever begin
                 @(posedge cfg_clk);
@@ -925,6 +941,96 @@
     end
 
     // ------------------------------------------------------------------------
+    // Run port timing from the bench's own accesses and lines
+    // ------------------------------------------------------------------------
+    // A LANE_CTRL write that clears the enable lowers the partition's
+    // lane_enabled WRITE_LATENCY core cycles after the host drives cfg_req,
+    // one cycle either way. An idle host drives a request two cfg_clk edges
+    // after it is asked, plus its input delay.
+    localparam int  WRITE_LATENCY = 18;
+    localparam real HOST_DRIVE_NS = 80.0 + CFG_INPUT_DELAY_NS;
+
+    longint disable_estimate [LANES] = '{default: -1};
+
+    function automatic longint cycle_at(realtime t);
+        return longint'($floor(t / core_period + 0.5));
+    endfunction
+
+    function automatic void lane_write(bit [7:0] address, bit [31:0] wdata);
+        for (int k = 0; k < LANES; k++)
+            if (address == lane_address(k, LREG_CTRL) && !wdata[0]) begin
+                disable_estimate[k] = core_cycles + WRITE_LATENCY;
+                model.disable_at(k, disable_estimate[k], 1);
+            end
+    endfunction
+
+    // the start of line p + 1, which begins the rows of scene plane p, from the markers of the lanes in it
+    function automatic longint start_from_markers(int line, bit [LANES-1:0] lanes);
+        realtime latest;
+        latest = 0;
+        for (int k = 0; k < LANES; k++)
+            if (lanes[k] && marker_at[k].exists(line) && marker_at[k][line] > latest)
+                latest = marker_at[k][line];
+        return cycle_at(latest) + START_DELAY;
+    endfunction
+
+`ifdef ARBITER_PROBES
+    // White-box check of the estimates at the partitions' run ports. It
+    // reaches inside the design, so the sign-off bench leaves it out.
+    bit [LANES-1:0] port_enabled = 0;
+    longint         port_start [LANES] = '{default: 0};
+    longint         plane_ends [$];
+    bit             plane_end_lossy = 0;
+    int             estimate_errors = 0;
+
+    always @(negedge core_clk) begin
+        bit [LANES-1:0] started;
+        bit [LANES-1:0] enabled;
+        bit [LANES-1:0] shown;
+        bit [LANES-1:0] last;
+        started = {dut.u_lane3.align_start, dut.u_lane2.align_start, dut.u_lane1.align_start, dut.u_lane0.align_start};
+        enabled = {dut.u_lane3.lane_enabled, dut.u_lane2.lane_enabled, dut.u_lane1.lane_enabled, dut.u_lane0.lane_enabled};
+        shown   = {dut.u_lane3.run_valid, dut.u_lane2.run_valid, dut.u_lane1.run_valid, dut.u_lane0.run_valid};
+        last    = {dut.u_lane3.run_last, dut.u_lane2.run_last, dut.u_lane1.run_last, dut.u_lane0.run_last};
+        if (model == null || core_rst_n !== 1'b1 || test_name != "dropout") begin
+            port_enabled = 0;
+        end else begin
+            if (dut.u_run_arbiter.emit_plane_end === 1'b1) begin
+                plane_ends.push_back(core_cycles);
+                if (plane_ends.size() > 16)
+                    void'(plane_ends.pop_front());
+                plane_end_lossy = dut.u_run_arbiter.out_item[0];
+            end
+            for (int k = 0; k < LANES; k++) begin
+                longint earliest;
+                longint latest;
+                if (started[k] === 1'b1) begin
+                    port_start[k] = core_cycles;
+                    if (enabled[k] && !model.start_window(core_cycles)) begin
+                        $display("PROBE lane %0d start in cycle %0d outside every estimate", k, core_cycles);
+                        estimate_errors++;
+                    end
+                end
+                if (shown[k] === 1'b1 && last[k] === 1'b1 &&
+                    model.row_end_window(k, port_start[k], earliest, latest) &&
+                    (core_cycles < earliest || core_cycles > latest)) begin
+                    $display("PROBE lane %0d row end in cycle %0d, estimated %0d to %0d", k, core_cycles, earliest,
+                             latest);
+                    estimate_errors++;
+                end
+                if (port_enabled[k] && !enabled[k] &&
+                    (core_cycles < disable_estimate[k] - 1 || core_cycles > disable_estimate[k] + 1)) begin
+                    $display("PROBE lane %0d disabled in cycle %0d, estimated %0d", k, core_cycles,
+                             disable_estimate[k]);
+                    estimate_errors++;
+                end
+            end
+            port_enabled = enabled;
+        end
+    end
+`endif
+
+    // ------------------------------------------------------------------------
     // Counters against the model
     // ------------------------------------------------------------------------
     int base_label_drop = 0;
@@ -2669,6 +2775,326 @@
     endtask
 
     // ------------------------------------------------------------------------
+    // Test: a lane leaving a plane
+    // ------------------------------------------------------------------------
+    // Every position below is taken from the estimates of the model's run
+    // port timing, and each disable stays clear of the cycles in which its
+    // outcome could go either way.
+
+    bit [LANES-1:0] scene_lanes = 0;
+
+    // the start of the rows of scene plane p, one line period after those of plane p - 1
+    task automatic predict_rows(int plane, output longint start);
+        realtime latest;
+        for (int k = 0; k < LANES; k++)
+            while (scene_lanes[k] && !marker_at[k].exists(plane))
+                @(posedge core_clk);
+        latest = 0;
+        for (int k = 0; k < LANES; k++)
+            if (scene_lanes[k] && marker_at[k][plane] > latest)
+                latest = marker_at[k][plane];
+        start = cycle_at(latest + line_period) + START_DELAY;
+    endtask
+
+    // the rows' start from the markers of line p + 1, once the model has labeled plane p
+    task automatic wait_rows(int plane, output longint start);
+        for (int k = 0; k < LANES; k++)
+            while (scene_lanes[k] && !marker_at[k].exists(plane + 1))
+                @(posedge core_clk);
+        @(posedge core_clk);
+        start = start_from_markers(plane + 1, scene_lanes);
+        if (!model.start_window(start))
+            fail($sformatf("the model labeled no plane for the rows starting in cycle %0d", start));
+    endtask
+
+    task automatic check_start(int plane, longint predicted);
+        longint start;
+        wait_rows(plane, start);
+        if (start != predicted)
+            fail($sformatf("rows of plane %0d start in cycle %0d, %0d predicted", plane, start, predicted));
+    endtask
+
+    // The write is launched on the first cfg_clk edge that puts the
+    // disable's estimate at or after the given cycle. Edges are 5 or 6 core
+    // cycles apart, so the estimate lands within 5 cycles of that cycle.
+    task automatic write_enable_at(int k, bit value, longint earliest);
+        longint predicted;
+        do begin
+            @(posedge cfg_clk);
+            #1.0;
+            predicted = cycle_at($realtime - 1.0 + HOST_DRIVE_NS) + WRITE_LATENCY;
+        end while (predicted < earliest);
+        reg_write(lane_address(k, LREG_CTRL), value);
+        model.set_enable(k, value);
+        if (!value && disable_estimate[k] != predicted)
+            fail($sformatf("lane %0d disable estimated in cycle %0d, %0d predicted", k, disable_estimate[k],
+                           predicted));
+    endtask
+
+    function automatic void position(string what, bit held);
+        if (!held)
+            fail($sformatf("disable not placed %s", what));
+    endfunction
+
+    // records of the lane's last leave that are surely and possibly taken
+    function automatic void leave_range(string what, int lowest, int highest);
+        lane_leave leave;
+        if (model.leaves.size() == 0) begin
+            fail($sformatf("no plane left %s", what));
+            return;
+        end
+        leave = model.leaves[model.leaves.size() - 1];
+        if (leave.lowest != lowest || leave.highest != highest)
+            fail($sformatf("%s: %0d to %0d records taken, %0d to %0d expected", what, leave.lowest, leave.highest,
+                           lowest, highest));
+    endfunction
+
+    function automatic longint row_end(int k, longint start, bit latest);
+        longint first;
+        longint last;
+        if (!model.row_end_window(k, start, first, last))
+            fail($sformatf("no row of lane %0d estimated from cycle %0d", k, start));
+        return latest ? last : first;
+    endfunction
+
+    function automatic string outcome_text();
+        string text;
+        text = "";
+        foreach (model.leaves[i]) begin
+            lane_leave leave;
+            leave = model.leaves[i];
+            text = {text, $sformatf(" lane %0d left in cycle %0d, %0d to %0d of %0d records taken at W %0d, %0d seen;",
+                                    leave.lane, leave.disabled, leave.lowest, leave.highest, leave.totals.sum(),
+                                    leave.wait_bound, model.leave_length(leave))};
+        end
+        model.leaves.delete();
+        return text;
+    endfunction
+
+    task automatic rejoin_and_check(string where);
+        join_background();
+        model.queue_wait = QUEUE_WAIT;
+        model.hold_wait  = 0;
+        enable_lanes(4'hF);
+        drain(10);
+        loose_line_counts = 1;
+        check_counters(where, -1, -1, 0);
+        loose_line_counts = 0;
+        note($sformatf("%s:%s", where, outcome_text()));
+        clear_counters();
+    endtask
+
+    task automatic send_scene(int plane);
+        for (int k = 0; k < LANES; k++)
+            scene_lanes[k] = model.lane_enabled[k];
+        send_lines_background(plane + 4 - line_sequence);
+    endtask
+
+    // Lane 3 leaves a few cycles after the rows start, before its first
+    // record, under an object across seam 768. The disable must reach the
+    // lane three cycles or more after the start, since a lane disabled
+    // sooner ignores the start, and the line that it still writes then
+    // overflows its elastic buffer before the flush.
+    task automatic leave_at_start();
+        int     plane;
+        longint start;
+        longint earliest;
+        plane = line_sequence + 10;
+        scene.rect(plane - 3, plane + 2, 750, 790);
+        scene.rect(plane - 4, plane - 1, 600, 630);
+        scene.rect(plane - 2, plane + 1, 300, 320);
+        send_scene(plane);
+        predict_rows(plane, start);
+        earliest = start + START_SPREAD + 5;
+        write_enable_at(3, 0, earliest);
+        check_start(plane, start);
+        note($sformatf("rows of plane %0d from cycle %0d: lane 3 off at +%0d, its first record from +%0d", plane, start,
+                       disable_estimate[3] - start, model.first_record(3, start) - start));
+        position("at least 3 cycles after the start and before lane 3's first record",
+                 disable_estimate[3] - 1 >= start + START_SPREAD + 3 &&
+                 model.first_record(3, start) > disable_estimate[3] + 1);
+        leave_range("at the start", 0, 0);
+        rejoin_and_check("lane 3 at the start");
+    endtask
+
+    // Lane 0, whose specks keep its row end last, leaves while the plane
+    // waits for it alone. The plane ends at once, and its plane-end item
+    // carries the flag.
+    task automatic leave_as_last_lane();
+        int     plane;
+        longint start;
+        longint others;
+        plane = line_sequence + 10;
+        scene.rect(plane - 4, plane - 1, 600, 630);
+        scene.rect(plane - 2, plane + 1, 300, 320);
+        for (int i = 0; i < 64; i++)
+            scene.set(plane, 128 + 2 * i, 128 + 2 * i);
+        send_scene(plane);
+        wait_rows(plane, start);
+        others = 0;
+        for (int k = 1; k < LANES; k++)
+            if (row_end(k, start, 1) > others)
+                others = row_end(k, start, 1);
+        write_enable_at(0, 0, others + 2 + QUEUE_WAIT + 1);
+        note($sformatf("rows of plane %0d from cycle %0d: lane 0 off at +%0d, its row end from +%0d, %s +%0d",
+                       plane, start, disable_estimate[0] - start, row_end(0, start, 0) - start,
+                       "the other row ends by", others - start));
+        position("while the plane waits for lane 0 alone",
+                 others + 2 + QUEUE_WAIT <= disable_estimate[0] - 1 && row_end(0, start, 0) >= disable_estimate[0] + 1);
+        if (model.leaves.size() == 0 || model.leaves[0].highest > 64)
+            fail("lane 0's row end may have been taken");
+`ifdef ARBITER_PROBES
+        if (plane_ends.size() == 0 || plane_ends[plane_ends.size() - 1] != disable_estimate[0] + 1 &&
+            plane_ends[plane_ends.size() - 1] != disable_estimate[0] || !plane_end_lossy)
+            fail($sformatf("plane end item in cycle %0d (lossy %0b), lane 0 left the plane in cycle %0d",
+                           plane_ends[plane_ends.size() - 1], plane_end_lossy, disable_estimate[0]));
+`endif
+        rejoin_and_check("lane 0 as the last lane");
+    endtask
+
+    // Lane 0 leaves once the arbiter took its row end, and lane 3 after the
+    // plane ended. Neither marks the plane, so an object that ended in the
+    // plane before closes without the flag.
+    task automatic leave_after_row_end();
+        int     plane;
+        longint start;
+        longint next_start;
+        longint last_row_end;
+        plane = line_sequence + 10;
+        scene.rect(plane - 3, plane + 2, 100, 140);
+        scene.rect(plane - 4, plane - 1, 500, 530);
+        scene.rect(plane - 2, plane + 1, 900, 940);
+        send_scene(plane);
+        wait_rows(plane, start);
+        last_row_end = 0;
+        for (int k = 0; k < LANES; k++)
+            if (row_end(k, start, 1) > last_row_end)
+                last_row_end = row_end(k, start, 1);
+        write_enable_at(0, 0, row_end(0, start, 1) + 2 + QUEUE_WAIT + 1);
+        write_enable_at(3, 0, last_row_end + 2 + QUEUE_WAIT + 40);
+        predict_rows(plane + 1, next_start);
+        note($sformatf("rows of plane %0d from cycle %0d: lane 0 row end by +%0d, off at +%0d, lane 3 off at +%0d",
+                       plane, start, row_end(0, start, 1) - start, disable_estimate[0] - start,
+                       disable_estimate[3] - start));
+        position("just after lane 0's row end was taken", row_end(0, start, 1) + 2 + QUEUE_WAIT <= disable_estimate[0] - 1
+                 && disable_estimate[0] - row_end(0, start, 1) <= 40);
+        position("between planes", last_row_end + 2 + QUEUE_WAIT <= disable_estimate[3] - 1 &&
+                 next_start > disable_estimate[3] + 1);
+        if (model.leaves.size() != 0)
+            fail("a plane was left after its row ends were taken");
+        rejoin_and_check("lane 0 after its row end, lane 3 between planes");
+    endtask
+
+    // Lane 0 leaves in mid-row, after its run below column 40 was taken and
+    // before those from column 150 on were shown, the part of an object
+    // across seam 256 included.
+    task automatic leave_mid_row();
+        int     plane;
+        longint start;
+        longint first [$];
+        longint last [$];
+        plane = line_sequence + 10;
+        scene.rect(plane - 3, plane + 1, 236, 275);
+        scene.rect(plane - 1, plane, 10, 40);
+        scene.rect(plane, plane, 150, 160);
+        scene.rect(plane, plane, 180, 210);
+        scene.rect(plane - 4, plane - 1, 400, 430);
+        scene.rect(plane - 2, plane + 1, 900, 940);
+        send_scene(plane);
+        predict_rows(plane, start);
+        // run 10 to 40 is shown by +25 at the latest
+        write_enable_at(0, 0, start + 25 + 2 + QUEUE_WAIT + 2);
+        check_start(plane, start);
+        note($sformatf("rows of plane %0d from cycle %0d: lane 0 off at +%0d", plane, start,
+                       disable_estimate[0] - start));
+        leave_range("in mid-row", 1, 1);
+        rejoin_and_check("lane 0 in mid-row");
+    endtask
+
+    // Bridges over two combs of teeth in lanes 1 and 2 hold the labeler for
+    // some hundred cycles each, so lane 3's specks and row end wait in the
+    // arbiter and the plane is still open when the next one starts. Lane 3
+    // leaves both, with m_axis_tready low, and the next register access
+    // enables it again while both are open. It must stay out of them.
+    task automatic leave_queued_planes();
+        int     plane;
+        longint start;
+        longint next_start;
+        longint disabled;
+        plane = line_sequence + 12;
+        for (int i = 0; i < 60; i++) begin
+            scene.rect(plane - 5, plane - 1, 260 + 3 * i, 260 + 3 * i);
+            scene.rect(plane - 4, plane - 1, 516 + 3 * i, 516 + 3 * i);
+        end
+        scene.set(plane, 260, 260 + 3 * 59);
+        scene.set(plane, 516, 516 + 3 * 59);
+        scene.rect(plane, plane, 968, 970);
+        scene.rect(plane, plane, 988, 990);
+        scene.rect(plane, plane, 1008, 1010);
+        scene.rect(plane - 3, plane - 1, 50, 80);
+        scene.rect(plane + 1, plane + 1, 600, 620);
+
+        // the row end waits behind runs for as long as the bridges take, and runs are held as long
+        model.queue_wait = 300;
+        model.hold_wait  = 300;
+        send_scene(plane);
+        wait_rows(plane, start);
+        predict_rows(plane + 1, next_start);
+        ready_mode = READY_LOW;
+        write_enable_at(3, 0, next_start + START_SPREAD + 5);
+        disabled = disable_estimate[3];
+        write_enable_at(3, 1, 0);
+        ready_mode = READY_HIGH;
+        check_start(plane + 1, next_start);
+        note($sformatf("rows of plane %0d from cycle %0d, of the next from +%0d: lane 3 row end from +%0d, %s +%0d",
+                       plane, start, next_start - start, row_end(3, start, 0) - start, "off at", disabled - start));
+        position("after lane 3 took the next start and before its first record there",
+                 disabled - 1 >= next_start + START_SPREAD + 3 && model.first_record(3, next_start) > disabled + 1);
+`ifdef ARBITER_PROBES
+        begin
+            longint ended;
+            ended = 0;
+            for (int guard = 0; guard < 400 && ended == 0; guard++) begin
+                foreach (plane_ends[i])
+                    if (ended == 0 && plane_ends[i] > start)
+                        ended = plane_ends[i];
+                @(posedge core_clk);
+            end
+            note($sformatf("the plane ended at +%0d", ended - start));
+            if (ended != 0 && ended <= disabled + 20)
+                fail($sformatf("the plane ended in cycle %0d, before lane 3 was enabled again", ended));
+        end
+`endif
+        rejoin_and_check("lane 3 out of two open planes and enabled again");
+    endtask
+
+    task automatic test_dropout();
+        // the lane clocks stand while the tables are written, which only saves simulation time
+        random_configuration(0, 0);
+        lane_hold = '{1, 1, 1, 1};
+        for (int k = 0; k < LANES; k++) begin
+            program_lane(k);
+            program_table(k);
+        end
+        lane_hold = '{0, 0, 0, 0};
+        enable_lanes(4'hF);
+        set_skew(8);
+        board.strict_epoch = model.epoch;
+        settle_alignment(10);
+        clear_counters();
+
+        leave_at_start();
+        leave_as_last_lane();
+        leave_after_row_end();
+        leave_mid_row();
+        leave_queued_planes();
+
+        traffic_with_objects(16);
+        drain();
+        check_counters("all lanes after the departures", 0, 0, 0);
+    endtask
+
+    // ------------------------------------------------------------------------
     // Main
     // ------------------------------------------------------------------------
     initial begin
@@ -2693,6 +3119,7 @@
         ready_percent       = 100;
                 model               = new();
         model.trace         = $test$plusargs("trace") ? 1 : 0;
+        model.core_period   = core_period;
         scene               = new();
         board               = new(model, test_name);
         board.trace         = $test$plusargs("trace");
@@ -2712,6 +3139,7 @@
             "lossy":        test_lossy();
             "reuse":        test_reuse();
             "capture":      test_capture();
+            "dropout":      test_dropout();
             default:        known = 0;
         endcase
         if (!known)
@@ -2721,6 +3149,12 @@
         note($sformatf("%0d records received, %0d core cycles", board.received_count, core_cycles));
         if (rdata_changes > 3)
             fail($sformatf("cfg_rdata changed before the next cfg_ack rise in %0d accesses in all", rdata_changes));
+        if (model.leave_errors != 0)
+            fail($sformatf("%0d faults in following lanes that left a plane, see the MODEL lines", model.leave_errors));
+`ifdef ARBITER_PROBES
+        if (estimate_errors != 0)
+            fail($sformatf("%0d run port estimates missed, see the PROBE lines", estimate_errors));
+`endif
         errors += board.errors;
         if (errors == 0)
             $display("BENCH PASS");
