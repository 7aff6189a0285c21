// ============================================================================
// labeler_tb.sv : labeling core testbench, record latency and unions
// ============================================================================
`timescale 1ns/1ps

module labeler_tb;

    import va_model_pkg::*;

    localparam int LATENCY_LIMIT = 12;

    logic         clk;
    logic         rst_n;
    logic [3:0]   lane_enabled;
    logic         plane_start;
    logic [7:0]   plane_number;
    logic [3:0]   run_valid;
    logic [3:0]   run_ready;
    logic [31:0]  run_start;
    logic [31:0]  run_end;
    logic [79:0]  run_sum;
    logic [3:0]   run_last;
    logic [3:0]   run_empty;
    logic [3:0]   run_truncated;
    logic [3:0]   run_partial;
    logic [63:0]  m_axis_tdata;
    logic         m_axis_tvalid;
    logic         m_axis_tlast;
    logic         m_axis_tready;
    logic         label_drop;
    logic         record_drop;
    logic         feature_overflow;
    logic         records_sent;

    // ------------------------------------------------------------------------
    // Labeling core with its five macros
    // ------------------------------------------------------------------------
    logic         item_valid;
    logic         item_ready;
    logic         item_plane_end;
    logic [1:0]   item_lane;
    logic [7:0]   item_start;
    logic [7:0]   item_end;
    logic [19:0]  item_sum;
    logic [7:0]   item_plane;
    logic         item_lossy;
    logic         row_a_men, row_a_wen, row_a_ren;
    logic [7:0]   row_a_addr;
    logic [31:0]  row_a_din, row_a_dout;
    logic         row_b_men, row_b_wen, row_b_ren;
    logic [7:0]   row_b_addr;
    logic [31:0]  row_b_din, row_b_dout;
    logic         find_valid, find_skip, find_flush;
    logic [7:0]   find_label;
    logic [17:0]  find_tag;
    logic         result_valid, result_skip;
    logic [7:0]   result_root;
    logic [17:0]  result_tag;
    logic         write_valid;
    logic [7:0]   write_address;
    logic [15:0]  write_data;
    logic         link_valid;
    logic [7:0]   link_loser, link_winner;
    logic         merge_a_men, merge_a_wen, merge_a_ren;
    logic [7:0]   merge_a_addr;
    logic [15:0]  merge_a_din, merge_a_dout;
    logic         merge_b_men, merge_b_wen, merge_b_ren;
    logic [7:0]   merge_b_addr;
    logic [15:0]  merge_b_din, merge_b_dout;
    logic         offer_valid, offer_take, free_valid;
    logic [7:0]   offer_label, free_label;
    logic [255:0] free_mask;
    logic [255:0] free_map;
    logic         mark_valid, mark_west, mark_east, stitch_clear;
    logic [1:0]   mark_lane;
    logic [7:0]   mark_label;
    logic         union_valid, union_done, stitch_busy;
    logic [7:0]   union_west, union_east;
    logic         op_valid, op_ready, op_new, op_update, op_merge, op_close, op_plane_end, op_lossy;
    logic [7:0]   op_label_a, op_label_b, op_plane, op_start, op_end;
    logic [1:0]   op_lane;
    logic [19:0]  op_sum;
    logic         feature_idle;
    logic         feature_lo_men, feature_lo_wen, feature_lo_ren;
    logic [7:0]   feature_lo_addr;
    logic [63:0]  feature_lo_din, feature_lo_dout;
    logic         feature_hi_men, feature_hi_wen, feature_hi_ren;
    logic [7:0]   feature_hi_addr;
    logic [63:0]  feature_hi_din, feature_hi_dout;
    logic         record_valid;
    logic [127:0] record_data;
    logic         close_credit, close_issue, close_alone;

    run_arbiter u_run_arbiter (
        .clk (clk), .rst_n (rst_n), .lane_enabled (lane_enabled), .plane_start (plane_start),
        .plane_number (plane_number), .run_valid (run_valid), .run_ready (run_ready), .run_start (run_start),
        .run_end (run_end), .run_sum (run_sum), .run_last (run_last), .run_empty (run_empty),
        .run_truncated (run_truncated), .run_partial (run_partial), .item_valid (item_valid),
        .item_ready (item_ready), .item_plane_end (item_plane_end), .item_lane (item_lane),
        .item_start (item_start), .item_end (item_end), .item_sum (item_sum), .item_plane (item_plane),
        .item_lossy (item_lossy)
    );

    labeler u_labeler (
        .clk (clk), .rst_n (rst_n), .item_valid (item_valid), .item_ready (item_ready),
        .item_plane_end (item_plane_end), .item_lane (item_lane), .item_start (item_start),
        .item_end (item_end), .item_sum (item_sum), .item_plane (item_plane), .item_lossy (item_lossy),
        .row_a_men (row_a_men), .row_a_wen (row_a_wen), .row_a_ren (row_a_ren), .row_a_addr (row_a_addr),
        .row_a_din (row_a_din), .row_a_dout (row_a_dout), .row_b_men (row_b_men), .row_b_wen (row_b_wen),
        .row_b_ren (row_b_ren), .row_b_addr (row_b_addr), .row_b_din (row_b_din), .row_b_dout (row_b_dout),
        .find_valid (find_valid), .find_label (find_label), .find_skip (find_skip), .find_tag (find_tag),
        .find_flush (find_flush), .result_valid (result_valid), .result_root (result_root),
        .result_skip (result_skip), .result_tag (result_tag), .write_valid (write_valid),
        .write_address (write_address), .write_data (write_data), .link_valid (link_valid),
        .link_loser (link_loser), .link_winner (link_winner), .offer_valid (offer_valid),
        .offer_label (offer_label), .offer_take (offer_take), .free_valid (free_valid),
        .free_label (free_label), .free_mask (free_mask), .free_map (free_map), .mark_valid (mark_valid),
        .mark_lane (mark_lane), .mark_west (mark_west), .mark_east (mark_east), .mark_label (mark_label),
        .stitch_clear (stitch_clear), .union_valid (union_valid), .union_west (union_west),
        .union_east (union_east), .union_done (union_done), .stitch_busy (stitch_busy),
        .op_valid (op_valid), .op_ready (op_ready), .op_new (op_new), .op_update (op_update),
        .op_merge (op_merge), .op_close (op_close), .op_plane_end (op_plane_end), .op_label_a (op_label_a),
        .op_label_b (op_label_b), .op_plane (op_plane), .op_lane (op_lane), .op_start (op_start),
        .op_end (op_end), .op_sum (op_sum), .op_lossy (op_lossy), .feature_idle (feature_idle),
        .close_credit (close_credit), .close_issue (close_issue), .close_alone (close_alone),
        .label_drop (label_drop), .record_drop (record_drop)
    );

    merge_table u_merge_table (
        .clk (clk), .rst_n (rst_n), .find_valid (find_valid), .find_label (find_label),
        .find_skip (find_skip), .find_tag (find_tag), .flush (find_flush), .result_valid (result_valid),
        .result_root (result_root), .result_skip (result_skip), .result_tag (result_tag),
        .write_valid (write_valid), .write_address (write_address), .write_data (write_data),
        .merge_a_men (merge_a_men), .merge_a_wen (merge_a_wen), .merge_a_ren (merge_a_ren),
        .merge_a_addr (merge_a_addr), .merge_a_din (merge_a_din), .merge_a_dout (merge_a_dout),
        .merge_b_men (merge_b_men), .merge_b_wen (merge_b_wen), .merge_b_ren (merge_b_ren),
        .merge_b_addr (merge_b_addr), .merge_b_din (merge_b_din)
    );

    label_allocator u_label_allocator (
        .clk (clk), .rst_n (rst_n), .offer_valid (offer_valid), .offer_label (offer_label),
        .take (offer_take), .free_valid (free_valid), .free_label (free_label), .free_mask (free_mask),
        .free_map (free_map)
    );

    seam_stitcher u_seam_stitcher (
        .clk (clk), .rst_n (rst_n), .mark_valid (mark_valid), .mark_lane (mark_lane),
        .mark_west (mark_west), .mark_east (mark_east), .mark_label (mark_label), .link_valid (link_valid),
        .link_loser (link_loser), .link_winner (link_winner), .clear (stitch_clear),
        .union_valid (union_valid), .union_west (union_west), .union_east (union_east),
        .union_done (union_done), .busy (stitch_busy)
    );

    feature_accumulator u_feature_accumulator (
        .clk (clk), .rst_n (rst_n), .op_valid (op_valid), .op_ready (op_ready), .op_new (op_new),
        .op_update (op_update), .op_merge (op_merge), .op_close (op_close), .op_plane_end (op_plane_end),
        .op_label_a (op_label_a), .op_label_b (op_label_b), .op_plane (op_plane), .op_lane (op_lane),
        .op_start (op_start), .op_end (op_end), .op_sum (op_sum), .op_lossy (op_lossy),
        .feature_lo_men (feature_lo_men), .feature_lo_wen (feature_lo_wen), .feature_lo_ren (feature_lo_ren),
        .feature_lo_addr (feature_lo_addr), .feature_lo_din (feature_lo_din), .feature_lo_dout (feature_lo_dout),
        .feature_hi_men (feature_hi_men), .feature_hi_wen (feature_hi_wen), .feature_hi_ren (feature_hi_ren),
        .feature_hi_addr (feature_hi_addr), .feature_hi_din (feature_hi_din), .feature_hi_dout (feature_hi_dout),
        .record_valid (record_valid), .record_data (record_data), .feature_overflow (feature_overflow),
        .idle (feature_idle)
    );

    record_output u_record_output (
        .clk (clk), .rst_n (rst_n), .record_valid (record_valid), .record_data (record_data),
        .close_issue (close_issue), .close_alone (close_alone), .close_credit (close_credit),
        .m_axis_tdata (m_axis_tdata), .m_axis_tvalid (m_axis_tvalid), .m_axis_tlast (m_axis_tlast),
        .m_axis_tready (m_axis_tready), .records_sent (records_sent)
    );

    sram_1p_256x32 u_row_a (.clk (clk), .men (row_a_men), .wen (row_a_wen), .ren (row_a_ren),
                            .addr (row_a_addr), .din (row_a_din), .dout (row_a_dout));
    sram_1p_256x32 u_row_b (.clk (clk), .men (row_b_men), .wen (row_b_wen), .ren (row_b_ren),
                            .addr (row_b_addr), .din (row_b_din), .dout (row_b_dout));
    sram_2p_256x16 u_merge (.clk (clk), .a_men (merge_a_men), .a_wen (merge_a_wen), .a_ren (merge_a_ren),
                            .a_addr (merge_a_addr), .a_din (merge_a_din), .a_dout (merge_a_dout),
                            .b_men (merge_b_men), .b_wen (merge_b_wen), .b_ren (merge_b_ren),
                            .b_addr (merge_b_addr), .b_din (merge_b_din), .b_dout (merge_b_dout));
    sram_1p_256x64 u_feature_lo (.clk (clk), .men (feature_lo_men), .wen (feature_lo_wen),
                                 .ren (feature_lo_ren), .addr (feature_lo_addr), .din (feature_lo_din),
                                 .dout (feature_lo_dout));
    sram_1p_256x64 u_feature_hi (.clk (clk), .men (feature_hi_men), .wen (feature_hi_wen),
                                 .ren (feature_hi_ren), .addr (feature_hi_addr), .din (feature_hi_din),
                                 .dout (feature_hi_dout));

    // ------------------------------------------------------------------------
    // Run control
    // ------------------------------------------------------------------------
    int      errors = 0;
    longint  cycle = 0;
    va_model model;

    function automatic void fail(string message);
        errors++;
        $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    initial begin
        clk = 0;
        forever begin
            #3.759;
            clk = ~clk;
        end
    end

    always @(posedge clk)
        cycle++;

    // ------------------------------------------------------------------------
    // Lanes: a record is shown only two cycles after run_ready
    // ------------------------------------------------------------------------
    typedef struct packed {
        bit [7:0]  start;
        bit [7:0]  stop;
        bit [19:0] sum;
        bit        last;
        bit        empty;
        bit        truncated;
    } lane_record_t;

    lane_record_t lane_queue [LANES][$];
    bit [3:0]     ready_seen = 0;

    always @(posedge clk) begin
        for (int k = 0; k < LANES; k++) begin
            bit allow;
            allow         = ready_seen[k];
            ready_seen[k] = run_ready[k];
            if (allow && rst_n && lane_queue[k].size() != 0) begin
                lane_record_t r;
                r = lane_queue[k].pop_front();
                run_valid[k]           <= 1'b1;
                run_start[8*k +: 8]    <= r.start;
                run_end[8*k +: 8]      <= r.stop;
                run_sum[20*k +: 20]    <= r.sum;
                run_last[k]            <= r.last;
                run_empty[k]           <= r.empty;
                run_truncated[k]       <= r.truncated;
                run_partial[k]         <= 1'b0;
            end else begin
                run_valid[k] <= 1'b0;
            end
        end
    end

    // one plane: the start pulse, every lane's runs and end of row, and the model's labeling
    task automatic send_plane(int plane, run_t runs [LANES][$], int gap);
        bit truncated [LANES];
        @(posedge clk);
        plane_start  <= 1'b1;
        plane_number <= 8'(plane);
        @(posedge clk);
        plane_start  <= 1'b0;
        for (int k = 0; k < LANES; k++) begin
            lane_record_t eor;
            truncated[k] = 0;
            foreach (runs[k][i]) begin
                lane_record_t r;
                r.start     = 8'(runs[k][i].start);
                r.stop      = 8'(runs[k][i].stop);
                r.sum       = 20'(runs[k][i].sum);
                r.last      = 0;
                r.empty     = 0;
                r.truncated = 0;
                lane_queue[k].push_back(r);
            end
            eor       = '0;
            eor.last  = 1;
            eor.empty = runs[k].size() == 0;
            lane_queue[k].push_back(eor);
        end
        model.label_runs(plane, runs, truncated);
        repeat (gap) @(posedge clk);
    endtask

    function automatic run_t make_run(int start, int stop);
        run_t r;
        r.start = start;
        r.stop  = stop;
        r.sum   = 0;
        for (int c = start; c <= stop; c++)
            r.sum += $urandom_range(200, 4095);
        return r;
    endfunction

    // ------------------------------------------------------------------------
    // Records and latency
    // ------------------------------------------------------------------------
    int     beat_index = 0;
    bit [63:0] low_beat = 0;
    int     received = 0;
    int     last_close_plane = 0;
    longint close_cycles [$];
    bit     close_alone_flags [$];
    bit     close_quiet_flags [$];
    int     worst_quiet = 0;
    int     in_flight = 0;
    int     worst_alone = 0;
    int     worst_any = 0;
    int     alone_count = 0;

    always @(posedge clk) begin
        if (rst_n) begin
            if (close_issue) begin
                close_cycles.push_back(cycle);
                close_alone_flags.push_back(in_flight == 0 && !m_axis_tvalid && m_axis_tready && feature_idle);
                close_quiet_flags.push_back(in_flight == 0 && !m_axis_tvalid && m_axis_tready);
                in_flight++;
            end
            if (m_axis_tvalid && m_axis_tready) begin
                if (beat_index == 0) begin
                    if (m_axis_tlast)
                        fail("m_axis_tlast on a first beat");
                    low_beat   = m_axis_tdata;
                    beat_index = 1;
                end else begin
                    longint issued;
                    bit     alone;
                    bit     quiet;
                    int     latency;
                    if (!m_axis_tlast)
                        fail("m_axis_tlast missing on a second beat");
                    beat_index = 0;
                    if (close_cycles.size() == 0) begin
                        fail("record without a close");
                    end else begin
                        issued  = close_cycles.pop_front();
                        alone   = close_alone_flags.pop_front();
                        quiet   = close_quiet_flags.pop_front();
                        latency = int'(cycle - issued);
                        in_flight--;
                        if (latency > worst_any)
                            worst_any = latency;
                        if (quiet && latency > worst_quiet)
                            worst_quiet = latency;
                        if (alone) begin
                            alone_count++;
                            if (latency > worst_alone)
                                worst_alone = latency;
                            if (latency > LATENCY_LIMIT)
                                fail($sformatf("record left %0d cycles after its close, limit %0d", latency, LATENCY_LIMIT));
                        end
                    end
                    match_record(unpack_record({m_axis_tdata, low_beat}));
                end
            end
        end
    end

    function automatic void match_record(record_t r);
        received++;
        foreach (model.expected[i]) begin
            if (model.expected[i].matched || pack_record(model.expected[i].rec) != pack_record(r))
                continue;
            model.expected[i].matched = 1;
            if (model.expected[i].close_plane < last_close_plane)
                fail($sformatf("record of plane %0d after one of plane %0d", model.expected[i].close_plane,
                               last_close_plane));
            last_close_plane = model.expected[i].close_plane;
            return;
        end
        fail($sformatf("record not in the model: %s", record_text(r)));
    endfunction

    function automatic void check_all(string where);
        int missing;
        missing = 0;
        foreach (model.expected[i])
            if (!model.expected[i].matched) begin
                missing++;
                if (missing <= 4)
                    fail($sformatf("%s: record never sent: %s", where, record_text(model.expected[i].rec)));
                model.expected[i].matched = 1;
            end
        $display("NOTE  %s: %0d records matched so far, %0d missing", where, received, missing);
    endfunction

    // ------------------------------------------------------------------------
    // Scenes
    // ------------------------------------------------------------------------
    int plane = 0;

    task automatic empty_planes(int count, int gap = 262);
        run_t none [LANES][$];
        repeat (count) begin
            send_plane(plane, none, gap);
            plane++;
        end
    endtask

    // one object alone: its record must leave within the limit of its close
    task automatic lone_objects();
        run_t runs [LANES][$];
        for (int i = 0; i < 12; i++) begin
            for (int k = 0; k < LANES; k++)
                runs[k].delete();
            runs[i % LANES].push_back(make_run(10 + 7 * i, 20 + 7 * i));
            send_plane(plane, runs, 262);
            plane++;
            // a few other labels in between push the object out of the feature slots
            if (i % 3 == 2) begin
                for (int k = 0; k < LANES; k++) begin
                    runs[k].delete();
                    for (int j = 0; j < 4; j++)
                        runs[k].push_back(make_run(200 + 10 * j, 203 + 10 * j));
                end
                send_plane(plane, runs, 262);
                plane++;
            end
            empty_planes(3);
        end
    endtask

    // many unions into one winner, then many finds of the merged labels
    task automatic unions_on_one_label();
        run_t runs [LANES][$];
        for (int k = 0; k < LANES; k++)
            runs[k].delete();
        for (int i = 0; i < 40; i++)
            runs[0].push_back(make_run(6 * i, 6 * i + 1));
        send_plane(plane, runs, 262);
        plane++;
        runs[0].delete();
        runs[0].push_back(make_run(0, 6 * 39 + 1));
        send_plane(plane, runs, 400);
        plane++;
        runs[0].delete();
        for (int i = 0; i < 40; i++)
            runs[0].push_back(make_run(6 * i + 1, 6 * i + 2));
        send_plane(plane, runs, 262);
        plane++;
        send_plane(plane, runs, 262);
        plane++;
        empty_planes(3);

        // every lane full width, so the seams join four merged sets
        for (int k = 0; k < LANES; k++) begin
            runs[k].delete();
            for (int i = 0; i < 16; i++)
                runs[k].push_back(make_run(16 * i + 3, 16 * i + 5));
        end
        send_plane(plane, runs, 262);
        plane++;
        for (int k = 0; k < LANES; k++) begin
            runs[k].delete();
            runs[k].push_back(make_run(0, 255));
        end
        send_plane(plane, runs, 500);
        plane++;
        for (int k = 0; k < LANES; k++) begin
            runs[k].delete();
            for (int i = 0; i < 16; i++)
                runs[k].push_back(make_run(16 * i + 4, 16 * i + 9));
        end
        send_plane(plane, runs, 262);
        plane++;
        empty_planes(3);

        // alternate merges: each run joins the previous plane's pair, for many planes
        for (int k = 0; k < LANES; k++)
            runs[k].delete();
        for (int i = 0; i < 20; i++)
            runs[1].push_back(make_run(12 * i, 12 * i + 3));
        for (int p = 0; p < 8; p++) begin
            run_t next [$];
            send_plane(plane, runs, 300);
            plane++;
            next.delete();
            foreach (runs[1][i])
                next.push_back(make_run(runs[1][i].start + 2 + (p % 2) * 2, runs[1][i].stop + 10 - (p % 2) * 2));
            for (int i = 0; i < next.size() - 1; i++)
                if (next[i].stop >= next[i + 1].start - 1)
                    next[i].stop = next[i + 1].start - 2;
            runs[1].delete();
            foreach (next[i])
                if (next[i].start <= 255)
                    runs[1].push_back(make_run(next[i].start, next[i].stop > 255 ? 255 : next[i].stop));
        end
        empty_planes(3);
    endtask

    // random runs whose objects continue, merge and end
    task automatic random_planes(int count);
        run_t runs [LANES][$];
        for (int p = 0; p < count; p++) begin
            for (int k = 0; k < LANES; k++) begin
                int column;
                runs[k].delete();
                column = $urandom_range(0, 6) == 0 ? 0 : $urandom_range(0, 12);
                while (column < 256 && runs[k].size() < 24) begin
                    int length;
                    length = $urandom_range(1, 14);
                    if (column + length - 1 > 255 || $urandom_range(0, 9) == 0)
                        length = 256 - column;
                    runs[k].push_back(make_run(column, column + length - 1));
                    column += length + $urandom_range(1, 18);
                end
            end
            send_plane(plane, runs, 262);
            plane++;
        end
        empty_planes(3);
    endtask

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------
    initial begin
        int seed;
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        model = new();
        for (int k = 0; k < LANES; k++)
            model.lane_enabled[k] = 1;
        last_close_plane = -1;
        lane_enabled  = 4'hF;
        plane_start   = 0;
        plane_number  = 0;
        run_valid     = 0;
        m_axis_tready = 1;
        rst_n         = 0;
        repeat (5) @(posedge clk);
        rst_n = 1;
        repeat (5) @(posedge clk);

        plane = 0;
        empty_planes(2);
        lone_objects();
        check_all("lone objects");
        unions_on_one_label();
        check_all("unions on one label");
        random_planes(40);
        check_all("random planes");
        repeat (600) @(posedge clk);
        check_all("end");

        $display("FIGURE record_latency_max_cycles %0d", worst_alone);
        $display("FIGURE record_latency_output_free_max_cycles %0d", worst_quiet);
        $display("FIGURE record_latency_max_any_cycles %0d", worst_any);
        $display("NOTE  %0d uncontended closes measured, %0d records, %0d planes", alone_count, received, plane);
        if (alone_count == 0)
            fail("no uncontended close was measured");
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

    initial begin
        #5ms;
        fail("watchdog expired");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
