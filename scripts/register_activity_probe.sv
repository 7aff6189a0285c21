// ============================================================================
// register_activity_probe.sv : register change counters and imaging window
// ============================================================================

package register_activity;

    bit inside_window = 0;

endpackage

// ----------------------------------------------------------------------------
// Window and register-port reads
// ----------------------------------------------------------------------------

// The window is given in ns by +activity_from_ns and +activity_to_ns. The
// REG_PLANE_COUNT reads are reported so that the window can be checked
// against the sustained phase that they enclose.
module register_activity_window;

    localparam logic [7:0] REG_PLANE_COUNT = 8'h08;

    real     from_ns = -1.0;
    real     to_ns   = -1.0;
    realtime request_at = 0;
    int      reads = 0;

    initial begin
        if (!$value$plusargs("activity_from_ns=%f", from_ns) || !$value$plusargs("activity_to_ns=%f", to_ns)
            || from_ns < 0.0 || to_ns <= from_ns) begin
            $display("ACTIVITY_ERROR no window: +activity_from_ns and +activity_to_ns are needed, from before to");
        end else begin
            $display("ACTIVITY_WINDOW %0.3f %0.3f", from_ns, to_ns);
            #(from_ns);
            register_activity::inside_window = 1;
            #(to_ns - from_ns);
            register_activity::inside_window = 0;
        end
    end

    always @(posedge volume_assembler_tb.dut.cfg_req)
        request_at = $realtime;

    always @(posedge volume_assembler_tb.dut.cfg_ack) begin
        if (volume_assembler_tb.dut.cfg_req && !volume_assembler_tb.dut.cfg_write
            && volume_assembler_tb.dut.cfg_addr == REG_PLANE_COUNT) begin
            reads++;
            $display("ACTIVITY_READ %0d %0.3f %0.3f %0d", reads, request_at, $realtime,
                     volume_assembler_tb.dut.cfg_rdata);
        end
    end

    final
        $display("ACTIVITY_END %0.3f", $realtime);

endmodule

bind volume_assembler_tb register_activity_window activity_window ();

// ----------------------------------------------------------------------------
// Counters
// ----------------------------------------------------------------------------

// Each counter samples its register on the rising edge of the ungated clock
// of its domain, before the edge's own updates land. A change at edge n is
// therefore the load of edge n-1, which moves no fraction.
module register_activity_vector #(
    parameter int    BITS = 1,
    parameter string NAME = ""
) (
    input logic            clk,
    input logic [BITS-1:0] value
);

    logic [BITS-1:0] previous;
    bit              primed = 0;
    longint          cycles [2]  = '{default: 0};
    longint          changes [2] = '{default: 0};
    longint          toggles [2] = '{default: 0};

    always @(posedge clk) begin
        int span;
        for (span = 0; span < 2; span++) begin
            if (span == 0 && !register_activity::inside_window)
                continue;
            cycles[span]++;
            if (primed && value != previous) begin
                changes[span]++;
                toggles[span] += $countones(value ^ previous);
            end
        end
        previous = value;
        primed   = 1;
    end

    final
        $display("ACTIVITY %m %s %0d 1 %0d %0d %0d %0d %0d %0d", NAME, BITS, cycles[0], changes[0], toggles[0],
                 cycles[1], changes[1], toggles[1]);

endmodule

module register_activity_array #(
    parameter int    BITS    = 1,
    parameter int    ENTRIES = 1,
    parameter string NAME    = ""
) (
    input logic            clk,
    input logic [BITS-1:0] value [ENTRIES]
);

    logic [BITS-1:0] previous [ENTRIES];
    bit              primed = 0;
    longint          cycles [2]  = '{default: 0};
    longint          changes [2] = '{default: 0};
    longint          toggles [2] = '{default: 0};
    longint          entry_changes [2][ENTRIES];
    string           path;

    initial
        for (int span = 0; span < 2; span++)
            foreach (entry_changes[span][i])
                entry_changes[span][i] = 0;

    always @(posedge clk) begin
        int span;
        for (span = 0; span < 2; span++) begin
            if (span == 0 && !register_activity::inside_window)
                continue;
            cycles[span]++;
            if (primed && value != previous) begin
                changes[span]++;
                for (int i = 0; i < ENTRIES; i++) begin
                    if (value[i] != previous[i]) begin
                        entry_changes[span][i]++;
                        toggles[span] += $countones(value[i] ^ previous[i]);
                    end
                end
            end
        end
        previous = value;
        primed   = 1;
    end

    final begin
        path = $sformatf("%m");
        $display("ACTIVITY %s %s %0d %0d %0d %0d %0d %0d %0d %0d", path, NAME, BITS, ENTRIES, cycles[0], changes[0],
                 toggles[0], cycles[1], changes[1], toggles[1]);
        for (int i = 0; i < ENTRIES; i++)
            $display("ACTIVITY_ENTRY %s %0d %0d %0d", path, i, entry_changes[0][i], entry_changes[1][i]);
    end

endmodule

// entries are numbered outer index first
module register_activity_array2 #(
    parameter int    BITS  = 1,
    parameter int    OUTER = 1,
    parameter int    INNER = 1,
    parameter string NAME  = ""
) (
    input logic            clk,
    input logic [BITS-1:0] value [OUTER][INNER]
);

    logic [BITS-1:0] previous [OUTER][INNER];
    bit              primed = 0;
    longint          cycles [2]  = '{default: 0};
    longint          changes [2] = '{default: 0};
    longint          toggles [2] = '{default: 0};
    longint          entry_changes [2][OUTER * INNER];
    string           path;

    initial
        for (int span = 0; span < 2; span++)
            foreach (entry_changes[span][i])
                entry_changes[span][i] = 0;

    always @(posedge clk) begin
        int span;
        for (span = 0; span < 2; span++) begin
            if (span == 0 && !register_activity::inside_window)
                continue;
            cycles[span]++;
            if (primed && value != previous) begin
                changes[span]++;
                for (int i = 0; i < OUTER; i++) begin
                    for (int j = 0; j < INNER; j++) begin
                        if (value[i][j] != previous[i][j]) begin
                            entry_changes[span][i * INNER + j]++;
                            toggles[span] += $countones(value[i][j] ^ previous[i][j]);
                        end
                    end
                end
            end
        end
        previous = value;
        primed   = 1;
    end

    final begin
        path = $sformatf("%m");
        $display("ACTIVITY %s %s %0d %0d %0d %0d %0d %0d %0d %0d", path, NAME, BITS, OUTER * INNER, cycles[0], changes[0],
                 toggles[0], cycles[1], changes[1], toggles[1]);
        for (int i = 0; i < OUTER * INNER; i++)
            $display("ACTIVITY_ENTRY %s %0d %0d %0d", path, i, entry_changes[0][i], entry_changes[1][i]);
    end

endmodule
