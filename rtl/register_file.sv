// ============================================================================
// register_file.sv : global registers and lane register bus
// ============================================================================
module register_file
    import va_pkg::ID_VALUE;
    import va_pkg::REG_CTRL;
    import va_pkg::REG_FLAGS;
    import va_pkg::REG_TAG_MISMATCH_COUNT;
    import va_pkg::REG_SKEW_ERROR_COUNT;
    import va_pkg::REG_LABEL_DROP_COUNT;
    import va_pkg::REG_RECORD_DROP_COUNT;
    import va_pkg::REG_PLANE_COUNT;
    import va_pkg::REG_RECORD_COUNT;
(
    input  logic             clk,
    input  logic             rst_n,

    // register port crossing
    input  logic             request,
    input  logic             request_write,
    input  logic [7:0]       request_addr,
    input  logic [31:0]      request_wdata,
    output logic             core_ack,
    output logic [31:0]      core_rdata,

    // lane register bus
    output logic [3:0]       reg_req,
    output logic             reg_write,
    output logic [4:0]       reg_addr,
    output logic [31:0]      reg_wdata,
    input  logic [3:0]       reg_ack,
    input  logic [3:0][31:0] reg_rdata,

    // lane aligner
    output logic             realign,
    input  logic [3:0]       lanes_enabled,
    input  logic             aligned,
    input  logic [7:0]       started_tag,
    input  logic             line_started,
    input  logic             tag_mismatch_event,
    input  logic             skew_error_event,

    // labeling core
    input  logic             label_drop_event,
    input  logic             record_drop_event,
    input  logic             feature_overflow_event,
    input  logic             record_sent_event
);

    typedef enum logic [2:0] {
        IDLE,
        SETTLE,
        DECODE,
        LANE_WAIT,
        ACKNOWLEDGE
    } access_state_t;

    access_state_t    state;
    logic             request_synced;
    logic             settle_count;
    logic [2:0]       window;
    logic [3:0]       lane_select;
    logic [3:0]       lane_pending;
    logic [3:0]       lane_ack_q;
    logic [3:0][31:0] lane_rdata_q;
    logic             lane_done;
    logic [31:0]      lane_rdata;

    logic             global_access;
    logic [5:0]       global_offset;
    logic             global_write;
    logic             global_read;
    logic [31:0]      global_rdata;

    logic             clear_tag_mismatch;
    logic             clear_skew_error;
    logic             clear_label_drop;
    logic             clear_record_drop;
    logic             clear_plane;
    logic             clear_record;
    logic             write_flags;

    logic             tag_mismatch_q;
    logic             skew_error_q;
    logic             line_started_q;
    logic             label_drop_q;
    logic             record_drop_q;
    logic             feature_overflow_q;
    logic             record_sent_q;

    logic [4:0]       flags;
    logic [4:0]       flag_events;
    logic [15:0]      tag_mismatch_count;
    logic [15:0]      skew_error_count;
    logic [15:0]      label_drop_count;
    logic [15:0]      record_drop_count;
    logic [31:0]      plane_count;
    logic [31:0]      record_count;
    logic             plane_low_full;
    logic             record_low_full;

    // ------------------------------------------------------------------------
    // Access sequencing
    // ------------------------------------------------------------------------

    sync_bits #(
        .WIDTH (1)
    ) u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in (request),
        .sync_out (request_synced)
    );

    // address windows of 32 words: 0 and 1 global, 2 to 5 the lanes
    assign global_access = (window[2:1] == 2'b00);
    assign global_offset = {window[0], reg_addr};

    always_comb begin
        case (window)
            3'd2:    lane_select = 4'b0001;
            3'd3:    lane_select = 4'b0010;
            3'd4:    lane_select = 4'b0100;
            3'd5:    lane_select = 4'b1000;
            default: lane_select = 4'b0000;
        endcase
    end

    // The held fields are copied when the request arrives, and the access
    // goes ahead only if the request is still seen two cycles later. A cfg
    // reset that clears the fields during the copy then drops the access
    // instead of serving a corrupted one.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state        <= IDLE;
            settle_count <= 1'b0;
            window       <= '0;
            reg_write    <= 1'b0;
            reg_addr     <= '0;
            reg_wdata    <= '0;
            reg_req      <= '0;
            lane_pending <= '0;
            core_ack     <= 1'b0;
        end else begin
            reg_req <= '0;

            case (state)
                IDLE: begin
                    if (request_synced) begin
                        window       <= request_addr[7:5];
                        reg_addr     <= request_addr[4:0];
                        reg_write    <= request_write;
                        reg_wdata    <= request_wdata;
                        settle_count <= 1'b0;
                        state        <= SETTLE;
                    end
                end

                SETTLE: begin
                    settle_count <= 1'b1;
                    if (settle_count) begin
                        state <= DECODE;
                    end
                end

                DECODE: begin
                    if (!request_synced) begin
                        state <= IDLE;
                    end else if (lane_select != 4'b0000) begin
                        reg_req      <= lane_select;
                        lane_pending <= lane_select;
                        state        <= LANE_WAIT;
                    end else begin
                        core_ack <= 1'b1;
                        state    <= ACKNOWLEDGE;
                    end
                end

                LANE_WAIT: begin
                    if (lane_done) begin
                        lane_pending <= '0;
                        core_ack     <= 1'b1;
                        state        <= ACKNOWLEDGE;
                    end
                end

                ACKNOWLEDGE: begin
                    if (!request_synced) begin
                        core_ack <= 1'b0;
                        state    <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign global_write = (state == DECODE) && request_synced && global_access && reg_write;
    assign global_read  = (state == DECODE) && request_synced && (lane_select == 4'b0000) && !reg_write;

    // ------------------------------------------------------------------------
    // Lane side capture
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_ack_q <= '0;
        end else begin
            lane_ack_q <= reg_ack;
        end
    end

    for (genvar k = 0; k < 4; k++) begin : g_lane_rdata
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                lane_rdata_q[k] <= '0;
            end else if (reg_ack[k]) begin
                lane_rdata_q[k] <= reg_rdata[k];
            end
        end
    end

    assign lane_done = (state == LANE_WAIT) && ((lane_ack_q & lane_pending) != 4'b0000);

    always_comb begin
        lane_rdata = '0;
        for (int k = 0; k < 4; k++) begin
            if (lane_pending[k]) begin
                lane_rdata = lane_rdata | lane_rdata_q[k];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    always_comb begin
        global_rdata = '0;
        if (global_access) begin
            case (global_offset)
                6'h00:   global_rdata = ID_VALUE;
                6'h02:   global_rdata = {16'd0, started_tag, 3'd0, aligned, lanes_enabled};
                6'h03:   global_rdata = {27'd0, flags};
                6'h04:   global_rdata = {16'd0, tag_mismatch_count};
                6'h05:   global_rdata = {16'd0, skew_error_count};
                6'h06:   global_rdata = {16'd0, label_drop_count};
                6'h07:   global_rdata = {16'd0, record_drop_count};
                6'h08:   global_rdata = plane_count;
                6'h09:   global_rdata = record_count;
                default: global_rdata = '0;
            endcase
        end
    end

    // writes return zero
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_rdata <= '0;
        end else if (global_read) begin
            core_rdata <= global_rdata;
        end else if (global_write) begin
            core_rdata <= '0;
        end else if (lane_done) begin
            core_rdata <= reg_write ? 32'd0 : lane_rdata;
        end
    end

    // ------------------------------------------------------------------------
    // Global writes
    // ------------------------------------------------------------------------

    assign write_flags        = global_write && (global_offset == 6'(REG_FLAGS));
    assign clear_tag_mismatch = global_write && (global_offset == 6'(REG_TAG_MISMATCH_COUNT));
    assign clear_skew_error   = global_write && (global_offset == 6'(REG_SKEW_ERROR_COUNT));
    assign clear_label_drop   = global_write && (global_offset == 6'(REG_LABEL_DROP_COUNT));
    assign clear_record_drop  = global_write && (global_offset == 6'(REG_RECORD_DROP_COUNT));
    assign clear_plane        = global_write && (global_offset == 6'(REG_PLANE_COUNT));
    assign clear_record       = global_write && (global_offset == 6'(REG_RECORD_COUNT));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            realign <= 1'b0;
        end else begin
            realign <= global_write && (global_offset == 6'(REG_CTRL)) && reg_wdata[0];
        end
    end

    // ------------------------------------------------------------------------
    // Events, flags and counters
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_mismatch_q     <= 1'b0;
            skew_error_q       <= 1'b0;
            line_started_q     <= 1'b0;
            label_drop_q       <= 1'b0;
            record_drop_q      <= 1'b0;
            feature_overflow_q <= 1'b0;
            record_sent_q      <= 1'b0;
        end else begin
            tag_mismatch_q     <= tag_mismatch_event;
            skew_error_q       <= skew_error_event;
            line_started_q     <= line_started;
            label_drop_q       <= label_drop_event;
            record_drop_q      <= record_drop_event;
            feature_overflow_q <= feature_overflow_event;
            record_sent_q      <= record_sent_event;
        end
    end

    // an event in the cycle of a clear is kept
    assign flag_events = {feature_overflow_q, record_drop_q, label_drop_q, skew_error_q, tag_mismatch_q};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flags <= '0;
        end else if (write_flags) begin
            flags <= (flags & ~reg_wdata[4:0]) | flag_events;
        end else begin
            flags <= flags | flag_events;
        end
    end

    // 16-bit counters saturate
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_mismatch_count <= '0;
            skew_error_count   <= '0;
            label_drop_count   <= '0;
            record_drop_count  <= '0;
        end else begin
            if (clear_tag_mismatch) begin
                tag_mismatch_count <= 16'(tag_mismatch_q);
            end else if (tag_mismatch_q && (tag_mismatch_count != 16'hFFFF)) begin
                tag_mismatch_count <= tag_mismatch_count + 16'd1;
            end

            if (clear_skew_error) begin
                skew_error_count <= 16'(skew_error_q);
            end else if (skew_error_q && (skew_error_count != 16'hFFFF)) begin
                skew_error_count <= skew_error_count + 16'd1;
            end

            if (clear_label_drop) begin
                label_drop_count <= 16'(label_drop_q);
            end else if (label_drop_q && (label_drop_count != 16'hFFFF)) begin
                label_drop_count <= label_drop_count + 16'd1;
            end

            if (clear_record_drop) begin
                record_drop_count <= 16'(record_drop_q);
            end else if (record_drop_q && (record_drop_count != 16'hFFFF)) begin
                record_drop_count <= record_drop_count + 16'd1;
            end
        end
    end

    // The 32-bit counters step their upper half from a registered flag that
    // says the lower half is all ones, so no carry runs through 32 bits in
    // one cycle and both halves still change on the same edge.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            plane_count    <= '0;
            plane_low_full <= 1'b0;
        end else if (clear_plane) begin
            plane_count    <= 32'(line_started_q);
            plane_low_full <= 1'b0;
        end else if (line_started_q) begin
            plane_count[15:0] <= plane_count[15:0] + 16'd1;
            plane_low_full    <= (plane_count[15:0] == 16'hFFFE);
            if (plane_low_full) begin
                plane_count[31:16] <= plane_count[31:16] + 16'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_count    <= '0;
            record_low_full <= 1'b0;
        end else if (clear_record) begin
            record_count    <= 32'(record_sent_q);
            record_low_full <= 1'b0;
        end else if (record_sent_q) begin
            record_count[15:0] <= record_count[15:0] + 16'd1;
            record_low_full    <= (record_count[15:0] == 16'hFFFE);
            if (record_low_full) begin
                record_count[31:16] <= record_count[31:16] + 16'd1;
            end
        end
    end

endmodule
