// ============================================================================
// gating_tb.sv : clock-gated revision against release 1.1, cycle by cycle
// ============================================================================
`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// State shared with the gate monitors
// ----------------------------------------------------------------------------
package gating_bench_pkg;

    localparam int RELEASE  = 0;
    localparam int REVISION = 1;

    bit scan_enable;
    bit shift_check;
    int gate_count    [2];
    int shift_misses  [2];
    int enable_faults [2];
    int glitch_faults [2];
    int gate_reports;

    // edges of each gate's clock and of its gated clock outside shift and reset
    bit    count_open;
    string gate_name   [$];
    int    gate_design [$];
    int    clock_edges [$];
    int    gated_edges [$];

endpackage

// ----------------------------------------------------------------------------
// Monitor bound into every clock gate wrapper
// ----------------------------------------------------------------------------
module gate_monitor #(
    parameter int DESIGN = 0
) (
    input logic clk,
    input logic enable,
    input logic test_enable,
    input logic gated_clk
);

    import gating_bench_pkg::*;

    realtime clock_rise = -1.0;
    realtime gated_rise = -2.0;
    int      index;

    initial begin
        gate_count[DESIGN]++;
        index = gate_name.size();
        gate_name.push_back($sformatf("%m"));
        gate_design.push_back(DESIGN);
        clock_edges.push_back(0);
        gated_edges.push_back(0);
    end

    always @(posedge clk) begin
        clock_rise = $realtime;
        if (count_open && !scan_enable)
            clock_edges[index]++;
    end

    always @(posedge gated_clk) begin
        gated_rise = $realtime;
        if (count_open && !scan_enable)
            gated_edges[index]++;
        if (!clk) begin
            glitch_faults[DESIGN]++;
            if (gate_reports++ < 10)
                $display("ERROR %0.1f ns gated clock rose while its clock is low: %m", $realtime);
        end
    end

    // sampled at the falling edge, after the high phase that the gate passes
    always @(negedge clk) begin
        if (test_enable !== scan_enable) begin
            enable_faults[DESIGN]++;
            if (gate_reports++ < 10)
                $display("ERROR %0.1f ns test enable %0b with scan_en %0b: %m", $realtime, test_enable, scan_enable);
        end
        if (shift_check && gated_rise != clock_rise) begin
            shift_misses[DESIGN]++;
            if (gate_reports++ < 10)
                $display("ERROR %0.1f ns shift cycle without a gated edge: %m", $realtime);
        end
    end

endmodule

// ----------------------------------------------------------------------------
// Bench
// ----------------------------------------------------------------------------
module gating_tb;

    import gating_bench_pkg::*;

    // every clock gate of both designs is watched
    bind release_clock_gate gate_monitor #(.DESIGN(0)) u_gate_monitor (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    bind clock_gate gate_monitor #(.DESIGN(1)) u_gate_monitor (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    localparam int LANES        = 4;
    localparam int LINE_WORDS   = 192;
    localparam int COLUMNS      = 256;
    localparam logic [15:0] IDLE_WORD = 16'h50BC;
    localparam logic [7:0]  MARKER    = 8'hF7;

    // minimum reset lengths of the specification
    localparam real CORE_RESET_NS = 200.0;
    localparam real CFG_RESET_NS  = 200.0;
    localparam real LANE_RESET_NS = 100.0;

    localparam real CFG_INPUT_DELAY_NS = 18.0;
    localparam real TREADY_DELAY_NS    = 3.4;
    localparam real LANE_OUTPUT_NS     = 2.0;
    localparam int  ACK_TIMEOUT        = 400;

    localparam logic [7:0] REG_ID     = 8'h00;
    localparam logic [7:0] REG_CTRL   = 8'h01;
    localparam logic [7:0] REG_STATUS = 8'h02;
    localparam logic [7:0] REG_FLAGS  = 8'h03;
    localparam int LREG_CTRL       = 'h00;
    localparam int LREG_THRESHOLD  = 'h01;
    localparam int LREG_SHEAR0     = 'h02;
    localparam int LREG_TABLE_ADDR = 'h0A;
    localparam int LREG_TABLE_DATA = 'h0B;
    localparam int LREG_WATERMARK  = 'h0C;
    localparam int LREG_FLAGS      = 'h0D;
    localparam int LREG_STATUS     = 'h12;

    // ------------------------------------------------------------------------
    // Ports, shared by both designs
    // ------------------------------------------------------------------------
    logic        lane_clk   [LANES];
    logic        lane_rst_n [LANES];
    logic [15:0] lane_data  [LANES];
    logic        core_clk;
    logic        core_rst_n;
    logic        cfg_clk;
    logic        cfg_rst_n;
    logic        test_mode;
    logic        scan_en;
    logic [19:0] scan_in;
    logic        cfg_req;
    logic        cfg_write;
    logic [7:0]  cfg_addr;
    logic [31:0] cfg_wdata;
    logic        m_axis_tready;

    wire  [19:0] release_scan_out;
    wire         release_cfg_ack;
    wire  [31:0] release_cfg_rdata;
    wire  [63:0] release_tdata;
    wire         release_tvalid;
    wire         release_tlast;
    wire  [19:0] revision_scan_out;
    wire         revision_cfg_ack;
    wire  [31:0] revision_cfg_rdata;
    wire  [63:0] revision_tdata;
    wire         revision_tvalid;
    wire         revision_tlast;

    release_volume_assembler release_dut (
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
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (release_scan_out),
        .cfg_req       (cfg_req),
        .cfg_write     (cfg_write),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata),
        .cfg_ack       (release_cfg_ack),
        .cfg_rdata     (release_cfg_rdata),
        .m_axis_tdata  (release_tdata),
        .m_axis_tvalid (release_tvalid),
        .m_axis_tlast  (release_tlast),
        .m_axis_tready (m_axis_tready)
    );

    volume_assembler revision_dut (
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
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (revision_scan_out),
        .cfg_req       (cfg_req),
        .cfg_write     (cfg_write),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata),
        .cfg_ack       (revision_cfg_ack),
        .cfg_rdata     (revision_cfg_rdata),
        .m_axis_tdata  (revision_tdata),
        .m_axis_tvalid (revision_tvalid),
        .m_axis_tlast  (revision_tlast),
        .m_axis_tready (m_axis_tready)
    );

    // ------------------------------------------------------------------------
    // Run control
    // ------------------------------------------------------------------------
    string  test_name = "traffic";
    int     seed = 1;
    int     errors = 0;
    real    core_period = 7.518;
    longint core_cycles = 0;

    function automatic void fail(string message);
        errors++;
        $display("ERROR %0.1f ns [%s] %s", $realtime, test_name, message);
    endfunction

    function automatic void note(string message);
        $display("NOTE  %0.1f ns [%s] %s", $realtime, test_name, message);
    endfunction


    // ------------------------------------------------------------------------
    // Clocks: lanes 0 and 3 at -200 ppm, lanes 1 and 2 at +200 ppm
    // ------------------------------------------------------------------------
    real lane_half  [LANES] = '{5.001, 4.999, 4.999, 5.001};
    real lane_phase [LANES] = '{1.0, 3.3, 6.1, 8.7};

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        for (int k = 0; k < LANES; k++)
            lane_phase[k] = 0.3 + 9.4 * real'((seed * 7919 + k * 104729) % 1000) / 1000.0;
    end

    initial begin
        core_clk = 0;
        #0.05;
        #(core_period / 2.0);
        forever begin
            core_clk = 1;
            #(core_period / 2.0);
            core_clk = 0;
            #(core_period / 2.0);
        end
    end

    initial begin
        cfg_clk = 0;
        #7.0;
        forever begin
            cfg_clk = 1;
            #20.0;
            cfg_clk = 0;
            #20.0;
        end
    end

    for (genvar k = 0; k < LANES; k++) begin : lane_clock
        initial begin
            lane_clk[k] = 0;
            #0.01;
            #(lane_phase[k]);
            forever begin
                lane_clk[k] = 1;
                #(lane_half[k]);
                lane_clk[k] = 0;
                #(lane_half[k]);
            end
        end
    end

    always @(posedge core_clk)
        core_cycles++;

    // in test mode every domain runs from core_clk
    wire host_clock = test_mode ? core_clk : cfg_clk;
    wire tx_clock [LANES];

    for (genvar k = 0; k < LANES; k++) begin : lane_tx_clock
        assign tx_clock[k] = test_mode ? core_clk : lane_clk[k];
    end

    // ------------------------------------------------------------------------
    // Scene: boxes of on-pixels by line and global column
    // ------------------------------------------------------------------------
    typedef struct {
        int line_first;
        int line_last;
        int column_first;
        int column_last;
    } box_t;

    box_t box_list [$];
    bit   comb_line [int];
    int   gap_error_lane [int];
    int   threshold [LANES];

    function automatic void add_boxes(int first_line, int last_line, int count);
        for (int i = 0; i < count; i++) begin
            box_t box;
            int   width;
            int   height;
            width  = $urandom_range(0, 3) == 0 ? 1 : $urandom_range(2, 48);
            height = $urandom_range(1, 6);
            box.column_first = $urandom_range(0, 1023 - width);
            // a fifth of the boxes cross a lane seam
            if ($urandom_range(0, 4) == 0)
                box.column_first = 256 * $urandom_range(1, 3) - $urandom_range(1, width);
            box.column_last = box.column_first + width - 1;
            box.line_first  = $urandom_range(first_line, last_line);
            box.line_last   = box.line_first + height - 1;
            box_list.push_back(box);
        end
    endfunction

    function automatic bit pixel_on(int line, int column);
        if (comb_line.exists(line))
            return (column % 3) != 2;
        foreach (box_list[i])
            if (line >= box_list[i].line_first && line <= box_list[i].line_last &&
                column >= box_list[i].column_first && column <= box_list[i].column_last)
                return 1;
        return 0;
    endfunction

    // ------------------------------------------------------------------------
    // Lane transmitters and the line strobe
    // ------------------------------------------------------------------------
    typedef struct {
        realtime     not_before;
        int          length;
        logic [15:0] words [LINE_WORDS + 2];
    } line_t;

    line_t   line_queue    [LANES][$];
    int      line_position [LANES] = '{-1, -1, -1, -1};
    real     lane_delay    [LANES] = '{0.0, 0.0, 0.0, 0.0};
    int      line_number = 0;
    int      lines_wanted = 0;
    realtime next_strobe = 0;
    real     line_period = 2000.0;

    function automatic void build_line(int number, realtime strobe);
        for (int k = 0; k < LANES; k++) begin
            line_t       line;
            logic [11:0] pixels [COLUMNS];
            for (int c = 0; c < COLUMNS; c++) begin
                if (pixel_on(number, 256 * k + c))
                    pixels[c] = 12'($urandom_range(2000, 4095));
                else
                    pixels[c] = 12'($urandom_range(0, 400));
            end
            line.words[0] = {MARKER, 8'(number)};
            for (int g = 0; g < COLUMNS / 4; g++) begin
                logic [47:0] packed_group;
                packed_group = {pixels[4 * g + 3], pixels[4 * g + 2], pixels[4 * g + 1], pixels[4 * g]};
                line.words[1 + 3 * g]     = packed_group[15:0];
                line.words[1 + 3 * g + 1] = packed_group[31:16];
                line.words[1 + 3 * g + 2] = packed_group[47:32];
            end
            // data words may carry either code
            if ($urandom_range(0, 3) == 0)
                line.words[$urandom_range(1, LINE_WORDS)] = IDLE_WORD;
            if ($urandom_range(0, 3) == 0)
                line.words[$urandom_range(1, LINE_WORDS)] = {MARKER, 8'($urandom)};
            // a word that is not idle in the gap is a framing error
            line.length = LINE_WORDS + 1;
            if (gap_error_lane.exists(number) && gap_error_lane[number] == k) begin
                line.words[LINE_WORDS + 1] = 16'h1234;
                line.length = LINE_WORDS + 2;
            end
            line.not_before = strobe + lane_delay[k];
            line_queue[k].push_back(line);
        end
    endfunction

    for (genvar k = 0; k < LANES; k++) begin : lane_tx
        always @(posedge tx_clock[k]) begin
            logic [15:0] word;
            word = IDLE_WORD;
            if (line_position[k] < 0 && line_queue[k].size() != 0 && $realtime >= line_queue[k][0].not_before)
                line_position[k] = 0;
            if (line_position[k] >= 0) begin
                word = line_queue[k][0].words[line_position[k]];
                line_position[k]++;
                if (line_position[k] == line_queue[k][0].length) begin
                    void'(line_queue[k].pop_front());
                    line_position[k] = -1;
                end
            end
            lane_data[k] <= #(LANE_OUTPUT_NS) word;
        end
    end

    initial begin
        forever begin
            while (line_number >= lines_wanted)
                @(posedge core_clk);
            if (next_strobe < $realtime)
                next_strobe = $realtime + 1.0;
            #(next_strobe - $realtime);
            build_line(line_number, next_strobe);
            line_number++;
            next_strobe += line_period;
        end
    end

    task automatic send_lines(int count);
        if (lines_wanted < line_number)
            lines_wanted = line_number;
        lines_wanted += count;
    endtask

    task automatic wait_lines();
        while (line_number < lines_wanted)
            @(posedge core_clk);
    endtask

    // ------------------------------------------------------------------------
    // Register port host, following the release design's acknowledge
    // ------------------------------------------------------------------------
    int ticket_next = 0;
    int ticket_served = 0;
    int accesses_done = 0;

    task automatic cfg_access(input bit write, input bit [7:0] address, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit done);
        int ticket;
        int guard;
        ticket = ticket_next++;
        while (ticket_served != ticket)
            @(posedge host_clock);
        done  = 0;
        rdata = 0;
        @(posedge host_clock);
        #(CFG_INPUT_DELAY_NS);
        cfg_req   <= 1;
        cfg_write <= write;
        cfg_addr  <= address;
        cfg_wdata <= wdata;
        guard = 0;
        forever begin
            @(posedge host_clock);
            #(CFG_INPUT_DELAY_NS);
            guard++;
            if (!cfg_rst_n || release_cfg_ack || guard > ACK_TIMEOUT)
                break;
        end
        if (!cfg_rst_n) begin
            // the host is reset with the port and abandons the access
            cfg_req <= 0;
        end else if (!release_cfg_ack) begin
            fail($sformatf("no cfg_ack from the release design for 0x%02h", address));
            cfg_req <= 0;
        end else begin
            rdata   = release_cfg_rdata;
            cfg_req <= 0;
            guard   = 0;
            forever begin
                @(posedge host_clock);
                #(CFG_INPUT_DELAY_NS);
                guard++;
                if (!cfg_rst_n || !release_cfg_ack)
                    break;
                if (guard > ACK_TIMEOUT) begin
                    fail($sformatf("cfg_ack stuck high after 0x%02h", address));
                    break;
                end
            end
            done = 1;
            accesses_done++;
        end
        ticket_served++;
    endtask

    task automatic reg_write(bit [7:0] address, bit [31:0] data);
        bit [31:0] unused;
        bit        done;
        cfg_access(1, address, data, unused, done);
    endtask

    task automatic reg_read(bit [7:0] address, output bit [31:0] data);
        bit done;
        cfg_access(0, address, 0, data, done);
    endtask

    function automatic bit [7:0] lane_address(int k, int offset);
        return 8'(8'h40 + 32 * k + offset);
    endfunction

    // ------------------------------------------------------------------------
    // Stream sink
    // ------------------------------------------------------------------------
    int ready_percent = 100;
    int beats = 0;

    always @(posedge core_clk) begin
        if (release_tvalid && m_axis_tready)
            beats++;
        m_axis_tready <= #(TREADY_DELAY_NS) ($urandom_range(0, 99) < ready_percent);
    end

    // ------------------------------------------------------------------------
    // Port comparison, every cycle of every clock
    // ------------------------------------------------------------------------
    bit compare_on = 0;
    int mismatches = 0;
    int compared = 0;

    int      mismatch_count [string];
    realtime mismatch_first [string];

    function automatic void count_mismatch(string name);
        if (!mismatch_count.exists(name)) begin
            mismatch_count[name] = 0;
            mismatch_first[name] = $realtime;
        end
        mismatch_count[name]++;
    endfunction

    function automatic void mismatch(string name, logic [127:0] release_value, logic [127:0] revision_value);
        mismatches++;
        count_mismatch(name);
        if (mismatch_count[name] <= 3 && mismatches <= 60)
            $display("MISMATCH %0.1f ns [%s] %s: release 0x%0h, revision 0x%0h", $realtime, test_name, name,
                     release_value, revision_value);
    endfunction

`define COMPARE_PORT(release_signal, revision_signal, name) \
    if ((release_signal) !== (revision_signal)) mismatch(name, 128'(release_signal), 128'(revision_signal));

