// ============================================================================
// run_arbiter.sv : round-robin merge of the lane run streams
// ============================================================================
module run_arbiter #(
    parameter int LANE_DEPTH = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [3:0]  lane_enabled,
    input  logic        plane_start,
    input  logic [7:0]  plane_number,

    // lane run streams, lane k in bits of slice k
    input  logic [3:0]  run_valid,
    output logic [3:0]  run_ready,
    input  logic [31:0] run_start,
    input  logic [31:0] run_end,
    input  logic [79:0] run_sum,
    input  logic [3:0]  run_last,
    input  logic [3:0]  run_empty,
    input  logic [3:0]  run_truncated,
    input  logic [3:0]  run_partial,

    // items to the labeler
    output logic        item_valid,
    input  logic        item_ready,
    output logic        item_plane_end,
    output logic [1:0]  item_lane,
    output logic [7:0]  item_start,
    output logic [7:0]  item_end,
    output logic [19:0] item_sum,
    output logic [7:0]  item_plane,
    output logic        item_lossy
);

    localparam int LANE_POINTER = $clog2(LANE_DEPTH);
    localparam int PLANE_DEPTH  = 4;

    // lane entry: {last, truncated, sum, end, start}
    typedef logic [37:0] lane_entry_t;
    // item: {plane_end, lane, start, end, sum, plane, lossy}
    typedef logic [47:0] item_t;

    lane_entry_t             capture_data  [4];
    logic [3:0]              capture_valid;
    logic [3:0]              ready_before;
    logic [3:0]              ready_two_before;
    lane_entry_t             lane_queue    [4][LANE_DEPTH];
    logic [LANE_POINTER-1:0] lane_read     [4];
    logic [LANE_POINTER-1:0] lane_write    [4];
    logic [LANE_POINTER:0]   lane_count    [4];
    lane_entry_t             lane_head     [4];
    logic [3:0]              head_valid;
    logic [3:0]              lane_pop;
    logic [3:0]              take_run;
    logic [3:0]              take_row_end;
    logic [3:0]              candidate;
    logic [3:0]              in_plane;
    logic [3:0]              lane_done;
    logic [1:0]              last_granted;
    logic [1:0]              grant;
    logic                    grant_valid;
    logic                    plane_lossy;
    logic                    all_done;
    logic                    emit_run;
    logic                    emit_plane_end;
    logic                    out_load;
    item_t                   out_item;

    // planes started and not yet ended: {lanes, number}
    logic [11:0]             plane_queue [PLANE_DEPTH];
    logic [1:0]              plane_read;
    logic [1:0]              plane_write;
    logic [2:0]              plane_count;
    logic                    plane_valid;
    logic [7:0]              current_plane;
    logic [3:0]              current_lanes;

    // output pair, with one copy of the read pointer per 12-bit group
    item_t                   out_queue [2];
    logic [3:0]              out_read;
    logic                    out_write;
    logic [1:0]              out_count;
    logic                    out_push;
    logic                    item_pop;
    item_t                   out_head;

    // ------------------------------------------------------------------------
    // Lane capture and queues
    // ------------------------------------------------------------------------
    always_comb begin
        for (int k = 0; k < 4; k++) begin
            lane_head[k]  = lane_queue[k][lane_read[k]];
            head_valid[k] = lane_count[k] != '0;
        end
    end

    assign lane_pop = take_run | take_row_end;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_valid <= 4'd0;
            run_ready     <= 4'd0;
            ready_before  <= 4'd0;
            ready_two_before <= 4'd0;
            for (int k = 0; k < 4; k++) begin
                capture_data[k] <= '0;
                lane_read[k]    <= '0;
                lane_write[k]   <= '0;
                lane_count[k]   <= '0;
                for (int i = 0; i < LANE_DEPTH; i++) begin
                    lane_queue[k][i] <= '0;
                end
            end
        end else begin
            ready_before     <= run_ready;
            ready_two_before <= ready_before;
            for (int k = 0; k < 4; k++) begin
                logic [LANE_POINTER:0]   count_next;
                logic [LANE_POINTER+2:0] committed;

                // port capture, no logic ahead of the flops
                capture_valid[k] <= run_valid[k];
                capture_data[k]  <= {run_last[k], run_truncated[k], run_sum[20*k +: 20],
                                     run_end[8*k +: 8], run_start[8*k +: 8]};

                if (!lane_enabled[k]) begin
                    lane_read[k]  <= '0;
                    lane_write[k] <= '0;
                    count_next    = '0;
                end else begin
                    if (capture_valid[k]) begin
                        lane_queue[k][lane_write[k]] <= capture_data[k];
                        lane_write[k]                <= lane_write[k] + 1'b1;
                    end
                    if (lane_pop[k]) begin
                        lane_read[k] <= lane_read[k] + 1'b1;
                    end
                    count_next = lane_count[k] + (LANE_POINTER + 1)'(capture_valid[k])
                               - (LANE_POINTER + 1)'(lane_pop[k]);
                end
                lane_count[k] <= count_next;

                // The lane shows a record two cycles after it sees ready and
                // every shown record transfers, so ready leaves room for every
                // record that the last three ready cycles may still bring.
                committed     = (LANE_POINTER + 3)'(count_next) + (LANE_POINTER + 3)'(ready_two_before[k])
                              + (LANE_POINTER + 3)'(ready_before[k]) + (LANE_POINTER + 3)'(run_ready[k]);
                run_ready[k]  <= committed < (LANE_POINTER + 3)'(LANE_DEPTH);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Plane bookkeeping
    // ------------------------------------------------------------------------
    assign plane_valid   = plane_count != 3'd0;
    assign current_plane = plane_queue[plane_read][7:0];
    assign current_lanes = plane_queue[plane_read][11:8];
    assign in_plane      = plane_valid ? (current_lanes & lane_enabled) : 4'd0;
    assign all_done      = plane_valid && ((lane_done | ~in_plane) == 4'hF);

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            candidate[k]    = head_valid[k] && !lane_head[k][37] && in_plane[k] && !lane_done[k];
            take_row_end[k] = head_valid[k] && lane_head[k][37] && in_plane[k] && !lane_done[k];
        end
    end

    // round robin after the last grant
    always_comb begin
        grant_valid = 1'b0;
        grant       = 2'd0;
        for (int offset = 4; offset >= 1; offset--) begin
            logic [1:0] k;
            k = last_granted + 2'(offset);
            if (candidate[k]) begin
                grant_valid = 1'b1;
                grant       = k;
            end
        end
    end

    // one item per cycle into the output pair, decided from its registered count
    assign out_load       = out_count != 2'd2;
    assign emit_plane_end = out_load && all_done;
    assign emit_run       = out_load && !all_done && grant_valid;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            take_run[k] = emit_run && grant == 2'(k);
        end
    end

    always_comb begin
        if (emit_plane_end) begin
            out_item = {1'b1, 2'd0, 8'd0, 8'd0, 20'd0, current_plane, plane_lossy};
        end else begin
            out_item = {1'b0, grant, lane_head[grant][7:0], lane_head[grant][15:8],
                        lane_head[grant][35:16], current_plane, 1'b0};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_done    <= 4'd0;
            plane_lossy  <= 1'b0;
            last_granted <= 2'd3;
            plane_read   <= 2'd0;
            plane_write  <= 2'd0;
            plane_count  <= 3'd0;
            for (int i = 0; i < PLANE_DEPTH; i++) begin
                plane_queue[i] <= '0;
            end
        end else begin
            if (plane_start) begin
                plane_queue[plane_write] <= {lane_enabled, plane_number};
                plane_write              <= plane_write + 2'd1;
            end
            if (emit_plane_end) begin
                plane_read  <= plane_read + 2'd1;
                lane_done   <= 4'd0;
                plane_lossy <= 1'b0;
            end else begin
                for (int k = 0; k < 4; k++) begin
                    if (take_row_end[k]) begin
                        lane_done[k] <= 1'b1;
                        if (lane_head[k][36]) begin
                            plane_lossy <= 1'b1;
                        end
                    end
                end
            end
            plane_count <= plane_count + 3'(plane_start) - 3'(emit_plane_end);
            if (emit_run) begin
                last_granted <= grant;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output pair
    // ------------------------------------------------------------------------
    assign out_push   = emit_run || emit_plane_end;
    assign item_pop   = item_valid && item_ready;
    assign item_valid = out_count != 2'd0;

    // The labeler's pop arrives late in the cycle, so it moves only the read
    // pointer, and each copy of the pointer selects 12 bits of the head.
    always_comb begin
        for (int g = 0; g < 4; g++) begin
            out_head[12 * g +: 12] = out_queue[out_read[g]][12 * g +: 12];
        end
    end

    assign {item_plane_end, item_lane, item_start, item_end, item_sum, item_plane, item_lossy} = out_head;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_queue[0] <= '0;
            out_queue[1] <= '0;
            out_read     <= '0;
            out_write    <= 1'b0;
            out_count    <= 2'd0;
        end else begin
            if (out_push) begin
                out_queue[out_write] <= out_item;
                out_write            <= !out_write;
            end
            if (item_pop) begin
                out_read <= ~out_read;
            end
            out_count <= out_count + 2'(out_push) - 2'(item_pop);
        end
    end

    // lane and plane bounds
    assert property (@(posedge clk) disable iff (!rst_n)
        (run_valid & lane_enabled & ~ready_two_before) == 4'd0);
    assert property (@(posedge clk) disable iff (!rst_n)
        (capture_valid & ~lane_pop & {lane_count[3] == 3'(LANE_DEPTH), lane_count[2] == 3'(LANE_DEPTH),
                                      lane_count[1] == 3'(LANE_DEPTH), lane_count[0] == 3'(LANE_DEPTH)}) == 4'd0);
    assert property (@(posedge clk) disable iff (!rst_n)
        plane_start |-> plane_count < 3'(PLANE_DEPTH) || emit_plane_end);
    assert property (@(posedge clk) disable iff (!rst_n)
        (run_valid & run_ready & run_last & run_partial & ~run_empty) == 4'd0);
    assert property (@(posedge clk) disable iff (!rst_n)
        (run_valid & run_ready & ~run_last & (run_empty | run_partial)) == 4'd0);
    assert property (@(posedge clk) disable iff (!rst_n)
        out_read == 4'b0000 || out_read == 4'b1111);

endmodule
