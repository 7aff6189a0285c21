// ============================================================================
// seam_stitcher.sv : unions of runs that meet at lane seams
// ============================================================================
module seam_stitcher (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       mark_valid,
    input  logic [1:0] mark_lane,
    input  logic       mark_west,
    input  logic       mark_east,
    input  logic [7:0] mark_label,
    input  logic       link_valid,
    input  logic [7:0] link_loser,
    input  logic [7:0] link_winner,
    input  logic       clear,
    output logic       union_valid,
    output logic [7:0] union_west,
    output logic [7:0] union_east,
    input  logic       union_done,
    output logic       busy
);

    // Seam j lies between lane j (west) and lane j+1 (east). Both labels are
    // roots and follow every link, so an equal pair needs no union.
    logic [2:0] west_valid;
    logic [2:0] east_valid;
    logic [7:0] west_root [3];
    logic [7:0] east_root [3];
    logic [7:0] west_now  [3];
    logic [7:0] east_now  [3];
    logic [2:0] settled;
    logic [2:0] compared;
    logic [2:0] matched;
    logic [2:0] pending;
    logic [2:0] request;
    logic [2:0] mark_west_seam;
    logic [2:0] mark_east_seam;
    logic [2:0] west_place;
    logic [2:0] east_place;
    logic [1:0] union_seam;

    function automatic logic [7:0] follow(input logic [7:0] label,
                                          input logic       valid,
                                          input logic [7:0] loser,
                                          input logic [7:0] winner);
        return (valid && label == loser) ? winner : label;
    endfunction

    always_comb begin
        for (int j = 0; j < 3; j++) begin
            west_place[j]     = mark_west && mark_lane == 2'(j);
            east_place[j]     = mark_east && mark_lane == 2'(j + 1);
            mark_west_seam[j] = mark_valid && west_place[j];
            mark_east_seam[j] = mark_valid && east_place[j];
            west_now[j]       = follow(west_root[j], link_valid, link_loser, link_winner);
            east_now[j]       = follow(east_root[j], link_valid, link_loser, link_winner);
        end
    end

    assign pending = west_valid & east_valid & ~settled;
    assign request = pending & compared & ~matched;

    // lowest seam first
    always_comb begin
        union_valid = 1'b0;
        union_seam  = 2'd0;
        for (int j = 2; j >= 0; j--) begin
            if (request[j]) begin
                union_valid = 1'b1;
                union_seam  = 2'(j);
            end
        end
    end

    assign union_west = west_root[union_seam];
    assign union_east = east_root[union_seam];
    assign busy       = |pending;

    // seam state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            west_valid <= 3'd0;
            east_valid <= 3'd0;
            settled    <= 3'd0;
            compared   <= 3'd0;
            matched    <= 3'd0;
            for (int j = 0; j < 3; j++) begin
                west_root[j] <= 8'd0;
                east_root[j] <= 8'd0;
            end
        end else if (clear) begin
            west_valid <= 3'd0;
            east_valid <= 3'd0;
            settled    <= 3'd0;
            compared   <= 3'd0;
            matched    <= 3'd0;
        end else begin
            // A side that is not yet valid takes the label of every step at
            // its seam, and the step that marks it comes last, so the late
            // mark_valid only sets the valid bit. The label is already a
            // root after this cycle's link.
            for (int j = 0; j < 3; j++) begin
                if (mark_west_seam[j]) begin
                    west_valid[j] <= 1'b1;
                end
                if (west_place[j] && !west_valid[j]) begin
                    west_root[j] <= mark_label;
                end else begin
                    west_root[j] <= west_now[j];
                end
                if (mark_east_seam[j]) begin
                    east_valid[j] <= 1'b1;
                end
                if (east_place[j] && !east_valid[j]) begin
                    east_root[j] <= mark_label;
                end else begin
                    east_root[j] <= east_now[j];
                end
                compared[j] <= west_valid[j] && east_valid[j] && !mark_west_seam[j] && !mark_east_seam[j];
                matched[j]  <= west_now[j] == east_now[j];
                if (pending[j] && compared[j] && matched[j]) begin
                    settled[j] <= 1'b1;
                end
                if (union_done && union_seam == 2'(j)) begin
                    settled[j] <= 1'b1;
                end
            end
        end
    end

    // one mark per side and plane
    assert property (@(posedge clk) disable iff (!rst_n)
        mark_valid && mark_west && !clear |-> !west_valid[mark_lane]);
    assert property (@(posedge clk) disable iff (!rst_n)
        mark_valid && mark_east && !clear |-> mark_lane != 2'd0 && !east_valid[mark_lane - 2'd1]);
    assert property (@(posedge clk) disable iff (!rst_n)
        union_done |-> union_valid);
    assert property (@(posedge clk) disable iff (!rst_n)
        mark_valid && link_valid |-> mark_label != link_loser);

endmodule
