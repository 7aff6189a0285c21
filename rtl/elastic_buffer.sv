// ============================================================================
// elastic_buffer.sv : lane-to-core elastic buffer with line framing
// ============================================================================
module elastic_buffer
    import va_pkg::*;
(
    input  logic        lane_clk,
    input  logic        lane_rst_n,
    input  logic [15:0] lane_data,
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    output logic        front_rst_n,
    input  logic        lane_enable,
    output logic        read_valid,
    input  logic        read_ready,
    output logic [16:0] read_entry,
    output logic [4:0]  occupancy,
    input  logic        watermark_restart,
    output logic [4:0]  watermark_min,
    output logic [4:0]  watermark_max,
    output logic        lane_locked,
    output logic        overflow_event,
    output logic        framing_event
);

    localparam int ENTRIES = 16;

    typedef enum logic [1:0] {
        HUNT      = 2'd0,
        PROBATION = 2'd1,
        GAP       = 2'd2,
        LINE      = 2'd3
    } frame_state_t;

    function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
        logic [4:0] binary;
        binary[4] = gray[4];
        for (int i = 3; i >= 0; i--) begin
            binary[i] = binary[i + 1] ^ gray[i];
        end
        return binary;
    endfunction

    // ========================================================================
    // Resets
    // ========================================================================
    logic lane_side_rst_n;
    logic front_rst_in_n;

    reset_sync u_lane_reset (
        .clk       (lane_clk),
        .rst_in_n  (lane_rst_n),
        .test_mode (test_mode),
        .rst_out_n (lane_side_rst_n)
    );

    // Either raw reset clears the read side, so a lane reset also empties the crossing
    assign front_rst_in_n = core_rst_n & lane_rst_n;

    reset_sync u_front_reset (
        .clk       (core_clk),
        .rst_in_n  (front_rst_in_n),
        .test_mode (test_mode),
        .rst_out_n (front_rst_n)
    );

    // ========================================================================
    // Lane side
    // ========================================================================
    logic [15:0]  data_q;
    logic [4:0]   read_gray;
    logic [4:0]   read_gray_lane;
    logic         core_active;
    logic         enable_core;
    logic [1:0]   control_lane;
    logic         core_active_lane;
    logic         enable_lane;
    frame_state_t state;
    frame_state_t next_state;
    logic [2:0]   idle_count;
    logic [2:0]   next_idle_count;
    logic [7:0]   word_count;
    logic [7:0]   next_word_count;
    logic         locked;
    logic         next_locked;
    logic         write_request;
    logic         write_marker;
    logic         framing_error;
    logic [4:0]   write_binary;
    logic [4:0]   write_binary_next;
    logic [4:0]   write_gray;
    logic [16:0]  entries [ENTRIES];
    logic         overflow_toggle;
    logic         framing_toggle;
    logic         lane_held;
    logic         is_idle;
    logic         is_marker;
    logic         idles_seen;
    logic         last_word;
    logic         full;
    logic [16:0]  write_entry;

    sync_bits #(.WIDTH(5)) u_read_pointer_sync (
        .clk      (lane_clk),
        .rst_n    (lane_side_rst_n),
        .async_in (read_gray),
        .sync_out (read_gray_lane)
    );

    sync_bits #(.WIDTH(2)) u_control_sync (
        .clk      (lane_clk),
        .rst_n    (lane_side_rst_n),
        .async_in ({core_active, enable_core}),
        .sync_out (control_lane)
    );

    assign core_active_lane = control_lane[1];
    assign enable_lane      = control_lane[0];

    // Input register
    always_ff @(posedge lane_clk or negedge lane_side_rst_n) begin
        if (!lane_side_rst_n) begin
            data_q <= '0;
        end else begin
            data_q <= lane_data;
        end
    end

    // Word decode
    assign is_idle    = data_q == IDLE_WORD;
    assign is_marker  = data_q[15:8] == MARKER_HIGH;
    assign idles_seen = idle_count == 3'(MIN_IDLE_WORDS);
    assign last_word  = word_count == 8'(LINE_WORDS - 1);
    assign full       = write_gray == {~read_gray_lane[4:3], read_gray_lane[2:0]};

    // Framer
    always_comb begin
        next_state      = state;
        next_idle_count = idle_count;
        next_word_count = word_count;
        next_locked     = locked;
        write_request   = 1'b0;
        write_marker    = 1'b0;
        framing_error   = 1'b0;

        case (state)
            HUNT: begin
                if (is_marker && idles_seen) begin
                    next_state      = PROBATION;
                    next_word_count = '0;
                    next_idle_count = '0;
                end else if (is_idle) begin
                    if (!idles_seen) begin
                        next_idle_count = idle_count + 3'd1;
                    end
                end else begin
                    next_idle_count = '0;
                end
            end

            PROBATION: begin
                next_word_count = word_count + 8'd1;
                if (last_word) begin
                    next_state = GAP;
                end
            end

            LINE: begin
                write_request   = 1'b1;
                next_word_count = word_count + 8'd1;
                if (last_word) begin
                    next_state = GAP;
                end
            end

            GAP: begin
                if (is_idle) begin
                    if (!idles_seen) begin
                        next_idle_count = idle_count + 3'd1;
                    end
                end else if (is_marker && idles_seen) begin
                    next_state      = LINE;
                    next_locked     = 1'b1;
                    next_word_count = '0;
                    next_idle_count = '0;
                    write_request   = 1'b1;
                    write_marker    = 1'b1;
                end else begin
                    next_state      = HUNT;
                    next_locked     = 1'b0;
                    next_idle_count = '0;
                    framing_error   = 1'b1;
                end
            end

            default: begin
                next_state = HUNT;
            end
        endcase

        // A disable takes effect between lines, so every written line is complete
        if (!enable_lane && state != LINE) begin
            next_state      = HUNT;
            next_locked     = 1'b0;
            next_idle_count = '0;
            write_request   = 1'b0;
            write_marker    = 1'b0;
            framing_error   = 1'b0;
        end
    end

    assign write_entry       = write_marker ? {1'b1, 8'h00, data_q[7:0]} : {1'b0, data_q};
    assign write_binary_next = write_binary + 5'd1;

    // Framer state and write pointer
    always_ff @(posedge lane_clk or negedge lane_side_rst_n) begin
        if (!lane_side_rst_n) begin
            state           <= HUNT;
            idle_count      <= '0;
            word_count      <= '0;
            locked          <= 1'b0;
            write_binary    <= '0;
            write_gray      <= '0;
            overflow_toggle <= 1'b0;
            framing_toggle  <= 1'b0;
            lane_held       <= 1'b0;
        end else if (!core_active_lane) begin
            // Clear the crossing while the read side restarts, then report it held
            state           <= HUNT;
            idle_count      <= '0;
            word_count      <= '0;
            locked          <= 1'b0;
            write_binary    <= '0;
            write_gray      <= '0;
            overflow_toggle <= 1'b0;
            framing_toggle  <= 1'b0;
            lane_held       <= write_gray == 5'd0;
        end else begin
            state      <= next_state;
            idle_count <= next_idle_count;
            word_count <= next_word_count;
            locked     <= next_locked;
            lane_held  <= 1'b0;

            if (write_request && !full) begin
                write_binary <= write_binary_next;
                write_gray   <= write_binary_next ^ (write_binary_next >> 1);
            end

            // An overflow abandons the line and the lock, so the buffer drains during
            // the two lines of relocking instead of losing words in every later line.
            if (write_request && full) begin
                overflow_toggle <= ~overflow_toggle;
                state           <= HUNT;
                idle_count      <= '0;
                locked          <= 1'b0;
            end

            if (framing_error) begin
                framing_toggle <= ~framing_toggle;
            end
        end
    end

    // Entry array, clocked only in cycles that write
    logic array_write;
    logic array_clk;

    assign array_write = core_active_lane && write_request && !full;

    clock_gate u_array_gate (
        .clk         (lane_clk),
        .enable      (array_write),
        .test_enable (scan_en),
        .gated_clk   (array_clk)
    );

    always_ff @(posedge array_clk or negedge lane_side_rst_n) begin
        if (!lane_side_rst_n) begin
            for (int i = 0; i < ENTRIES; i++) begin
                entries[i] <= '0;
            end
        end else begin
            entries[write_binary[3:0]] <= write_entry;
        end
    end

    // ========================================================================
    // Core side
    // ========================================================================
    logic [4:0] write_gray_core;
    logic [4:0] write_binary_core;
    logic [3:0] status_core;
    logic       held_core;
    logic       locked_core;
    logic       overflow_sync;
    logic       framing_sync;
    logic       overflow_previous;
    logic       framing_previous;
    logic [4:0] read_binary;
    logic [4:0] read_binary_next;
    logic       not_empty;
    logic       load;
    logic       counted;
    logic       tracking;

    sync_bits #(.WIDTH(5)) u_write_pointer_sync (
        .clk      (core_clk),
        .rst_n    (front_rst_n),
        .async_in (write_gray),
        .sync_out (write_gray_core)
    );

    sync_bits #(.WIDTH(4)) u_status_sync (
        .clk      (core_clk),
        .rst_n    (front_rst_n),
        .async_in ({lane_held, locked, overflow_toggle, framing_toggle}),
        .sync_out (status_core)
    );

    assign held_core     = status_core[3];
    assign locked_core   = status_core[2];
    assign overflow_sync = status_core[1];
    assign framing_sync  = status_core[0];

    // Restart handshake
    always_ff @(posedge core_clk or negedge front_rst_n) begin
        if (!front_rst_n) begin
            core_active <= 1'b0;
            enable_core <= 1'b0;
        end else begin
            enable_core <= lane_enable;
            if (held_core) begin
                core_active <= 1'b1;
            end
        end
    end

    // Read port
    assign write_binary_core = gray_to_binary(write_gray_core);
    assign not_empty         = core_active && (write_gray_core != read_gray);
    assign load              = not_empty && (!read_valid || read_ready);
    assign read_binary_next  = read_binary + 5'd1;

    always_ff @(posedge core_clk or negedge front_rst_n) begin
        if (!front_rst_n) begin
            read_binary <= '0;
            read_gray   <= '0;
            read_valid  <= 1'b0;
            read_entry  <= '0;
        end else begin
            if (load) begin
                read_entry  <= entries[read_binary[3:0]];
                read_valid  <= 1'b1;
                read_binary <= read_binary_next;
                read_gray   <= read_binary_next ^ (read_binary_next >> 1);
            end else if (read_ready) begin
                read_valid <= 1'b0;
            end
        end
    end

    // Occupancy and watermarks
    assign counted = core_active && enable_core && locked_core;

    always_ff @(posedge core_clk or negedge front_rst_n) begin
        if (!front_rst_n) begin
            occupancy     <= '0;
            watermark_min <= '0;
            watermark_max <= '0;
            tracking      <= 1'b0;
        end else begin
            occupancy <= core_active ? write_binary_core - read_binary : 5'd0;

            if (watermark_restart) begin
                tracking <= 1'b0;
            end else if (counted) begin
                tracking <= 1'b1;
                if (!tracking || occupancy < watermark_min) begin
                    watermark_min <= occupancy;
                end
                if (!tracking || occupancy > watermark_max) begin
                    watermark_max <= occupancy;
                end
            end
        end
    end

    // Lane events
    always_ff @(posedge core_clk or negedge front_rst_n) begin
        if (!front_rst_n) begin
            overflow_previous <= 1'b0;
            framing_previous  <= 1'b0;
            overflow_event    <= 1'b0;
            framing_event     <= 1'b0;
        end else begin
            overflow_previous <= overflow_sync;
            framing_previous  <= framing_sync;
            overflow_event    <= core_active && (overflow_sync != overflow_previous);
            framing_event     <= core_active && (framing_sync != framing_previous);
        end
    end

    assign lane_locked = core_active && locked_core;

endmodule
