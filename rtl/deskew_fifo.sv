// ============================================================================
// deskew_fifo.sv : lane deskew queue with next-line tag
// ============================================================================
module deskew_fifo #(
    parameter int DESKEW_DEPTH = va_pkg::DESKEW_DEPTH
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        push,
    input  logic [15:0] push_word,
    input  logic        pop,
    output logic [15:0] head_word,
    output logic        empty,
    output logic        full,
    input  logic        tag_load,
    input  logic [7:0]  tag_value,
    input  logic        start,
    input  logic        flush,
    output logic        tag_valid,
    output logic [7:0]  tag,
    output logic [6:0]  words_waiting,
    output logic        skew_error
);

    localparam int INDEX_BITS = $clog2(DESKEW_DEPTH);

    logic [15:0]           entries [DESKEW_DEPTH];
    logic [INDEX_BITS-1:0] write_index;
    logic [INDEX_BITS-1:0] read_index;
    logic [6:0]            count;
    logic [6:0]            next_count;
    logic                  next_tag_valid;
    logic [6:0]            next_words_waiting;

    // Entry array, clocked only in cycles that push
    logic array_clk;

    clock_gate u_array_gate (
        .clk         (clk),
        .enable      (push),
        .test_enable (scan_en),
        .gated_clk   (array_clk)
    );

    always_ff @(posedge array_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < DESKEW_DEPTH; i++) begin
                entries[i] <= '0;
            end
        end else begin
            entries[write_index] <= push_word;
        end
    end

    assign head_word = entries[read_index];

    // Pointers and fill level
    always_comb begin
        next_count = count;
        if (push && !pop) begin
            next_count = count + 7'd1;
        end else if (pop && !push) begin
            next_count = count - 7'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= '0;
            read_index  <= '0;
            count       <= '0;
            empty       <= 1'b1;
            full        <= 1'b0;
        end else if (flush) begin
            write_index <= '0;
            read_index  <= '0;
            count       <= '0;
            empty       <= 1'b1;
            full        <= 1'b0;
        end else begin
            if (push) begin
                if (write_index == INDEX_BITS'(DESKEW_DEPTH - 1)) begin
                    write_index <= '0;
                end else begin
                    write_index <= write_index + 1'b1;
                end
            end
            if (pop) begin
                if (read_index == INDEX_BITS'(DESKEW_DEPTH - 1)) begin
                    read_index <= '0;
                end else begin
                    read_index <= read_index + 1'b1;
                end
            end
            count <= next_count;
            empty <= next_count == 7'd0;
            full  <= next_count == 7'(DESKEW_DEPTH);
        end
    end

    // Next-line tag and skew count
    always_comb begin
        next_tag_valid     = tag_valid;
        next_words_waiting = words_waiting;
        if (flush || start) begin
            next_tag_valid     = 1'b0;
            next_words_waiting = '0;
        end else if (tag_load) begin
            next_tag_valid     = 1'b1;
            next_words_waiting = '0;
        end else if (push && tag_valid) begin
            next_words_waiting = words_waiting + 7'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid     <= 1'b0;
            tag           <= '0;
            words_waiting <= '0;
            skew_error    <= 1'b0;
        end else begin
            tag_valid     <= next_tag_valid;
            words_waiting <= next_words_waiting;
            skew_error    <= next_tag_valid && (next_words_waiting >= 7'(DESKEW_DEPTH - 1));
            if (tag_load) begin
                tag <= tag_value;
            end
        end
    end

    // Checks
    push_never_full : assert property (@(posedge clk) !(push && full));
    pop_never_empty : assert property (@(posedge clk) !(pop && empty));

endmodule