`define COMPARE_NET(signal) \
    if (release_dut.signal !== revision_dut.signal) \
        mismatch(`"signal`", 128'(release_dut.signal), 128'(revision_dut.signal));

`define COMPARE_LANE(signal) \
    if (release_dut.signal[k] !== revision_dut.signal[k]) \
        mismatch($sformatf("%s of lane %0d", `"signal`", k), 128'(release_dut.signal[k]), 128'(revision_dut.signal[k]));

    task automatic compare_ports();
        compared++;
        `COMPARE_PORT(release_tvalid, revision_tvalid, "m_axis_tvalid")
        `COMPARE_PORT(release_tlast, revision_tlast, "m_axis_tlast")
        `COMPARE_PORT(release_tdata, revision_tdata, "m_axis_tdata")
        `COMPARE_PORT(release_cfg_ack, revision_cfg_ack, "cfg_ack")
        `COMPARE_PORT(release_cfg_rdata, revision_cfg_rdata, "cfg_rdata")
        `COMPARE_PORT(release_scan_out, revision_scan_out, "scan_out")
        for (int k = 0; k < LANES; k++) begin
            `COMPARE_LANE(align_tag_valid)
            `COMPARE_LANE(align_tag)
            `COMPARE_LANE(align_idle)
            `COMPARE_LANE(align_skew_error)
            `COMPARE_LANE(align_underflow)
            `COMPARE_LANE(align_start)
            `COMPARE_LANE(lane_enabled)
            `COMPARE_LANE(run_valid)
            `COMPARE_LANE(run_ready)
            `COMPARE_LANE(run_start)
            `COMPARE_LANE(run_end)
            `COMPARE_LANE(run_sum)
            `COMPARE_LANE(run_last)
`ifndef REVISION_WITHOUT_RUN_EMPTY
            `COMPARE_LANE(run_empty)
`endif
            `COMPARE_LANE(run_truncated)
            `COMPARE_LANE(run_partial)
            `COMPARE_LANE(reg_req)
            `COMPARE_LANE(reg_ack)
            `COMPARE_LANE(reg_rdata)
        end
        `COMPARE_NET(align_flush)
        `COMPARE_NET(reg_write)
        `COMPARE_NET(reg_addr)
        `COMPARE_NET(reg_wdata)
    endtask

    always @(negedge core_clk)
        if (compare_on)
            compare_ports();

    always @(negedge cfg_clk)
        if (compare_on && !test_mode)
            compare_ports();

    // ------------------------------------------------------------------------
    // Events seen in the release design, so a run shows what it exercised
    // ------------------------------------------------------------------------
    int framing_events = 0;
    int run_drop_events = 0;
    int truncate_events = 0;
    int overflow_events = 0;
    int label_drop_events = 0;
    int record_drop_events = 0;
    int skew_error_events = 0;
    int tag_mismatch_events = 0;
    int flush_events = 0;

`define COUNT_LANE_EVENTS(k) \
    framing_events  += int'(release_dut.u_lane``k.u_lane_registers.framing_error_event); \
    run_drop_events += int'(release_dut.u_lane``k.u_lane_registers.run_drop_event); \
    truncate_events += int'(release_dut.u_lane``k.u_lane_registers.truncate_event); \
    overflow_events += int'(release_dut.u_lane``k.u_lane_registers.overflow_event);

    always @(posedge core_clk) begin
        `COUNT_LANE_EVENTS(0)
        `COUNT_LANE_EVENTS(1)
        `COUNT_LANE_EVENTS(2)
        `COUNT_LANE_EVENTS(3)
        label_drop_events   += int'(release_dut.label_drop_event);
        record_drop_events  += int'(release_dut.record_drop_event);
        skew_error_events   += int'(release_dut.skew_error_event);
        tag_mismatch_events += int'(release_dut.tag_mismatch_event);
        flush_events        += int'(release_dut.align_flush);
    end

    // ------------------------------------------------------------------------
    // Gated registers that no port shows at once
    // ------------------------------------------------------------------------
    int internal_mismatches = 0;

    function automatic void internal_mismatch(string name, logic [255:0] release_value, logic [255:0] revision_value);
        internal_mismatches++;
        count_mismatch({"internal ", name});
        if (mismatch_count[{"internal ", name}] <= 3 && internal_mismatches <= 60)
            $display("MISMATCH %0.1f ns [%s] internal %s: release 0x%0h, revision 0x%0h", $realtime, test_name,
                     name, release_value, revision_value);
    endfunction

