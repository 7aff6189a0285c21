// ============================================================================
// scan_shift_volume_assembler.sv : scan shift bench of the block
// ============================================================================
module scan_shift_volume_assembler;

    logic        clk;
    logic [19:0] scan_in;
    logic [19:0] scan_out;

    scan_shifter #(.CHAINS(20)) u_shifter (
        .clk      (clk),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // resets held released: in test mode they reach the flops directly
    volume_assembler dut (
        .core_clk    (clk),
        .cfg_clk     (1'b0),
        .lane_clk0   (1'b0),
        .lane_clk1   (1'b0),
        .lane_clk2   (1'b0),
        .lane_clk3   (1'b0),
        .core_rst_n  (1'b1),
        .cfg_rst_n   (1'b1),
        .lane_rst_n0 (1'b1),
        .lane_rst_n1 (1'b1),
        .lane_rst_n2 (1'b1),
        .lane_rst_n3 (1'b1),
        .test_mode   (1'b1),
        .scan_en     (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

endmodule
