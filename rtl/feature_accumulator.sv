// ============================================================================
// feature_accumulator.sv : per-label object features with eight active slots
// ============================================================================
module feature_accumulator #(
    parameter int OP_DEPTH  = 4,
    parameter int JOB_DEPTH = 4
) (
    input  logic         clk,
    input  logic         rst_n,

    // operations from the labeler
    input  logic         op_valid,
    output logic         op_ready,
    input  logic         op_new,
    input  logic         op_update,
    input  logic         op_merge,
    input  logic         op_close,
    input  logic         op_plane_end,
    input  logic [7:0]   op_label_a,
    input  logic [7:0]   op_label_b,
    input  logic [7:0]   op_plane,
    input  logic [1:0]   op_lane,
    input  logic [7:0]   op_start,
    input  logic [7:0]   op_end,
    input  logic [19:0]  op_sum,
    input  logic         op_lossy,

    // u_feature_lo and u_feature_hi wrappers
    output logic         feature_lo_men,
    output logic         feature_lo_wen,
    output logic         feature_lo_ren,
    output logic [7:0]   feature_lo_addr,
    output logic [63:0]  feature_lo_din,
    input  logic [63:0]  feature_lo_dout,
    output logic         feature_hi_men,
    output logic         feature_hi_wen,
    output logic         feature_hi_ren,
    output logic [7:0]   feature_hi_addr,
    output logic [63:0]  feature_hi_din,
    input  logic [63:0]  feature_hi_dout,

    // closed records
    output logic         record_valid,
    output logic [127:0] record_data,
    output logic         feature_overflow,
    output logic         idle
);

    localparam int SLOTS       = 8;
    localparam int OP_POINTER  = $clog2(OP_DEPTH);
    localparam int JOB_POINTER = $clog2(JOB_DEPTH);

    // record layout, also the layout of every stored label
    typedef struct packed {
        logic        lossy;
        logic        overflow;
        logic [19:0] moment_p;
        logic [25:0] moment_x;
        logic [7:0]  plane_last;
        logic [7:0]  plane_first;
        logic [9:0]  x_max;
        logic [9:0]  x_min;
        logic [27:0] sum;
        logic [15:0] count;
    } features_t;

    typedef struct packed {
        logic        new_label;
        logic        update;
        logic        merge;
        logic        close;
        logic        plane_end;
        logic [2:0]  slot_a;
        logic [2:0]  slot_b;
        logic [7:0]  plane;
        logic [1:0]  lane;
        logic [7:0]  start;
        logic [7:0]  finish;
        logic [19:0] sum;
        logic        lossy;
    } operation_t;

    typedef struct packed {
        logic [2:0]  slot;
        logic        write_back;
        logic [7:0]  write_label;
        logic        read;
        logic [7:0]  read_label;
    } job_t;

    function automatic logic [2:0] first_of(input logic [SLOTS-1:0] mask);
        logic [2:0] index;
        index = 3'd0;
        for (int i = SLOTS - 1; i >= 0; i--) begin
            if (mask[i]) begin
                index = 3'(i);
            end
        end
        return index;
    endfunction

    function automatic logic [2:0] pick_victim(input logic [SLOTS-1:0] mask,
                                               input logic [SLOTS-1:0] empty,
                                               input logic [SLOTS-1:0] recent);
        if ((mask & empty) != '0) begin
            return first_of(mask & empty);
        end else if ((mask & ~recent) != '0) begin
            return first_of(mask & ~recent);
        end else begin
            return first_of(mask);
        end
    endfunction

    // one-hot forms of first_of and pick_victim, equal to their decodes
    // whenever the mask is not empty
    function automatic logic [SLOTS-1:0] lowest_of(input logic [SLOTS-1:0] mask);
        logic [SLOTS-1:0] lowest;
        logic [SLOTS-1:0] below;
        below = '0;
        for (int i = 1; i < SLOTS; i++) begin
            below[i] = below[i - 1] | mask[i - 1];
        end
        lowest = mask & ~below;
        return lowest;
    endfunction

    function automatic logic [SLOTS-1:0] pick_victim_hot(input logic [SLOTS-1:0] mask,
                                                         input logic [SLOTS-1:0] empty,
                                                         input logic [SLOTS-1:0] recent);
        if ((mask & empty) != '0) begin
            return lowest_of(mask & empty);
        end else if ((mask & ~recent) != '0) begin
            return lowest_of(mask & ~recent);
        end else begin
            return lowest_of(mask);
        end
    endfunction

    // at least two bits set, as a tree of pairs
    function automatic logic two_or_more(input logic [SLOTS-1:0] bits);
        logic [3:0] one_1;
        logic [3:0] two_1;
        logic [1:0] one_2;
        logic [1:0] two_2;
        for (int j = 0; j < 4; j++) begin
            one_1[j] = bits[2 * j] | bits[2 * j + 1];
            two_1[j] = bits[2 * j] & bits[2 * j + 1];
        end
        for (int j = 0; j < 2; j++) begin
            one_2[j] = one_1[2 * j] | one_1[2 * j + 1];
            two_2[j] = two_1[2 * j] | two_1[2 * j + 1] | (one_1[2 * j] & one_1[2 * j + 1]);
        end
        return two_2[0] | two_2[1] | (one_2[0] & one_2[1]);
    endfunction

    function automatic features_t empty_features(input logic [7:0] plane);
        features_t f;
        f             = '0;
        f.x_min       = 10'h3FF;
        f.plane_first = plane;
        f.plane_last  = plane;
        return f;
    endfunction

    // ------------------------------------------------------------------------
    // Slot state
    // ------------------------------------------------------------------------
    features_t        slot_data  [SLOTS];
    logic [7:0]       slot_tag   [SLOTS];
    logic [SLOTS-1:0] tag_valid;
    logic [SLOTS-1:0] filled;
    logic [SLOTS-1:0] recent;
    logic [3:0]       pins       [SLOTS];
    logic [3:0]       lossy_history;

    // back-end stages
    logic                    stage_1_valid;
    operation_t              stage_1;
    logic                    stage_2_valid;
    operation_t              stage_2;
    logic [7:0]              stage_2_age_run;
    logic [7:0]              stage_2_age_difference;
    logic [15:0]             stage_2_count_a;
    logic [15:0]             stage_2_count_b;
    logic                    stage_2_a_older;
    logic                    stage_2_a_later;
    logic [8:0]              stage_2_length;
    logic [10:0]             stage_2_column_sum;
    logic                    stage_3_valid;
    operation_t              stage_3;
    logic [SLOTS-1:0]        update_slot;
    logic [SLOTS-1:0]        operand_select [4];
    logic [SLOTS-1:0]        loser_select   [4];
    logic                    stage_3_a_older;
    logic                    stage_3_a_later;
    logic [8:0]              stage_3_length;
    logic [16:0]             stage_3_product_p;
    logic [18:0]             stage_3_product_x;
    logic [19:0]             stage_3_product_m_low;
    logic [19:0]             stage_3_product_m_high;

    // ------------------------------------------------------------------------
    // Front end: tag lookup, victims, fill jobs
    // ------------------------------------------------------------------------
    logic [SLOTS-1:0] hit_a_mask;
    logic [SLOTS-1:0] hit_b_mask;
    logic             hit_a;
    logic             hit_b;
    logic             need_a;
    logic             need_b;
    logic [SLOTS-1:0] unpinned;
    logic [SLOTS-1:0] candidates;
    logic [2:0]       victim_first;
    logic [2:0]       victim_second;
    logic [2:0]       slot_a;
    logic [2:0]       slot_b;
    logic [SLOTS-1:0] slot_a_hot;
    logic [SLOTS-1:0] slot_b_hot;
    logic             victim_written;
    logic             miss_a;
    logic             miss_b;
    job_t             job_a;
    job_t             job_b;
    logic             push_job_a;
    logic             push_job_b;
    logic             accept;

    always_comb begin
        for (int i = 0; i < SLOTS; i++) begin
            hit_a_mask[i] = tag_valid[i] && slot_tag[i] == op_label_a;
            hit_b_mask[i] = tag_valid[i] && slot_tag[i] == op_label_b;
            unpinned[i]   = pins[i] == 4'd0;
        end
    end

    assign accept        = op_valid && op_ready;
    assign need_a        = op_new || op_update || op_merge || op_close;
    assign need_b        = op_merge;
    assign hit_a         = hit_a_mask != '0;
    assign hit_b         = hit_b_mask != '0;
    assign miss_a        = need_a && !hit_a;
    assign miss_b        = need_b && !hit_b;
    assign candidates    = unpinned & ~hit_a_mask & ~hit_b_mask;

    // reference victims, read by the assertions only
    assign victim_first  = pick_victim(candidates, ~tag_valid, recent);
    assign victim_second = pick_victim(candidates & ~(8'd1 << victim_first), ~tag_valid, recent);

    // The first victim is an empty slot whenever one is a candidate, so
    // whether it needs a write-back is known from the masks alone.
    assign victim_written = (candidates & ~tag_valid) == '0;

    // Victims without the tag compares. A valid tag sits in one slot at
    // most, so a hit mask has one bit at most, and a victim is needed only
    // while one of the two masks is empty. Each victim that one hit can
    // leave is therefore picked from the slot registers alone, with its tag
    // and valid bit, and the compares only select among them.
    logic [SLOTS-1:0] spare_first       [SLOTS];
    logic [7:0]       spare_first_tag   [SLOTS];
    logic [SLOTS-1:0] spare_first_valid;
    logic [SLOTS-1:0] free_first;
    logic [SLOTS-1:0] free_second;
    logic [7:0]       free_first_tag;
    logic [7:0]       free_second_tag;
    logic             free_second_valid;
    logic [SLOTS-1:0] hit_either;
    logic [SLOTS-1:0] victim_hot;
    logic [7:0]       victim_tag;
    logic             victim_valid;
    logic [SLOTS-1:0] job_b_hot;
    logic [7:0]       job_b_tag;
    logic             job_b_valid;

    function automatic logic [7:0] tag_of(input logic [SLOTS-1:0] hot, input logic [7:0] tags [SLOTS]);
        logic [7:0] tag;
        tag = 8'd0;
        for (int i = 0; i < SLOTS; i++) begin
            tag = tag | (hot[i] ? tags[i] : 8'd0);
        end
        return tag;
    endfunction

    function automatic logic [2:0] index_of(input logic [SLOTS-1:0] hot);
        logic [2:0] index;
        index = 3'd0;
        for (int i = 0; i < SLOTS; i++) begin
            index = index | (hot[i] ? 3'(i) : 3'd0);
        end
        return index;
    endfunction

    always_comb begin
        for (int j = 0; j < SLOTS; j++) begin
            spare_first[j]       = pick_victim_hot(unpinned & ~(SLOTS'(1) << j), ~tag_valid, recent);
            spare_first_tag[j]   = tag_of(spare_first[j], slot_tag);
            spare_first_valid[j] = (spare_first[j] & tag_valid) != '0;
        end
    end

    assign free_first        = pick_victim_hot(unpinned, ~tag_valid, recent);
    assign free_second       = pick_victim_hot(unpinned & ~free_first, ~tag_valid, recent);
    assign free_first_tag    = tag_of(free_first, slot_tag);
    assign free_second_tag   = tag_of(free_second, slot_tag);
    assign free_second_valid = (free_second & tag_valid) != '0;

    // First victim beside the one hit, if any. Its valid bit is read only
    // by the loser's job after a hit on the winner, so it stays low without one.
    assign hit_either = hit_a_mask | hit_b_mask;

    always_comb begin
        victim_hot   = (hit_either == '0) ? free_first : '0;
        victim_tag   = (hit_either == '0) ? free_first_tag : 8'd0;
        victim_valid = 1'b0;
        for (int j = 0; j < SLOTS; j++) begin
            victim_hot   = victim_hot | (hit_either[j] ? spare_first[j] : '0);
            victim_tag   = victim_tag | (hit_either[j] ? spare_first_tag[j] : 8'd0);
            victim_valid = victim_valid | (hit_either[j] && spare_first_valid[j]);
        end
    end

    assign job_b_hot   = miss_a ? free_second : victim_hot;
    assign job_b_tag   = miss_a ? free_second_tag : victim_tag;
    assign job_b_valid = miss_a ? free_second_valid : victim_valid;

    assign slot_a_hot = hit_a ? hit_a_mask : victim_hot;
    assign slot_b_hot = hit_b ? hit_b_mask : job_b_hot;
    assign slot_a     = index_of(slot_a_hot);
    assign slot_b     = index_of(slot_b_hot);

    // Jobs are pushed on misses only, so their fields take the victims
    // directly. A new label is never read, so a free victim needs no job.
    always_comb begin
        job_a.slot        = index_of(victim_hot);
        job_a.write_back  = victim_written;
        job_a.write_label = victim_tag;
        job_a.read        = !op_new;
        job_a.read_label  = op_label_a;
        job_b.slot        = index_of(job_b_hot);
        job_b.write_back  = job_b_valid;
        job_b.write_label = job_b_tag;
        job_b.read        = 1'b1;
        job_b.read_label  = op_label_b;
    end

    assign push_job_a = accept && miss_a && (job_a.write_back || job_a.read);
    assign push_job_b = accept && miss_b;

    // ------------------------------------------------------------------------
    // Operation queue
    // ------------------------------------------------------------------------
    operation_t              op_queue [OP_DEPTH];
    logic [OP_POINTER-1:0]   op_read;
    logic [OP_POINTER-1:0]   op_write;
    logic [OP_POINTER:0]     op_count;
    operation_t              incoming;
    operation_t              head_op;
    logic                    issue;

    always_comb begin
        incoming.new_label = op_new;
        incoming.update    = op_update;
        incoming.merge     = op_merge;
        incoming.close     = op_close;
        incoming.plane_end = op_plane_end;
        incoming.slot_a    = slot_a;
        incoming.slot_b    = slot_b;
        incoming.plane     = op_plane;
        incoming.lane      = op_lane;
        incoming.start     = op_start;
        incoming.finish    = op_end;
        incoming.sum       = op_sum;
        incoming.lossy     = op_lossy;
    end

    assign head_op = op_queue[op_read];

    // ------------------------------------------------------------------------
    // Fill engine
    // ------------------------------------------------------------------------
    job_t                    job_queue [JOB_DEPTH];
    logic [JOB_POINTER-1:0]  job_read;
    logic [JOB_POINTER-1:0]  job_write;
    logic [JOB_POINTER:0]    job_count;
    job_t                    head_job;
    logic                    written_back;
    logic                    do_write;
    logic                    do_read;
    logic                    job_pop;
    logic                    read_valid_1;
    logic [2:0]              read_slot_1;
    logic                    read_valid_2;
    logic [2:0]              read_slot_2;
    logic [SLOTS-1:0]        fill_slot;
    logic [127:0]            read_data;
    features_t               write_data;

    assign head_job = job_queue[job_read];

    assign do_write = job_count != '0 && head_job.write_back && !written_back;
    assign do_read  = job_count != '0 && (!head_job.write_back || written_back) && head_job.read;
    assign job_pop  = do_read || (do_write && !head_job.read);

    assign write_data = slot_data[head_job.slot];

    assign feature_lo_men  = do_write || do_read;
    assign feature_lo_wen  = do_write;
    assign feature_lo_ren  = do_read;
    assign feature_lo_addr = do_write ? head_job.write_label : head_job.read_label;
    assign feature_lo_din  = write_data[63:0];
    assign feature_hi_men  = do_write || do_read;
    assign feature_hi_wen  = do_write;
    assign feature_hi_ren  = do_read;
    assign feature_hi_addr = do_write ? head_job.write_label : head_job.read_label;
    assign feature_hi_din  = write_data[127:64];

    // ------------------------------------------------------------------------
    // Back end: three stages, the last one updates the slot
    // ------------------------------------------------------------------------

    // pf and count of a slot must not be read while an older operation on it is in flight
    function automatic logic stage_conflict(input logic valid,
                                            input logic ahead_writes,
                                            input logic ahead_moves_first,
                                            input logic [2:0] ahead_slot,
                                            input logic next_reads,
                                            input logic next_merge,
                                            input logic [2:0] next_slot_a,
                                            input logic [2:0] next_slot_b);
        logic touches;
        touches = (ahead_slot == next_slot_a) || (next_merge && ahead_slot == next_slot_b);
        return valid && ahead_writes && next_reads && touches && (ahead_moves_first || next_merge);
    endfunction

    logic head_ready;
    logic head_hazard;
    logic head_reads;

    assign head_reads  = head_op.new_label || head_op.update || head_op.merge;

    assign head_hazard = stage_conflict(stage_1_valid, stage_1.new_label || stage_1.update || stage_1.merge,
                                        stage_1.new_label || stage_1.merge, stage_1.slot_a, head_reads,
                                        head_op.merge, head_op.slot_a, head_op.slot_b)
                      || stage_conflict(stage_2_valid, stage_2.new_label || stage_2.update || stage_2.merge,
                                        stage_2.new_label || stage_2.merge, stage_2.slot_a, head_reads,
                                        head_op.merge, head_op.slot_a, head_op.slot_b);
    assign head_ready  = op_count != '0
                      && (!(head_op.new_label || head_op.update || head_op.merge || head_op.close) || filled[head_op.slot_a])
                      && (!head_op.merge || filled[head_op.slot_b])
                      && !head_hazard;
    assign issue       = head_ready;

    // stage 1: ages and the counts
    logic [7:0]  slot_first_a;
    logic [7:0]  slot_first_b;
    logic [7:0]  slot_last_a;
    logic [7:0]  slot_last_b;
    logic [15:0] slot_count_a;
    logic [15:0] slot_count_b;
    logic [7:0]  first_a;
    logic [7:0]  first_b;
    logic [7:0]  last_a;
    logic [7:0]  last_b;
    logic [7:0]  age_a;
    logic [7:0]  age_b;
    logic        a_older;

    assign slot_first_a = slot_data[stage_1.slot_a].plane_first;
    assign slot_first_b = slot_data[stage_1.slot_b].plane_first;
    assign slot_last_a  = slot_data[stage_1.slot_a].plane_last;
    assign slot_last_b  = slot_data[stage_1.slot_b].plane_last;
    assign slot_count_a = slot_data[stage_1.slot_a].count;
    assign slot_count_b = slot_data[stage_1.slot_b].count;
    assign first_a      = stage_1.new_label ? stage_1.plane : slot_first_a;
    assign first_b      = stage_1.merge ? slot_first_b : stage_1.plane;
    assign last_a       = stage_1.new_label ? stage_1.plane : slot_last_a;
    assign last_b       = stage_1.merge ? slot_last_b : last_a;
    assign age_a     = stage_1.plane - first_a;
    assign age_b     = stage_1.plane - first_b;
    assign a_older   = age_a >= age_b;

    // Stage 2 picks the young count from both registered counts, so the
    // age compare of stage 1 never selects the slot multiplexers.
    logic [15:0] count_young;

    assign count_young = !stage_2.merge ? 16'd0 : (stage_2_a_older ? stage_2_count_b : stage_2_count_a);

    // stage 3 operands
    features_t   operand_a;
    features_t   operand_b;
    features_t   result;
    logic        run_present;
    logic [9:0]  run_first_column;
    logic [9:0]  run_last_column;
    logic [19:0] run_sum;
    logic [8:0]  run_length;
    logic [16:0] run_product_p;
    logic [18:0] run_product_x;
    logic        lossy_a;
    logic        lossy_b;
    logic [7:0]  last_before;
    logic [7:0]  first_after;
    logic [17:0] count_total;
    logic [29:0] sum_total;
    logic [27:0] moment_x_total;
    logic [25:0] moment_p_total;
    logic [9:0]  x_min_pair;
    logic [9:0]  x_max_pair;
    logic        wrapped;

    // Stage 3 reads its slots through one-hot selects registered a stage
    // ahead, one copy for each 32-bit quarter of the slot, so that no select
    // drives more than 32 gates. The merge's loser slot has a multiplexer of
    // its own, apart from the write-back one, whose output runs to the macros.
    logic [127:0] slot_of_a;
    logic [127:0] slot_of_b;

    always_comb begin
        slot_of_a = '0;
        slot_of_b = '0;
        for (int q = 0; q < 4; q++) begin
            for (int i = 0; i < SLOTS; i++) begin
                if (operand_select[q][i]) begin
                    slot_of_a[32 * q +: 32] = slot_of_a[32 * q +: 32] | slot_data[i][32 * q +: 32];
                end
                if (loser_select[q][i]) begin
                    slot_of_b[32 * q +: 32] = slot_of_b[32 * q +: 32] | slot_data[i][32 * q +: 32];
                end
            end
        end
    end

    assign operand_a = stage_3.new_label ? empty_features(stage_3.plane) : slot_of_a;
    assign operand_b = stage_3.merge ? slot_of_b : empty_features(stage_3.plane);

    assign run_present      = stage_3.update || stage_3.new_label;
    assign run_first_column = run_present ? {stage_3.lane, stage_3.start} : 10'h3FF;
    assign run_last_column  = run_present ? {stage_3.lane, stage_3.finish} : 10'h000;
    assign run_sum          = run_present ? stage_3.sum : 20'd0;
    assign run_length       = run_present ? stage_3_length : 9'd0;
    assign run_product_p    = run_present ? stage_3_product_p : 17'd0;
    assign run_product_x    = run_present ? stage_3_product_x : 19'd0;

    // Lossy marks of a finished plane are applied when its objects are next
    // touched or closed, since truncation is known only at the plane's end.
    assign lossy_a = operand_a.lossy
                  || ((stage_3.close || operand_a.plane_last != stage_3.plane)
                      && lossy_history[operand_a.plane_last[1:0]]);
    assign lossy_b = stage_3.merge
                  && (operand_b.lossy
                      || (operand_b.plane_last != stage_3.plane && lossy_history[operand_b.plane_last[1:0]]));

    assign last_before = stage_3_a_later ? operand_a.plane_last : operand_b.plane_last;
    assign first_after = stage_3_a_older ? operand_a.plane_first : operand_b.plane_first;

    assign count_total    = {2'd0, operand_a.count} + {2'd0, operand_b.count} + {9'd0, run_length};
    assign sum_total      = {2'd0, operand_a.sum} + {2'd0, operand_b.sum} + {10'd0, run_sum};
    assign moment_x_total = {2'd0, operand_a.moment_x} + {2'd0, operand_b.moment_x} + {9'd0, run_product_x};
    assign moment_p_total = {6'd0, operand_a.moment_p} + {6'd0, operand_b.moment_p}
                          + {6'd0, stage_3_product_m_low} + {2'd0, stage_3_product_m_high, 4'd0}
                          + {9'd0, run_product_p};

    assign x_min_pair = (operand_a.x_min < operand_b.x_min) ? operand_a.x_min : operand_b.x_min;
    assign x_max_pair = (operand_a.x_max > operand_b.x_max) ? operand_a.x_max : operand_b.x_max;

    // more than 256 planes: the first run of a plane lands on plane_first again
    assign wrapped = stage_3.update && last_before != stage_3.plane && first_after == stage_3.plane;

    always_comb begin
        result.count       = (count_total > 18'd65535) ? 16'hFFFF : count_total[15:0];
        result.sum         = (sum_total > 30'h0FFF_FFFF) ? 28'hFFF_FFFF : sum_total[27:0];
        result.moment_x    = (moment_x_total > 28'h3FF_FFFF) ? 26'h3FF_FFFF : moment_x_total[25:0];
        result.moment_p    = (moment_p_total > 26'h00F_FFFF) ? 20'hF_FFFF : moment_p_total[19:0];
        result.x_min       = (run_first_column < x_min_pair) ? run_first_column : x_min_pair;
        result.x_max       = (run_last_column > x_max_pair) ? run_last_column : x_max_pair;
        result.plane_first = first_after;
        result.plane_last  = run_present ? stage_3.plane : last_before;
        result.lossy       = lossy_a || lossy_b;
        result.overflow    = operand_a.overflow || operand_b.overflow || wrapped
                          || count_total > 18'd65535 || sum_total > 30'h0FFF_FFFF
                          || moment_x_total > 28'h3FF_FFFF || moment_p_total > 26'h00F_FFFF;
    end

    // records leave straight from the slot
    assign record_valid = stage_3_valid && stage_3.close;
    assign record_data  = {lossy_a, operand_a[126:0]};

    // ------------------------------------------------------------------------
    // Sequential state
    // ------------------------------------------------------------------------
    logic [OP_POINTER:0]  op_count_next;
    logic [JOB_POINTER:0] job_count_next;

    // Pin counts and ready take the accepted operation's slots in one-hot
    // form. A slot is unpinned next cycle exactly when its count less the
    // releases of stage 3 is zero and the operation pins nothing there, so
    // the compare with zero is made from registers alone.
    logic [SLOTS-1:0]     pin_a;
    logic [SLOTS-1:0]     pin_b;
    logic [SLOTS-1:0]     release_a;
    logic [SLOTS-1:0]     release_b;
    logic [SLOTS-1:0]     unpinned_next;
    logic [3:0]           pins_next [SLOTS];

    assign pin_a = (accept && need_a) ? slot_a_hot : '0;
    assign pin_b = (accept && need_b) ? slot_b_hot : '0;

    always_comb begin
        for (int i = 0; i < SLOTS; i++) begin
            logic [3:0] kept;
            release_a[i] = stage_3_valid && (stage_3.new_label || stage_3.update || stage_3.merge || stage_3.close)
                        && stage_3.slot_a == 3'(i);
            release_b[i] = stage_3_valid && stage_3.merge && stage_3.slot_b == 3'(i);
            kept             = pins[i] - 4'(release_a[i]) - 4'(release_b[i]);
            pins_next[i]     = kept + 4'(pin_a[i]) + 4'(pin_b[i]);
            unpinned_next[i] = kept == 4'd0 && !pin_a[i] && !pin_b[i];
        end
    end

    assign op_count_next  = op_count + (OP_POINTER + 1)'(accept) - (OP_POINTER + 1)'(issue);
    assign job_count_next = job_count + (JOB_POINTER + 1)'(push_job_a) + (JOB_POINTER + 1)'(push_job_b)
                          - (JOB_POINTER + 1)'(job_pop);

    // front end and queues
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_ready  <= 1'b0;
            tag_valid <= '0;
            recent    <= '0;
            op_read   <= '0;
            op_write  <= '0;
            op_count  <= '0;
            job_read  <= '0;
            job_write <= '0;
            job_count <= '0;
            for (int i = 0; i < SLOTS; i++) begin
                slot_tag[i] <= 8'd0;
                pins[i]     <= 4'd0;
            end
            for (int i = 0; i < OP_DEPTH; i++) begin
                op_queue[i] <= '0;
            end
            for (int i = 0; i < JOB_DEPTH; i++) begin
                job_queue[i] <= '0;
            end
        end else begin
            op_ready <= op_count_next < (OP_POINTER + 1)'(OP_DEPTH)
                     && job_count_next <= (JOB_POINTER + 1)'(JOB_DEPTH - 2)
                     && two_or_more(unpinned_next);
            for (int i = 0; i < SLOTS; i++) begin
                pins[i] <= pins_next[i];
            end

            if (accept) begin
                op_queue[op_write] <= incoming;
                op_write           <= op_write + 1'b1;
                for (int i = 0; i < SLOTS; i++) begin
                    if (need_a && slot_a_hot[i]) begin
                        slot_tag[i]  <= op_label_a;
                        tag_valid[i] <= !op_close;
                    end
                    if (need_b && slot_b_hot[i]) begin
                        slot_tag[i]  <= op_label_b;
                        tag_valid[i] <= 1'b0;
                    end
                end
                // reference bits age once every candidate was used
                if ((candidates & tag_valid & ~recent) == '0) begin
                    recent <= (need_a && !op_close) ? slot_a_hot : '0;
                end else if (need_a && !op_close) begin
                    recent <= recent | slot_a_hot;
                end
            end
            if (issue) begin
                op_read <= op_read + 1'b1;
            end
            op_count <= op_count_next;

            if (push_job_a) begin
                job_queue[job_write] <= job_a;
            end
            if (push_job_b) begin
                job_queue[push_job_a ? job_write + 1'b1 : job_write] <= job_b;
            end
            if (job_pop) begin
                job_read <= job_read + 1'b1;
            end
            job_write <= job_write + (JOB_POINTER)'(push_job_a) + (JOB_POINTER)'(push_job_b);
            job_count <= job_count_next;
        end
    end

    // fill engine
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            written_back <= 1'b0;
            read_valid_1 <= 1'b0;
            read_slot_1  <= 3'd0;
            read_valid_2 <= 1'b0;
            read_slot_2  <= 3'd0;
            fill_slot    <= '0;
            read_data    <= '0;
        end else begin
            if (job_pop) begin
                written_back <= 1'b0;
            end else if (do_write) begin
                written_back <= 1'b1;
            end
            read_valid_1 <= do_read;
            read_slot_1  <= head_job.slot;
            read_valid_2 <= read_valid_1;
            read_slot_2  <= read_slot_1;
            for (int i = 0; i < SLOTS; i++) begin
                fill_slot[i] <= read_valid_1 && read_slot_1 == 3'(i);
            end
            // taken in every cycle, since only a word that read_valid_2 marks is used
            read_data    <= {feature_hi_dout, feature_lo_dout};
        end
    end

    // slot contents
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filled        <= '0;
            lossy_history <= 4'd0;
            for (int i = 0; i < SLOTS; i++) begin
                slot_data[i] <= '0;
            end
        end else begin
            // The slot selects are decoded one stage ahead into registers,
            // since each of them drives the 128 flops of one slot.
            for (int i = 0; i < SLOTS; i++) begin
                if (update_slot[i]) begin
                    slot_data[i] <= result;
                end else if (fill_slot[i]) begin
                    slot_data[i] <= read_data;
                end
            end
            for (int i = 0; i < SLOTS; i++) begin
                if (accept && miss_a && victim_hot[i]) begin
                    filled[i] <= !(job_a.write_back || job_a.read);
                end
                if (accept && miss_b && job_b_hot[i]) begin
                    filled[i] <= 1'b0;
                end
            end
            if (job_pop && !head_job.read) begin
                filled[head_job.slot] <= 1'b1;
            end
            if (read_valid_2) begin
                filled[read_slot_2] <= 1'b1;
            end
            if (stage_3_valid && stage_3.plane_end) begin
                lossy_history[stage_3.plane[1:0]] <= stage_3.lossy;
            end
        end
    end

    // pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_1_valid          <= 1'b0;
            stage_1                <= '0;
            stage_2_valid          <= 1'b0;
            stage_2                <= '0;
            stage_2_age_run        <= 8'd0;
            stage_2_age_difference <= 8'd0;
            stage_2_count_a        <= 16'd0;
            stage_2_count_b        <= 16'd0;
            stage_2_a_older        <= 1'b0;
            stage_2_a_later        <= 1'b0;
            stage_2_length         <= 9'd0;
            stage_2_column_sum     <= 11'd0;
            stage_3_valid          <= 1'b0;
            stage_3                <= '0;
            update_slot            <= '0;
            for (int q = 0; q < 4; q++) begin
                operand_select[q] <= SLOTS'(1);
                loser_select[q]   <= SLOTS'(1);
            end
            stage_3_a_older        <= 1'b0;
            stage_3_a_later        <= 1'b0;
            stage_3_length         <= 9'd0;
            stage_3_product_p      <= 17'd0;
            stage_3_product_x      <= 19'd0;
            stage_3_product_m_low  <= 20'd0;
            stage_3_product_m_high <= 20'd0;
            feature_overflow       <= 1'b0;
        end else begin
            // stage 1
            stage_1_valid <= issue;
            if (issue) begin
                stage_1 <= head_op;
            end

            // stage 2
            stage_2_valid          <= stage_1_valid;
            stage_2                <= stage_1;
            stage_2_a_older        <= a_older;
            stage_2_a_later        <= (8'(stage_1.plane - last_a)) <= (8'(stage_1.plane - last_b));
            stage_2_age_difference <= a_older ? 8'(age_a - age_b) : 8'(age_b - age_a);
            stage_2_count_a        <= slot_count_a;
            stage_2_count_b        <= slot_count_b;
            stage_2_age_run        <= stage_1.update ? (a_older ? age_a : age_b) : 8'd0;
            stage_2_length         <= {1'b0, stage_1.finish} - {1'b0, stage_1.start} + 9'd1;
            stage_2_column_sum     <= {1'b0, stage_1.lane, stage_1.start} + {1'b0, stage_1.lane, stage_1.finish};

            // stage 3
            stage_3_valid     <= stage_2_valid;
            stage_3           <= stage_2;
            for (int i = 0; i < SLOTS; i++) begin
                update_slot[i]    <= stage_2_valid && (stage_2.new_label || stage_2.update || stage_2.merge)
                                  && stage_2.slot_a == 3'(i);
                for (int q = 0; q < 4; q++) begin
                    operand_select[q][i] <= stage_2.slot_a == 3'(i);
                    loser_select[q][i]   <= stage_2.slot_b == 3'(i);
                end
            end
            stage_3_a_older   <= stage_2_a_older;
            stage_3_a_later   <= stage_2_a_later;
            stage_3_length    <= stage_2_length;
            stage_3_product_p <= 17'(stage_2_length * stage_2_age_run);
            stage_3_product_x <= 19'((20'(stage_2_column_sum) * 20'(stage_2_length)) >> 1);
            // the rebase product is split in two halves that stage 3 adds
            stage_3_product_m_low  <= 20'(count_young * stage_2_age_difference[3:0]);
            stage_3_product_m_high <= 20'(count_young * stage_2_age_difference[7:4]);

            feature_overflow <= record_valid && record_data[126];
        end
    end

    // no slot work in flight; plane ends pass without touching a slot
    logic queued_slot_work;

    always_comb begin
        queued_slot_work = 1'b0;
        for (int i = 0; i < OP_DEPTH; i++) begin
            logic [OP_POINTER-1:0] offset;
            offset = OP_POINTER'(i) - op_read;
            if ((OP_POINTER + 1)'(offset) < op_count && !op_queue[i].plane_end) begin
                queued_slot_work = 1'b1;
            end
        end
    end

    assign idle = !queued_slot_work && job_count == '0 && !read_valid_1 && !read_valid_2
               && !(stage_1_valid && !stage_1.plane_end)
               && !(stage_2_valid && !stage_2.plane_end)
               && !(stage_3_valid && !stage_3.plane_end);

    // slot protocol
    assert property (@(posedge clk) disable iff (!rst_n)
        accept && op_new && hit_a |-> unpinned[slot_a]);
    assert property (@(posedge clk) disable iff (!rst_n)
        accept && need_b |-> slot_a != slot_b);
    assert property (@(posedge clk) disable iff (!rst_n)
        read_valid_2 && stage_3_valid && (stage_3.new_label || stage_3.update || stage_3.merge)
        |-> stage_3.slot_a != read_slot_2);
    assert property (@(posedge clk) disable iff (!rst_n)
        accept && (miss_a || miss_b) |-> candidates != '0);
    assert property (@(posedge clk) disable iff (!rst_n)
        accept && miss_a && miss_b |-> $countones(candidates) >= 2);
    assert property (@(posedge clk) disable iff (!rst_n)
        accept && need_a |-> slot_a_hot == 8'(1) << slot_a && (!miss_a || victim_written == tag_valid[slot_a]));
    assert property (@(posedge clk) disable iff (!rst_n)
        accept && need_b |-> slot_b_hot == 8'(1) << slot_b);

    // victims picked beside the compares against the priority encoders
    assert property (@(posedge clk) disable iff (!rst_n)
        $onehot0(hit_a_mask) && $onehot0(hit_b_mask));
    assert property (@(posedge clk) disable iff (!rst_n)
        accept && need_a |-> slot_a == (hit_a ? first_of(hit_a_mask) : victim_first));
    assert property (@(posedge clk) disable iff (!rst_n)
        accept && need_b
        |-> slot_b == (hit_b ? first_of(hit_b_mask) : (miss_a ? victim_second : victim_first)));
    assert property (@(posedge clk) disable iff (!rst_n)
        push_job_a |-> job_a.slot == slot_a && job_a.write_label == slot_tag[slot_a]);
    assert property (@(posedge clk) disable iff (!rst_n)
        push_job_b |-> job_b.slot == slot_b && job_b.write_back == tag_valid[slot_b]
                       && job_b.write_label == slot_tag[slot_b]);
    assert property (@(posedge clk) disable iff (!rst_n)
        accept && miss_a |-> victim_hot == 8'(1) << slot_a);
    assert property (@(posedge clk) disable iff (!rst_n)
        accept && miss_b |-> job_b_hot == 8'(1) << slot_b);
    assert property (@(posedge clk) disable iff (!rst_n)
        !(feature_lo_wen && feature_lo_ren));
    assert property (@(posedge clk) disable iff (!rst_n)
        update_slot == (stage_3_valid && (stage_3.new_label || stage_3.update || stage_3.merge)
                        ? 8'(1) << stage_3.slot_a : 8'd0));
    assert property (@(posedge clk) disable iff (!rst_n)
        fill_slot == (read_valid_2 ? 8'(1) << read_slot_2 : 8'd0));
    assert property (@(posedge clk) disable iff (!rst_n)
        operand_select[0] == 8'(1) << stage_3.slot_a && operand_select[1] == operand_select[0]
        && operand_select[2] == operand_select[0] && operand_select[3] == operand_select[0]);
    assert property (@(posedge clk) disable iff (!rst_n)
        loser_select[0] == 8'(1) << stage_3.slot_b && loser_select[1] == loser_select[0]
        && loser_select[2] == loser_select[0] && loser_select[3] == loser_select[0]);

endmodule
