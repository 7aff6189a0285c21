// ============================================================================
// occupancy_probe.sv : clock periods seen in a testbench run
// ============================================================================
module occupancy_probe (
    input logic core_clk,
    input logic lane_clk [4]
);

    realtime first_edge [5] = '{default: 0};
    realtime last_edge  [5] = '{default: 0};
    longint  edges      [5] = '{default: 0};

    // lane clocks 0 to 3, then core_clk as entry 4
    for (genvar k = 0; k < 4; k++) begin : lanes
        always @(posedge lane_clk[k]) begin
            if (edges[k] == 0)
                first_edge[k] = $realtime;
            last_edge[k] = $realtime;
            edges[k]++;
        end
    end

    always @(posedge core_clk) begin
        if (edges[4] == 0)
            first_edge[4] = $realtime;
        last_edge[4] = $realtime;
        edges[4]++;
    end

    // mean period over the whole run, in ns
    final begin
        for (int k = 0; k < 5; k++) begin
            if (edges[k] > 1) begin
                if (k < 4)
                    $display("FIGURE lane_clk_period_ns_lane%0d %0.6f", k,
                             (last_edge[k] - first_edge[k]) / real'(edges[k] - 1));
                else
                    $display("FIGURE core_clk_period_ns %0.6f",
                             (last_edge[k] - first_edge[k]) / real'(edges[k] - 1));
            end
        end
    end

endmodule

bind volume_assembler_tb occupancy_probe probe (
    .core_clk (core_clk),
    .lane_clk (lane_clk)
);
