// ============================================================================
// merge_table.sv : union-find parent table with one lookup per cycle
// ============================================================================
module merge_table #(
    parameter int QUEUE_DEPTH = 8,
    parameter int TAG_WIDTH   = 18
) (
    input  logic                 clk,
    input  logic                 rst_n,

    // find requests, at most QUEUE_DEPTH outstanding
    input  logic                 find_valid,
    input  logic [7:0]           find_label,
    input  logic                 find_skip,
    input  logic [TAG_WIDTH-1:0] find_tag,
    input  logic                 flush,

    // results in request order
    output logic                 result_valid,
    output logic [7:0]           result_root,
    output logic                 result_skip,
    output logic [TAG_WIDTH-1:0] result_tag,

    // link and reset writes
    input  logic                 write_valid,
    input  logic [7:0]           write_address,
    input  logic [15:0]          write_data,

    // u_merge wrapper
    output logic                 merge_a_men,
    output logic                 merge_a_wen,
    output logic                 merge_a_ren,
    output logic [7:0]           merge_a_addr,
    output logic [15:0]          merge_a_din,
    input  logic [15:0]          merge_a_dout,
    output logic                 merge_b_men,
    output logic                 merge_b_wen,
    output logic                 merge_b_ren,
    output logic [7:0]           merge_b_addr,
    output logic [15:0]          merge_b_din
);

    localparam int POINTER_WIDTH = $clog2(QUEUE_DEPTH);

    // request queue
    logic [7:0]             queue_label [QUEUE_DEPTH];
    logic [TAG_WIDTH-1:0]   queue_tag   [QUEUE_DEPTH];
    // The skip flags are a packed word, so that bit i is entry i for every
    // reader; a flattened unpacked array numbers its bits from the far end.
    logic [QUEUE_DEPTH-1:0] queue_skip;
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [POINTER_WIDTH-1:0] next_pointer;
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH:0]   queue_count;

    // lookup loop
    logic                   chain_active;
    logic [7:0]             node;
    logic                   forward_hit;
    logic                   previous_write_valid;
    logic [7:0]             previous_write_address;
    logic [15:0]            previous_write_data;
    logic [15:0]            entry;
    logic                   entry_root;
    logic                   chain_continue;
    logic                   head_skip;
    logic                   complete;
    logic                   candidate_valid;
    logic [7:0]             candidate_label;
    logic                   candidate_skip;
    logic                   start;
    logic [7:0]             found_root;

    logic [POINTER_WIDTH:0] count_after_push;
    logic [POINTER_WIDTH:0] count_after_pop;

    assign next_pointer     = read_pointer + 1'b1;
    assign count_after_push = queue_count + (POINTER_WIDTH + 1)'(find_valid);
    assign count_after_pop  = count_after_push - 1'b1;
    assign head_skip    = (queue_count != '0) && queue_skip[read_pointer];

    // A port-B write to the address port A read in the previous cycle left
    // that read undefined, so its data is taken from the write instead.
    assign forward_hit = previous_write_valid && previous_write_address == node;
    assign entry       = forward_hit ? previous_write_data : merge_a_dout;
    assign entry_root  = entry[8];

    // The next chain starts from a register, so only the root bit and the
    // parent field of the macro output reach the address pins.
    always_comb begin
        if (chain_active || head_skip) begin
            candidate_valid = queue_count >= 2;
            candidate_label = queue_label[next_pointer];
            candidate_skip  = queue_skip[next_pointer];
        end else begin
            candidate_valid = queue_count != '0;
            candidate_label = queue_label[read_pointer];
            candidate_skip  = queue_skip[read_pointer];
        end
    end

    assign complete       = (chain_active && entry_root) || (!chain_active && head_skip);
    assign chain_continue = chain_active && !entry_root;
    assign start          = candidate_valid && !candidate_skip && (!chain_active || entry_root);
    assign merge_a_addr   = chain_continue ? entry[7:0] : candidate_label;

    // port A reads only; enable comes from a register, outside the loop
    assign merge_a_men = queue_count != '0;
    assign merge_a_ren = queue_count != '0;
    assign merge_a_wen = 1'b0;
    assign merge_a_din = 16'd0;

    // port B writes only
    assign merge_b_men  = write_valid;
    assign merge_b_wen  = write_valid;
    assign merge_b_ren  = 1'b0;
    assign merge_b_addr = write_address;
    assign merge_b_din  = write_data;

    // a root linked in this cycle reports its winner
    assign found_root = (write_valid && !write_data[8] && write_address == node) ? write_data[7:0] : node;

    // queue pointers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer  <= '0;
            write_pointer <= '0;
            queue_count   <= '0;
            for (int i = 0; i < QUEUE_DEPTH; i++) begin
                queue_label[i] <= 8'd0;
                queue_skip[i]  <= 1'b0;
                queue_tag[i]   <= '0;
            end
        end else if (flush) begin
            read_pointer  <= '0;
            write_pointer <= '0;
            queue_count   <= '0;
        end else begin
            if (find_valid) begin
                queue_label[write_pointer] <= find_label;
                queue_skip[write_pointer]  <= find_skip;
                queue_tag[write_pointer]   <= find_tag;
                write_pointer              <= write_pointer + 1'b1;
            end
            // both counts are formed ahead, so the macro output only selects
            if (complete) begin
                read_pointer <= next_pointer;
                queue_count  <= count_after_pop;
            end else begin
                queue_count  <= count_after_push;
            end
        end
    end

    // lookup state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chain_active           <= 1'b0;
            node                   <= 8'd0;
            previous_write_valid   <= 1'b0;
            previous_write_address <= 8'd0;
            previous_write_data    <= 16'd0;
        end else begin
            chain_active           <= !flush && (chain_continue || start);
            node                   <= merge_a_addr;
            previous_write_valid   <= write_valid;
            previous_write_address <= write_address;
            previous_write_data    <= write_data;
        end
    end

    // results
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
            result_root  <= 8'd0;
            result_skip  <= 1'b0;
            result_tag   <= '0;
        end else begin
            result_valid <= complete && !flush;
            result_root  <= found_root;
            result_skip  <= queue_skip[read_pointer];
            result_tag   <= queue_tag[read_pointer];
        end
    end

    // upper entry bits are written as zero
    assert property (@(posedge clk) disable iff (!rst_n)
        chain_active |-> entry[15:9] == 7'd0);

    // queue bound
    assert property (@(posedge clk) disable iff (!rst_n)
        find_valid && !flush |-> queue_count < (POINTER_WIDTH + 1)'(QUEUE_DEPTH) || complete);

    // same-address accesses on u_merge are forwarded
    assert property (@(posedge clk) disable iff (!rst_n)
        $past(merge_a_men && merge_a_ren && merge_b_men && merge_b_wen && merge_a_addr == merge_b_addr)
        |-> forward_hit);

endmodule
