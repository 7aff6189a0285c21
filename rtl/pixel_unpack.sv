// ============================================================================
// pixel_unpack.sv : three words to four pixels, line sequencing
// ============================================================================
module pixel_unpack #(
    parameter int START_LEAD = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        align_start,
    input  logic        align_flush,
    input  logic        tag_valid,
    output logic        start_taken,
    output logic        flush_apply,
    input  logic        fifo_empty,
    input  logic [15:0] fifo_word,
    output logic        fifo_pop,
    output logic        ready,
    output logic        underflow,
    output logic        underflow_event,
    output logic        pixel_valid,
    output logic [11:0] pixel,
    output logic [7:0]  pixel_column,
    output logic        line_first,
    output logic        line_last
);

    logic        active;
    logic [7:0]  column;
    logic        start_pending;
    logic        flush_pending;
    logic [11:0] carry;
    logic [1:0]  phase;
    logic        need_word;
    logic        missing;
    logic [15:0] word;
    logic        line_done;

    assign phase     = column[1:0];
    assign need_word = active && (phase != 2'd3);
    assign missing   = need_word && fifo_empty;
    assign fifo_pop  = need_word && !fifo_empty;
    assign word      = fifo_empty ? 16'd0 : fifo_word;
    assign line_done = active && (column == 8'd255);

    // Start and flush acceptance
    assign start_taken = align_start && tag_valid && !align_flush && !start_pending && !flush_pending;
    assign flush_apply = flush_pending && !active;

    // A start may arrive up to START_LEAD cycles before the current line ends, so the
    // alignment loop adds no gap between lines. A flush waits for the line to end.
    assign ready = !flush_pending && !start_pending && (!active || (column >= 8'(256 - START_LEAD)));

    // Line sequencing
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active        <= 1'b0;
            column        <= '0;
            start_pending <= 1'b0;
            flush_pending <= 1'b0;
        end else begin
            if (align_flush) begin
                flush_pending <= 1'b1;
            end else if (flush_apply) begin
                flush_pending <= 1'b0;
            end

            if (align_flush) begin
                start_pending <= 1'b0;
            end else if (start_taken && active && !line_done) begin
                start_pending <= 1'b1;
            end else if (line_done) begin
                start_pending <= 1'b0;
            end

            if (!active) begin
                active <= start_taken;
                column <= '0;
            end else if (line_done) begin
                active <= (start_pending && !align_flush) || start_taken;
                column <= '0;
            end else begin
                column <= column + 8'd1;
            end
        end
    end

    // Pixel assembly
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel_valid  <= 1'b0;
            pixel        <= '0;
            pixel_column <= '0;
            line_first   <= 1'b0;
            line_last    <= 1'b0;
            carry        <= '0;
        end else begin
            pixel_valid  <= active;
            pixel_column <= column;
            line_first   <= active && (column == 8'd0);
            line_last    <= line_done;
            if (active) begin
                case (phase)
                    2'd0: begin
                        pixel      <= word[11:0];
                        carry[3:0] <= word[15:12];
                    end
                    2'd1: begin
                        pixel      <= {word[7:0], carry[3:0]};
                        carry[7:0] <= word[15:8];
                    end
                    2'd2: begin
                        pixel <= {word[3:0], carry[7:0]};
                        carry <= word[15:4];
                    end
                    default: begin
                        pixel <= carry;
                    end
                endcase
            end
        end
    end

    // Underflow report
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            underflow       <= 1'b0;
            underflow_event <= 1'b0;
        end else begin
            underflow_event <= missing;
            if (missing) begin
                underflow <= 1'b1;
            end else if (line_done) begin
                underflow <= 1'b0;
            end
        end
    end

endmodule
