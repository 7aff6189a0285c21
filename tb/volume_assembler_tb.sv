// ============================================================================
// volume_assembler_tb.sv : self-checking testbench of the volume assembler
// ============================================================================
`timescale 1ns/1ps

// ----------------------------------------------------------------------------
// Scene and record scoreboard
// ----------------------------------------------------------------------------
package va_bench_pkg;

    import va_model_pkg::*;

    // on-pixels of every plane, by bench line number
    class scene_map;
        bit [1023:0] on [int];

        function bit at(int plane, int column);
            if (!on.exists(plane))
                return 0;
            return on[plane][column];
        endfunction

        function void set(int plane, int c0, int c1, bit value = 1);
            bit [1023:0] row;
            row = on.exists(plane) ? on[plane] : '0;
            for (int c = c0; c <= c1; c++)
                if (c >= 0 && c < 1024)
                    row[c] = value;
            on[plane] = row;
        endfunction

        function void rect(int p0, int p1, int c0, int c1);
            for (int p = p0; p <= p1; p++)
                set(p, c0, c1);
        endfunction

        function void clear(int p0, int p1);
            for (int p = p0; p <= p1; p++)
                on.delete(p);
        endfunction

        // random rectangles and specks, some across a seam
        function void random_objects(int p0, int p1, int count);
            for (int i = 0; i < count; i++) begin
                int width;
                int height;
                int column;
                int plane;
                width  = $urandom_range(0, 3) == 0 ? 1 : $urandom_range(1, 40);
                height = $urandom_range(0, 2) == 0 ? 1 : $urandom_range(1, 8);
                if (height > p1 - p0 + 1)
                    height = p1 - p0 + 1;
                if (height < 1)
                    height = 1;
                column = $urandom_range(0, 1023 - width);
                plane  = $urandom_range(p0, p1 - height + 1);
                if ($urandom_range(0, 4) == 0)
                    column = 256 * $urandom_range(1, 3) - $urandom_range(1, width);
                if (column < 0)
                    column = 0;
                rect(plane, plane + height - 1, column, column + width - 1);
            end
        endfunction
    endclass

    // received records against the model's, as a multiset per closing plane
    class record_board;
        va_model   model;
        string     test_name;
        record_t   received [$];
        int        epoch_delta [int];
        int        strict_epoch;
        int        last_epoch;
        int        last_close;
        int        missing_records;
        int        unmatched_records;
        int        received_count;
        int        overflow_count;
        int        scan_from;
        int        errors;
        bit        trace;
        bit        tolerant;
        int        tolerated;
        int        tolerated_lossy;
        int        watch_low;
        int        watch_high;
        int        watch_hits;

        function new(va_model model, string test_name);
            this.model     = model;
            this.test_name = test_name;
            strict_epoch   = -1;
            watch_low      = 1;
            watch_high     = 0;
        endfunction

        function void fail(string message);
            errors++;
            $display("ERROR %0.1f ns [%s] %s", $realtime, test_name, message);
        endfunction

        function void note(string message);
            $display("NOTE  %0.1f ns [%s] %s", $realtime, test_name, message);
        endfunction

        // the first open expected record of the same shape; plane offsets are learned per epoch
        function int find_expected(record_t r);
            for (int i = scan_from; i < model.expected.size(); i++) begin
                expected_t e;
                int        delta;
                e = model.expected[i];
                if (e.matched)
                    continue;
                // past 256 planes the specification gives moment_p no value, only the overflow bit
                if (e.long_span) begin
                    record_t loose;
                    loose          = r;
                    loose.moment_p = e.rec.moment_p;
                    if (!same_shape(loose, e.rec))
                        continue;
                end else if (!same_shape(r, e.rec)) begin
                    continue;
                end
                delta = int'($signed(8'(r.plane_first - e.rec.plane_first)));
                if (epoch_delta.exists(e.epoch)) begin
                    if (delta != epoch_delta[e.epoch])
                        continue;
                end else if (delta < -4 || delta > 4) begin
                    continue;
                end
                return i;
            end
            return -1;
        endfunction

        function bit accept(record_t r);
            int        index;
            expected_t e;
            int        delta;
            index = find_expected(r);
            if (index < 0)
                return 0;
            e = model.expected[index];
            delta = int'($signed(8'(r.plane_first - e.rec.plane_first)));
            if (!epoch_delta.exists(e.epoch)) begin
                epoch_delta[e.epoch] = delta;
                if (delta != 0)
                    note($sformatf("plane numbering of model epoch %0d is offset by %0d", e.epoch, delta));
                if (e.epoch == strict_epoch && delta != 0)
                    fail($sformatf("after a clean start the plane numbers are offset by %0d from the model", delta));
            end
            if (e.close_epoch < last_epoch || (e.close_epoch == last_epoch && e.close_plane < last_close))
                fail($sformatf("record out of order: closed at plane %0d (epoch %0d) after plane %0d: %s",
                               e.close_plane, e.close_epoch, last_close, record_text(r)));
            // expected records of earlier planes that never came were dropped
            for (int i = scan_from; i < index; i++) begin
                if (model.expected[i].matched)
                    continue;
                if (model.expected[i].close_epoch < e.close_epoch ||
                    (model.expected[i].close_epoch == e.close_epoch && model.expected[i].close_plane < e.close_plane)) begin
                    model.expected[i].matched = 1;
                    if (!model.expected[i].optional)
                        missing_records++;
                    if (trace)
                        note($sformatf("record missing: %s", record_text(model.expected[i].rec)));
                end
            end
            model.expected[index].matched = 1;
            last_epoch = e.close_epoch;
            last_close = e.close_plane;
            while (scan_from < model.expected.size() && model.expected[scan_from].matched)
                scan_from++;
            return 1;
        endfunction

        function void receive(bit [127:0] bits);
            record_t r;
            r = unpack_record(bits);
            received_count++;
            overflow_count += r.overflow;
            // records that touch columns where no object may appear
            if (int'(r.x_max) >= watch_low && int'(r.x_min) <= watch_high)
                watch_hits++;
            if (trace)
                note($sformatf("record %s", record_text(r)));
            if (!accept(r))
                received.push_back(r);
        endfunction

        // every record seen so far must match, and every expected one must have come or been counted
        function void check(string where, bit drops_allowed);
            record_t pending [$];
            int      missing_now;
            pending = received;
            received.delete();
            foreach (pending[i])
                if (!accept(pending[i])) begin
                    // rows truncated at the deadline leave objects the model cannot predict
                    if (tolerant) begin
                        tolerated++;
                        tolerated_lossy += pending[i].lossy;
                        continue;
                    end
                    unmatched_records++;
                    fail($sformatf("%s: record not in the model: %s", where, record_text(pending[i])));
                    if (unmatched_records < 4)
                        for (int j = scan_from; j < model.expected.size() && j < scan_from + 6; j++)
                            if (!model.expected[j].matched)
                                note($sformatf("  open expected (plane %0d): %s", model.expected[j].close_plane,
                                               record_text(model.expected[j].rec)));
                end
            missing_now = 0;
            for (int i = scan_from; i < model.expected.size(); i++)
                if (!model.expected[i].matched) begin
                    model.expected[i].matched = 1;
                    if (!model.expected[i].optional && !tolerant) begin
                        missing_records++;
                        missing_now++;
                        if (!drops_allowed && missing_now <= 4)
                            fail($sformatf("%s: expected record never sent (plane %0d): %s", where,
                                           model.expected[i].close_plane, record_text(model.expected[i].rec)));
                    end
                end
            scan_from = model.expected.size();
            if (!drops_allowed && missing_now > 4)
                fail($sformatf("%s: %0d expected records never sent", where, missing_now));
        endfunction
    endclass

endpackage


module volume_assembler_tb;

    import va_model_pkg::*;
    import va_bench_pkg::*;

    localparam int DESKEW_DEPTH = va_pkg::DESKEW_DEPTH;

    // register map
    localparam logic [7:0] REG_ID           = 8'h00;
    localparam logic [7:0] REG_CTRL         = 8'h01;
    localparam logic [7:0] REG_STATUS       = 8'h02;
    localparam logic [7:0] REG_FLAGS        = 8'h03;
    localparam logic [7:0] REG_TAG_MISMATCH = 8'h04;
    localparam logic [7:0] REG_SKEW_ERROR   = 8'h05;
    localparam logic [7:0] REG_LABEL_DROP   = 8'h06;
    localparam logic [7:0] REG_RECORD_DROP  = 8'h07;
    localparam logic [7:0] REG_PLANE_COUNT  = 8'h08;
    localparam logic [7:0] REG_RECORD_COUNT = 8'h09;
    localparam int         LREG_CTRL        = 'h00;
    localparam int         LREG_THRESHOLD   = 'h01;
    localparam int         LREG_SHEAR0      = 'h02;
    localparam int         LREG_TABLE_ADDR  = 'h0A;
    localparam int         LREG_TABLE_DATA  = 'h0B;
    localparam int         LREG_WATERMARK   = 'h0C;
    localparam int         LREG_FLAGS       = 'h0D;
    localparam int         LREG_FRAMING     = 'h0E;
    localparam int         LREG_RUN_DROP    = 'h0F;
    localparam int         LREG_TRUNCATE    = 'h10;
    localparam int         LREG_LINE_COUNT  = 'h11;
    localparam int         LREG_STATUS      = 'h12;
    localparam logic [31:0] ID_VALUE        = 32'h5641_0001;

    // minimum reset lengths of the specification
    localparam real CORE_RESET_NS = 200.0;
    localparam real CFG_RESET_NS  = 200.0;
    localparam real LANE_RESET_NS = 100.0;
    localparam real POWER_ON_EDGE_NS = 0.2;
    localparam int  RESET_LEADS [2] = '{8, 14};

    localparam int  CFG_TIMEOUT_CYCLES = 600;

    // input delays and PHY clock-to-out of the specification
    localparam real CFG_INPUT_DELAY_NS   = 18.0;
    localparam real TREADY_DELAY_NS      = 3.4;
    localparam real LANE_CLOCK_TO_OUT_NS = 2.0;

    // ------------------------------------------------------------------------
    // Ports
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
    wire  [19:0] scan_out;
    logic        cfg_req;
    logic        cfg_write;
    logic [7:0]  cfg_addr;
    logic [31:0] cfg_wdata;
    wire         cfg_ack;
    wire  [31:0] cfg_rdata;
    wire  [63:0] m_axis_tdata;
    wire         m_axis_tvalid;
    wire         m_axis_tlast;
    logic        m_axis_tready;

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
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .cfg_req       (cfg_req),
        .cfg_write     (cfg_write),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata),
        .cfg_ack       (cfg_ack),
        .cfg_rdata     (cfg_rdata),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tready (m_axis_tready)
    );

    // ------------------------------------------------------------------------
    // Run control
    // ------------------------------------------------------------------------
    string   test_name;
    int      seed = 0;
    int      errors = 0;
    real     core_period = 0;
    real     watchdog_us = 0;
    longint  core_cycles = 0;
    va_model model;

    function automatic string now_text();
        return $sformatf("%0.1f ns", $realtime);
    endfunction

    function automatic void fail(string message);
        errors++;
        $display("ERROR %s [%s] %s", now_text(), test_name, message);
    endfunction

    function automatic void note(string message);
        $display("NOTE  %s [%s] %s", now_text(), test_name, message);
    endfunction

    function automatic void check_equal(string what, longint seen, longint expected);
        if (seen != expected)
            fail($sformatf("%s: expected %0d, seen %0d", what, expected, seen));
    endfunction

    // ------------------------------------------------------------------------
    // Clocks: lanes 0 and 3 at -200 ppm, lanes 1 and 2 at +200 ppm
    // ------------------------------------------------------------------------
    real lane_half  [LANES] = '{5.001, 4.999, 4.999, 5.001};
    bit  lane_hold  [LANES] = '{0, 0, 0, 0};
    real lane_phase [LANES] = '{1.000, 3.300, 6.100, 10.000};
    real slow_lane_period   = 10.002;
    real line_period = 0;

    // the seed moves every lane's phase against core_clk; lane 3 keeps 9 ns after lane 0
    initial begin
        int  phase_seed;
        real fraction;
        phase_seed = 1;
        void'($value$plusargs("seed=%d", phase_seed));
        for (int k = 0; k < LANES; k++) begin
            fraction = real'((phase_seed * 7919 + k * 104729) % 1000) / 1000.0;
            lane_phase[k] = 0.3 + 9.4 * fraction;
        end
        lane_phase[3] = lane_phase[0] + 9.0;
    end

    initial begin
        core_period = 7.518;
        void'($value$plusargs("period_ns=%f", core_period));
        core_clk = 0;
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

    always @(posedge core_clk)
        core_cycles++;

    // ------------------------------------------------------------------------
    // Lane transmitters
    // ------------------------------------------------------------------------
    typedef struct {
        realtime not_before;
        int      line_number;
        int      length;
        word_t   words [LINE_WORDS + 1];
    } tx_line_t;

    tx_line_t tx_queue     [LANES][$];
    int       tx_position  [LANES] = '{default: 0};
    realtime  marker_at    [LANES][int];
    real      lane_delay   [LANES] = '{default: 0};
    longint   words_sent   [LANES] = '{default: 0};

    for (genvar k = 0; k < LANES; k++) begin : lane
        initial begin
            lane_clk[k] = 0;
            #0.001;
            #(lane_phase[k]);
            forever begin
                // a held lane clock stands for a PHY that lost its clock for a while
                while (lane_hold[k])
                    #(lane_half[k]);
                lane_clk[k] = 1;
                #(lane_half[k]);
                lane_clk[k] = 0;
                #(lane_half[k]);
            end
        end

        always @(posedge lane_clk[k]) begin
            word_t word;
            word = IDLE_CODE;
            if (tx_position[k] < 0 && tx_queue[k].size() != 0 && $realtime >= tx_queue[k][0].not_before)
                tx_position[k] = 0;
            if (tx_position[k] >= 0) begin
                word = tx_queue[k][0].words[tx_position[k]];
                if (tx_position[k] == 0)
                    marker_at[k][tx_queue[k][0].line_number] = $realtime;
                tx_position[k]++;
                if (tx_position[k] == tx_queue[k][0].length) begin
                    void'(tx_queue[k].pop_front());
                    tx_position[k] = -1;
                end
            end
            lane_data[k] <= #(LANE_CLOCK_TO_OUT_NS) word;
            words_sent[k]++;
            if (model != null && lane_rst_n[k] && core_rst_n)
                model.push_word(k, word, $realtime);
        end
    end

    // ------------------------------------------------------------------------
    // Bench copy of the configuration and the scene
    // ------------------------------------------------------------------------
    bit [11:0] bench_threshold [LANES] = '{default: 0};
    bit [2:0]  bench_shear     [LANES][GROUPS] = '{default: '{default: 0}};
    bit [31:0] shear_written   [LANES][8] = '{default: '{default: 0}};
    bit [31:0] bench_table     [LANES][LANE_COLUMNS] = '{default: '{default: 0}};
    int        zero_column_from = 0;
    int        zero_column_to = 0;
    int        zero_column = 0;
    int        inject_codes = 0;
    int        injected_idle = 0;
    int        injected_markers = 0;
    int        corrupt_marker_lane = 0;
    int        corrupt_marker_sequence = 0;
    int        corrupt_tag_lane = 0;
    int        corrupt_tag_sequence = 0;
    int        flip_tag_lane = 0;
    int        flip_tag_sequence = 0;

    realtime   next_strobe = 0;
    int        line_sequence = 0;

    // raw pixel whose corrected value lands on the wanted side of the threshold
    function automatic pixel_t raw_for(bit on, int k, int c);
        bit [31:0] entry;
        int        threshold;
        int        target;
        longint    raw;
        int        choice;
        entry     = bench_table[k][c];
        threshold = bench_threshold[k];
        choice    = $urandom_range(0, 15);
        if (on)
            target = (choice == 0) ? threshold + 1 : $urandom_range(threshold + 1, 4095);
        else
            target = (choice == 0) ? threshold : $urandom_range(0, threshold / 2);
        if (entry[27:12] == 0)
            raw = on ? 4095 : 0;
        else
            raw = (longint'(target) * 4096) / longint'(entry[27:12]) + longint'(entry[11:0]);
        if (raw > 4095)
            raw = 4095;
        if (raw < 0)
            raw = 0;
        for (int i = -3; i <= 3; i++) begin
            longint r;
            r = raw + i;
            if (r >= 0 && r <= 4095 && correct_pixel(pixel_t'(r), entry) == target)
                return pixel_t'(r);
        end
        for (int i = 0; i < 300; i++) begin
            pixel_t v;
            v = correct_pixel(pixel_t'(raw), entry);
            if (on && v > threshold)
                return pixel_t'(raw);
            if (!on && v <= threshold)
                return pixel_t'(raw);
            raw = on ? raw + 16 : raw - 16;
            if (raw > 4095)
                raw = 4095;
            if (raw < 0)
                raw = 0;
        end
        fail($sformatf("no raw value for lane %0d column %0d on=%0b", k, c, on));
        return 0;
    endfunction

    function automatic void build_line(int line_number, realtime strobe);
        for (int k = 0; k < LANES; k++) begin
            tx_line_t line;
            pixel_t   pixels [LANE_COLUMNS];
            word_t    words  [LINE_WORDS];
            for (int c = 0; c < LANE_COLUMNS; c++) begin
                int plane;
                plane = line_number + bench_shear[k][c / 4];
                if (256 * k + c == zero_column && line_number >= zero_column_from && line_number <= zero_column_to)
                    pixels[c] = 0;
                else
                    pixels[c] = raw_for(scene.at(plane, 256 * k + c), k, c);
            end
            pack_pixels(pixels, words);
            if (inject_codes != 0 && $urandom_range(0, 3) == 0) begin
                int hits;
                hits = $urandom_range(1, 4);
                for (int i = 0; i < hits; i++) begin
                    int position;
                    position = $urandom_range(0, 5) == 0 ? ($urandom_range(0, 1) ? 0 : LINE_WORDS - 1)
                                                         : $urandom_range(0, LINE_WORDS - 1);
                    if ($urandom_range(0, 1)) begin
                        words[position] = IDLE_CODE;
                        injected_idle++;
                    end else begin
                        words[position] = {MARKER_CODE, 8'($urandom)};
                        injected_markers++;
                    end
                end
            end
            line.words[0] = {MARKER_CODE, 8'(line_number)};
            if (k == corrupt_tag_lane && line_number == corrupt_tag_sequence)
                line.words[0] = {MARKER_CODE, 8'(line_number + 77)};
            if (k == flip_tag_lane && line_number == flip_tag_sequence)
                line.words[0] = {MARKER_CODE, 8'(line_number) ^ 8'h01};
            if (k == corrupt_marker_lane && line_number == corrupt_marker_sequence)
                line.words[0] = 16'h1234;
            for (int i = 0; i < LINE_WORDS; i++)
                line.words[i + 1] = words[i];
            line.length     = LINE_WORDS + 1;
            line.line_number   = line_number;
            line.not_before = strobe + lane_delay[k];
            tx_queue[k].push_back(line);
        end
    endfunction

    // strobes stay on lane 0's edges, so lanes 0 and 3 keep their phase
    task automatic init_strobe();
        @(posedge lane_clk[0]);
        next_strobe = $realtime + 20.0 * slow_lane_period - 0.2;
    endtask

    // one process sends every line, up to lines_target
    int lines_target = 0;

    initial begin
        lines_target = 0;
        forever begin
            while (line_sequence >= lines_target)
                @(posedge core_clk);
            while (next_strobe < $realtime)
                next_strobe += line_period;
            #(next_strobe - $realtime);
            build_line(line_sequence, next_strobe);
            line_sequence++;
            next_strobe += line_period;
        end
    end

    task automatic wait_line(int number);
        while (line_sequence < number)
            @(posedge core_clk);
    endtask

    task automatic send_lines_background(int count);
        if (lines_target < line_sequence)
            lines_target = line_sequence;
        lines_target += count;
    endtask

    task automatic join_background();
        wait_line(lines_target);
    endtask

    task automatic send_lines(int count);
        send_lines_background(count);
        join_background();
    endtask

    // the lanes send idle words only
    task automatic pause_lines(int count);
        join_background();
        #(line_period * count);
    endtask

    // words a lane's PHY could not deliver while its clock stood are lost, not delayed
    function automatic void lost_words(int k, int count);
        for (int i = 0; i < count; i++) begin
            if (tx_position[k] < 0)
                return;
            tx_position[k]++;
            if (tx_position[k] == tx_queue[k][0].length) begin
                void'(tx_queue[k].pop_front());
                tx_position[k] = -1;
            end
        end
    endfunction

    // lane 3 trails lane 0 by skew words less 1 ns, lanes 1 and 2 in between
    function automatic void set_skew(int skew_words);
        if (skew_words <= 0) begin
            lane_delay = '{0.0, 0.0, 0.0, 0.0};
            return;
        end
        lane_delay[0] = 0.0;
        lane_delay[1] = 10.0 * (skew_words / 3);
        lane_delay[2] = 10.0 * ((2 * skew_words) / 3);
        lane_delay[3] = (skew_words - 1) * slow_lane_period + 8.7;
    endfunction

    function automatic real measured_skew_words(int first, int last);
        real worst;
        worst = 0.0;
        for (int s = first; s <= last; s++) begin
            realtime early;
            realtime late;
            bit      seen;
            seen = 0;
            for (int k = 0; k < LANES; k++) begin
                if (!marker_at[k].exists(s))
                    continue;
                if (!seen || marker_at[k][s] < early)
                    early = marker_at[k][s];
                if (!seen || marker_at[k][s] > late)
                    late = marker_at[k][s];
                seen = 1;
            end
            if (seen && (late - early) / slow_lane_period > worst)
                worst = (late - early) / slow_lane_period;
        end
        return worst;
    endfunction

    // ------------------------------------------------------------------------
    // Register port host
    // ------------------------------------------------------------------------
    // One process drives every access, in ticket order. It samples and drives
    // the port at the specified input delay after the cfg_clk edge, never on
    // the edge itself, so that no simulator can order a pin change before the
    // port's own flops sample it.
    bit        host_write = 0;
    bit [7:0]  host_address = 0;
    bit [31:0] host_wdata = 0;
    bit [31:0] host_rdata = 0;
    bit        host_completed = 0;
    bit        host_start = 0;
    bit        host_finished = 0;
    int        ticket_next = 0;
    int        ticket_serving = 0;
    int        last_access_cycles = 0;
    bit        host_late = 0;
    bit [7:0]  host_late_address = 0;
    bit [31:0] host_late_wdata = 0;

    initial begin
        host_start    = 0;
        host_finished = 0;
        forever begin
            int guard;
            while (!host_start)
                @(posedge cfg_clk);
            host_start     = 0;
            host_completed = 0;
            host_rdata     = 0;
            @(posedge cfg_clk);
            while (!cfg_rst_n)
                @(posedge cfg_clk);
            #(CFG_INPUT_DELAY_NS);
            cfg_req   <= 1;
            cfg_write <= host_write;
            cfg_addr  <= host_address;
            cfg_wdata <= host_wdata;
            guard = 0;
            forever begin
                @(posedge cfg_clk);
                #(CFG_INPUT_DELAY_NS);
                guard++;
                // A host that breaks its hold rule moves the pins one cycle
                // after the capture edge. The access keeps the captured values.
                if (guard == 1 && host_late) begin
                    cfg_addr  <= host_late_address;
                    cfg_wdata <= host_late_wdata;
                end
                if (!cfg_rst_n || cfg_ack || guard > CFG_TIMEOUT_CYCLES)
                    break;
            end
            if (!cfg_rst_n) begin
                // the host is reset with the port and abandons the access
                cfg_req <= 0;
            end else if (!cfg_ack) begin
                fail($sformatf("no cfg_ack for %s of 0x%02h", host_write ? "write" : "read", host_address));
                cfg_req <= 0;
            end else begin
                last_access_cycles = guard;
                host_rdata = cfg_rdata;
                cfg_req   <= 0;
                guard = 0;
                forever begin
                    @(posedge cfg_clk);
                    #(CFG_INPUT_DELAY_NS);
                    guard++;
                    if (!cfg_rst_n || !cfg_ack)
                        break;
                    if (guard > CFG_TIMEOUT_CYCLES) begin
                        fail($sformatf("cfg_ack stuck high after 0x%02h", host_address));
                        break;
                    end
                end
                host_completed = 1;
            end
            host_finished = 1;
        end
    end

    task automatic cfg_access(input bit write, input bit [7:0] address, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit done);
        int ticket;
        ticket = ticket_next;
        ticket_next++;
        while (ticket_serving != ticket)
            @(posedge cfg_clk);
        host_write    = write;
        host_address  = address;
        host_wdata    = wdata;
        host_finished = 0;
        host_start    = 1;
        while (!host_finished)
            @(posedge cfg_clk);
        rdata = host_rdata;
        done  = host_completed;
        ticket_serving++;
    endtask

    bit background_finished = 0;
    bit background_done = 0;

    task automatic access_in_background(bit write, bit [7:0] address, bit [31:0] wdata, output bit [31:0] rdata,
                                        output bit done);
        background_finished = 0;
        fork
            begin
                bit [31:0] data;
                bit        completed;
                cfg_access(write, address, wdata, data, completed);
                background_done     = completed;
                background_finished = 1;
            end
        join_none
        rdata = 0;
        done  = 0;
    endtask

    task automatic wait_background_access(output bit done);
        while (!background_finished)
            @(posedge cfg_clk);
        done = background_done;
    endtask

    task automatic reg_write(bit [7:0] address, bit [31:0] data);
        bit [31:0] unused;
        bit        done;
        cfg_access(1, address, data, unused, done);
        if (!done)
            fail($sformatf("write of 0x%02h not completed", address));
    endtask

    task automatic reg_read(bit [7:0] address, output bit [31:0] data);
        bit done;
        cfg_access(0, address, 0, data, done);
        if (!done)
            fail($sformatf("read of 0x%02h not completed", address));
    endtask

    task automatic reg_expect(bit [7:0] address, bit [31:0] expected, string what);
        bit [31:0] data;
        reg_read(address, data);
        if (data !== expected)
            fail($sformatf("%s (0x%02h): expected 0x%08h, read 0x%08h", what, address, expected, data));
    endtask

    function automatic bit [7:0] lane_address(int k, int offset);
        return 8'(8'h40 + 32 * k + offset);
    endfunction

    // ------------------------------------------------------------------------
    // Register port monitor
    // ------------------------------------------------------------------------
    bit        last_ack = 0;
    bit [31:0] held_rdata = 0;
    int        core_reset_cfg_cycles = 0;
    int        rdata_changes = 0;

    // sampled mid-cycle, away from the port's own edges
    always @(negedge cfg_clk) begin
        if (!core_rst_n)
            core_reset_cfg_cycles++;
        else
            core_reset_cfg_cycles = 0;
        if (!cfg_rst_n) begin
            if (cfg_ack === 1'b1)
                fail("cfg_ack high during cfg reset");
            held_rdata = cfg_rdata;
        end else begin
            if (cfg_ack === 1'b1 && !last_ack) begin
                if (core_reset_cfg_cycles > 4)
                    fail("cfg_ack rose while the core was in reset");
                held_rdata = cfg_rdata;
            end else if (cfg_rdata !== held_rdata) begin
                rdata_changes++;
                if (rdata_changes <= 3)
                    fail($sformatf("cfg_rdata changed before the next cfg_ack rise: 0x%08h -> 0x%08h (req %0b ack %0b)",
                                   held_rdata, cfg_rdata, cfg_req, cfg_ack));
                held_rdata = cfg_rdata;
            end
        end
        last_ack = (cfg_ack === 1'b1);
    end

    // ------------------------------------------------------------------------
    // AXI4-Stream sink and record scoreboard
    // ------------------------------------------------------------------------
    typedef enum {READY_HIGH, READY_RANDOM, READY_LOW} ready_mode_t;

    ready_mode_t ready_mode = READY_HIGH;
    int          ready_percent = 0;
    int          beat_index = 0;
    bit [63:0]   low_beat = 0;
    bit          stalled = 0;
    bit [63:0]   stalled_data = 0;
    bit          stalled_last = 0;
    longint      beats = 0;
    longint      last_beat_cycle = 0;

    scene_map    scene;
    record_board board;

    // The sink samples mid-cycle what the next edge takes, and drives tready
    // at the specified input delay, so no beat depends on the order of events
    // within one edge.
    always @(negedge core_clk) begin
        if (!core_rst_n) begin
            if (m_axis_tvalid === 1'b1)
                fail("m_axis_tvalid high during core reset");
            beat_index = 0;
            stalled    = 0;
        end else begin
            if (stalled && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== stalled_data || m_axis_tlast !== stalled_last))
                fail("AXI4-Stream beat changed while m_axis_tready was low");
            if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
                beats++;
                last_beat_cycle = core_cycles;
                if (beat_index == 0) begin
                    if (m_axis_tlast)
                        fail("m_axis_tlast on the first beat of a record");
                    low_beat   = m_axis_tdata;
                    beat_index = 1;
                end else begin
                    if (!m_axis_tlast)
                        fail("m_axis_tlast missing on the second beat of a record");
                    board.receive({m_axis_tdata, low_beat});
                    beat_index = 0;
                end
            end
            stalled      = (m_axis_tvalid === 1'b1) && !m_axis_tready;
            stalled_data = m_axis_tdata;
            stalled_last = m_axis_tlast;
        end
    end

    always @(posedge core_clk) begin
        case (ready_mode)
            READY_HIGH:   m_axis_tready <= #(TREADY_DELAY_NS) 1'b1;
            READY_RANDOM: m_axis_tready <= #(TREADY_DELAY_NS) ($urandom_range(0, 99) < ready_percent);
            default:      m_axis_tready <= #(TREADY_DELAY_NS) 1'b0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Counters against the model
    // ------------------------------------------------------------------------
    int base_label_drop = 0;
    int base_planes = 0;
    int base_missing = 0;
    int base_received = 0;
    int base_overflow = 0;
    bit loose_line_counts = 0;
    bit [3:0] underflow_lanes = 0;
    int base_run_drop   [LANES] = '{default: 0};
    int base_framing    [LANES] = '{default: 0};
    int base_lines      [LANES] = '{default: 0};

    function automatic bit [7:0] counter_address(int index);
        bit [7:0] global_counters [7];
        int       lane_counters   [5];
        global_counters = '{REG_TAG_MISMATCH, REG_SKEW_ERROR, REG_LABEL_DROP, REG_RECORD_DROP,
                            REG_PLANE_COUNT, REG_RECORD_COUNT, REG_FLAGS};
        lane_counters   = '{LREG_FRAMING, LREG_RUN_DROP, LREG_TRUNCATE, LREG_LINE_COUNT, LREG_FLAGS};
        if (index < 7)
            return global_counters[index];
        return lane_address((index - 7) / 5, lane_counters[(index - 7) % 5]);
    endfunction

    // any write clears a counter; flags are write-one-to-clear
    task automatic clear_counters_body();
        for (int i = 0; i < 27; i++)
            reg_write(counter_address(i), 32'h1F);
        for (int k = 0; k < LANES; k++) begin
            base_run_drop[k] = model.run_drop_count[k];
            base_framing[k]  = model.framer[k].framing_errors;
            base_lines[k]    = model.lines_started[k];
        end
        base_label_drop = model.label_drop_count;
        base_planes     = model.planes_started;
        base_missing    = board.missing_records;
        base_received   = board.received_count;
        base_overflow   = board.overflow_count;
    endtask

    // tag and skew expectations below zero are not checked; lines must be paused
    task automatic check_counters_body(string where, int tag_expected, int skew_expected, bit drops_allowed);
        bit [31:0] expected [27];
        bit [31:0] mask     [27];
        string     name     [27];
        int        label_drops;
        int        record_drops;
        board.check(where, drops_allowed);
        label_drops  = model.label_drop_count - base_label_drop;
        record_drops = board.missing_records - base_missing;
        name     = '{"TAG_MISMATCH_COUNT", "SKEW_ERROR_COUNT", "LABEL_DROP_COUNT",
                     "RECORD_DROP_COUNT against records not received", "PLANE_COUNT", "RECORD_COUNT", "FLAGS",
                     "lane 0 FRAMING_ERROR_COUNT", "lane 0 RUN_DROP_COUNT", "lane 0 TRUNCATE_COUNT", "lane 0 LINE_COUNT", "lane 0 LANE_FLAGS",
                     "lane 1 FRAMING_ERROR_COUNT", "lane 1 RUN_DROP_COUNT", "lane 1 TRUNCATE_COUNT", "lane 1 LINE_COUNT", "lane 1 LANE_FLAGS",
                     "lane 2 FRAMING_ERROR_COUNT", "lane 2 RUN_DROP_COUNT", "lane 2 TRUNCATE_COUNT", "lane 2 LINE_COUNT", "lane 2 LANE_FLAGS",
                     "lane 3 FRAMING_ERROR_COUNT", "lane 3 RUN_DROP_COUNT", "lane 3 TRUNCATE_COUNT", "lane 3 LINE_COUNT", "lane 3 LANE_FLAGS"};
        for (int i = 0; i < 27; i++)
            mask[i] = 32'hFFFF_FFFF;
        expected[0] = tag_expected;
        expected[1] = skew_expected;
        expected[2] = label_drops;
        expected[3] = record_drops;
        expected[4] = model.planes_started - base_planes;
        expected[5] = board.received_count - base_received;
        // feature_overflow follows the records sent with their overflow bit set
        expected[6] = {27'd0, board.overflow_count != base_overflow, record_drops != 0, label_drops != 0,
                       skew_expected > 0, tag_expected > 0};
        mask[6]     = {27'd0, record_drops == 0, 1'b1, 1'b1, skew_expected >= 0, tag_expected >= 0};
        if (tag_expected < 0)
            mask[0] = 0;
        if (skew_expected < 0)
            mask[1] = 0;
        for (int k = 0; k < LANES; k++) begin
            int framing;
            int run_drops;
            framing   = model.framer[k].framing_errors - base_framing[k];
            run_drops = model.run_drop_count[k] - base_run_drop[k];
            expected[7 + 5 * k]     = framing;
            expected[7 + 5 * k + 1] = run_drops;
            expected[7 + 5 * k + 2] = 0;
            expected[7 + 5 * k + 3] = 16'(model.lines_started[k] - base_lines[k]);
            mask[7 + 5 * k + 3]     = 32'h0000_FFFF;
            expected[7 + 5 * k + 4] = {27'd0, 1'b0, run_drops != 0, framing != 0, underflow_lanes[k], 1'b0};
            mask[7 + 5 * k + 4]     = 32'h1F;
        end
        // an enable or reset inside the window moves the first start by a line
        if (loose_line_counts) begin
            mask[4] = 0;
            for (int k = 0; k < LANES; k++)
                mask[7 + 5 * k + 3] = 0;
        end
        for (int i = 0; i < 27; i++) begin
            bit [31:0] value;
            reg_read(counter_address(i), value);
            if ((value & mask[i]) != (expected[i] & mask[i]))
                fail($sformatf("%s: %s expected 0x%0h, read 0x%0h (mask 0x%0h)", where, name[i],
                               expected[i] & mask[i], value & mask[i], mask[i]));
        end
        note($sformatf("%s: counters checked (%0d records, %0d dropped, %0d label drops, %0d planes)",
                       where, board.received_count - base_received, record_drops, label_drops,
                       model.planes_started - base_planes));
    endtask

    // counter checks run in one process, so the simulator builds their code once
    bit    counter_request = 0;
    bit    counter_clear = 0;
    string counter_where;
    int    counter_tag = 0;
    int    counter_skew = 0;
    bit    counter_drops = 0;

    initial begin
        counter_request = 0;
        forever begin
            while (!counter_request)
                @(posedge cfg_clk);
            if (counter_clear)
                clear_counters_body();
            else
                check_counters_body(counter_where, counter_tag, counter_skew, counter_drops);
            counter_request = 0;
        end
    end

    task automatic clear_counters();
        counter_clear   = 1;
        counter_request = 1;
        while (counter_request)
            @(posedge cfg_clk);
    endtask

    task automatic check_counters(string where, int tag_expected, int skew_expected, bit drops_allowed);
        counter_clear   = 0;
        counter_where   = where;
        counter_tag     = tag_expected;
        counter_skew    = skew_expected;
        counter_drops   = drops_allowed;
        counter_request = 1;
        while (counter_request)
            @(posedge cfg_clk);
    endtask

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------
    task automatic program_lane(int k);
        for (int n = -1; n < 8; n++) begin
            bit [31:0] value;
            value = 0;
            if (n < 0) begin
                value = bench_threshold[k];
                model.threshold[k] = bench_threshold[k];
            end else begin
                for (int j = 0; j < 8; j++)
                    value[4*j +: 3] = bench_shear[k][8*n+j];
                model.write_shear(k, n, value);
                shear_written[k][n] = value;
            end
            reg_write(lane_address(k, n < 0 ? LREG_THRESHOLD : LREG_SHEAR0 + n), value);
        end
        // the bench and the model take a programmed 7 as 6
        for (int g = 0; g < GROUPS; g++)
            bench_shear[k][g] = model.shear[k][g];
    endtask

    task automatic program_table(int k);
        reg_write(lane_address(k, LREG_TABLE_ADDR), 0);
        for (int c = 0; c < LANE_COLUMNS; c++) begin
            reg_write(lane_address(k, LREG_TABLE_DATA), bench_table[k][c]);
            model.table_entry[k][c] = bench_table[k][c];
        end
    endtask

    task automatic verify_lane(int k);
        bit [31:0] value;
        reg_expect(lane_address(k, LREG_THRESHOLD), bench_threshold[k], $sformatf("lane %0d THRESHOLD", k));
        reg_write(lane_address(k, LREG_TABLE_ADDR), 8'd250);
        for (int c = 250; c < 256; c++)
            reg_expect(lane_address(k, LREG_TABLE_DATA), bench_table[k][c], $sformatf("lane %0d table[%0d]", k, c));
        reg_expect(lane_address(k, LREG_TABLE_ADDR), 0, $sformatf("lane %0d TABLE_ADDR after wrap", k));
    endtask

    function automatic void random_configuration(bit random_shear, bit identity_table);
        for (int k = 0; k < LANES; k++) begin
            bench_threshold[k] = 12'($urandom_range(700, 1500));
            for (int g = 0; g < GROUPS; g++)
                bench_shear[k][g] = random_shear ? 3'($urandom_range(0, 7)) : 3'd0;
            for (int c = 0; c < LANE_COLUMNS; c++) begin
                bit [31:0] entry;
                entry = 0;
                entry[11:0]  = identity_table ? 12'd0 : 12'($urandom_range(0, 200));
                entry[27:12] = identity_table ? 16'h1000 : 16'($urandom_range(16'h0C00, 16'h1400));
                entry[31:28] = 4'($urandom);
                bench_table[k][c] = entry;
            end
        end
    endfunction

    task automatic enable_lanes(bit [3:0] mask);
        for (int k = 0; k < LANES; k++) begin
            reg_write(lane_address(k, LREG_CTRL), mask[k]);
            model.set_enable(k, mask[k]);
        end
    endtask

    task automatic configure_block(bit [3:0] mask, bit with_table);
        for (int k = 0; k < LANES; k++) begin
            program_lane(k);
            if (with_table)
                program_table(k);
            verify_lane(k);
        end
        enable_lanes(mask);
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    // A start state may already hold a reset low, which gives no falling edge
    // for the asynchronous clears. Every reset is therefore driven high and
    // then low, before the first clock edge (the earliest lane edge is 0.3 ns).
    task automatic power_on();
        test_mode     = 0;
        core_rst_n    = 1;
        cfg_rst_n     = 1;
        lane_rst_n    = '{1, 1, 1, 1};
        #(POWER_ON_EDGE_NS);
        core_rst_n    = 0;
        cfg_rst_n     = 0;
        lane_rst_n    = '{0, 0, 0, 0};
        scan_en       = 0;
        scan_in       = 0;
        cfg_req       = 0;
        cfg_write     = 0;
        cfg_addr      = 0;
        cfg_wdata     = 0;
        m_axis_tready = 1;
        #(CORE_RESET_NS + 13.0 - POWER_ON_EDGE_NS);
        lane_rst_n = '{1, 1, 1, 1};
        core_rst_n = 1;
        cfg_rst_n  = 1;
        model.reset_core();
        repeat (8) @(posedge cfg_clk);
        reg_expect(REG_ID, ID_VALUE, "ID after power-on reset");
    endtask

    task automatic pulse_core_reset(real length);
        core_rst_n = 0;
        model.reset_core();
        #(length);
        core_rst_n = 1;
    endtask

    // ------------------------------------------------------------------------
    // Phases
    // ------------------------------------------------------------------------
    task automatic wait_output_idle();
        longint start;
        start = core_cycles;
        while (core_cycles - last_beat_cycle < 400 && core_cycles - start < 200000)
            @(posedge core_clk);
    endtask

    // blank lines close every object, then the lanes pause so that counters hold still
    task automatic drain(int blank_lines = 4);
        scene.clear(line_sequence, line_sequence + blank_lines + 8);
        send_lines(blank_lines);
        pause_lines(2);
        wait_output_idle();
    endtask

    task automatic settle_alignment(int lines);
        scene.clear(line_sequence, line_sequence + lines + 8);
        send_lines(lines);
    endtask

    // status while the lanes pause after the last line, and registers without a function
    task automatic check_idle_registers(bit [3:0] mask);
        bit [31:0] expected [24];
        bit [31:0] keep     [24];
        bit [7:0]  address  [24];
        string     name     [24];
        int        count;
        count = 0;
        address[count] = REG_STATUS;
        expected[count] = {16'd0, 8'(line_sequence - 1), 3'd0, 1'b1, mask};
        keep[count]     = 32'h0000_FF1F;
        name[count]     = "STATUS after the last line";
        count++;
        address[count] = REG_CTRL;
        expected[count] = 0;
        keep[count]     = 32'hFFFF_FFFF;
        name[count]     = "CTRL reads 0";
        count++;
        for (int k = 0; k < LANES; k++) begin
            address[count] = lane_address(k, LREG_STATUS);
            expected[count] = {22'd0, 1'b0, mask[k], 3'd0, 5'd0};
            keep[count]     = 32'h0000_031F;
            name[count]     = $sformatf("lane %0d LANE_STATUS in a pause (occupancy, locked, tag_valid)", k);
            count++;
            address[count] = lane_address(k, LREG_CTRL);
            expected[count] = mask[k];
            keep[count]     = 32'hFFFF_FFFF;
            name[count]     = $sformatf("lane %0d LANE_CTRL", k);
            count++;
        end
        for (int n = 0; n < 8; n++) begin
            address[count] = lane_address(1, LREG_SHEAR0 + n);
            expected[count] = shear_written[1][n] & 32'h7777_7777;
            keep[count]     = 32'hFFFF_FFFF;
            name[count]     = $sformatf("lane 1 SHEAR%0d read back", n);
            count++;
        end
        address[count] = 8'h0A;
        expected[count] = 0;
        keep[count]     = 32'hFFFF_FFFF;
        name[count]     = "unmapped global address 0x0A";
        count++;
        address[count] = 8'h3F;
        expected[count] = 0;
        keep[count]     = 32'hFFFF_FFFF;
        name[count]     = "unmapped global address 0x3F";
        count++;
        address[count] = lane_address(2, 'h13);
        expected[count] = 0;
        keep[count]     = 32'hFFFF_FFFF;
        name[count]     = "unmapped lane address 0x13";
        count++;
        address[count] = 8'hC7;
        expected[count] = 0;
        keep[count]     = 32'hFFFF_FFFF;
        name[count]     = "unmapped address 0xC7";
        count++;
        reg_write(8'h0A, 32'hFFFF_FFFF);
        reg_write(8'hC7, 32'hFFFF_FFFF);
        for (int i = 0; i < count; i++) begin
            bit [31:0] value;
            reg_read(address[i], value);
            if ((value & keep[i]) != (expected[i] & keep[i]))
                fail($sformatf("%s (0x%02h): expected 0x%08h, read 0x%08h", name[i], address[i],
                               expected[i] & keep[i], value & keep[i]));
        end
    endtask

    // ------------------------------------------------------------------------
    // Test: sustained workload and dense runs
    // ------------------------------------------------------------------------
    task automatic test_workload();
        int        first;
        int        dense_first;
        int        dense_planes;
        bit [31:0] planes_before;
        bit [31:0] planes_after;
        longint    cycles_before;
        longint    cycles_after;
        longint    dense_cycles;
        real       pixels_per_cycle;
        real       runs_per_cycle;
        bit [31:0] value;

        random_configuration(1, 0);
        configure_block(4'hF, 1);
        set_skew(DESKEW_DEPTH - 2);
        board.strict_epoch = model.epoch;
        inject_codes = 1;

        // random objects, then a bridge plane joining two combs of 64 runs per lane row
        first = line_sequence;
        scene.random_objects(first + 10, first + 52, 160);
        dense_first  = first + 60;
        dense_planes = 26;
        scene.set(dense_first, 0, 509);
        scene.set(dense_first, 512, 1023);
        for (int p = dense_first + 1; p <= dense_first + dense_planes; p++)
            for (int i = 0; i < 256; i++)
                scene.set(p, 4 * i, 4 * i + 1);

        send_lines(8);
        clear_counters();
        for (int k = 0; k < LANES; k++)
            reg_write(lane_address(k, LREG_WATERMARK), 0);

        // sustained phase: the counter is read at the same point of two line periods
        send_lines(2);
        #(900.0);
        cycles_before = core_cycles;
        reg_read(REG_PLANE_COUNT, planes_before);
        send_lines_background(dense_first - line_sequence + dense_planes + 2);
        wait_line(dense_first + 1);
        dense_cycles = core_cycles;
        wait_line(dense_first + dense_planes + 1);
        dense_cycles = core_cycles - dense_cycles;
        wait_line(dense_first + dense_planes + 2);
        #(900.0);
        cycles_after = core_cycles;
        reg_read(REG_PLANE_COUNT, planes_after);
        join_background();

        pixels_per_cycle = 1024.0 * real'(planes_after - planes_before) / real'(cycles_after - cycles_before);
        runs_per_cycle   = 256.0 * real'(dense_planes) / real'(dense_cycles);

        drain(5);
        for (int k = 0; k < LANES; k++) begin
            reg_read(lane_address(k, LREG_WATERMARK), value);
            $display("FIGURE eb_min_occupancy_lane%0d %0d", k, value[4:0]);
            $display("FIGURE eb_max_occupancy_lane%0d %0d", k, value[12:8]);
            if (value[12:8] > 16 || value[4:0] > value[12:8])
                fail($sformatf("lane %0d watermark out of range: 0x%08h", k, value));
        end
        for (int k = 0; k < 4; k++) begin
            reg_read(lane_address(k, LREG_FLAGS), value);
            $display("FIGURE eb_overflow_lane%0d %0d", k, value[0]);
            $display("FIGURE eb_underflow_lane%0d %0d", k, value[1]);
        end
        check_counters("workload", 0, 0, 0);
        check_idle_registers(4'hF);
        $display("FIGURE lane_skew_words %0.2f", measured_skew_words(first + 8, line_sequence - 1));
        $display("FIGURE pixels_per_cycle %0.3f", pixels_per_cycle);
        $display("FIGURE runs_per_cycle %0.3f", runs_per_cycle);
        $display("FIGURE cycles %0d", cycles_after - cycles_before);
        note($sformatf("pixel words equal to a code: %0d idle, %0d marker", injected_idle, injected_markers));
        if (injected_idle == 0 || injected_markers == 0)
            fail("no idle or no marker code was sent inside a line");
        if (pixels_per_cycle < 3.85)
            fail($sformatf("pixels_per_cycle %0.3f below 3.85", pixels_per_cycle));
        if (runs_per_cycle < 0.95)
            fail($sformatf("runs_per_cycle %0.3f below 0.95", runs_per_cycle));
        if (planes_after - planes_before != dense_first + dense_planes + 2 - (first + 10))
            fail($sformatf("%0d lines started in the sustained phase, %0d sent",
                           planes_after - planes_before, dense_first + dense_planes + 2 - (first + 10)));
    endtask

    // ------------------------------------------------------------------------
    // Test: resets alone, together and across transfers
    // ------------------------------------------------------------------------
    task automatic reconfigure_after_core_reset(bit [3:0] mask);
        for (int k = 0; k < LANES; k++) begin
            program_lane(k);
            reg_write(lane_address(k, LREG_TABLE_ADDR), 8'd250);
            for (int c = 250; c < 256; c++)
                reg_expect(lane_address(k, LREG_TABLE_DATA), bench_table[k][c],
                           $sformatf("lane %0d table[%0d] kept through core reset", k, c));
        end
        enable_lanes(mask);
    endtask

    task automatic traffic_with_objects(int planes);
        int first;
        first = line_sequence;
        scene.random_objects(first + 9, first + planes - 4, planes * 2);
        send_lines(planes);
    endtask

    task automatic test_resets();
        bit [31:0] value;
        bit [31:0] rdata;
        bit        done;

        random_configuration(1, 0);
        configure_block(4'hF, 1);
        set_skew(8);
        board.strict_epoch = model.epoch;
        traffic_with_objects(24);
        drain();
        clear_counters();

        // cfg reset with objects in flight: the data path must not notice
        begin
            int first;
            first = line_sequence;
            scene.random_objects(first + 1, first + 14, 40);
            send_lines_background(18);
            wait_line(first + 8);
            #(700.0);
            cfg_rst_n = 0;
            #(CFG_RESET_NS);
            cfg_rst_n = 1;
            reg_expect(REG_ID, ID_VALUE, "ID in the first cycle after cfg reset");
            reg_write(lane_address(2, LREG_THRESHOLD), bench_threshold[2]);
            join_background();
        end
        drain();
        check_counters("cfg reset in traffic", 0, 0, 0);

        // each lane reset alone, lines flowing and no object open
        for (int k = 0; k < LANES; k++) begin
            traffic_with_objects(20);
            settle_alignment(3);
            send_lines_background(2);
            #(line_period * 0.5 + 200.0 * k);
            lane_rst_n[k] = 0;
            model.reset_lane(k);
            #(LANE_RESET_NS);
            lane_rst_n[k] = 1;
            reg_read(lane_address(k, LREG_STATUS), value);
            if (value[8])
                fail($sformatf("lane %0d reports lock in the first access after its reset", k));
            join_background();
            settle_alignment(10);
        end
        traffic_with_objects(20);
        drain();
        clear_counters();

        // core reset alone, then all resets together, each mid-traffic
        for (int kind = 0; kind < 2; kind++) begin
            traffic_with_objects(20);
            settle_alignment(3);
            send_lines_background(2);
            #(line_period * 0.6);
            if (kind == 0) begin
                pulse_core_reset(CORE_RESET_NS);
            end else begin
                core_rst_n = 0;
                cfg_rst_n  = 0;
                lane_rst_n = '{0, 0, 0, 0};
                model.reset_core();
                #(LANE_RESET_NS);
                lane_rst_n = '{1, 1, 1, 1};
                #(CORE_RESET_NS - LANE_RESET_NS);
                core_rst_n = 1;
                cfg_rst_n  = 1;
            end
            reg_expect(REG_ID, ID_VALUE, "ID in the first cycle after core reset");
            reg_expect(REG_PLANE_COUNT, 0, "PLANE_COUNT after core reset");
            reg_expect(lane_address(1, LREG_CTRL), 0, "LANE_CTRL after core reset");
            join_background();
            reconfigure_after_core_reset(4'hF);
            clear_counters();
            settle_alignment(10);
            traffic_with_objects(18);
            drain();
            check_counters(kind == 0 ? "after core reset" : "after all resets", -1, -1, 0);
            clear_counters();
        end

        // address and data taken at the edge that first samples cfg_req
        host_late         = 1;
        host_late_address = lane_address(2, LREG_THRESHOLD);
        host_late_wdata   = 32'h0000_0ABC;
        reg_write(lane_address(1, LREG_THRESHOLD), 32'h0000_0123);
        host_late = 0;
        reg_expect(lane_address(1, LREG_THRESHOLD), 32'h0000_0123, "lane 1 THRESHOLD written while the pins moved after capture");
        reg_expect(lane_address(2, LREG_THRESHOLD), bench_threshold[2], "lane 2 THRESHOLD, the address the pins moved to");
        reg_write(lane_address(1, LREG_THRESHOLD), bench_threshold[1]);

        // cfg reset in each cfg cycle of a lane-register access
        for (int offset = 0; offset < 64; offset++) begin
            bit [31:0] written;
            written = 32'(100 + offset);
            access_in_background(1, lane_address(1, LREG_THRESHOLD), written, rdata, done);
            @(posedge cfg_clk);
            #(1.0 + 10.0 * offset);
            cfg_rst_n = 0;
            #(CFG_RESET_NS);
            cfg_rst_n = 1;
            wait_background_access(done);
            reg_read(lane_address(1, LREG_THRESHOLD), value);
            if (value != written && value != bench_threshold[1])
                fail($sformatf("cfg reset %0d cycles into a write left THRESHOLD 0x%03h", offset, value));
            reg_write(lane_address(1, LREG_THRESHOLD), bench_threshold[1]);
            reg_expect(lane_address(1, LREG_THRESHOLD), bench_threshold[1], "THRESHOLD after cfg reset sweep");
        end

        // core reset in each core cycle of a lane-register access
        for (int offset = 0; offset < 72; offset += 1) begin
            bit [31:0] written;
            written = 32'(200 + offset);
            access_in_background(1, lane_address(1, LREG_THRESHOLD), written, rdata, done);
            @(posedge cfg_clk);
            @(posedge core_clk);
            repeat (offset) @(posedge core_clk);
            #1.0;
            pulse_core_reset(CORE_RESET_NS);
            wait_background_access(done);
            if (!done)
                fail($sformatf("access with core reset %0d cycles in never completed", offset));
            reg_read(lane_address(1, LREG_THRESHOLD), value);
            if (value != written && value != 0)
                fail($sformatf("core reset %0d cycles into a write left THRESHOLD 0x%03h", offset, value));
            reg_expect(REG_ID, ID_VALUE, "ID after core reset sweep");
        end

        // lane reset at successive lane cycles after a marker
        reconfigure_after_core_reset(4'hF);
        settle_alignment(10);
        for (int offset = 0; offset < 4; offset++) begin
            int target;
            target = line_sequence;
            send_lines_background(2);
            while (!marker_at[2].exists(target))
                @(posedge lane_clk[2]);
            repeat (3 + offset) @(posedge lane_clk[2]);
            #0.5;
            lane_rst_n[2] = 0;
            model.reset_lane(2);
            #(LANE_RESET_NS);
            lane_rst_n[2] = 1;
            join_background();
            settle_alignment(9);
        end

        // Lane reset released a few lane words before a marker. The release
        // passes the lane's reset synchroniser and then the restart handshake
        // through the core side and back, so the framer takes its first word
        // from the fifth lane edge after the release at the earliest. With four
        // idles needed before a marker, a lead of eight words or less cannot
        // frame that line and the lane locks one line later. A lead of 14
        // words covers the longest handshake and must frame it.
        for (int i = 0; i < $size(RESET_LEADS); i++) begin
            int        lead;
            int        target;
            realtime   marker_time;
            real       period;
            bit [31:0] status;
            lead   = RESET_LEADS[i];
            period = 2.0 * lane_half[2];
            target = line_sequence;
            send_lines_background(3);
            while (!marker_at[2].exists(target))
                @(posedge lane_clk[2]);
            marker_time = next_strobe + lane_delay[2];
            while ($ceil((marker_time - $realtime) / period) > lead + 12)
                @(posedge lane_clk[2]);
            #1.0;
            lane_rst_n[2] = 0;
            model.reset_lane(2);
            @(posedge lane_clk[2]);
            while ($ceil((marker_time - $realtime) / period) > lead)
                @(posedge lane_clk[2]);
            #1.0;
            lane_rst_n[2] = 1;
            while (!marker_at[2].exists(target + 2))
                @(posedge lane_clk[2]);
            repeat (100) @(posedge lane_clk[2]);
            reg_read(lane_address(2, LREG_STATUS), status);
            note($sformatf("lane reset released %0d words before a marker: locked %0b one line after it", lead, status[8]));
            if (lead <= 8 && status[8])
                fail($sformatf("lane 2 framed a marker %0d words after its reset was released", lead));
            if (lead >= 14 && !status[8])
                fail($sformatf("lane 2 missed a marker %0d words after its reset was released", lead));
            join_background();
        end
        settle_alignment(9);

        traffic_with_objects(20);
        drain();
        clear_counters();
        traffic_with_objects(16);
        drain();
        check_counters("after reset sweeps", 0, 0, 0);

        test_mode_clocks();
    endtask

    // In test mode every lane front end runs from core_clk. The lane clock
    // pins stop and the lanes present dark lines on core_clk, one word a
    // cycle, which is faster than the unpacker drains them.
    task automatic test_mode_clocks();
        bit [31:0] value;
        lane_hold = '{1, 1, 1, 1};
        #(4 * slow_lane_period);
        test_mode = 1;
        for (int k = 0; k < LANES; k++)
            reg_write(lane_address(k, LREG_FLAGS), 32'h1F);
        for (int line = 0; line < 3; line++) begin
            for (int i = 0; i < 8 + LINE_WORDS + 1; i++) begin
                @(posedge core_clk);
                #(LANE_CLOCK_TO_OUT_NS);
                for (int k = 0; k < LANES; k++)
                    lane_data[k] = (i < 8) ? IDLE_CODE : (i == 8) ? {MARKER_CODE, 8'(200 + line)} : 16'h0000;
            end
        end
        for (int k = 0; k < LANES; k++)
            lane_data[k] = IDLE_CODE;
        repeat (20) @(posedge core_clk);
        for (int k = 0; k < LANES; k++) begin
            reg_read(lane_address(k, LREG_FLAGS), value);
            if (!value[0])
                fail($sformatf("lane %0d front end did not run from core_clk in test mode (LANE_FLAGS 0x%02h)", k, value));
            reg_read(lane_address(k, LREG_STATUS), value);
            if (value[23:16] < 200 || value[23:16] > 202)
                fail($sformatf("lane %0d queued no marker of the test-mode lines (LANE_STATUS 0x%08h)", k, value));
        end

        // back to functional clocks: a WATERMARK write forgets the test-mode fill
        test_mode = 0;
        lane_hold = '{0, 0, 0, 0};
        #(4 * slow_lane_period);
        for (int k = 0; k < LANES; k++) begin
            reg_read(lane_address(k, LREG_WATERMARK), value);
            if (value[12:8] < 8)
                fail($sformatf("lane %0d WATERMARK 0x%08h: lines at one word a cycle did not fill the buffer", k, value));
            reg_write(lane_address(k, LREG_WATERMARK), 0);
        end
        settle_alignment(6);
        for (int k = 0; k < LANES; k++) begin
            reg_read(lane_address(k, LREG_WATERMARK), value);
            if (value[12:8] >= 8)
                fail($sformatf("lane %0d WATERMARK 0x%08h still holds the test-mode fill after a restart", k, value));
        end

        // then every reset at once
        core_rst_n = 0;
        cfg_rst_n  = 0;
        lane_rst_n = '{0, 0, 0, 0};
        model.reset_core();
        #(LANE_RESET_NS);
        lane_rst_n = '{1, 1, 1, 1};
        #(CORE_RESET_NS - LANE_RESET_NS);
        core_rst_n = 1;
        cfg_rst_n  = 1;
        reconfigure_after_core_reset(4'hF);
        clear_counters();
        settle_alignment(10);
        traffic_with_objects(14);
        drain();
        check_counters("after test mode", -1, -1, 0);
    endtask

    // ------------------------------------------------------------------------
    // Test: skew limits, corrupted markers, enables between markers
    // ------------------------------------------------------------------------
    task automatic skew_episode(int skew_words, int lines, bit must_fail);
        bit [31:0] skew_before;
        bit [31:0] tag_before;
        bit [31:0] planes_before;
        bit [31:0] skew_after;
        bit [31:0] tag_after;
        bit [31:0] planes_after;
        bit [31:0] status;
        int        first;
        reg_read(REG_SKEW_ERROR, skew_before);
        reg_read(REG_TAG_MISMATCH, tag_before);
        reg_read(REG_PLANE_COUNT, planes_before);
        set_skew(skew_words);
        first = line_sequence;
        scene.clear(first - 8, first + lines + 12);
        send_lines(lines);
        #(600.0);
        reg_read(REG_SKEW_ERROR, skew_after);
        reg_read(REG_TAG_MISMATCH, tag_after);
        reg_read(REG_PLANE_COUNT, planes_after);
        reg_read(REG_STATUS, status);
        $display("FIGURE skew_%0d_words_measured %0.2f", skew_words, measured_skew_words(first, line_sequence - 1));
        note($sformatf("skew %0d words (DESKEW_DEPTH %0d): %0d skew errors, %0d tag mismatches, %0d of %0d lines started",
                       skew_words, DESKEW_DEPTH, skew_after - skew_before, tag_after - tag_before,
                       planes_after - planes_before, lines));
        if (must_fail) begin
            if (skew_after - skew_before < 2)
                fail($sformatf("skew of %0d words reported %0d skew errors over %0d lines",
                               skew_words, skew_after - skew_before, lines));
            if (planes_after - planes_before > 1)
                fail($sformatf("skew of %0d words still started %0d lines", skew_words, planes_after - planes_before));
        end
        pause_lines(1);
        set_skew(DESKEW_DEPTH - 2);
        send_lines(4);
        reg_read(REG_STATUS, status);
        if (!status[4])
            fail("not aligned 4 lines after the skew returned to DESKEW_DEPTH-2");
        model.realign();
        settle_alignment(8);
    endtask

    task automatic test_align();
        bit [31:0] value;
        random_configuration(1, 0);
        configure_block(4'hF, 1);
        set_skew(DESKEW_DEPTH - 2);
        board.strict_epoch = model.epoch;
        traffic_with_objects(26);
        drain();
        check_counters("aligned at DESKEW_DEPTH-2", 0, 0, 0);

        skew_episode(DESKEW_DEPTH - 1, 6, 0);
        skew_episode(DESKEW_DEPTH, 6, 0);
        skew_episode(DESKEW_DEPTH + 1, 6, 1);
        traffic_with_objects(20);
        drain();
        clear_counters();

        // corrupted marker word on lane 2: one framing error, then realigned
        settle_alignment(4);
        corrupt_marker_lane     = 2;
        corrupt_marker_sequence = line_sequence + 1;
        settle_alignment(12);
        corrupt_marker_lane     = -1;
        traffic_with_objects(20);
        drain();
        begin
            bit [31:0] framing;
            reg_read(lane_address(2, LREG_FRAMING), framing);
            check_equal("lane 2 FRAMING_ERROR_COUNT after a corrupted marker", framing, 1);
            reg_read(REG_SKEW_ERROR, value);
            note($sformatf("corrupted marker: %0d skew errors while lane 2 relocked", value));
            check_counters("after corrupted marker", 0, -1, 0);
        end
        clear_counters();

        // corrupted tag on lane 1: one mismatch, then realigned
        settle_alignment(4);
        corrupt_tag_lane     = 1;
        corrupt_tag_sequence = line_sequence + 1;
        settle_alignment(12);
        corrupt_tag_lane     = -1;
        traffic_with_objects(20);
        drain();
        check_counters("after corrupted tag", 1, 0, 0);
        clear_counters();

        // tag on lane 2 differing in its lowest bit only: one mismatch
        settle_alignment(4);
        flip_tag_lane     = 2;
        flip_tag_sequence = line_sequence + 1;
        settle_alignment(10);
        flip_tag_lane     = -1;
        drain();
        check_counters("after a tag with its lowest bit inverted", 1, 0, 0);
        clear_counters();

        // realign requested through CTRL
        settle_alignment(3);
        send_lines_background(8);
        wait_line(line_sequence + 2);
        #(line_period * 0.4);
        reg_write(REG_CTRL, 1);
        model.realign();
        wait_line(line_sequence + 5);
        #(line_period * 0.5);
        reg_read(REG_STATUS, value);
        if (!value[4])
            fail("not aligned within 5 lines of a CTRL.realign write");
        join_background();
        traffic_with_objects(16);
        drain();
        // at skew DESKEW_DEPTH-2 the leading lane may already hold the next marker that the flush drops
        reg_read(REG_SKEW_ERROR, value);
        note($sformatf("CTRL.realign at skew %0d words: %0d skew errors while realigning", DESKEW_DEPTH - 2, value));
        if (value > 1)
            fail($sformatf("CTRL.realign gave %0d skew errors, at most one expected", value));
        loose_line_counts = 1;
        check_counters("after CTRL.realign", 0, -1, 0);
        loose_line_counts = 0;
        clear_counters();

        // lanes enabled between the lanes' markers of one line
        enable_lanes(4'h0);
        settle_alignment(3);
        for (int round = 0; round < 2; round++) begin
            realtime strobe;
            int      first;
            bit [31:0] status;
            first = line_sequence;
            send_lines_background(8);
            wait_line(first + 2);
            strobe = next_strobe - line_period;
            #(strobe + 10.0 + 60.0 * round - $realtime);
            for (int k = 0; k < LANES; k++) begin
                reg_write(lane_address(k, LREG_CTRL), 1);
                model.set_enable(k, 1);
            end
            wait_line(first + 7);
            #(line_period * 0.5);
            reg_read(REG_STATUS, status);
            if (!status[4])
                fail("not aligned within 4 lines after lanes were enabled between markers");
            join_background();
            traffic_with_objects(18);
            drain();
            if (round == 0) begin
                enable_lanes(4'h0);
                settle_alignment(3);
            end
        end
        check_counters("after enables between markers", -1, -1, 0);
    endtask

    // ------------------------------------------------------------------------
    // Test: label exhaustion, mass closes, many closes, voxel overflow
    // ------------------------------------------------------------------------
    task automatic test_labels();
        int first;
        random_configuration(0, 0);
        configure_block(4'hF, 1);
        set_skew(6);
        board.strict_epoch = model.epoch;
        settle_alignment(8);
        clear_counters();

        // twenty objects ending in one plane, all records sent
        first = line_sequence;
        for (int i = 0; i < 20; i++)
            scene.rect(first + 2 + (i % 3), first + 6, 50 * i + 3, 50 * i + 20);
        send_lines(10);
        drain();
        check_counters("twenty objects closing in one plane", 0, 0, 0);
        check_equal("records of twenty objects closing in one plane", board.received_count - base_received, 20);
        clear_counters();

        // sixty one-plane specks in each of eight planes walk the labels through every group
        first = line_sequence;
        for (int p = 0; p < 8; p++)
            for (int i = 0; i < 60; i++)
                scene.set(first + 2 + p, 256 * (i % 4) + 16 * (i / 4) + 8 * (p % 2), 256 * (i % 4) + 16 * (i / 4) + 8 * (p % 2) + 1);
        send_lines(14);
        drain();
        check_counters("480 specks in eight planes", 0, 0, 0);
        clear_counters();

        // 256 one-plane objects close together
        first = line_sequence;
        for (int i = 0; i < 256; i++)
            scene.set(first + 3, 4 * i, 4 * i + 1);
        send_lines(8);
        drain();
        check_counters("256 objects closing in one plane", 0, 0, 1);
        begin
            bit [31:0] drops;
            reg_read(REG_RECORD_DROP, drops);
            note($sformatf("256 closes in one plane: %0d records sent, %0d dropped", 256 - drops, drops));
        end
        clear_counters();

        // 232 specks hold the low labels while eight two-plane objects start at the lane
        // edges, so those take the highest labels and their closes are drained alone
        first = line_sequence;
        for (int k = 0; k < LANES; k++) begin
            for (int t = 0; t < 58; t++)
                scene.set(first + 3, 256 * k + 4 * t + 8, 256 * k + 4 * t + 9);
            scene.rect(first + 4, first + 5, 256 * k, 256 * k + 1);
            scene.rect(first + 4, first + 5, 256 * k + 4, 256 * k + 5);
        end
        send_lines(10);
        drain();
        check_counters("closes of the highest labels", 0, 0, 1);
        clear_counters();

        // label exhaustion: a long bar, 255 single runs beside it, then ten runs that find no label
        first = line_sequence;
        scene.rect(first + 1, first + 10, 1020, 1022);
        for (int i = 0; i < 255; i++)
            scene.set(first + 4, 4 * i, 4 * i);
        for (int i = 0; i < 10; i++)
            scene.set(first + 5, 4 * i + 2, 4 * i + 2);
        send_lines(14);
        drain();
        check_counters("label exhaustion", 0, 0, 1);
        if (model.label_drop_count - base_label_drop != 10)
            fail($sformatf("exhaustion scene gave %0d label drops in the model, 10 planned",
                           model.label_drop_count - base_label_drop));
        clear_counters();

        // an object over more than 256 planes, across the wrap of the plane numbers
        first = line_sequence;
        scene.rect(first + 1, first + 262, 700, 703);
        scene.set(first + 40, 600, 720);
        send_lines(266);
        drain();
        check_counters("object over 260 planes", 0, 0, 0);
        clear_counters();

        // an object of more than 65535 voxels
        first = line_sequence;
        scene.rect(first + 1, first + 66, 0, 1023);
        send_lines(70);
        drain();
        check_counters("object over 65535 voxels", 0, 0, 0);
        check_equal("records with the overflow bit after 67584 voxels", board.overflow_count - base_overflow, 1);
        clear_counters();

        // feature-accumulator bound: 131 labels in every plane keep one run per cycle
        begin
            int        truncations;
            bit [31:0] value;
            feature_bound_scene(131, truncations);
            check_counters("131 labels per plane", 0, 0, 0);
            clear_counters();

            // one more label than the bound: a row may be truncated at its deadline, and then it is
            // counted and flagged and the records it changed are lossy; without one every record is exact
            feature_bound_scene(132, truncations);
            $display("FIGURE rows_truncated_at_132_labels %0d", truncations);
            for (int k = 0; k < LANES; k++) begin
                bit [31:0] count;
                reg_read(lane_address(k, LREG_TRUNCATE), count);
                reg_read(lane_address(k, LREG_FLAGS), value);
                if (value[4] != (count != 0))
                    fail($sformatf("lane %0d LANE_FLAGS.truncated %0b with TRUNCATE_COUNT %0d", k, value[4], count));
            end
            if (truncations == 0) begin
                check_counters("132 labels per plane without a truncated row", 0, 0, 0);
            end else begin
                board.tolerant = 1;
                board.check("132 labels per plane", 1);
                board.tolerant = 0;
                if (board.tolerated == 0)
                    fail("132 labels per plane changed no record");
                else if (board.tolerated_lossy == 0)
                    fail("no record of the truncated planes carries the lossy flag");
            end
            board.tolerated       = 0;
            board.tolerated_lossy = 0;
            settle_alignment(6);
            clear_counters();
        end

        shear_write_behind_labeler();

        // 200 objects continuing in every plane touch more labels than the feature macros serve
        first = line_sequence;
        board.tolerant = 1;
        for (int k = 0; k < LANES; k++)
            for (int i = 0; i < 50; i++)
                scene.rect(first + 2, first + 7, 256 * k + 5 * i, 256 * k + 5 * i + 1);
        send_lines(12);
        drain();
        board.check("labeler overload", 1);
        board.tolerant = 0;
        begin
            bit [31:0] value;
            int        truncations;
            truncations = 0;
            for (int k = 0; k < LANES; k++) begin
                reg_read(lane_address(k, LREG_TRUNCATE), value);
                truncations += value;
                reg_read(lane_address(k, LREG_FLAGS), value);
                if (value[4] != (truncations != 0))
                    note($sformatf("lane %0d LANE_FLAGS 0x%02h after the overload", k, value));
            end
            note($sformatf("overload: %0d rows truncated, %0d records outside the model (%0d lossy)",
                           truncations, board.tolerated, board.tolerated_lossy));
            if (truncations == 0)
                fail("200 labels per plane truncated no row");
            if (board.tolerated != 0 && board.tolerated_lossy == 0)
                fail("records changed by truncated rows carry no lossy flag");
        end
        settle_alignment(10);
        clear_counters();

        traffic_with_objects(20);
        drain();
        check_counters("after label tests", 0, 0, 0);
    endtask

    // A SHEAR write while the labeler is behind. Up to 230 objects continue
    // from plane to plane, far past the feature bound, so rows in progress are
    // abandoned at their deadline. Every row of lane 1 after the write is
    // partial, so the specks of its later planes must never reach a record.
    task automatic shear_write_behind_labeler();
        int        first;
        bit [31:0] value;
        first = line_sequence;
        scene.clear(first, first + 20);
        for (int k = 0; k < LANES; k++)
            for (int i = 0; i < 60; i++)
                if (k != 1)
                    scene.rect(first + 2, first + 6, 256 * k + 3 * i, 256 * k + 3 * i + 1);
                else if (i < 50)
                    scene.rect(first + 2, first + 4, 256 + 3 * i, 257 + 3 * i);
        for (int p = first + 5; p <= first + 11; p++)
            for (int i = 0; i < 18; i++)
                scene.set(p, 432 + 4 * i, 433 + 4 * i);
        board.tolerant   = 1;
        board.watch_low  = 426;
        board.watch_high = 511;
        board.watch_hits = 0;
        send_lines_background(16);
        wait_line(first + 6);
        #(line_period * 0.1);
        reg_write(lane_address(1, LREG_SHEAR0), shear_written[1][0]);
        model.write_shear(1, 0, shear_written[1][0]);
        join_background();
        drain();
        board.check("SHEAR write while the labeler is behind", 1);
        board.tolerant = 0;
        reg_read(lane_address(1, LREG_TRUNCATE), value);
        note($sformatf("SHEAR write while the labeler is behind: lane 1 TRUNCATE_COUNT %0d, %0d records in partial rows",
                       value, board.watch_hits));
        if (value == 0)
            fail("230 labels per plane truncated no row of lane 1");
        if (board.watch_hits != 0)
            fail($sformatf("%0d records hold pixels of lane 1 rows that the SHEAR write made partial", board.watch_hits));
        board.watch_low       = 1;
        board.watch_high      = 0;
        board.tolerated       = 0;
        board.tolerated_lossy = 0;
        clear_counters();
    endtask

    // continuing objects spread over the four lanes, ending over three planes
    task automatic feature_bound_scene(int labels, output int truncations);
        int        first;
        bit [31:0] value;
        first = line_sequence;
        for (int i = 0; i < labels; i++)
            scene.rect(first + 2, first + 8 + (i % 3), 256 * (i % 4) + 4 * (i / 4), 256 * (i % 4) + 4 * (i / 4) + 1);
        send_lines(16);
        drain();
        truncations = 0;
        for (int k = 0; k < LANES; k++) begin
            reg_read(lane_address(k, LREG_TRUNCATE), value);
            truncations += value;
        end
    endtask

    // ------------------------------------------------------------------------
    // Test: seams, nested arches, merged features
    // ------------------------------------------------------------------------
    task automatic seam_shapes(int p, int s);
        // crossing run, then one side only, then crossing again
        scene.set(p, s - 5, s + 4);
        scene.set(p + 1, s - 7, s + 2);
        scene.set(p + 2, s - 8, s - 1);
        scene.set(p + 3, s - 3, s + 6);
        scene.set(p + 4, s, s + 3);
        scene.set(p + 5, s - 2, s + 5);
        // diagonal across the seam is not connected
        scene.set(p + 8, s - 12, s - 1);
        scene.set(p + 9, s, s + 9);
        // single pixels on both sides of the seam are joined
        scene.set(p + 12, s - 1, s - 1);
        scene.set(p + 12, s, s);
        scene.set(p + 13, s - 1, s - 1);
        // gap at the seam keeps two objects
        scene.set(p + 16, s - 9, s - 2);
        scene.set(p + 16, s, s + 7);
        scene.set(p + 17, s - 9, s - 1);
        scene.set(p + 17, s + 1, s + 7);
    endtask

    // two nested arches, each a top run and two legs across seam 256, then a bridge over all legs
    task automatic arches(int p, int near_seam);
        int outer [4];
        int inner [4];
        if (near_seam) begin
            outer = '{200, 206, 300, 306};
            inner = '{220, 226, 280, 286};
        end else begin
            outer = '{10, 16, 500, 506};
            inner = '{30, 36, 480, 486};
        end
        scene.set(p, outer[0], outer[3]);
        scene.rect(p + 1, p + 9, outer[0], outer[1]);
        scene.rect(p + 1, p + 9, outer[2], outer[3]);
        scene.set(p + 3, inner[0], inner[3]);
        scene.rect(p + 4, p + 9, inner[0], inner[1]);
        scene.rect(p + 4, p + 9, inner[2], inner[3]);
        // lane 0 meets outer then inner, lane 1 inner then outer
        if (near_seam) begin
            scene.set(p + 10, outer[0], outer[3]);
        end else begin
            scene.set(p + 10, outer[0], inner[1]);
            scene.set(p + 10, inner[2], outer[3]);
        end
        scene.set(p + 11, outer[0] + 2, outer[0] + 40);
    endtask

    // Unions whose loser the next lane is still looking up. Object O spans
    // each seam, and its teeth in the east lane alternate with specks, so
    // every tooth is a lookup of its own. One run in the west lane joins O to
    // its neighbour W while the east lanes walk their teeth, and the specks
    // ahead of that run in lane 0 move the union against the lookups.
    task automatic unions_during_lookups();
        int first;
        first = line_sequence;
        for (int r = 0; r < 8; r++) begin
            int p0;
            int teeth;
            p0    = first + 2 + 6 * r;
            teeth = (r % 2 == 0) ? 10 : 12;
            for (int j = 0; j < 3; j++) begin
                int west;
                int east;
                west = 256 * j;
                east = 256 * (j + 1);
                scene.set(p0, west + 230, west + 255);
                scene.set(p0, east, east + 8 * teeth + 4);
                scene.set(p0 + 1, west + 230, west + 255);
                for (int i = 0; i < teeth; i++)
                    scene.set(p0 + 1, east + 10 + 8 * i, east + 11 + 8 * i);
                scene.set(p0 + 2, west + 180, west + 200);
                scene.set(p0 + 2, west + 230, west + 255);
                scene.set(p0 + 3, west + 185, west + 235);
                for (int i = 0; i < teeth; i++)
                    for (int p = p0 + 2; p <= p0 + 3; p++) begin
                        scene.set(p, east + 10 + 8 * i, east + 11 + 8 * i);
                        scene.set(p, east + 14 + 8 * i, east + 14 + 8 * i);
                    end
            end
            for (int i = 0; i < r; i++)
                scene.set(p0 + 3, 10 + 4 * i, 10 + 4 * i);
        end
        send_lines(50);
        drain();
        check_counters("unions while the loser is looked up", 0, 0, 0);
    endtask

    task automatic test_topology();
        int first;
        random_configuration(1, 0);
        configure_block(4'hF, 1);
        set_skew(12);
        board.strict_epoch = model.epoch;
        settle_alignment(8);
        clear_counters();

        first = line_sequence;
        seam_shapes(first + 2, 256);
        seam_shapes(first + 2, 512);
        seam_shapes(first + 2, 768);
        // previous-plane runs on either side of every seam at once
        scene.set(first + 22, 250, 255);
        scene.set(first + 22, 256, 262);
        scene.set(first + 23, 240, 270);
        scene.set(first + 22, 506, 511);
        scene.set(first + 23, 510, 520);
        scene.set(first + 22, 770, 780);
        scene.set(first + 23, 760, 770);
        send_lines(28);
        drain();
        check_counters("seams", 0, 0, 0);

        // nested arches with lane 0 seeing outer then inner and lane 1 the reverse
        first = line_sequence;
        for (int i = 0; i < 7; i++)
            scene.set(first + 1, 20 * i + 2, 20 * i + 4);
        arches(first + 1, 1);
        arches(first + 17, 0);
        send_lines(34);
        drain();
        check_counters("nested arches", 0, 0, 0);

        // 70 runs in one lane row: six are dropped and the plane's objects are lossy.
        // A bar joins the 70 runs into one object, and a speck follows in the next
        // plane. The three rows move the run queue by 69 entries, so over eight
        // such combs the truncated end-of-row record passes through every slot.
        first = line_sequence;
        for (int p = 0; p < 8; p++) begin
            scene.set(first + 2 + 3 * p, 256, 465);
            for (int i = 0; i < 70; i++)
                scene.set(first + 3 + 3 * p, 256 + 3 * i, 256 + 3 * i);
            scene.set(first + 4 + 3 * p, 480, 480);
        end
        scene.rect(first + 1, first + 5, 800, 810);
        scene.rect(first + 4, first + 6, 20, 30);
        send_lines(30);
        drain();
        check_counters("70 runs in one row", 0, 0, 0);

        // one run meets six roots, so a walk step has two different losers
        first = line_sequence;
        for (int i = 0; i < 6; i++)
            scene.rect(first + 1, first + 4, 520 + 12 * i, 523 + 12 * i);
        scene.set(first + 5, 518, 600);
        scene.set(first + 6, 530, 540);
        send_lines(10);
        drain();
        check_counters("six roots in one run", 0, 0, 0);

        // two large objects joined, continuing two planes after the join
        first = line_sequence;
        scene.rect(first + 1, first + 12, 100, 180);
        scene.rect(first + 4, first + 12, 200, 400);
        scene.set(first + 13, 150, 260);
        scene.rect(first + 14, first + 15, 120, 300);
        scene.rect(first + 1, first + 13, 600, 700);
        scene.rect(first + 3, first + 13, 710, 900);
        scene.set(first + 14, 650, 720);
        scene.rect(first + 15, first + 16, 640, 760);
        send_lines(22);
        drain();
        check_counters("merged features", 0, 0, 0);

        unions_during_lookups();
    endtask

    // ------------------------------------------------------------------------
    // Test: host back-pressure
    // ------------------------------------------------------------------------
    task automatic hold_ready_low(int lines, string what);
        bit [31:0] drops_before;
        bit [31:0] drops_after;
        int        first;
        first = line_sequence;
        reg_read(REG_RECORD_DROP, drops_before);
        scene.random_objects(first + 2, first + lines + 14, 12 + 3 * lines);
        send_lines_background(lines + 18);
        wait_line(first + 6);
        ready_mode = READY_LOW;
        #(line_period * lines);
        ready_mode = READY_HIGH;
        join_background();
        drain();
        reg_read(REG_RECORD_DROP, drops_after);
        note($sformatf("m_axis_tready low for %s: %0d records dropped", what, drops_after - drops_before));
    endtask

    task automatic test_backpressure();
        random_configuration(1, 0);
        configure_block(4'hF, 1);
        set_skew(10);
        board.strict_epoch = model.epoch;
        settle_alignment(8);
        clear_counters();

        ready_mode    = READY_RANDOM;
        ready_percent = 50;
        traffic_with_objects(24);
        drain();
        check_counters("random m_axis_tready", 0, 0, 1);
        ready_mode = READY_HIGH;
        clear_counters();

        hold_ready_low(1, "one line");
        hold_ready_low(2, "two lines");
        hold_ready_low(50, "fifty lines");
        check_counters("m_axis_tready held low", 0, 0, 1);
        clear_counters();
        traffic_with_objects(16);
        drain();
        check_counters("after back-pressure", 0, 0, 0);
    endtask

    // ------------------------------------------------------------------------
    // Test: empty and disabled lanes, shear after reset, table access in a line
    // ------------------------------------------------------------------------
    task automatic test_lanes();
        int        first;
        bit [31:0] value;
        int        column;

        // largest shear from the first line after reset: the first rows are partial
        random_configuration(0, 0);
        for (int k = 0; k < LANES; k++)
            for (int g = 0; g < GROUPS; g++)
                bench_shear[k][g] = (g % 5 == 0) ? 3'd7 : 3'd6;
        for (int g = 0; g < 8; g++)
            bench_shear[1][g] = 3'(g % 7);
        configure_block(4'hF, 1);
        set_skew(9);
        board.strict_epoch = model.epoch;
        first = line_sequence;
        for (int i = 0; i < 12; i++)
            scene.rect(first + i, first + i + 4, 80 * i + 10, 80 * i + 40);
        send_lines(20);
        drain();
        check_counters("shear 6 from reset", 0, 0, 0);
        clear_counters();

        // three lanes empty
        first = line_sequence;
        scene.random_objects(first + 2, first + 14, 0);
        scene.rect(first + 2, first + 6, 520, 560);
        scene.rect(first + 4, first + 9, 700, 760);
        scene.set(first + 10, 513, 513);
        send_lines(16);
        drain();
        check_counters("three lanes empty", 0, 0, 0);
        clear_counters();

        // lane 1 disabled in mid-run, then lanes 0 and 3
        traffic_with_objects(14);
        settle_alignment(3);
        send_lines_background(2);
        #(line_period * 0.7);
        reg_write(lane_address(1, LREG_CTRL), 0);
        model.set_enable(1, 0);
        join_background();
        settle_alignment(9);
        drain();
        loose_line_counts = 1;
        check_counters("lane 1 disabled in mid-run", -1, -1, 0);
        loose_line_counts = 0;
        clear_counters();
        traffic_with_objects(18);
        drain();
        check_counters("lanes 0, 2 and 3", 0, 0, 0);
        reg_write(lane_address(0, LREG_CTRL), 0);
        model.set_enable(0, 0);
        reg_write(lane_address(3, LREG_CTRL), 0);
        model.set_enable(3, 0);
        settle_alignment(9);
        drain();
        clear_counters();
        traffic_with_objects(18);
        drain();
        check_counters("lane 2 alone", 0, 0, 0);
        reg_read(REG_STATUS, value);
        check_equal("STATUS lanes enabled", value[3:0], 4'b0100);

        // every lane but lane 2
        enable_lanes(4'b1011);
        settle_alignment(9);
        drain();
        clear_counters();
        traffic_with_objects(18);
        drain();
        check_counters("lanes 0, 1 and 3", 0, 0, 0);
        reg_read(REG_STATUS, value);
        check_equal("STATUS lanes enabled", value[3:0], 4'b1011);
        enable_lanes(4'hF);
        settle_alignment(9);
        drain();
        clear_counters();
        traffic_with_objects(16);
        drain();
        check_counters("all lanes enabled again", 0, 0, 0);
        clear_counters();

        // lane 1 clock stops for 80 words in mid-line: the deskew FIFO runs dry
        settle_alignment(3);
        send_lines_background(2);
        wait_line(line_sequence + 1);
        #(line_period * 0.4);
        lane_hold[1] = 1;
        #800.0;
        lost_words(1, 80);
        lane_hold[1] = 0;
        join_background();
        model.realign();
        settle_alignment(10);
        drain();
        begin
            bit [31:0] flags;
            reg_read(lane_address(1, LREG_FLAGS), flags);
            if (!flags[1])
                fail($sformatf("lane 1 eb_underflow not set after its clock stopped in a line (LANE_FLAGS 0x%02h)", flags));
        end
        loose_line_counts = 1;
        underflow_lanes   = 4'b0010;
        board.tolerant    = 1;
        check_counters("lane clock stopped in a line", -1, -1, 0);
        board.tolerant    = 0;
        underflow_lanes   = 0;
        loose_line_counts = 0;
        clear_counters();
        traffic_with_objects(16);
        drain();
        check_counters("after the lane clock stop", 0, 0, 0);
        clear_counters();

        // table write and read while a line is read from the table
        column = 130;
        first  = line_sequence;
        zero_column      = column;
        zero_column_from = first;
        zero_column_to   = first + 14;
        scene.clear(first, first + 30);
        send_lines_background(10);
        wait_line(first + 3);
        #(line_period * 0.25);
        begin
            longint started;
            bit [31:0] entry;
            entry = {4'h5, 16'h1800, 12'd16};
            started = core_cycles;
            reg_write(lane_address(0, LREG_TABLE_ADDR), column);
            started = core_cycles;
            reg_write(lane_address(0, LREG_TABLE_DATA), entry);
            note($sformatf("table write in a line acknowledged after %0d core cycles", core_cycles - started));
            if (core_cycles - started > 360)
                fail($sformatf("table write waited %0d core cycles, more than one line", core_cycles - started));
            bench_table[0][column] = entry;
            wait_line(first + 6);
            model.table_entry[0][column] = entry;
            #(line_period * 0.3);
            reg_write(lane_address(0, LREG_TABLE_ADDR), column);
            started = core_cycles;
            reg_expect(lane_address(0, LREG_TABLE_DATA), entry, "table entry read back in a line");
            note($sformatf("table read in a line acknowledged after %0d core cycles", core_cycles - started));
        end
        join_background();
        scene.rect(first + 16, first + 26, column - 3, column + 3);
        send_lines(30);
        zero_column = -1;
        drain();
        check_counters("table access in a line", 0, 0, 0);
    endtask

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------
    initial begin
        bit known;
        test_name   = "workload";
        seed        = 1;
        watchdog_us = 4000.0;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        line_period = 197.0 * slow_lane_period;
        for (int k = 0; k < LANES; k++) begin
            tx_position[k] = -1;
            lane_data[k]   = IDLE_CODE;
        end
        lane_delay          = '{0.0, 0.0, 0.0, 0.0};
        corrupt_marker_lane = -1;
        corrupt_tag_lane    = -1;
        flip_tag_lane       = -1;
        zero_column         = -1;
        ready_mode          = READY_HIGH;
        ready_percent       = 100;
                model               = new();
        model.trace         = $test$plusargs("trace") ? 1 : 0;
        scene               = new();
        board               = new(model, test_name);
        board.trace         = $test$plusargs("trace");
        $display("NOTE  test=%s seed=%0d period_ns=%0.3f DESKEW_DEPTH=%0d", test_name, seed, core_period, DESKEW_DEPTH);

        power_on();
        init_strobe();
        known = 1;
        case (test_name)
            "workload":     test_workload();
            "resets":       test_resets();
            "align":        test_align();
            "labels":       test_labels();
            "topology":     test_topology();
            "backpressure": test_backpressure();
            "lanes":        test_lanes();
            default:        known = 0;
        endcase
        if (!known)
            fail($sformatf("unknown test '%s'", test_name));
        if (board.received_count == 0 && known)
            fail("no record was received");
        note($sformatf("%0d records received, %0d core cycles", board.received_count, core_cycles));
        if (rdata_changes > 3)
            fail($sformatf("cfg_rdata changed before the next cfg_ack rise in %0d accesses in all", rdata_changes));
        errors += board.errors;
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

    // watchdog
    initial begin
        real limit;
        limit = 4000.0;
        void'($value$plusargs("watchdog_us=%f", limit));
        #(limit * 1000.0);
        fail("watchdog expired");
        $display("BENCH FAIL");
        $finish;
    end

endmodule
