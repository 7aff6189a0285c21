// ============================================================================
// four_state_tb.sv : control outputs known after reset
// ============================================================================
`timescale 1ns/1ps

module four_state_tb;

    import va_pkg::*;

    // clocks of the specification, lanes 200 ppm apart
    localparam real CORE_HALF = 7.518 / 2;
    localparam real CFG_HALF  = 40.0 / 2;
    localparam real LANE_HALF [4] = '{9.998 / 2, 9.996 / 2, 10.000 / 2, 9.998 / 2};

    // minimum reset lengths, and the time checked after the release
    localparam real CORE_RESET = 200.0;
    localparam real CFG_RESET  = 200.0;
    localparam real LANE_RESET = 100.0;
    localparam real RUN_TIME   = 4000.0;

    logic        core_clk = 1'b0;
    logic        cfg_clk  = 1'b0;
    logic [3:0]  lane_clk = '0;
    logic        core_rst_n;
    logic        cfg_rst_n;
    logic [3:0]  lane_rst_n;
    logic [15:0] lane_data [4];
    logic [19:0] scan_out;
    logic        cfg_ack;
    logic [31:0] cfg_rdata;
    logic [63:0] m_axis_tdata;
    logic        m_axis_tvalid;
    logic        m_axis_tlast;
    logic        checking = 1'b0;
    int          unknown  = 0;
    int          cycles   = 0;

    always #(CORE_HALF) core_clk = !core_clk;
    always #(CFG_HALF) cfg_clk = !cfg_clk;
    for (genvar k = 0; k < 4; k++) begin : g_lane_clock
        always #(LANE_HALF[k]) lane_clk[k] = !lane_clk[k];
    end

    volume_assembler dut (
        .lane_clk0     (lane_clk[0]),
        .lane_clk1     (lane_clk[1]),
        .lane_clk2     (lane_clk[2]),
        .lane_clk3     (lane_clk[3]),
        .lane_rst_n0   (lane_rst_n[0]),
        .lane_rst_n1   (lane_rst_n[1]),
        .lane_rst_n2   (lane_rst_n[2]),
        .lane_rst_n3   (lane_rst_n[3]),
        .lane_data0    (lane_data[0]),
        .lane_data1    (lane_data[1]),
        .lane_data2    (lane_data[2]),
        .lane_data3    (lane_data[3]),
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .cfg_clk       (cfg_clk),
        .cfg_rst_n     (cfg_rst_n),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (20'd0),
        .scan_out      (scan_out),
        .cfg_req       (1'b0),
        .cfg_write     (1'b0),
        .cfg_addr      (8'd0),
        .cfg_wdata     (32'd0),
        .cfg_ack       (cfg_ack),
        .cfg_rdata     (cfg_rdata),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tready (1'b1)
    );

    // Every control output on every edge of its own clock
    task automatic report(input string name, input logic [19:0] value);
        if ($isunknown(value)) begin
            if (unknown < 20) begin
                $display("%0.3f ns: %s is %b", $realtime, name, value);
            end
            unknown++;
        end
    endtask

    always @(posedge core_clk) begin
        if (checking) begin
            cycles++;
            report("m_axis_tvalid", 20'(m_axis_tvalid));
            report("m_axis_tlast", 20'(m_axis_tlast));
            report("scan_out", scan_out);
        end
    end

    always @(posedge cfg_clk) begin
        if (checking) begin
            report("cfg_ack", 20'(cfg_ack));
        end
    end

    // Idle lane traffic from the PHYs
    for (genvar k = 0; k < 4; k++) begin : g_lane_data
        always @(posedge lane_clk[k]) begin
            lane_data[k] <= #0.8 IDLE_WORD;
        end
    end

    // All resets together at their minimum lengths, released one after another
    initial begin
        core_rst_n = 1'b0;
        cfg_rst_n  = 1'b0;
        lane_rst_n = '0;
        for (int k = 0; k < 4; k++) begin
            lane_data[k] = IDLE_WORD;
        end
        #(LANE_RESET);
        lane_rst_n = '1;
        #(CORE_RESET - LANE_RESET);
        core_rst_n = 1'b1;
        cfg_rst_n  = 1'b1;
        checking   = 1'b1;
        #(RUN_TIME);
        $display("control outputs checked over %0d core cycles after reset: %0d unknown", cycles, unknown);
        if (unknown) begin
            $display("FOUR-STATE FAIL");
            $error("control outputs unknown after reset");
        end else begin
            $display("FOUR-STATE PASS");
        end
        $finish;
    end

endmodule
