// ============================================================================
// scan_shift_lane_slice.sv : scan shift bench of the lane partition
// ============================================================================
module scan_shift_lane_slice;

    logic       clk;
    logic [3:0] scan_in;
    logic [3:0] scan_out;

    scan_shifter #(.CHAINS(4)) u_shifter (
        .clk      (clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // resets held released: in test mode they reach the flops directly
    lane_slice dut (
        .core_clk   (clk),
        .lane_clk   (1'b0),
        .core_rst_n (1'b1),
        .lane_rst_n (1'b1),
        .test_mode  (1'b1),
        .scan_en    (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

endmodule
