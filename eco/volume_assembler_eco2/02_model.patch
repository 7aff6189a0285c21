--- a/tb/va_model.sv
+++ b/tb/va_model.sv
@@ -18,6 +18,17 @@
     localparam int          PARTIAL_LINES = 7;
     localparam int          MIN_IDLES     = 4;
 
+    // Run port timing in core cycles. A lane's row end waits at most
+    // QUEUE_WAIT cycles in the arbiter while the labeler is idle.
+    localparam int          START_DELAY   = 9;
+    localparam int          START_SPREAD  = 1;
+    localparam int          PARTIAL_END   = 5;
+    localparam int          FIRST_RUN     = 9;
+    localparam int          FULL_END      = 88;
+    localparam int          QUEUE_WAIT    = 12;
+    localparam int          KEPT_PLANES   = 6;
+    localparam int          MAX_OUTCOMES  = 256;
+
     localparam longint COUNT_MAX    = 64'd65535;
     localparam longint SUM_MAX      = (64'd1 << 28) - 1;
     localparam longint MOMENT_X_MAX = (64'd1 << 26) - 1;
@@ -266,6 +277,9 @@
         bit      optional;
         bit      matched;
         bit      long_span;
+        // set of outcomes of a lane leaving and the outcome, 0 where there is one
+        int      outcome_set;
+        int      outcome;
     } expected_t;
 
     typedef struct {
@@ -281,6 +295,59 @@
     } list_entry_t;
 
     // ------------------------------------------------------------------------
+    // Lane leaving a plane
+    // ------------------------------------------------------------------------
+    typedef class lane_leave;
+
+    // a labeled plane with its rows and the labeling state before it
+    class plane_entry;
+        int          number;
+        int          epoch;
+        longint      start_cycle;
+        bit          lanes         [LANES];
+        run_t        runs          [LANES][$];
+        bit          lossy_row     [LANES];
+        int          expected_from;
+        lane_leave   cut           [LANES];
+
+        int          parent        [LABELS];
+        bit          allocated     [LABELS];
+        bit          is_root       [LABELS];
+        feature_t    feature       [LABELS];
+        list_entry_t previous_list [LANES][$];
+        bit          previous_plane_lossy;
+        int          label_drop_count;
+        int          closes;
+    endclass
+
+    // The arbiter takes a lane's records in order, so a lane that leaves
+    // delivers a prefix of its records over the planes it was started in.
+    // Every prefix length from lowest to highest is a possible outcome.
+    class lane_leave;
+        int         lane;
+        longint     disabled;
+        int         wait_bound;
+        plane_entry planes [$];
+        int         totals [$];
+        int         lowest;
+        int         highest;
+        int         outcome_set;
+        int         radix;
+
+        // records of the lane taken in one plane when the prefix has this length
+        function int taken(plane_entry plane, int length);
+            foreach (planes[i]) begin
+                int count;
+                count = (length < totals[i]) ? length : totals[i];
+                if (planes[i] == plane)
+                    return count;
+                length -= count;
+            end
+            return 0;
+        endfunction
+    endclass
+
+    // ------------------------------------------------------------------------
     // Whole block
     // ------------------------------------------------------------------------
     class va_model;
@@ -318,6 +385,21 @@
         int         epoch;
         int         trace;
 
+        // lane leaving: run port timing, labeled planes and outcomes
+        real        core_period;
+        int         queue_wait;
+        int         hold_wait;
+        realtime    word_time;
+        longint     disable_cycle  [LANES];
+        int         disable_spread [LANES];
+        plane_entry history [$];
+        lane_leave  leaves [$];
+        int         outcome_sets;
+        int         outcome_count [int];
+        bit         outcome_out   [int];
+        int         leave_errors;
+        bit         relabeled;
+
         // counters of the specification's section on errors
         int run_drop_count  [LANES];
         int row_truncations [LANES];
@@ -340,6 +422,9 @@
             end
             epoch = 0;
             trace = 0;
+            queue_wait  = QUEUE_WAIT;
+            hold_wait   = 0;
+            core_period = 0;
             reset_core();
         endfunction
 
@@ -371,6 +456,9 @@
                 got_run[l]   = 0;
                 won_union[l] = 0;
             end
+            history.delete();
+            for (int k = 0; k < LANES; k++)
+                disable_cycle[k] = -1;
             line_index           = 0;
             label_drop_count     = 0;
             tag_mismatch_count   = 0;
@@ -402,6 +490,9 @@
 
         function void set_enable(int k, bit enable);
             if (lane_enabled[k] != enable) begin
+                if (!enable)
+                    leave_planes(k);
+                disable_cycle[k] = -1;
                 lane_enabled[k] = enable;
                 if (!enable) begin
                     framer[k].hunt();
@@ -427,6 +518,7 @@
         function void push_word(int k, word_t w, realtime t);
             if (!lane_enabled[k])
                 return;
+            word_time = t;
             framer[k].push(w, t);
             if (framer[k].complete_event)
                 line_complete(k, framer[k].current);
@@ -746,6 +838,7 @@
                     extract_row(k, slot, partial[k], runs[k], truncated[k]);
                 lossy_row[k] = truncated[k] || partial[k];
             end
+            remember_plane(plane, runs, lossy_row);
             label_runs(plane, runs, lossy_row);
         endfunction
 
@@ -825,6 +918,538 @@
                 end
         endfunction
 
+        // --------------------------------------------------------------------
+        // Lane leaving a plane
+        // --------------------------------------------------------------------
+
+        // the cycle in which lane_enabled is expected to fall at the partition port, within spread
+        function void disable_at(int k, longint cycle, int spread);
+            disable_cycle[k]  = cycle;
+            disable_spread[k] = spread;
+        endfunction
+
+        local function void keep_state(plane_entry entry);
+            entry.parent               = parent;
+            entry.allocated            = allocated;
+            entry.is_root              = is_root;
+            entry.feature              = feature;
+            entry.previous_list        = previous_list;
+            entry.previous_plane_lossy = previous_plane_lossy;
+            entry.label_drop_count     = label_drop_count;
+            entry.closes               = closes;
+        endfunction
+
+        local function void restore_state(plane_entry entry);
+            parent               = entry.parent;
+            allocated            = entry.allocated;
+            is_root              = entry.is_root;
+            feature              = entry.feature;
+            previous_list        = entry.previous_list;
+            previous_plane_lossy = entry.previous_plane_lossy;
+            label_drop_count     = entry.label_drop_count;
+            closes               = entry.closes;
+        endfunction
+
+        // The start follows the last enabled lane's marker by START_DELAY
+        // core cycles or one more, counted from the core_clk edges before it.
+        local function void remember_plane(int plane, run_t runs [LANES][$], bit lossy_row [LANES]);
+            plane_entry entry;
+            entry               = new();
+            entry.number        = plane;
+            entry.epoch         = epoch;
+            entry.start_cycle   = longint'($floor(word_time / core_period + 0.5)) + START_DELAY;
+            entry.expected_from = expected.size();
+            for (int k = 0; k < LANES; k++) begin
+                entry.lanes[k]     = lane_enabled[k];
+                entry.runs[k]      = runs[k];
+                entry.lossy_row[k] = lossy_row[k];
+                entry.cut[k]       = null;
+            end
+            keep_state(entry);
+            history.push_back(entry);
+            if (history.size() > KEPT_PLANES)
+                void'(history.pop_front());
+        endfunction
+
+        // Earliest and latest cycles at the run port of a lane's records in
+        // one plane, the end-of-row record last. The extractor passes about
+        // 3.2 columns a cycle and shows at most one record a cycle. The
+        // latest ones hold only while the arbiter takes the lane's runs as
+        // they come, unless hold_wait allows for a busy labeler.
+        local function void row_bounds(plane_entry plane, int k, output longint earliest [$],
+                                       output longint latest [$]);
+            longint first;
+            longint last;
+            int     count;
+            earliest.delete();
+            latest.delete();
+            first = plane.start_cycle;
+            last  = plane.start_cycle + START_SPREAD;
+            count = plane.runs[k].size();
+            if (plane.lossy_row[k] && count == 0) begin
+                earliest.push_back(first + PARTIAL_END);
+                latest.push_back(last + PARTIAL_END + hold_wait);
+                return;
+            end
+            foreach (plane.runs[k][j]) begin
+                longint column_cycle;
+                column_cycle = (5 * plane.runs[k][j].stop) / 16;
+                earliest.push_back(first + ((column_cycle + 8 > FIRST_RUN) ? column_cycle + 8 : FIRST_RUN));
+                latest.push_back(last + column_cycle + 12 + j + hold_wait);
+                if (j > 0 && earliest[j] <= earliest[j - 1])
+                    earliest[j] = earliest[j - 1] + 1;
+                if (j > 0 && latest[j] <= latest[j - 1])
+                    latest[j] = latest[j - 1] + 1;
+            end
+            earliest.push_back(first + FULL_END);
+            latest.push_back(last + FULL_END + 1 + count + hold_wait);
+            if (count > 0 && earliest[count] <= earliest[count - 1])
+                earliest[count] = earliest[count - 1] + 1;
+            if (count > 0 && latest[count] <= latest[count - 1])
+                latest[count] = latest[count - 1] + 1;
+        endfunction
+
+        // a plane whose estimated start covers this cycle
+        function bit start_window(longint cycle);
+            return plane_started(-1, cycle) != null;
+        endfunction
+
+        local function plane_entry plane_started(int k, longint cycle);
+            foreach (history[i])
+                if (cycle >= history[i].start_cycle && cycle <= history[i].start_cycle + START_SPREAD &&
+                    (k < 0 || history[i].lanes[k]))
+                    return history[i];
+            return null;
+        endfunction
+
+        // bounds of lane k's end-of-row record in the plane started near start
+        function bit row_end_window(int k, longint start, output longint earliest, output longint latest);
+            plane_entry plane;
+            longint     first [$];
+            longint     last [$];
+            plane = plane_started(k, start);
+            if (plane == null)
+                return 0;
+            row_bounds(plane, k, first, last);
+            earliest = first[first.size() - 1];
+            latest   = last[last.size() - 1];
+            return 1;
+        endfunction
+
+        // earliest cycle of lane k's first record in that plane
+        function longint first_record(int k, longint start);
+            plane_entry plane;
+            longint     first [$];
+            longint     last [$];
+            plane = plane_started(k, start);
+            if (plane == null)
+                return -1;
+            row_bounds(plane, k, first, last);
+            return first[0];
+        endfunction
+
+        // The arbiter sees the lane enabled up to cycle D, or D+1 when a
+        // start is decided in D, and takes a record shown in cycle r from
+        // r+2 while it sees the lane enabled. A record shown later than that
+        // less two is lost, and one shown queue_wait cycles earlier is taken.
+        // A start decided by D still lists the lane and one decided after it
+        // does not.
+        local function void leave_planes(int k);
+            lane_leave leave;
+            longint    first_disable;
+            longint    last_disable;
+            longint    surely;
+            longint    possibly;
+            int        total;
+            int        dropped_from;
+            if (disable_cycle[k] < 0)
+                return;
+            if (core_period <= 0) begin
+                $display("MODEL lane %0d left with no core_clk period to time the run port", k);
+                leave_errors++;
+                return;
+            end
+            leave            = new();
+            leave.lane       = k;
+            leave.disabled   = disable_cycle[k];
+            leave.wait_bound = queue_wait;
+            first_disable    = disable_cycle[k] - disable_spread[k];
+            last_disable     = disable_cycle[k] + disable_spread[k];
+            possibly         = last_disable - 2;
+            foreach (history[i])
+                if (history[i].start_cycle <= last_disable && history[i].start_cycle + START_SPREAD >= first_disable)
+                    possibly = last_disable - 1;
+            surely           = first_disable - 2 - queue_wait;
+            total            = 0;
+            dropped_from     = -1;
+            foreach (history[i]) begin
+                plane_entry plane;
+                longint     earliest [$];
+                longint     latest [$];
+                plane = history[i];
+                if (!plane.lanes[k] || plane.cut[k] != null)
+                    continue;
+                if (plane.start_cycle > last_disable) begin
+                    plane.lanes[k] = 0;
+                    plane.runs[k].delete();
+                    plane.lossy_row[k] = 0;
+                    if (dropped_from < 0)
+                        dropped_from = i;
+                    continue;
+                end
+                if (plane.start_cycle + START_SPREAD > first_disable) begin
+                    $display("MODEL lane %0d: the start of plane %0d in cycle %0d to %0d is too close to its disable in %0d to %0d to tell",
+                             k, plane.number, plane.start_cycle, plane.start_cycle + START_SPREAD, first_disable,
+                             last_disable);
+                    leave_errors++;
+                end
+                row_bounds(plane, k, earliest, latest);
+                if (leave.planes.size() == 0 && latest[latest.size() - 1] <= surely)
+                    continue;
+                leave.planes.push_back(plane);
+                leave.totals.push_back(earliest.size());
+                total += earliest.size();
+                foreach (earliest[j]) begin
+                    if (latest[j] <= surely)
+                        leave.lowest++;
+                    if (earliest[j] <= possibly)
+                        leave.highest++;
+                end
+            end
+            if (leave.planes.size() == 0 && dropped_from < 0)
+                return;
+            if (leave.lowest > leave.highest)
+                leave.lowest = leave.highest;
+            if (leave.planes.size() == 0) begin
+                relabel(history[dropped_from]);
+                return;
+            end
+            leaves.push_back(leave);
+            foreach (leave.planes[i])
+                leave.planes[i].cut[k] = leave;
+            if (trace)
+                $display("MODEL lane %0d leaves %0d planes from plane %0d in cycle %0d, %0d to %0d of %0d records taken",
+                         k, leave.planes.size(), leave.planes[0].number, leave.disabled, leave.lowest, leave.highest,
+                         total);
+            relabel(leave.planes[0]);
+        endfunction
+
+        local function bit same_entry(expected_t a, expected_t b);
+            return pack_record(a.rec) == pack_record(b.rec) && a.close_plane == b.close_plane &&
+                   a.close_epoch == b.close_epoch && a.epoch == b.epoch;
+        endfunction
+
+        local function bit closes_before(expected_t a, expected_t b);
+            return a.close_epoch < b.close_epoch || (a.close_epoch == b.close_epoch && a.close_plane < b.close_plane);
+        endfunction
+
+        // Labels the planes from the first one that a lane left to the last
+        // one the block started, once for every outcome, and closes every
+        // object as the first plane after the realign will, since its rows
+        // are partial in every lane. All outcomes then hold the same state.
+        local function void relabel(plane_entry first_plane);
+            int          first;
+            lane_leave   group [$];
+            int          count;
+            int          base;
+            int          set;
+            int          bounds [$];
+            expected_t   produced [$];
+            expected_t   common [$];
+            expected_t   merged [$];
+            expected_t   seen [$];
+            bit          used [$];
+            bit          saved_enabled [LANES];
+            int          saved_epoch;
+
+            first = 0;
+            foreach (history[i])
+                if (history[i] == first_plane)
+                    first = i;
+            while (first > 0 && history[first - 1].epoch == history[first].epoch &&
+                   (history[first - 1].cut[0] != null || history[first - 1].cut[1] != null ||
+                    history[first - 1].cut[2] != null || history[first - 1].cut[3] != null))
+                first--;
+            for (int p = first; p < history.size(); p++)
+                for (int k = 0; k < LANES; k++) begin
+                    bit known;
+                    known = 0;
+                    foreach (group[g])
+                        if (group[g] == history[p].cut[k])
+                            known = 1;
+                    if (history[p].cut[k] != null && !known)
+                        group.push_back(history[p].cut[k]);
+                end
+            count = 1;
+            foreach (group[g]) begin
+                while (count * (group[g].highest - group[g].lowest + 1) > MAX_OUTCOMES) begin
+                    group[g].lowest++;
+                    leave_errors++;
+                end
+                group[g].radix = count;
+                count *= group[g].highest - group[g].lowest + 1;
+            end
+
+            // earlier labeling of these planes is void, and what was received of it must come again
+            for (int i = history[first].expected_from; i < expected.size(); i++) begin
+                if (expected[i].matched && !expected[i].optional)
+                    seen.push_back(expected[i]);
+                expected[i].matched  = 1;
+                expected[i].optional = 1;
+            end
+
+            saved_enabled = lane_enabled;
+            saved_epoch   = epoch;
+            base          = expected.size();
+            for (int outcome = 0; outcome < count; outcome++) begin
+                int   lengths [$];
+                int   rest;
+                run_t no_runs [LANES][$];
+                bit   all_lossy [LANES];
+                rest = outcome;
+                foreach (group[g]) begin
+                    lengths.push_back(group[g].lowest + rest % (group[g].highest - group[g].lowest + 1));
+                    rest /= group[g].highest - group[g].lowest + 1;
+                end
+                restore_state(history[first]);
+                for (int p = first; p < history.size(); p++) begin
+                    plane_entry plane;
+                    run_t       runs      [LANES][$];
+                    bit         lossy_row [LANES];
+                    plane = history[p];
+                    for (int k = 0; k < LANES; k++) begin
+                        runs[k]      = plane.runs[k];
+                        lossy_row[k] = plane.lossy_row[k];
+                        foreach (group[g])
+                            if (plane.cut[k] == group[g]) begin
+                                int taken;
+                                taken = group[g].taken(plane, lengths[g]);
+                                while (runs[k].size() > taken)
+                                    void'(runs[k].pop_back());
+                                if (taken <= plane.runs[k].size())
+                                    lossy_row[k] = 1;
+                            end
+                    end
+                    lane_enabled = plane.lanes;
+                    epoch        = plane.epoch;
+                    label_runs(plane.number, runs, lossy_row);
+                end
+                for (int k = 0; k < LANES; k++) begin
+                    lane_enabled[k] = 1;
+                    all_lossy[k]    = 1;
+                end
+                epoch = history[first].epoch + 1;
+                label_runs(-1, no_runs, all_lossy);
+                bounds.push_back(expected.size() - base);
+            end
+            lane_enabled = saved_enabled;
+            epoch        = saved_epoch;
+            while (expected.size() > base)
+                produced.push_front(expected.pop_back());
+
+            // records of every outcome stand once, the others under their outcome
+            set = 0;
+            if (count > 1) begin
+                outcome_sets++;
+                set                = outcome_sets;
+                outcome_count[set] = count;
+                foreach (group[g])
+                    group[g].outcome_set = set;
+            end
+            foreach (produced[i])
+                used.push_back(0);
+            for (int i = 0; i < bounds[0]; i++) begin
+                int found [$];
+                for (int outcome = 1; outcome < count; outcome++)
+                    for (int j = bounds[outcome - 1]; j < bounds[outcome]; j++)
+                        if (!used[j] && same_entry(produced[j], produced[i])) begin
+                            found.push_back(j);
+                            break;
+                        end
+                if (found.size() == count - 1) begin
+                    used[i] = 1;
+                    foreach (found[f])
+                        used[found[f]] = 1;
+                    common.push_back(produced[i]);
+                end
+            end
+            foreach (common[i])
+                merged.push_back(common[i]);
+            for (int outcome = 0; outcome < count; outcome++)
+                for (int j = (outcome == 0) ? 0 : bounds[outcome - 1]; j < bounds[outcome]; j++)
+                    if (!used[j]) begin
+                        expected_t e;
+                        e             = produced[j];
+                        e.outcome_set = set;
+                        e.outcome     = outcome;
+                        merged.push_back(e);
+                    end
+
+            // in close order, so that the scoreboard's order checks hold
+            for (int i = 1; i < merged.size(); i++)
+                for (int j = i; j > 0 && closes_before(merged[j], merged[j - 1]); j--) begin
+                    expected_t swap;
+                    swap          = merged[j];
+                    merged[j]     = merged[j - 1];
+                    merged[j - 1] = swap;
+                end
+            base = expected.size();
+            foreach (merged[i])
+                expected.push_back(merged[i]);
+            relabeled = 1;
+
+            foreach (seen[s]) begin
+                int found;
+                int holding [$];
+                found = -1;
+                for (int i = base; i < expected.size() && found < 0; i++)
+                    if (!expected[i].matched && expected[i].outcome_set == 0 && same_entry(expected[i], seen[s]))
+                        found = i;
+                if (found >= 0) begin
+                    expected[found].matched = 1;
+                    continue;
+                end
+                for (int outcome = 0; outcome < count && set != 0; outcome++) begin
+                    found = -1;
+                    for (int i = base; i < expected.size() && found < 0; i++)
+                        if (!expected[i].matched && expected[i].outcome_set == set &&
+                            expected[i].outcome == outcome && same_entry(expected[i], seen[s]))
+                            found = i;
+                    holding.push_back(found);
+                end
+                found = -1;
+                foreach (holding[outcome])
+                    if (holding[outcome] >= 0)
+                        found = holding[outcome];
+                if (found < 0) begin
+                    $display("MODEL record received before lane %0d left is in no outcome: %s", group[0].lane,
+                             record_text(seen[s].rec));
+                    leave_errors++;
+                    continue;
+                end
+                foreach (holding[outcome])
+                    if (holding[outcome] >= 0)
+                        expected[holding[outcome]].matched = 1;
+                    else
+                        rule_out(set, outcome);
+            end
+        endfunction
+
+        // --------------------------------------------------------------------
+        // Outcomes on the scoreboard
+        // --------------------------------------------------------------------
+        local function int outcome_key(int set, int outcome);
+            return set * MAX_OUTCOMES + outcome;
+        endfunction
+
+        function int open_outcomes(int set);
+            int open;
+            open = 0;
+            for (int outcome = 0; outcome < outcome_count[set]; outcome++)
+                if (!outcome_out.exists(outcome_key(set, outcome)))
+                    open++;
+            return open;
+        endfunction
+
+        // prefix length of a leave in the outcome left on the scoreboard, or -1
+        function int leave_length(lane_leave leave);
+            int made;
+            if (leave.outcome_set == 0)
+                return leave.lowest;
+            made = outcome_made(leave.outcome_set);
+            if (made < 0)
+                return -1;
+            return leave.lowest + (made / leave.radix) % (leave.highest - leave.lowest + 1);
+        endfunction
+
+        // the only outcome left, or -1
+        function int outcome_made(int set);
+            int made;
+            made = -1;
+            if (!outcome_count.exists(set) || open_outcomes(set) != 1)
+                return -1;
+            for (int outcome = 0; outcome < outcome_count[set]; outcome++)
+                if (!outcome_out.exists(outcome_key(set, outcome)))
+                    made = outcome;
+            return made;
+        endfunction
+
+        // an outcome ruled out takes its records off the scoreboard
+        function void rule_out(int set, int outcome);
+            outcome_out[outcome_key(set, outcome)] = 1;
+            foreach (expected[i])
+                if (expected[i].outcome_set == set && expected[i].outcome == outcome && !expected[i].matched) begin
+                    expected[i].matched  = 1;
+                    expected[i].optional = 1;
+                end
+        endfunction
+
+        // a received record matched this entry, so every other outcome needs an equal one
+        function void outcome_taken(int index);
+            expected_t e;
+            e = expected[index];
+            if (e.outcome_set == 0)
+                return;
+            for (int outcome = 0; outcome < outcome_count[e.outcome_set]; outcome++) begin
+                int found;
+                if (outcome == e.outcome || outcome_out.exists(outcome_key(e.outcome_set, outcome)))
+                    continue;
+                found = -1;
+                foreach (expected[i])
+                    if (found < 0 && !expected[i].matched && expected[i].outcome_set == e.outcome_set &&
+                        expected[i].outcome == outcome && same_entry(expected[i], e))
+                        found = i;
+                if (found >= 0)
+                    expected[found].matched = 1;
+                else
+                    rule_out(e.outcome_set, outcome);
+            end
+        endfunction
+
+        // A record of a later plane came while this entry of an outcome is
+        // still open, so that outcome is ruled out, unless it is the last one
+        // or the received record belongs to it.
+        function bit outcome_skipped(int index, expected_t received);
+            expected_t e;
+            e = expected[index];
+            if (e.outcome_set == 0 || !closes_before(e, received))
+                return 0;
+            if (received.outcome_set == e.outcome_set && received.outcome == e.outcome)
+                return 0;
+            if (open_outcomes(e.outcome_set) < 2)
+                return 0;
+            rule_out(e.outcome_set, e.outcome);
+            return 1;
+        endfunction
+
+        // at a check, each set keeps the outcome that lacks the fewest records
+        function void settle_outcomes();
+            foreach (outcome_count[set]) begin
+                int best;
+                int best_missing;
+                if (open_outcomes(set) < 2)
+                    continue;
+                best         = -1;
+                best_missing = 0;
+                for (int outcome = 0; outcome < outcome_count[set]; outcome++) begin
+                    int missing;
+                    if (outcome_out.exists(outcome_key(set, outcome)))
+                        continue;
+                    missing = 0;
+                    foreach (expected[i])
+                        if (expected[i].outcome_set == set && expected[i].outcome == outcome && !expected[i].matched)
+                            missing++;
+                    if (best < 0 || missing < best_missing) begin
+                        best         = outcome;
+                        best_missing = missing;
+                    end
+                end
+                for (int outcome = 0; outcome < outcome_count[set]; outcome++)
+                    if (outcome != best && !outcome_out.exists(outcome_key(set, outcome)))
+                        rule_out(set, outcome);
+            end
+        endfunction
+
         // previous lists drop labels that are freed at a core reset
         function int live_labels();
             int n;
