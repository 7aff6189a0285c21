// ============================================================================
// run_extractor.sv : threshold runs of finished ring rows
// ============================================================================
module run_extractor
    import va_pkg::MAX_ROW_RUNS;
    import va_pkg::PARTIAL_LINES;
    import va_pkg::RUN_SUM_BITS;
(
    input  logic        clk,
    input  logic        rst_n,

    // control
    input  logic        enable,
    input  logic        restart,
    input  logic        line_start,
    input  logic [2:0]  line_index,
    input  logic [11:0] threshold,

    // ring reads
    output logic        read_valid,
    output logic        read_bank,
    output logic [7:0]  read_address,
    input  logic        held_valid,
    input  logic        held_bank,
    input  logic [63:0] ring0_dout,
    input  logic [63:0] ring1_dout,

    // run records, ready two cycles ahead at the partition port
    input  logic        ready,
    output logic        run_valid,
    output logic [7:0]  run_start,
    output logic [7:0]  run_end,
    output logic [RUN_SUM_BITS-1:0] run_sum,
    output logic        run_last,
    output logic        run_empty,
    output logic        run_truncated,
    output logic        run_partial,

    // events
    output logic [1:0]  drop_event,
    output logic        truncate_event
);

    localparam int QUEUE_DEPTH = 8;
    localparam int ROW_WORDS   = 64;

    typedef struct packed {
        logic [7:0]  start;
        logic [7:0]  finish;
        logic [19:0] sum;
        logic        last;
        logic        empty;
        logic        truncated;
        logic        partial;
    } record_t;

    typedef enum logic [2:0] {
        ROW_IDLE,
        ROW_PARTIAL,
        ROW_READ,
        ROW_FINISH,
        ROW_SENDING,
        ROW_ABORT
    } row_state_t;

    // row control
    logic             row_start;
    row_state_t       state;
    logic [2:0]       row_slot;
    logic [2:0]       lines_seen;
    logic             row_partial;
    logic             row_run_queued;
    logic             row_run_sent;
    logic             row_dropped;
    logic [6:0]       runs_queued;
    logic [6:0]       word_index;
    logic             abort_partial;
    logic             abort_empty;
    logic             deadline;
    logic             new_row_partial;

    // read issue
    logic [2:0]       in_flight;
    logic [4:0]       reserved;
    logic             read_room;

    // pipeline
    logic             valid1;
    logic [5:0]       group1;
    logic             valid2;
    logic [5:0]       group2;
    logic [63:0]      bank0_word;
    logic [63:0]      bank1_word;
    logic [63:0]      word2;
    logic [3:0][11:0] pixels2;
    logic [3:0]       on2;

    logic             valid3;
    logic [5:0]       group3;
    logic [3:0][11:0] pixels3;
    logic [3:0]       on3;
    logic [12:0]      sum01_3;
    logic [12:0]      sum12_3;
    logic [12:0]      sum23_3;

    logic             all_on_next;
    logic [1:0]       head_length_next;
    logic [13:0]      head_sum_next;
    logic             middle_valid_next;
    logic [1:0]       middle_start_next;
    logic [1:0]       middle_end_next;
    logic [12:0]      middle_sum_next;
    logic             tail_valid_next;
    logic [1:0]       tail_start_next;
    logic [13:0]      tail_sum_next;

    logic             valid4;
    logic [5:0]       group4;
    logic             all_on4;
    logic [1:0]       head_length4;
    logic [13:0]      head_sum4;
    logic             middle_valid4;
    logic [1:0]       middle_start4;
    logic [1:0]       middle_end4;
    logic [12:0]      middle_sum4;
    logic             tail_valid4;
    logic [1:0]       tail_start4;
    logic [13:0]      tail_sum4;

    // run state
    logic             run_open;
    logic [7:0]       open_start;
    logic [19:0]      open_sum;
    logic [7:0]       base_column;
    logic [19:0]      extended_sum;
    logic             head_valid;
    record_t          head_record;
    record_t          middle_record;
    record_t          close_record;
    record_t          end_record;

    // queue
    record_t          queue [QUEUE_DEPTH];
    logic [2:0]       write_pointer;
    logic [2:0]       read_pointer;
    logic [3:0]       count;
    logic [3:0]       current_count;
    logic             finish_push;
    logic             partial_push;
    logic             abort_push;
    logic [1:0]       offered;
    logic [6:0]       run_room;
    logic [1:0]       accepted;
    logic [1:0]       push_count;
    logic             push_current;
    record_t          first_record;
    record_t          second_record;
    logic             pop;
    logic             pop_current;
    record_t          head_entry;

    // ------------------------------------------------------------------------
    // Row control
    // ------------------------------------------------------------------------

    // The start is registered once here, which keeps the unpacker's start
    // logic out of the queue control. The writer's line count moves only at
    // column 0, several cycles later, so the slot taken below is unchanged.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_start <= 1'b0;
        end else begin
            row_start <= line_start && enable;
        end
    end

    // A row still unsent when the next line starts is abandoned. Its runs
    // leave the queue, and its end-of-row record follows as truncated.
    assign deadline        = row_start && (state != ROW_IDLE);
    assign new_row_partial = (lines_seen != 3'(PARTIAL_LINES)) || restart;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= ROW_IDLE;
            row_slot       <= '0;
            lines_seen     <= '0;
            row_partial    <= 1'b0;
            row_run_queued <= 1'b0;
            row_run_sent   <= 1'b0;
            row_dropped    <= 1'b0;
            runs_queued    <= '0;
            word_index     <= '0;
            abort_partial  <= 1'b0;
            abort_empty    <= 1'b0;
            truncate_event <= 1'b0;
        end else if (!enable) begin
            state          <= ROW_IDLE;
            lines_seen     <= '0;
            truncate_event <= 1'b0;
        end else begin
            truncate_event <= deadline;

            // lines written since the last restart
            if (row_start) begin
                if (restart) begin
                    lines_seen <= 3'd1;
                end else if (lines_seen != 3'(PARTIAL_LINES)) begin
                    lines_seen <= lines_seen + 3'd1;
                end
            end else if (restart) begin
                lines_seen <= '0;
            end

            if (row_start) begin
                row_slot       <= line_index;
                row_partial    <= new_row_partial;
                row_run_queued <= 1'b0;
                row_run_sent   <= 1'b0;
                row_dropped    <= 1'b0;
                runs_queued    <= '0;
                word_index     <= '0;
                abort_partial  <= row_partial;
                abort_empty    <= !row_run_sent;
                if (deadline) begin
                    state <= ROW_ABORT;
                end else if (new_row_partial) begin
                    state <= ROW_PARTIAL;
                end else begin
                    state <= ROW_READ;
                end
            end else begin
                if (read_valid) begin
                    word_index <= word_index + 7'd1;
                end

                if (push_current && (accepted != 2'd0)) begin
                    row_run_queued <= 1'b1;
                end

                if (offered != accepted) begin
                    row_dropped <= 1'b1;
                end

                runs_queued <= runs_queued + 7'(accepted);

                if (pop_current && !head_entry.last) begin
                    row_run_sent <= 1'b1;
                end

                case (state)
                    ROW_PARTIAL: begin
                        if (partial_push) begin
                            state <= ROW_SENDING;
                        end
                    end

                    ROW_READ: begin
                        if (read_valid && (word_index == 7'(ROW_WORDS - 1))) begin
                            state <= ROW_FINISH;
                        end
                    end

                    ROW_FINISH: begin
                        if (finish_push) begin
                            state <= ROW_SENDING;
                        end
                    end

                    ROW_SENDING: begin
                        if (pop_current && head_entry.last) begin
                            state <= ROW_IDLE;
                        end
                    end

                    ROW_ABORT: begin
                        if (abort_push) begin
                            state <= row_partial ? ROW_PARTIAL : ROW_READ;
                        end
                    end

                    default: begin
                        state <= ROW_IDLE;
                    end
                endcase
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read issue
    // ------------------------------------------------------------------------

    // Every word in flight may still add two records, so a read is issued
    // only while the queue has room for all of them.
    assign in_flight = 3'(valid1) + 3'(valid2) + 3'(valid3) + 3'(valid4);
    assign reserved  = 5'(count) + {1'b0, in_flight, 1'b0};
    assign read_room = (reserved <= 5'(QUEUE_DEPTH - 2));

    assign read_bank    = word_index[0];
    assign read_address = {row_slot, word_index[5:1]};
    assign read_valid   = enable && (state == ROW_READ) && read_room
                        && !(held_valid && (held_bank == word_index[0]));

    // ------------------------------------------------------------------------
    // Stage 1: ring read, stage 2: bank registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid1     <= 1'b0;
            group1     <= '0;
            valid2     <= 1'b0;
            group2     <= '0;
            bank0_word <= '0;
            bank1_word <= '0;
        end else begin
            valid1     <= read_valid && !deadline;
            group1     <= word_index[5:0];
            valid2     <= valid1 && enable && !deadline;
            group2     <= group1;
            bank0_word <= ring0_dout;
            bank1_word <= ring1_dout;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 3: threshold and pair sums
    // ------------------------------------------------------------------------

    assign word2 = group2[0] ? bank1_word : bank0_word;

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            pixels2[j] = word2[16*j +: 12];
            on2[j]     = (pixels2[j] > threshold);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid3  <= 1'b0;
            group3  <= '0;
            pixels3 <= '0;
            on3     <= '0;
            sum01_3 <= '0;
            sum12_3 <= '0;
            sum23_3 <= '0;
        end else begin
            valid3  <= valid2 && enable && !deadline;
            group3  <= group2;
            pixels3 <= pixels2;
            on3     <= on2;
            sum01_3 <= 13'(pixels2[0]) + 13'(pixels2[1]);
            sum12_3 <= 13'(pixels2[1]) + 13'(pixels2[2]);
            sum23_3 <= 13'(pixels2[2]) + 13'(pixels2[3]);
        end
    end

    // ------------------------------------------------------------------------
    // Stage 4: segments of the word
    // ------------------------------------------------------------------------

    // head joins the open run, middle lies inside the word, tail stays open
    always_comb begin
        all_on_next       = (on3 == 4'b1111);
        head_length_next  = 2'd0;
        head_sum_next     = '0;
        middle_valid_next = 1'b0;
        middle_start_next = 2'd1;
        middle_end_next   = 2'd1;
        middle_sum_next   = '0;
        tail_valid_next   = on3[3] && !all_on_next;
        tail_start_next   = 2'd3;
        tail_sum_next     = 14'(pixels3[3]);

        if (on3[0] && on3[1] && on3[2]) begin
            head_length_next = 2'd3;
            head_sum_next    = 14'(sum01_3) + 14'(pixels3[2]);
        end else if (on3[0] && on3[1]) begin
            head_length_next = 2'd2;
            head_sum_next    = 14'(sum01_3);
        end else if (on3[0]) begin
            head_length_next = 2'd1;
            head_sum_next    = 14'(pixels3[0]);
        end

        if (!on3[0] && on3[1] && !on3[2]) begin
            middle_valid_next = 1'b1;
            middle_sum_next   = 13'(pixels3[1]);
        end else if (!on3[0] && on3[1] && on3[2] && !on3[3]) begin
            middle_valid_next = 1'b1;
            middle_end_next   = 2'd2;
            middle_sum_next   = sum12_3;
        end else if (!on3[1] && on3[2] && !on3[3]) begin
            middle_valid_next = 1'b1;
            middle_start_next = 2'd2;
            middle_end_next   = 2'd2;
            middle_sum_next   = 13'(pixels3[2]);
        end

        if (!on3[0] && on3[1] && on3[2]) begin
            tail_start_next = 2'd1;
            tail_sum_next   = 14'(pixels3[1]) + 14'(sum23_3);
        end else if (!on3[1] && on3[2]) begin
            tail_start_next = 2'd2;
            tail_sum_next   = 14'(sum23_3);
        end

        if (all_on_next) begin
            head_sum_next = 14'(sum01_3) + 14'(sum23_3);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid4        <= 1'b0;
            group4        <= '0;
            all_on4       <= 1'b0;
            head_length4  <= '0;
            head_sum4     <= '0;
            middle_valid4 <= 1'b0;
            middle_start4 <= '0;
            middle_end4   <= '0;
            middle_sum4   <= '0;
            tail_valid4   <= 1'b0;
            tail_start4   <= '0;
            tail_sum4     <= '0;
        end else begin
            valid4        <= valid3 && enable && !deadline;
            group4        <= group3;
            all_on4       <= all_on_next;
            head_length4  <= head_length_next;
            head_sum4     <= head_sum_next;
            middle_valid4 <= middle_valid_next;
            middle_start4 <= middle_start_next;
            middle_end4   <= middle_end_next;
            middle_sum4   <= middle_sum_next;
            tail_valid4   <= tail_valid_next;
            tail_start4   <= tail_start_next;
            tail_sum4     <= tail_sum_next;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 5: run forming
    // ------------------------------------------------------------------------

    assign base_column  = {group4, 2'b00};
    assign extended_sum = (run_open ? open_sum : 20'd0) + 20'(head_sum4);
    assign head_valid   = valid4 && !all_on4 && (run_open || (head_length4 != 2'd0));

    always_comb begin
        head_record           = '0;
        head_record.start     = run_open ? open_start : base_column;
        head_record.finish    = base_column + 8'(head_length4) - 8'd1;
        head_record.sum       = extended_sum;

        middle_record         = '0;
        middle_record.start   = base_column + 8'(middle_start4);
        middle_record.finish  = base_column + 8'(middle_end4);
        middle_record.sum     = 20'(middle_sum4);

        close_record          = '0;
        close_record.start    = open_start;
        close_record.finish   = 8'd255;
        close_record.sum      = open_sum;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_open   <= 1'b0;
            open_start <= '0;
            open_sum   <= '0;
        end else if (!enable || row_start) begin
            run_open   <= 1'b0;
            open_start <= '0;
            open_sum   <= '0;
        end else if (valid4) begin
            if (all_on4) begin
                run_open   <= 1'b1;
                open_start <= run_open ? open_start : base_column;
                open_sum   <= extended_sum;
            end else begin
                run_open   <= tail_valid4;
                open_start <= base_column + 8'(tail_start4);
                open_sum   <= 20'(tail_sum4);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Queue pushes
    // ------------------------------------------------------------------------

    assign finish_push  = (state == ROW_FINISH) && !valid1 && !valid2 && !valid3 && !valid4
                        && (count <= 4'(QUEUE_DEPTH - 2)) && !row_start;
    assign partial_push = (state == ROW_PARTIAL) && (count != 4'(QUEUE_DEPTH)) && !row_start;
    assign abort_push   = (state == ROW_ABORT) && (count != 4'(QUEUE_DEPTH)) && !row_start;

    assign run_room = 7'(MAX_ROW_RUNS) - runs_queued;

    always_comb begin
        offered = 2'd0;
        if (finish_push) begin
            offered = 2'(run_open);
        end else if (valid4 && !deadline) begin
            offered = 2'(head_valid) + 2'(middle_valid4);
        end

        if (7'(offered) > run_room) begin
            accepted = 2'(run_room);
        end else begin
            accepted = offered;
        end
    end

    always_comb begin
        end_record = '0;
        end_record.last = 1'b1;
        if (abort_push) begin
            end_record.empty     = abort_empty;
            end_record.truncated = 1'b1;
            end_record.partial   = abort_partial;
        end else if (partial_push) begin
            end_record.empty     = 1'b1;
            end_record.partial   = 1'b1;
        end else begin
            end_record.empty     = !row_run_queued && (accepted == 2'd0);
            end_record.truncated = row_dropped || (offered != accepted);
        end
    end

    // runs first, then the end-of-row record
    always_comb begin
        first_record  = end_record;
        second_record = end_record;
        push_count    = 2'd0;
        push_current  = 1'b1;

        if (abort_push) begin
            push_count   = 2'd1;
            push_current = 1'b0;
        end else if (partial_push) begin
            push_count = 2'd1;
        end else if (finish_push) begin
            push_count = accepted + 2'd1;
            if (accepted != 2'd0) begin
                first_record = close_record;
            end
        end else begin
            push_count = accepted;
            if (head_valid) begin
                first_record  = head_record;
                second_record = middle_record;
            end else begin
                first_record = middle_record;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Queue
    // ------------------------------------------------------------------------

    assign head_entry  = queue[read_pointer];
    assign pop         = ready && (count != 4'd0) && !deadline;
    assign pop_current = pop && (count == current_count);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < QUEUE_DEPTH; i++) begin
                queue[i] <= '0;
            end
        end else begin
            for (int i = 0; i < QUEUE_DEPTH; i++) begin
                if ((push_count != 2'd0) && (write_pointer == 3'(i))) begin
                    queue[i] <= first_record;
                end else if ((push_count == 2'd2) && (write_pointer + 3'd1 == 3'(i))) begin
                    queue[i] <= second_record;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            count         <= '0;
            current_count <= '0;
        end else if (!enable) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            count         <= '0;
            current_count <= '0;
        end else if (deadline) begin
            write_pointer <= write_pointer - current_count[2:0];
            count         <= count - current_count;
            current_count <= '0;
        end else begin
            write_pointer <= write_pointer + 3'(push_count);
            read_pointer  <= read_pointer + 3'(pop);
            count         <= count + 4'(push_count) - 4'(pop);
            current_count <= current_count + (push_current ? 4'(push_count) : 4'd0) - 4'(pop_current);
        end
    end

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_valid     <= 1'b0;
            run_start     <= '0;
            run_end       <= '0;
            run_sum       <= '0;
            run_last      <= 1'b0;
            run_empty     <= 1'b0;
            run_truncated <= 1'b0;
            run_partial   <= 1'b0;
        end else begin
            run_valid <= pop && enable;
            if (pop) begin
                run_start     <= head_entry.start;
                run_end       <= head_entry.finish;
                run_sum       <= head_entry.sum;
                run_last      <= head_entry.last;
                run_empty     <= head_entry.empty;
                run_truncated <= head_entry.truncated;
                run_partial   <= head_entry.partial;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Events
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_event <= '0;
        end else begin
            drop_event <= enable ? (offered - accepted) : 2'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    assert property (@(posedge clk) disable iff (!rst_n)
        (count + 4'(push_count) <= 4'(QUEUE_DEPTH)) || deadline || !enable);

endmodule
