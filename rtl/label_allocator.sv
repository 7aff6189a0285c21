// ============================================================================
// label_allocator.sv : free map of 256 labels with find-first
// ============================================================================
module label_allocator (
    input  logic         clk,
    input  logic         rst_n,
    output logic         offer_valid,
    output logic [7:0]   offer_label,
    input  logic         take,
    input  logic         free_valid,
    input  logic [7:0]   free_label,
    input  logic [255:0] free_mask,
    output logic [255:0] free_map
);

    // The offered label is held outside the free map, so a take never
    // waits for the search and a label is never offered twice.
    logic [255:0] map;
    logic         offer_loaded;
    logic [255:0] claimed;
    logic [255:0] released;
    logic         load;
    logic         search_valid;
    logic [7:0]   search_label;

    // A label loaded into the offer register leaves the stored map one cycle
    // later, decoded from the offer register, so a take drives ten flops and
    // not all 256. The map seen outside and searched here is the stored map
    // less that label, which is exactly the free set.
    assign claimed  = {255'd0, offer_loaded} << offer_label;
    assign free_map = map & ~claimed;

    // lowest free label
    always_comb begin
        logic [255:0] level_valid;
        logic [7:0]   level_index [256];
        level_valid = free_map;
        for (int i = 0; i < 256; i++) begin
            level_index[i] = 8'd0;
        end
        for (int stage = 0; stage < 8; stage++) begin
            for (int i = 0; i < 128; i++) begin
                if (i < (128 >> stage)) begin
                    if (level_valid[2 * i]) begin
                        level_index[i] = level_index[2 * i];
                    end else begin
                        level_index[i] = level_index[2 * i + 1] | (8'd1 << stage);
                    end
                    level_valid[i] = level_valid[2 * i] | level_valid[2 * i + 1];
                end
            end
        end
        search_valid = level_valid[0];
        search_label = level_index[0];
    end

    assign load     = take || !offer_valid;
    assign released = free_mask | ({255'd0, free_valid} << free_label);

    // offer register and map
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offer_valid  <= 1'b0;
            offer_label  <= 8'd0;
            offer_loaded <= 1'b0;
            map          <= '1;
        end else begin
            if (load) begin
                offer_valid <= search_valid;
                offer_label <= search_label;
            end
            offer_loaded <= load && search_valid;
            map          <= free_map | released;
        end
    end

    // frees name allocated labels only
    assert property (@(posedge clk) disable iff (!rst_n)
        free_valid |-> !free_map[free_label] && !(offer_valid && offer_label == free_label));
    assert property (@(posedge clk) disable iff (!rst_n)
        (free_mask & free_map) == 256'd0);
    assert property (@(posedge clk) disable iff (!rst_n)
        offer_valid |-> !free_mask[offer_label]);
    assert property (@(posedge clk) disable iff (!rst_n)
        take |-> offer_valid);

endmodule
