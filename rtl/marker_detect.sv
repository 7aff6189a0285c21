// ============================================================================
// marker_detect.sv : line marker hunt and word steering
// ============================================================================
module marker_detect
    import va_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        entry_valid,
    input  logic [16:0] entry,
    output logic        entry_ready,
    input  logic        fifo_full,
    input  logic        tag_valid,
    input  logic        flush,
    output logic        push,
    output logic [15:0] push_word,
    output logic        tag_load,
    output logic [7:0]  tag_value
);

    logic       in_line;
    logic [7:0] word_count;
    logic       is_marker;
    logic       last_word;

    assign is_marker = entry[16];
    assign last_word = word_count == 8'(LINE_WORDS - 1);
    assign tag_value = entry[7:0];

    // Steering
    always_comb begin
        entry_ready = 1'b0;
        push        = 1'b0;
        tag_load    = 1'b0;
        push_word   = entry[15:0];

        if (entry_valid && !flush) begin
            if (in_line) begin
                // A marker inside a line means the lane dropped words, so the line is
                // padded with zero words to keep every queued line 192 words long.
                if (!fifo_full) begin
                    push        = 1'b1;
                    entry_ready = !is_marker;
                    if (is_marker) begin
                        push_word = '0;
                    end
                end
            end else if (is_marker) begin
                if (!tag_valid) begin
                    tag_load    = 1'b1;
                    entry_ready = 1'b1;
                end
            end else begin
                entry_ready = 1'b1;
            end
        end
    end

    // Line position
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_line    <= 1'b0;
            word_count <= '0;
        end else if (flush) begin
            in_line    <= 1'b0;
            word_count <= '0;
        end else if (tag_load) begin
            in_line    <= 1'b1;
            word_count <= '0;
        end else if (push) begin
            word_count <= word_count + 8'd1;
            if (last_word) begin
                in_line <= 1'b0;
            end
        end
    end

endmodule