`define COMPARE_STATE(path) \
    if (release_dut.path !== revision_dut.path) \
        internal_mismatch(`"path`", 256'(release_dut.path), 256'(revision_dut.path));

`define COMPARE_LANE_STATE(k) \
    `COMPARE_STATE(u_lane``k.u_lane_registers.enable) \
    `COMPARE_STATE(u_lane``k.u_lane_registers.threshold) \
    `COMPARE_STATE(u_lane``k.u_lane_registers.shear) \
    `COMPARE_STATE(u_lane``k.u_lane_registers.table_address) \
    `COMPARE_STATE(u_lane``k.u_lane_registers.table_wdata) \
    `COMPARE_STATE(u_lane``k.u_lane_registers.flags) \
    `COMPARE_STATE(u_lane``k.u_lane_registers.framing_error_count) \
    `COMPARE_STATE(u_lane``k.u_lane_registers.run_drop_count) \
    `COMPARE_STATE(u_lane``k.u_lane_registers.truncate_count) \
    `COMPARE_STATE(u_lane``k.u_lane_registers.line_count) \
    `COMPARE_STATE(u_lane``k.u_elastic_buffer.watermark_min) \
    `COMPARE_STATE(u_lane``k.u_elastic_buffer.watermark_max)

`define COMPARE_LABELER_LANE(k) \
    `COMPARE_STATE(u_labeler.last_root[k]) \
    `COMPARE_STATE(u_labeler.last_label[k]) \
    for (int i = 0; i < 3; i++) begin \
        `COMPARE_STATE(u_labeler.window_start[k][i]) \
        `COMPARE_STATE(u_labeler.window_end[k][i]) \
        `COMPARE_STATE(u_labeler.window_root[k][i]) \
        `COMPARE_STATE(u_labeler.preload_start[k][i]) \
        `COMPARE_STATE(u_labeler.preload_end[k][i]) \
        `COMPARE_STATE(u_labeler.preload_root[k][i]) \
    end

    always @(negedge core_clk) begin
        if (compare_on) begin
            `COMPARE_LANE_STATE(0)
            `COMPARE_LANE_STATE(1)
            `COMPARE_LANE_STATE(2)
            `COMPARE_LANE_STATE(3)
            `COMPARE_STATE(u_register_file.flags)
            `COMPARE_STATE(u_register_file.tag_mismatch_count)
            `COMPARE_STATE(u_register_file.skew_error_count)
            `COMPARE_STATE(u_register_file.label_drop_count)
            `COMPARE_STATE(u_register_file.record_drop_count)
            `COMPARE_STATE(u_register_file.plane_count)
            `COMPARE_STATE(u_register_file.record_count)
            `COMPARE_LABELER_LANE(0)
            `COMPARE_LABELER_LANE(1)
            `COMPARE_LABELER_LANE(2)
            `COMPARE_LABELER_LANE(3)
            `COMPARE_STATE(u_labeler.root_live)
            `COMPARE_STATE(u_labeler.referenced)
            `COMPARE_STATE(u_labeler.pending_map)
            `COMPARE_STATE(u_labeler.drain_valid)
            `COMPARE_STATE(u_labeler.drain_label)
            `COMPARE_STATE(u_labeler.row_a_data)
            `COMPARE_STATE(u_labeler.row_b_data)
            `COMPARE_STATE(u_label_allocator.offer_loaded)
            `COMPARE_STATE(u_label_allocator.map)
            `COMPARE_STATE(u_label_allocator.offer_label)
            `COMPARE_STATE(u_label_allocator.offer_valid)
        end
    end

    // ------------------------------------------------------------------------
    // Correction tables, loaded alike into both designs before any clock
    // ------------------------------------------------------------------------
    // Writing 1,024 entries through the port costs about 370 us of each run,
    // so the tables start loaded and each run writes and reads some entries
    // through TABLE_DATA as well.
    bit [31:0] table_entry [LANES][COLUMNS];

