// ============================================================================
// lane_aligner.sv : line start, flush and realignment of the lanes
// ============================================================================
module lane_aligner (
    input  logic            clk,
    input  logic            rst_n,

    // partition ports
    input  logic [3:0]      align_tag_valid,
    input  logic [3:0][7:0] align_tag,
    input  logic [3:0]      align_idle,
    input  logic [3:0]      align_skew_error,
    input  logic [3:0]      align_underflow,
    input  logic [3:0]      lane_enabled,
    output logic [3:0]      align_start,
    output logic            align_flush,

    // register file
    input  logic            realign,
    output logic [3:0]      lanes_enabled,
    output logic            aligned,
    output logic [7:0]      started_tag,
    output logic            tag_mismatch_event,
    output logic            skew_error_event,

    // labeling core
    output logic [7:0]      plane_number,
    output logic            plane_start,
    output logic [3:0]      plane_lanes
);

    // round trip of a start or flush through both port registers, with margin
    localparam logic [2:0] HOLDOFF_CYCLES = 3'd6;

    logic [3:0]              tag_valid_q;
    logic [3:0][7:0]         tag_q;
    logic [3:0]              idle_q;
    logic [3:0]              skew_error_q;
    logic [3:0]              underflow_q;
    logic [3:0]              underflow_previous;
    logic [3:0]              enabled_previous;

    logic [2:0]              holdoff;
    logic                    flush_pending;
    logic                    flush_settling;
    logic [7:0]              line_number;

    logic                    any_enabled;
    logic                    all_reported;
    logic                    all_enabled_idle;
    logic                    all_lanes_idle;
    logic [7:0]              reference_tag;
    logic                    tags_equal;
    logic                    enable_change;
    logic                    evaluate;
    logic                    skew_error;
    logic                    underflow;
    logic                    tag_mismatch;
    logic                    start_line;
    logic                    flush_request;
    logic                    flush_now;

    // ------------------------------------------------------------------------
    // Partition port capture
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid_q        <= '0;
            tag_q              <= '0;
            idle_q             <= '0;
            skew_error_q       <= '0;
            underflow_q        <= '0;
            underflow_previous <= '0;
            lanes_enabled      <= '0;
            enabled_previous   <= '0;
        end else begin
            tag_valid_q        <= align_tag_valid;
            tag_q              <= align_tag;
            idle_q             <= align_idle;
            skew_error_q       <= align_skew_error;
            underflow_q        <= align_underflow;
            underflow_previous <= underflow_q;
            lanes_enabled      <= lane_enabled;
            enabled_previous   <= lanes_enabled;
        end
    end

    // ------------------------------------------------------------------------
    // Conditions over the enabled lanes
    // ------------------------------------------------------------------------

    assign any_enabled      = (lanes_enabled != 4'b0000);
    assign all_reported     = any_enabled && ((tag_valid_q | ~lanes_enabled) == 4'b1111);
    assign all_enabled_idle = ((idle_q | ~lanes_enabled) == 4'b1111);
    assign all_lanes_idle   = (idle_q == 4'b1111);
    assign enable_change    = (lanes_enabled != enabled_previous);

    // tag of the lowest enabled lane
    always_comb begin
        reference_tag = tag_q[3];
        for (int k = 2; k >= 0; k--) begin
            if (lanes_enabled[k]) begin
                reference_tag = tag_q[k];
            end
        end
    end

    // The tags are compared in pairs, not against the reference tag, so the
    // enables join the decision after the compares and not ahead of them.
    always_comb begin
        tags_equal = 1'b1;
        for (int i = 0; i < 3; i++) begin
            for (int j = i + 1; j < 4; j++) begin
                if (lanes_enabled[i] && lanes_enabled[j] && (tag_q[i] != tag_q[j])) begin
                    tags_equal = 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Decision
    // ------------------------------------------------------------------------

    // An underflow can rise in the last columns of a line, inside the holdoff
    // of a start given early, so its rising edge is taken at any time.
    assign underflow     = ((underflow_q & ~underflow_previous & lanes_enabled) != 4'b0000);

    // The lane status seen here lags a start or flush by the round trip
    // through both port registers, so decisions wait out the holdoff. Only
    // one cause is taken per decision, in the order below. A skew error is
    // taken only while some lane has no tag queued, because the leading lane
    // keeps counting while the current line finishes.
    assign evaluate      = (holdoff == '0) && !flush_pending && !flush_settling
                         && !realign && !enable_change && !underflow;
    assign skew_error    = evaluate && !all_reported && ((skew_error_q & lanes_enabled) != 4'b0000);
    assign tag_mismatch  = evaluate && all_reported && !tags_equal;
    assign start_line    = evaluate && all_reported && tags_equal && all_enabled_idle;

    assign flush_request = realign || enable_change || skew_error || underflow || tag_mismatch;

    // every lane, enabled or not, must be outside a line before its FIFO is emptied
    assign flush_now     = flush_pending && (holdoff == '0) && all_lanes_idle;

    // A lane holds a flush that arrives in the last columns of a line until the
    // line ends, and shows its old tag and no ready meanwhile. Decisions resume
    // only once every lane is ready again, when its tag has been cleared.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flush_settling <= 1'b0;
        end else if (flush_now) begin
            flush_settling <= 1'b1;
        end else if ((holdoff == '0) && all_lanes_idle) begin
            flush_settling <= 1'b0;
        end
    end

    assign tag_mismatch_event = tag_mismatch;
    assign skew_error_event   = skew_error;

    // A plane takes exactly the lanes that were started, which can differ
    // from the enable set of the same cycle when an enable changes during
    // the start. The run arbiter gets its own registered copy of the start
    // and of the plane's lanes, so that align_start drives only its ports.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flush_pending <= 1'b0;
            holdoff       <= '0;
            align_start   <= '0;
            align_flush   <= 1'b0;
            plane_start   <= 1'b0;
            plane_lanes   <= '0;
        end else begin
            align_start <= start_line ? lanes_enabled : 4'b0000;
            align_flush <= flush_now;
            plane_start <= start_line;
            plane_lanes <= start_line ? lanes_enabled : lane_enabled;

            if (flush_request) begin
                flush_pending <= 1'b1;
            end else if (flush_now) begin
                flush_pending <= 1'b0;
            end

            if (start_line || flush_now) begin
                holdoff <= HOLDOFF_CYCLES;
            end else if (holdoff != '0) begin
                holdoff <= holdoff - 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Status and plane numbering
    // ------------------------------------------------------------------------

    // Lines count from 0 at the first start after a reset or flush, and the
    // lanes extract plane L-1 while line L is written.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aligned      <= 1'b0;
            started_tag  <= '0;
            line_number  <= '0;
            plane_number <= '0;
        end else if (flush_now) begin
            aligned      <= 1'b0;
            line_number  <= '0;
        end else if (start_line) begin
            aligned      <= 1'b1;
            started_tag  <= reference_tag;
            line_number  <= line_number + 8'd1;
            plane_number <= line_number - 8'd1;
        end
    end

endmodule
