// ============================================================================
// labeler.sv : run labeling against the previous plane
// ============================================================================
module labeler #(
    parameter int WINDOW_DEPTH   = 3,
    parameter int PREFETCH_LIMIT = 8
) (
    input  logic         clk,
    input  logic         rst_n,

    // items from the run arbiter
    input  logic         item_valid,
    output logic         item_ready,
    input  logic         item_plane_end,
    input  logic [1:0]   item_lane,
    input  logic [7:0]   item_start,
    input  logic [7:0]   item_end,
    input  logic [19:0]  item_sum,
    input  logic [7:0]   item_plane,
    input  logic         item_lossy,

    // u_row_a and u_row_b wrappers
    output logic         row_a_men,
    output logic         row_a_wen,
    output logic         row_a_ren,
    output logic [7:0]   row_a_addr,
    output logic [31:0]  row_a_din,
    input  logic [31:0]  row_a_dout,
    output logic         row_b_men,
    output logic         row_b_wen,
    output logic         row_b_ren,
    output logic [7:0]   row_b_addr,
    output logic [31:0]  row_b_din,
    input  logic [31:0]  row_b_dout,

    // merge table
    output logic         find_valid,
    output logic [7:0]   find_label,
    output logic         find_skip,
    output logic [17:0]  find_tag,
    output logic         find_flush,
    input  logic         result_valid,
    input  logic [7:0]   result_root,
    input  logic         result_skip,
    input  logic [17:0]  result_tag,
    output logic         write_valid,
    output logic [7:0]   write_address,
    output logic [15:0]  write_data,
    output logic         link_valid,
    output logic [7:0]   link_loser,
    output logic [7:0]   link_winner,

    // label allocator
    input  logic         offer_valid,
    input  logic [7:0]   offer_label,
    output logic         offer_take,
    output logic         free_valid,
    output logic [7:0]   free_label,
    output logic [255:0] free_mask,
    input  logic [255:0] free_map,

    // seam stitcher
    output logic         mark_valid,
    output logic [1:0]   mark_lane,
    output logic         mark_west,
    output logic         mark_east,
    output logic [7:0]   mark_label,
    output logic         stitch_clear,
    input  logic         union_valid,
    input  logic [7:0]   union_west,
    input  logic [7:0]   union_east,
    output logic         union_done,
    input  logic         stitch_busy,

    // feature accumulator
    output logic         op_valid,
    input  logic         op_ready,
    output logic         op_new,
    output logic         op_update,
    output logic         op_merge,
    output logic         op_close,
    output logic         op_plane_end,
    output logic [7:0]   op_label_a,
    output logic [7:0]   op_label_b,
    output logic [7:0]   op_plane,
    output logic [1:0]   op_lane,
    output logic [7:0]   op_start,
    output logic [7:0]   op_end,
    output logic [19:0]  op_sum,
    output logic         op_lossy,
    input  logic         feature_idle,

    // record output
    input  logic         close_credit,
    output logic         close_issue,
    output logic         close_alone,

    // events
    output logic         label_drop,
    output logic         record_drop
);

    localparam int WINDOW_COUNT = $clog2(WINDOW_DEPTH + 1);

    // lowest set bit of a 256-bit map
    function automatic logic [8:0] first_set(input logic [255:0] map);
        logic [255:0] level_valid;
        logic [7:0]   level_index [256];
        level_valid = map;
        for (int i = 0; i < 256; i++) begin
            level_index[i] = 8'd0;
        end
        for (int stage = 0; stage < 8; stage++) begin
            for (int i = 0; i < 128; i++) begin
                if (i < (128 >> stage)) begin
                    if (level_valid[2 * i]) begin
                        level_index[i] = level_index[2 * i];
                    end else begin
                        level_index[i] = level_index[2 * i + 1] | (8'd1 << stage);
                    end
                    level_valid[i] = level_valid[2 * i] | level_valid[2 * i + 1];
                end
            end
        end
        return {level_valid[0], level_index[0]};
    endfunction

    // ------------------------------------------------------------------------
    // Link in flight
    // ------------------------------------------------------------------------
    // Every register that holds a root follows the link written in this
    // cycle, and the walk applies it to what it reads, so a root seen
    // anywhere is never older than the merge table.
    logic        port_b_valid;
    logic [7:0]  port_b_address;
    logic [15:0] port_b_data;

    assign write_valid   = port_b_valid;
    assign write_address = port_b_address;
    assign write_data    = port_b_data;
    assign link_valid    = port_b_valid && !port_b_data[8];
    assign link_loser    = port_b_address;
    assign link_winner   = port_b_data[7:0];

    function automatic logic [7:0] follow(input logic [7:0] label,
                                          input logic       valid,
                                          input logic [7:0] loser,
                                          input logic [7:0] winner_label);
        return (valid && label == loser) ? winner_label : label;
    endfunction

    // ------------------------------------------------------------------------
    // Plane state
    // ------------------------------------------------------------------------
    logic                    role;
    logic [6:0]              current_count  [4];
    logic [6:0]              previous_count [4];
    logic [6:0]              next_index     [4];
    logic [3:0]              in_flight      [4];
    logic [3:0]              in_flight_total;
    logic                    drop_in_plane;

    // previous-plane window per lane
    logic [7:0]              window_start [4][WINDOW_DEPTH];
    logic [7:0]              window_end   [4][WINDOW_DEPTH];
    logic [7:0]              window_root  [4][WINDOW_DEPTH];
    logic [WINDOW_COUNT-1:0] window_count [4];

    // first entries of the current plane, the next plane's first window
    logic [7:0]              preload_start [4][WINDOW_DEPTH];
    logic [7:0]              preload_end   [4][WINDOW_DEPTH];
    logic [7:0]              preload_root  [4][WINDOW_DEPTH];

    // ------------------------------------------------------------------------
    // Prefetch of the previous list
    // ------------------------------------------------------------------------
    logic [3:0]  prefetch_eligible;
    logic        prefetch_issue;
    logic [1:0]  prefetch_lane;
    logic [1:0]  prefetch_last;
    logic [7:0]  prefetch_address;
    logic        read_valid;
    logic [1:0]  read_lane;
    logic        read_side;
    logic        entry_valid;
    logic [1:0]  entry_lane;
    logic        entry_side;
    logic [24:0] row_a_data;
    logic [24:0] row_b_data;
    logic [24:0] entry;
    logic        entry_live;
    logic        entry_reuse;
    logic [7:0]  last_label [4];
    logic [3:0]  last_label_valid;
    logic [7:0]  last_root  [4];
    logic [1:0]  result_lane;
    logic [7:0]  result_label;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            prefetch_eligible[k] = next_index[k] < previous_count[k]
                                && (4'(window_count[k]) + in_flight[k]) < 4'(WINDOW_DEPTH)
                                && in_flight_total < 4'(PREFETCH_LIMIT);
        end
    end

    // round robin after the last lane served
    always_comb begin
        prefetch_issue = 1'b0;
        prefetch_lane  = 2'd0;
        for (int offset = 4; offset >= 1; offset--) begin
            logic [1:0] k;
            k = prefetch_last + 2'(offset);
            if (prefetch_eligible[k]) begin
                prefetch_issue = 1'b1;
                prefetch_lane  = k;
            end
        end
    end

    assign prefetch_address = {prefetch_lane, next_index[prefetch_lane][5:0]};

    assign entry       = entry_side ? row_b_data : row_a_data;
    assign entry_live  = entry_valid;
    assign entry_reuse = last_label_valid[entry_lane] && last_label[entry_lane] == entry[23:16];

    assign find_valid = entry_live;
    assign find_label = entry[23:16];
    assign find_skip  = entry_reuse;
    assign find_tag   = {entry_lane, entry[7:0], entry[15:8]};

    assign result_lane  = result_tag[17:16];
    assign result_label = follow(result_skip ? last_root[result_lane] : result_root, link_valid, link_loser, link_winner);

    // ------------------------------------------------------------------------
    // Walk
    // ------------------------------------------------------------------------
    logic        run_active;
    logic        has_winner;
    logic [7:0]  winner;

    // outcome of one walk step
    typedef struct packed {
        logic       stall;
        logic       ends;
        logic       unmatched;
        logic       union_valid;
        logic [7:0] loser;
        logic       winner_valid;
        logic [7:0] winner;
        logic [1:0] consume;
    } step_t;

    // Entries are in column order, so an entry ending at or after the run's
    // end closes the walk, and one ending at or before it is never needed again.
    function automatic step_t walk_step(input logic       first_valid,
                                        input logic       second_valid,
                                        input logic       more_entries,
                                        input logic [7:0] first_start,
                                        input logic [7:0] first_end,
                                        input logic [7:0] first_root,
                                        input logic [7:0] second_start,
                                        input logic [7:0] second_end,
                                        input logic [7:0] second_root,
                                        input logic [7:0] start_column,
                                        input logic [7:0] end_column,
                                        input logic       winner_known,
                                        input logic [7:0] winner_root);
        step_t step;
        logic  first_overlap;
        logic  second_overlap;
        logic  first_done;
        logic  second_done;
        logic  first_consumed;
        logic  second_consumed;
        logic  use_first;
        logic  use_second;
        logic  first_differs;
        logic  second_differs;

        first_overlap   = first_valid && !(first_end < start_column) && !(first_start > end_column);
        first_done      = first_valid && first_end >= end_column;
        first_consumed  = first_valid && first_end <= end_column;
        second_overlap  = second_valid && !(second_end < start_column) && !(second_start > end_column);
        second_done     = second_valid && second_end >= end_column;
        second_consumed = second_valid && second_end <= end_column;

        step       = '0;
        use_first  = 1'b0;
        use_second = 1'b0;
        if (!first_valid) begin
            step.stall = more_entries;
            step.ends  = !more_entries;
        end else if (first_done) begin
            step.ends  = 1'b1;
            use_first  = 1'b1;
        end else if (!second_valid) begin
            step.ends  = !more_entries;
            use_first  = 1'b1;
        end else begin
            step.ends  = second_done;
            use_first  = 1'b1;
            use_second = 1'b1;
        end

        // A run that ends without any overlap takes a new label. Neither
        // root compare below can change that outcome, so the allocator's
        // take is decided from the column compares alone.
        step.unmatched = step.ends && !winner_known && !(use_first && first_overlap)
                      && !(use_second && second_overlap);

        // one union per step: two different losers split the step
        first_differs  = use_first && first_overlap && first_root != winner_root;
        second_differs = use_second && second_overlap && second_root != winner_root;
        if (winner_known && first_differs && second_differs && first_root != second_root) begin
            use_second = 1'b0;
            step.ends  = 1'b0;
        end

        if (winner_known) begin
            step.winner_valid = 1'b1;
            step.winner       = winner_root;
            if (use_first && first_overlap && first_root != winner_root) begin
                step.union_valid = 1'b1;
                step.loser       = first_root;
            end else if (use_second && second_overlap && second_root != winner_root) begin
                step.union_valid = 1'b1;
                step.loser       = second_root;
            end
        end else if (use_first && first_overlap) begin
            step.winner_valid = 1'b1;
            step.winner       = first_root;
            if (use_second && second_overlap && second_root != first_root) begin
                step.union_valid = 1'b1;
                step.loser       = second_root;
            end
        end else if (use_second && second_overlap) begin
            step.winner_valid = 1'b1;
            step.winner       = second_root;
        end

        step.consume = 2'(use_first && first_consumed) + 2'(use_second && second_consumed);
        return step;
    endfunction

    logic [1:0]  lane;
    logic [7:0]  run_start;
    logic [7:0]  run_end;
    logic [7:0]  winner_root;
    step_t       lane_step [4];
    step_t       chosen_step;
    logic        step_stall;
    logic        step_final;
    logic        step_union;
    logic [7:0]  step_loser;
    logic        step_winner_valid;
    logic [7:0]  step_winner;
    logic        step_label_valid;
    logic [7:0]  step_label;
    logic        step_unmatched;
    logic        step_allocate;
    logic        step_drop;

    assign lane        = item_lane;
    assign run_start   = item_start;
    assign run_end     = item_end;
    assign winner_root = follow(winner, link_valid, link_loser, link_winner);

    // Every lane's step is worked out from its own window, and the item's
    // lane picks one outcome, so the lane select stands after the compares.
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            lane_step[k] = walk_step(window_count[k] >= WINDOW_COUNT'(1),
                                     window_count[k] >= WINDOW_COUNT'(2),
                                     next_index[k] < previous_count[k] || in_flight[k] != 4'd0,
                                     window_start[k][0], window_end[k][0],
                                     follow(window_root[k][0], link_valid, link_loser, link_winner),
                                     window_start[k][1], window_end[k][1],
                                     follow(window_root[k][1], link_valid, link_loser, link_winner),
                                     run_start, run_end, has_winner, winner_root);
        end
    end

    assign chosen_step       = lane_step[lane];
    assign step_stall        = chosen_step.stall;
    assign step_final        = chosen_step.ends;
    assign step_unmatched    = chosen_step.unmatched;
    assign step_union        = chosen_step.union_valid;
    assign step_loser        = chosen_step.loser;
    assign step_winner_valid = chosen_step.winner_valid;
    assign step_winner       = chosen_step.winner;

    assign step_allocate    = step_unmatched && offer_valid;
    assign step_drop        = step_unmatched && !offer_valid;
    assign step_label_valid = (step_final && step_winner_valid) || step_allocate;
    assign step_label       = step_winner_valid ? step_winner : offer_label;

    // ------------------------------------------------------------------------
    // Pending closes
    // ------------------------------------------------------------------------
    logic [255:0] root_live;
    logic [255:0] referenced;
    logic [255:0] pending_map;
    logic [255:0] release_bit;
    logic [255:0] pending;
    logic         drain_valid;
    logic [7:0]   drain_label;
    logic [8:0]   drain_search;
    logic         drain_load;
    logic [255:0] drain_bit;
    logic [8:0]   drop_count;

    // the offered label stays pending until its close is issued
    assign drain_bit    = {255'd0, drain_valid} << drain_label;
    assign drain_search = first_set(pending & ~drain_bit);

    // stage 2 registers
    logic        list_write_valid;
    logic        list_write_side;
    logic [7:0]  list_write_address;
    logic [24:0] list_write_data;
    logic        allocate_valid;
    logic        loser_valid;
    logic [7:0]  loser_label;
    logic        reference_valid;
    logic [7:0]  reference_label;
    logic        plane_end_pulse;
    logic        release_valid;
    logic [7:0]  release_label;

    // ------------------------------------------------------------------------
    // Action select
    // ------------------------------------------------------------------------
    logic stage_2_free;
    logic do_step;
    logic do_stitch;
    logic do_close;
    logic do_plane_end;
    logic fire_step;
    logic fire_stitch;
    logic fire_close;
    logic fire_plane_end;
    logic [7:0] stitch_west;
    logic [7:0] stitch_east;
    logic       stitch_link;

    assign stage_2_free = !op_valid || op_ready;
    assign stitch_west  = follow(union_west, link_valid, link_loser, link_winner);
    assign stitch_east  = follow(union_east, link_valid, link_loser, link_winner);
    assign stitch_link  = stitch_west != stitch_east;

    // Closes go ahead of new runs while the record queue has room, so
    // records leave at the output rate while the next plane is labeled.
    always_comb begin
        do_step      = 1'b0;
        do_stitch    = 1'b0;
        do_close     = 1'b0;
        do_plane_end = 1'b0;
        if (run_active) begin
            do_step = !step_stall;
        end else if (union_valid) begin
            do_stitch = 1'b1;
        end else if (drain_valid && close_credit && !plane_end_pulse) begin
            do_close = 1'b1;
        end else if (item_valid && !item_plane_end) begin
            do_step = !step_stall;
        end else if (item_valid && item_plane_end && !stitch_busy) begin
            do_plane_end = 1'b1;
        end
    end

    // The actions exclude each other, so each one fires on its own select
    // and on the free stage 2 alone.
    assign fire_step      = stage_2_free && do_step;
    assign fire_stitch    = stage_2_free && do_stitch;
    assign fire_close     = stage_2_free && do_close;
    assign fire_plane_end = stage_2_free && do_plane_end;

    assign item_ready   = (fire_step && step_final) || fire_plane_end;
    assign offer_take   = fire_step && step_allocate;
    assign union_done   = fire_stitch;
    assign close_issue  = fire_close;
    assign close_alone  = (!op_valid || op_plane_end) && feature_idle;
    assign find_flush   = fire_plane_end;
    assign stitch_clear = fire_plane_end;

    // stitcher marks for runs at lane edges
    assign mark_valid = fire_step && step_label_valid;
    assign mark_lane  = lane;
    assign mark_west  = lane != 2'd3 && run_end == 8'hFF;
    assign mark_east  = lane != 2'd0 && run_start == 8'h00;
    assign mark_label = step_label;

    // ------------------------------------------------------------------------
    // Stage 2 registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_valid           <= 1'b0;
            op_new             <= 1'b0;
            op_update          <= 1'b0;
            op_merge           <= 1'b0;
            op_close           <= 1'b0;
            op_plane_end       <= 1'b0;
            op_label_a         <= 8'd0;
            op_label_b         <= 8'd0;
            op_plane           <= 8'd0;
            op_lane            <= 2'd0;
            op_start           <= 8'd0;
            op_end             <= 8'd0;
            op_sum             <= 20'd0;
            op_lossy           <= 1'b0;
            port_b_valid       <= 1'b0;
            port_b_address     <= 8'd0;
            port_b_data        <= 16'd0;
            list_write_valid   <= 1'b0;
            list_write_side    <= 1'b0;
            list_write_address <= 8'd0;
            list_write_data    <= 25'd0;
            allocate_valid     <= 1'b0;
            loser_valid        <= 1'b0;
            loser_label        <= 8'd0;
            reference_valid    <= 1'b0;
            reference_label    <= 8'd0;
            plane_end_pulse    <= 1'b0;
            label_drop         <= 1'b0;
        end else begin
            logic op_load;
            op_load = (fire_step && (step_union || step_label_valid)) || (fire_stitch && stitch_link)
                    || fire_close || fire_plane_end;
            // The operation register loads whenever stage 2 is free, since
            // its fields are read only while op_valid is high. The late step
            // outcome then reaches the fields as data and not as an enable.
            if (stage_2_free) begin
                op_valid     <= op_load;
                op_new       <= do_step && step_allocate;
                op_update    <= do_step && step_final && step_winner_valid;
                op_merge     <= (do_step && step_union) || do_stitch;
                op_close     <= do_close;
                op_plane_end <= do_plane_end;
                op_label_a   <= do_close ? drain_label : (do_stitch ? stitch_west : step_label);
                op_label_b   <= do_stitch ? stitch_east : step_loser;
                op_plane     <= item_plane;
                op_lane      <= lane;
                op_start     <= run_start;
                op_end       <= run_end;
                op_sum       <= item_sum;
                op_lossy     <= item_lossy || drop_in_plane;
            end

            // merge table writes: a link, or the reset of a new label
            port_b_valid <= (fire_step && (step_union || step_allocate)) || (fire_stitch && stitch_link);
            if (do_stitch) begin
                port_b_address <= stitch_east;
                port_b_data    <= {8'd0, stitch_west};
            end else if (step_union) begin
                port_b_address <= step_loser;
                port_b_data    <= {8'd0, step_winner};
            end else begin
                port_b_address <= offer_label;
                port_b_data    <= {7'd0, 1'b1, offer_label};
            end

            // current list
            list_write_valid   <= fire_step && step_label_valid;
            list_write_side    <= !role;
            list_write_address <= {lane, current_count[lane][5:0]};
            list_write_data    <= {1'b1, step_label, run_end, run_start};

            // label state updates
            allocate_valid  <= fire_step && step_allocate;
            loser_valid     <= (fire_step && step_union) || (fire_stitch && stitch_link);
            loser_label     <= do_stitch ? stitch_east : step_loser;
            reference_valid <= fire_step && step_label_valid;
            reference_label <= step_label;
            plane_end_pulse <= fire_plane_end;
            label_drop      <= fire_step && step_drop;
        end
    end

    // ------------------------------------------------------------------------
    // Walk and plane state
    // ------------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_active       <= 1'b0;
            has_winner       <= 1'b0;
            winner           <= 8'd0;
            role             <= 1'b0;
            drop_in_plane    <= 1'b0;
            in_flight_total  <= 4'd0;
            prefetch_last    <= 2'd3;
            read_valid       <= 1'b0;
            read_lane        <= 2'd0;
            read_side        <= 1'b0;
            entry_valid      <= 1'b0;
            entry_lane       <= 2'd0;
            entry_side       <= 1'b0;
            row_a_data       <= 25'd0;
            row_b_data       <= 25'd0;
            last_label_valid <= 4'd0;
            for (int k = 0; k < 4; k++) begin
                current_count[k]  <= 7'd0;
                previous_count[k] <= 7'd0;
                next_index[k]     <= 7'd0;
                in_flight[k]      <= 4'd0;
                window_count[k]   <= '0;
                last_label[k]     <= 8'd0;
                last_root[k]      <= 8'd0;
                for (int i = 0; i < WINDOW_DEPTH; i++) begin
                    window_start[k][i]  <= 8'd0;
                    window_end[k][i]    <= 8'd0;
                    window_root[k][i]   <= 8'd0;
                    preload_start[k][i] <= 8'd0;
                    preload_end[k][i]   <= 8'd0;
                    preload_root[k][i]  <= 8'd0;
                end
            end
        end else begin
            logic [3:0] total;

            // run in progress
            if (fire_step) begin
                run_active <= !step_final;
                has_winner <= !step_final && step_winner_valid;
                winner     <= step_winner;
            end else begin
                winner <= winner_root;
            end

            // previous-list reads, dropped when a plane end retires the list
            read_valid  <= prefetch_issue && !fire_plane_end;
            read_lane   <= prefetch_lane;
            read_side   <= role;
            entry_valid <= read_valid && !fire_plane_end;
            entry_lane  <= read_lane;
            entry_side  <= read_side;
            if (read_valid && !read_side) begin
                row_a_data <= row_a_dout[24:0];
            end
            if (read_valid && read_side) begin
                row_b_data <= row_b_dout[24:0];
            end
            if (prefetch_issue) begin
                prefetch_last <= prefetch_lane;
            end
            if (entry_live) begin
                last_label[entry_lane]       <= entry[23:16];
                last_label_valid[entry_lane] <= 1'b1;
            end

            total = in_flight_total + 4'(prefetch_issue) - 4'(result_valid);
            in_flight_total <= total;

            for (int k = 0; k < 4; k++) begin
                logic [WINDOW_COUNT-1:0] consume;
                logic [WINDOW_COUNT-1:0] remaining;
                logic                    push;
                consume   = (fire_step && lane == 2'(k)) ? WINDOW_COUNT'(lane_step[k].consume) : '0;
                remaining = window_count[k] - consume;
                push      = result_valid && result_lane == 2'(k);

                // window shift and refill
                for (int i = 0; i < WINDOW_DEPTH; i++) begin
                    if (push && WINDOW_COUNT'(i) == remaining) begin
                        window_start[k][i] <= result_tag[15:8];
                        window_end[k][i]   <= result_tag[7:0];
                        window_root[k][i]  <= result_label;
                    end else if (consume == WINDOW_COUNT'(1) && i + 1 < WINDOW_DEPTH) begin
                        window_start[k][i] <= window_start[k][i + 1];
                        window_end[k][i]   <= window_end[k][i + 1];
                        window_root[k][i]  <= follow(window_root[k][i + 1], link_valid, link_loser, link_winner);
                    end else if (consume == WINDOW_COUNT'(2) && i + 2 < WINDOW_DEPTH) begin
                        window_start[k][i] <= window_start[k][i + 2];
                        window_end[k][i]   <= window_end[k][i + 2];
                        window_root[k][i]  <= follow(window_root[k][i + 2], link_valid, link_loser, link_winner);
                    end else begin
                        window_root[k][i]  <= follow(window_root[k][i], link_valid, link_loser, link_winner);
                    end
                end
                window_count[k] <= remaining + WINDOW_COUNT'(push);

                if (push) begin
                    last_root[k] <= result_label;
                end else begin
                    last_root[k] <= follow(last_root[k], link_valid, link_loser, link_winner);
                end
                in_flight[k] <= in_flight[k] + 4'(prefetch_issue && prefetch_lane == 2'(k)) - 4'(push);
                if (prefetch_issue && prefetch_lane == 2'(k)) begin
                    next_index[k] <= next_index[k] + 7'd1;
                end

                // The next plane's first window. Every step of the lane writes
                // the entry at the lane's count with the lane's own outcome,
                // and the step that gives the run its label writes it last,
                // so the step outcome enables nothing here.
                for (int i = 0; i < WINDOW_DEPTH; i++) begin
                    if (lane == 2'(k) && current_count[k] == 7'(i)) begin
                        preload_start[k][i] <= run_start;
                        preload_end[k][i]   <= run_end;
                        preload_root[k][i]  <= lane_step[k].winner_valid ? lane_step[k].winner : offer_label;
                    end else begin
                        preload_root[k][i]  <= follow(preload_root[k][i], link_valid, link_loser, link_winner);
                    end
                end
                if (fire_step && step_label_valid && lane == 2'(k)) begin
                    current_count[k] <= current_count[k] + 7'd1;
                end
            end

            if (fire_step && step_drop) begin
                drop_in_plane <= 1'b1;
            end

            // plane end: the current list becomes the previous one
            if (fire_plane_end) begin
                role             <= !role;
                drop_in_plane    <= 1'b0;
                in_flight_total  <= 4'd0;
                last_label_valid <= 4'd0;
                for (int k = 0; k < 4; k++) begin
                    logic [6:0] loaded;
                    loaded = (current_count[k] < 7'(WINDOW_DEPTH)) ? current_count[k] : 7'(WINDOW_DEPTH);
                    previous_count[k] <= current_count[k];
                    current_count[k]  <= 7'd0;
                    next_index[k]     <= loaded;
                    in_flight[k]      <= 4'd0;
                    window_count[k]   <= WINDOW_COUNT'(loaded);
                    for (int i = 0; i < WINDOW_DEPTH; i++) begin
                        window_start[k][i] <= preload_start[k][i];
                        window_end[k][i]   <= preload_end[k][i];
                        window_root[k][i]  <= follow(preload_root[k][i], link_valid, link_loser, link_winner);
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Label state and the pending map
    // ------------------------------------------------------------------------
    // A label that is allocated, not offered, not a root and not waiting to
    // close has lost a union, so the merged set needs no register of its own.
    logic [255:0] loser_bit;
    logic [255:0] reference_bit;
    logic [255:0] allocate_bit;
    logic [255:0] offer_bit;
    logic [255:0] merged;
    logic [255:0] close_set;
    logic [8:0]   close_count;
    logic [8:0]   pending_count;

    // A close leaves the stored pending map one cycle later, decoded from
    // the release register, so the close decision does not enable 256 flops.
    assign release_bit = {255'd0, release_valid} << release_label;
    assign pending     = pending_map & ~release_bit;

    // a new label is also referenced, so its bit comes from the same decoder
    assign loser_bit     = {255'd0, loser_valid} << loser_label;
    assign reference_bit = {255'd0, reference_valid} << reference_label;
    assign allocate_bit  = allocate_valid ? reference_bit : 256'd0;
    assign offer_bit     = {255'd0, offer_valid} << offer_label;
    assign merged        = ~free_map & ~offer_bit & ~allocate_bit & ~root_live & ~pending;
    assign close_set     = root_live & ~referenced;
    assign drain_load    = !drain_valid || fire_close;

    // closes still waiting when the next plane ends are dropped
    assign free_mask = plane_end_pulse ? ((merged & ~referenced) | pending) : 256'd0;

    // the pending map's population is counted as it fills and drains
    always_comb begin
        close_count = 9'd0;
        for (int i = 0; i < 256; i++) begin
            close_count = close_count + 9'(close_set[i]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            root_live     <= '0;
            referenced    <= '0;
            pending_map   <= '0;
            drain_valid   <= 1'b0;
            drain_label   <= 8'd0;
            drop_count    <= 9'd0;
            pending_count <= 9'd0;
            release_valid <= 1'b0;
            release_label <= 8'd0;
            record_drop   <= 1'b0;
        end else begin
            // A root that got no run closes; a merged label that the list
            // just written does not name can no longer be on any find path.
            if (plane_end_pulse) begin
                root_live   <= root_live & referenced;
                referenced  <= '0;
                pending_map <= close_set;
                drain_valid <= 1'b0;
            end else begin
                root_live   <= (root_live | allocate_bit) & ~loser_bit;
                referenced  <= referenced | reference_bit;
                pending_map <= pending;
                if (drain_load) begin
                    drain_valid <= drain_search[8];
                    drain_label <= drain_search[7:0];
                end
            end

            if (plane_end_pulse) begin
                pending_count <= close_count;
            end else if (fire_close) begin
                pending_count <= pending_count - 9'd1;
            end

            // one drop event per cycle
            if (plane_end_pulse) begin
                drop_count <= drop_count + pending_count - 9'(drop_count != 9'd0);
            end else if (drop_count != 9'd0) begin
                drop_count <= drop_count - 9'd1;
            end
            record_drop <= drop_count != 9'd0;

            // a closed root is free once its close is issued
            release_valid <= fire_close;
            release_label <= drain_label;
        end
    end

    assign free_valid = release_valid;
    assign free_label = release_label;

    // ------------------------------------------------------------------------
    // Row macros
    // ------------------------------------------------------------------------
    assign row_a_wen  = list_write_valid && !list_write_side;
    assign row_a_ren  = prefetch_issue && !role;
    assign row_a_men  = row_a_wen || row_a_ren;
    assign row_a_addr = row_a_wen ? list_write_address : prefetch_address;
    assign row_a_din  = {7'd0, list_write_data};
    assign row_b_wen  = list_write_valid && list_write_side;
    assign row_b_ren  = prefetch_issue && role;
    assign row_b_men  = row_b_wen || row_b_ren;
    assign row_b_addr = row_b_wen ? list_write_address : prefetch_address;
    assign row_b_din  = {7'd0, list_write_data};

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    // each row macro is read or written, never both, in a cycle
    assert property (@(posedge clk) disable iff (!rst_n) !(row_a_wen && row_a_ren));
    assert property (@(posedge clk) disable iff (!rst_n) !(row_b_wen && row_b_ren));

    // unused entry bits are written as zero
    assert property (@(posedge clk) disable iff (!rst_n)
        read_valid |-> (read_side ? row_b_dout[31:25] : row_a_dout[31:25]) == 7'd0);

    // list entries read back are written entries
    assert property (@(posedge clk) disable iff (!rst_n) entry_live |-> entry[24]);

    // a link joins two different live roots
    assert property (@(posedge clk) disable iff (!rst_n)
        link_valid |-> link_loser != link_winner && root_live[link_loser] && root_live[link_winner]);

    // labels being closed or dropped take no part in labeling
    assert property (@(posedge clk) disable iff (!rst_n)
        reference_valid |-> !pending[reference_label] && !merged[reference_label]);

    // a run never takes more than its region
    assert property (@(posedge clk) disable iff (!rst_n)
        fire_step && step_label_valid |-> current_count[lane] < 7'd64);

    // the pending count follows the map
    assert property (@(posedge clk) disable iff (!rst_n)
        pending_count == 9'($countones(pending)));

    // results come back for requests only
    assert property (@(posedge clk) disable iff (!rst_n)
        result_valid |-> in_flight[result_lane] != 4'd0);

endmodule