`define LOAD_TABLE(k) \
    for (int c = 0; c < COLUMNS; c++) begin \
        release_dut.u_lane``k.u_table.u_mem.i_SRAM_1P_behavioral_bm_bist.memory[c] = table_entry[k][c]; \
        revision_dut.u_lane``k.u_table.u_mem.i_SRAM_1P_behavioral_bm_bist.memory[c] = table_entry[k][c]; \
    end

    // A synchronizer that starts low gives its flops no falling reset edge,
    // and a flop behind a closed gate then keeps its start value. Every
    // synchronizer therefore starts released, so the pins' fall reaches all.
`define RELEASE_SYNC(path) \
    release_dut.path.stage1 = 1'b1; \
    release_dut.path.stage2 = 1'b1; \
    revision_dut.path.stage1 = 1'b1; \
    revision_dut.path.stage2 = 1'b1;

`define RELEASE_LANE_SYNC(k) \
    `RELEASE_SYNC(u_lane``k.u_core_reset) \
    `RELEASE_SYNC(u_lane``k.u_elastic_buffer.u_lane_reset) \
    `RELEASE_SYNC(u_lane``k.u_elastic_buffer.u_front_reset)

    task automatic release_synchronizers();
        `RELEASE_SYNC(u_core_reset_sync)
        `RELEASE_SYNC(u_cfg_reset_sync)
        `RELEASE_LANE_SYNC(0)
        `RELEASE_LANE_SYNC(1)
        `RELEASE_LANE_SYNC(2)
        `RELEASE_LANE_SYNC(3)
    endtask

    task automatic load_tables();
        for (int k = 0; k < LANES; k++)
            for (int c = 0; c < COLUMNS; c++)
                table_entry[k][c] = {4'($urandom), 16'($urandom_range(16'h0C00, 16'h1400)), 12'($urandom_range(0, 200))};
        `LOAD_TABLE(0)
        `LOAD_TABLE(1)
        `LOAD_TABLE(2)
        `LOAD_TABLE(3)
    endtask

    // ------------------------------------------------------------------------
    // Resets and configuration
    // ------------------------------------------------------------------------
    task automatic power_on(bit scan_mode);
        test_mode     = scan_mode;
        scan_en       = 0;
        scan_enable   = 0;
        scan_in       = '0;
        core_rst_n    = 1;
        cfg_rst_n     = 1;
        lane_rst_n    = '{1, 1, 1, 1};
        cfg_req       = 0;
        cfg_write     = 0;
        cfg_addr      = 0;
        cfg_wdata     = 0;
        m_axis_tready = 1;
        for (int k = 0; k < LANES; k++)
            lane_data[k] = IDLE_WORD;
        release_synchronizers();
        #0.02;
        core_rst_n = 0;
        cfg_rst_n  = 0;
        lane_rst_n = '{0, 0, 0, 0};
        load_tables();
        #1.0;
        compare_on = 1;
        #(CORE_RESET_NS + 12.0);
        lane_rst_n = '{1, 1, 1, 1};
        core_rst_n = 1;
        cfg_rst_n  = 1;
    endtask

    // random shears, thresholds and a few table words through the port
    task automatic configure_lanes(bit [3:0] mask);
        for (int k = 0; k < LANES; k++) begin
            threshold[k] = $urandom_range(900, 1300);
            reg_write(lane_address(k, LREG_THRESHOLD), threshold[k]);
            for (int n = 0; n < 8; n++)
                reg_write(lane_address(k, LREG_SHEAR0 + n), $urandom & 32'h7777_7777);
            reg_write(lane_address(k, LREG_TABLE_ADDR), $urandom_range(0, 250));
            for (int i = 0; i < 2; i++)
                reg_write(lane_address(k, LREG_TABLE_DATA), {4'($urandom), 16'($urandom_range(16'h0C00, 16'h1400)),
                                                             12'($urandom_range(0, 200))});
        end
        for (int k = 0; k < LANES; k++)
            reg_write(lane_address(k, LREG_CTRL), mask[k]);
    endtask

    // every register once, as a host would poll them
    task automatic read_all();
        bit [31:0] value;
        for (int a = 0; a < 10; a++)
            reg_read(8'(a), value);
        for (int k = 0; k < LANES; k++)
            for (int offset = 0; offset <= 'h12; offset++)
                reg_read(lane_address(k, offset), value);
    endtask

    task automatic wait_core(int cycles);
        repeat (cycles) @(posedge core_clk);
    endtask

    // an access that waits through a reset; the host raises it a given time before the release
    bit background_done = 1;

    task automatic access_in_background(bit write, bit [7:0] address, bit [31:0] wdata);
        background_done = 0;
        fork
            begin
                bit [31:0] data;
                bit        done;
                cfg_access(write, address, wdata, data, done);
                background_done = 1;
            end
        join_none
    endtask

    task automatic wait_background();
        while (!background_done)
            @(posedge host_clock);
    endtask

    // random register traffic of the kind a host sends while imaging
    task automatic register_traffic(int count);
        for (int i = 0; i < count; i++) begin
            int        k;
            int        choice;
            bit [31:0] value;
            k      = $urandom_range(0, LANES - 1);
            choice = $urandom_range(0, 13);
            case (choice)
                0:  reg_write(lane_address(k, LREG_THRESHOLD), $urandom_range(900, 1300));
                1:  reg_write(lane_address(k, LREG_SHEAR0 + $urandom_range(0, 7)), $urandom & 32'h7777_7777);
                2:  reg_write(lane_address(k, LREG_TABLE_ADDR), $urandom_range(0, 255));
                3:  reg_write(lane_address(k, LREG_TABLE_DATA), {4'($urandom), 16'($urandom_range(16'h0C00, 16'h1400)),
                                                                 12'($urandom_range(0, 200))});
                4:  reg_read(lane_address(k, LREG_TABLE_DATA), value);
                5:  reg_write(lane_address(k, LREG_WATERMARK), 0);
                6:  reg_write(lane_address(k, LREG_FLAGS), $urandom);
                7:  reg_write(lane_address(k, $urandom_range(14, 17)), 0);
                8:  reg_write(8'($urandom_range(3, 9)), $urandom);
                9:  reg_read(8'($urandom_range(0, 12)), value);
                10: reg_read(lane_address(k, $urandom_range(0, 19)), value);
                11: reg_write(8'($urandom_range(10, 255)), $urandom);
                12: reg_write(lane_address(k, $urandom_range(19, 31)), $urandom);
                default: reg_read(lane_address(k, LREG_STATUS), value);
            endcase
        end
    endtask

    // writes that follow each other on one register, on neighbours and across lanes
    task automatic register_sequences();
        bit [31:0] value;
        for (int k = 0; k < LANES; k++) begin
            for (int n = 0; n < 8; n++)
                reg_write(lane_address(k, LREG_SHEAR0 + n), $urandom & 32'h7777_7777);
            reg_write(lane_address(k, LREG_THRESHOLD), $urandom_range(900, 1300));
            reg_read(lane_address(k, LREG_THRESHOLD), value);
            reg_write(lane_address(k, LREG_THRESHOLD), $urandom_range(900, 1300));
            reg_write(lane_address(k, LREG_THRESHOLD), $urandom_range(900, 1300));
            reg_read(lane_address(k, LREG_THRESHOLD), value);
            reg_write(lane_address((k + 1) % LANES, LREG_THRESHOLD), $urandom_range(900, 1300));
            reg_write(lane_address(k, LREG_TABLE_ADDR), $urandom_range(0, 255));
            reg_write(lane_address(k, LREG_TABLE_DATA), {4'($urandom), 16'($urandom_range(16'h0C00, 16'h1400)),
                                                         12'($urandom_range(0, 200))});
            reg_read(lane_address(k, LREG_TABLE_ADDR), value);
            reg_read(lane_address(k, LREG_TABLE_DATA), value);
            reg_write(lane_address(k, LREG_WATERMARK), 0);
            reg_read(lane_address(k, LREG_WATERMARK), value);
        end
        reg_write(REG_FLAGS, 32'h1F);
        reg_read(REG_FLAGS, value);
        for (int a = 4; a < 10; a++)
            reg_write(8'(a), 0);
    endtask

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------
    task automatic start_imaging(int skew_words);
        lane_delay[0] = 0.0;
        for (int k = 1; k < LANES; k++)
            lane_delay[k] = 10.0 * $urandom_range(0, skew_words);
        add_boxes(line_number, line_number + 60, 90);
        configure_lanes(4'hF);
        send_lines(14);
        wait_lines();
    endtask

    // power-on with an access pending, then traffic
    task automatic case_start();
        bit [31:0] value;
        access_in_background(0, REG_ID, 0);
        wait_background();
        reg_read(lane_address(2, LREG_CTRL), value);
        start_imaging(30);
        send_lines(10);
        register_traffic(20);
        wait_lines();
        read_all();
    endtask

    // Long traffic with random ready, dense lines, framing errors and random
    // accesses. Every gate of the revision must close in some cycle of it,
    // since an enable stuck at 1 changes no register and no port.
    task automatic case_traffic();
        ready_percent = 70;
        count_open = 1;
        start_imaging(40);
        for (int n = 3; n < 11; n++)
            comb_line[line_number + n] = 1;
        gap_error_lane[line_number + 14] = 2;
        gap_error_lane[line_number + 18] = 0;
        send_lines(24);
        register_traffic(60);
        wait_lines();
        ready_percent = 0;
        send_lines(3);
        wait_lines();
        ready_percent = 100;
        send_lines(6);
        wait_lines();
        read_all();
        count_open = 0;
        begin
            int     counted;
            longint clocked;
            longint passed;
            counted = 0;
            clocked = 0;
            passed  = 0;
            for (int i = 0; i < gate_name.size(); i++) begin
                if (gate_design[i] != REVISION)
                    continue;
                counted++;
                clocked += clock_edges[i];
                passed  += gated_edges[i];
                if (clock_edges[i] == 0 || gated_edges[i] == clock_edges[i])
                    fail($sformatf("gate never closed in %0d edges: %s", clock_edges[i], gate_name[i]));
            end
            note($sformatf("%0d revision gates passed %0d of %0d clock edges", counted, passed, clocked));
        end
    endtask

    // core reset in mid-traffic at a random phase, an access raised around the release
    task automatic case_core_reset();
        start_imaging(30);
        for (int round = 0; round < 3; round++) begin
            real lead;
            send_lines(3);
            wait_core($urandom_range(50, 600));
            lead = 20.0 * $urandom_range(0, 8);
            core_rst_n = 0;
            #(CORE_RESET_NS + 40.0 * round + real'($urandom_range(0, 999)) / 100.0 - lead);
            // the access meets the first core cycles after the release
            access_in_background(round == 1, lane_address(round, LREG_THRESHOLD), 32'h0000_0ABC);
            #(lead);
            core_rst_n = 1;
            wait_background();
            note($sformatf("core reset %0d released with the access raised %0.0f ns earlier", round, lead));
            configure_lanes(4'hF);
            send_lines(10);
            register_traffic(10);
            wait_lines();
        end

        // every reset together for the longest minimum
        send_lines(3);
        wait_core($urandom_range(50, 600));
        access_in_background(0, REG_STATUS, 0);
        core_rst_n = 0;
        cfg_rst_n  = 0;
        lane_rst_n = '{0, 0, 0, 0};
        #(CORE_RESET_NS);
        core_rst_n = 1;
        cfg_rst_n  = 1;
        lane_rst_n = '{1, 1, 1, 1};
        wait_background();
        configure_lanes(4'hF);
        send_lines(10);
        wait_lines();
        read_all();
    endtask

    // cfg reset at every phase of an access, traffic running
    task automatic case_cfg_reset();
        start_imaging(30);
        send_lines(12);
        for (int round = 0; round < 12; round++) begin
            access_in_background(round % 2, lane_address(round % 4, LREG_THRESHOLD), 32'd1000 + round);
            #(40.0 * round + 13.0);
            cfg_rst_n = 0;
            #(CFG_RESET_NS + 40.0 * (round % 3));
            cfg_rst_n = 1;
            wait_background();
            // the next access in the first cfg cycle after the release
            reg_write(lane_address(round % 4, LREG_THRESHOLD), 32'd1100 + round);
            register_traffic(3);
        end
        wait_lines();
        read_all();
    endtask

    // each lane reset alone in mid-traffic, with lane register accesses around it
    task automatic case_lane_reset();
        start_imaging(20);
        for (int k = 0; k < LANES; k++) begin
            send_lines(6);
            wait_core($urandom_range(100, 1500));
            // one read in flight through the reset, one queued across its release
            fork
                begin
                    bit [31:0] data;
                    reg_read(lane_address(k, LREG_STATUS), data);
                    reg_read(lane_address(k, LREG_STATUS), data);
                end
            join_none
            lane_rst_n[k] = 0;
            #(LANE_RESET_NS + 10.0 * k);
            lane_rst_n[k] = 1;
            reg_write(lane_address(k, LREG_WATERMARK), 0);
            reg_write(lane_address(k, LREG_THRESHOLD), threshold[k] + 1);
            wait_lines();
            note($sformatf("lane %0d reset released", k));
        end
        reg_write(lane_address(1, LREG_CTRL), 0);
        send_lines(3);
        wait_core($urandom_range(100, 900));
        lane_rst_n[1] = 0;
        #(LANE_RESET_NS);
        lane_rst_n[1] = 1;
        reg_write(lane_address(1, LREG_CTRL), 1);
        send_lines(12);
        register_traffic(10);
        wait_lines();
        read_all();
    endtask

    // enables toggled within and between lines, realign written
    task automatic case_enable();
        start_imaging(30);
        for (int round = 0; round < 6; round++) begin
            int k;
            k = $urandom_range(0, LANES - 1);
            send_lines(3);
            wait_core($urandom_range(0, 900));
            reg_write(lane_address(k, LREG_CTRL), 0);
            wait_core($urandom_range(0, 400));
            reg_write(lane_address(k, LREG_CTRL), 1);
            if (round == 3)
                reg_write(REG_CTRL, 1);
            wait_lines();
        end
        send_lines(10);
        wait_lines();
        read_all();
    endtask

    // back-to-back register accesses across reset edges of both domains
    task automatic case_registers();
        start_imaging(20);
        send_lines(16);
        register_traffic(120);
        for (int round = 0; round < 4; round++) begin
            access_in_background(1, lane_address(round, LREG_SHEAR0 + round), $urandom & 32'h7777_7777);
            wait_core($urandom_range(0, 60));
            if (round % 2 == 0) begin
                core_rst_n = 0;
                #(CORE_RESET_NS);
                core_rst_n = 1;
            end else begin
                cfg_rst_n = 0;
                #(CFG_RESET_NS);
                cfg_rst_n = 1;
            end
            wait_background();
            register_traffic(8);
            if (round % 2 == 0)
                configure_lanes(4'hF);
        end
        send_lines(8);
        register_sequences();
        register_traffic(30);
        wait_lines();
        // gated registers must hold through a long idle stretch
        wait_core(4000);
        read_all();
        register_sequences();
        read_all();
    endtask

    // scan shift with every gate open, capture with functional gates
    task automatic case_scan();
        int cycles;
        // capture: functional behaviour with every clock from core_clk
        configure_lanes(4'hF);
        add_boxes(line_number, line_number + 40, 40);
        send_lines(16);
        register_traffic(10);
        wait_lines();
        read_all();

        // shift: the states part, so the ports are not compared
        compare_on = 0;
        for (int burst = 0; burst < 6; burst++) begin
            @(posedge core_clk);
            #(core_period / 4.0);
            scan_en     = 1;
            scan_enable = 1;
            scan_in     = 20'($urandom);
            @(posedge core_clk);
            #(core_period / 4.0);
            shift_check = 1;
            cycles = $urandom_range(20, 80);
            repeat (cycles) begin
                @(posedge core_clk);
                #(core_period / 4.0);
                scan_in = 20'($urandom);
            end
            shift_check = 0;
            scan_en     = 0;
            scan_enable = 0;
            wait_core($urandom_range(1, 3));
        end
        note($sformatf("shift misses: release %0d, revision %0d", shift_misses[RELEASE], shift_misses[REVISION]));

        // raw resets clear both designs alike, then a second capture run
        wait_lines();
        @(posedge core_clk);
        #(core_period / 4.0);
        core_rst_n = 0;
        cfg_rst_n  = 0;
        lane_rst_n = '{0, 0, 0, 0};
        wait_core(3);
        #(core_period / 4.0);
        compare_on = 1;
        core_rst_n = 1;
        cfg_rst_n  = 1;
        lane_rst_n = '{1, 1, 1, 1};
        configure_lanes(4'hF);
        send_lines(12);
        register_sequences();
        wait_lines();
        read_all();
    endtask

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------
    initial begin
        bit scan_mode;
        scan_mode = (test_name == "scan");
        if (scan_mode) begin
            core_period = 40.0;
            line_period = 300.0 * 40.0;
        end
        power_on(scan_mode);
        note($sformatf("clock gates: release %0d, revision %0d", gate_count[RELEASE], gate_count[REVISION]));

        case (test_name)
            "start":       case_start();
            "traffic":     case_traffic();
            "core_reset":  case_core_reset();
            "cfg_reset":   case_cfg_reset();
            "lane_reset":  case_lane_reset();
            "enable":      case_enable();
            "registers":   case_registers();
            "scan":        case_scan();
            default:       fail($sformatf("unknown test %s", test_name));
        endcase

        wait_core(50);
        note($sformatf("%0d cycles, %0d accesses, %0d beats, %0d lines, %0d compares", core_cycles, accesses_done,
                       beats, line_number, compared));
        note($sformatf("events: %0d framing, %0d run drops, %0d truncations, %0d overflows, %0d label drops, %0d record drops, %0d skew errors, %0d tag mismatches, %0d flushes",
                       framing_events, run_drop_events, truncate_events, overflow_events, label_drop_events,
                       record_drop_events, skew_error_events, tag_mismatch_events, flush_events));
        if (compared == 0 || accesses_done == 0)
            fail("nothing was compared");
        if (beats == 0)
            fail("no record left the release design");
        for (int d = 0; d < 2; d++)
            if (enable_faults[d] != 0 || glitch_faults[d] != 0 || shift_misses[d] != 0)
                fail($sformatf("%s gates: %0d test enable faults, %0d glitches, %0d shift misses",
                               d == RELEASE ? "release" : "revision", enable_faults[d], glitch_faults[d],
                               shift_misses[d]));
        if (gate_count[REVISION] == 0)
            fail("no clock gate in the revision");
        if (mismatches != 0 || internal_mismatches != 0)
            fail($sformatf("%0d port and %0d internal mismatches", mismatches, internal_mismatches));
        foreach (mismatch_count[name])
            $display("SUMMARY %-44s %8d mismatches, first at %0.1f ns", name, mismatch_count[name], mismatch_first[name]);
        if (errors == 0)
            $display("GATING PASS %s seed %0d", test_name, seed);
        else
            $display("GATING FAIL %s seed %0d: %0d errors", test_name, seed, errors);
        $finish;
    end

endmodule
