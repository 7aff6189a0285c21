// ============================================================================
// record_output.sv : cell record queue and AXI4-Stream beats
// ============================================================================
module record_output (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         record_valid,
    input  logic [127:0] record_data,
    input  logic         close_issue,
    input  logic         close_alone,
    output logic         close_credit,
    output logic [63:0]  m_axis_tdata,
    output logic         m_axis_tvalid,
    output logic         m_axis_tlast,
    input  logic         m_axis_tready,
    output logic         records_sent
);

    localparam int QUEUE_DEPTH = 4;

    logic [127:0] queue [QUEUE_DEPTH];
    logic [1:0]   write_pointer;
    logic [1:0]   read_pointer;
    logic [2:0]   queue_count;
    logic [2:0]   in_flight;
    logic         high_half;
    logic [127:0] head;
    logic         head_valid;
    logic         beat_load;
    logic         pop;
    logic [2:0]   queue_count_next;
    logic [2:0]   in_flight_next;

    // queue head, or the arriving record when the queue is empty
    assign head_valid = (queue_count != 3'd0) || record_valid;
    assign head       = (queue_count != 3'd0) ? queue[read_pointer] : record_data;

    assign beat_load = !m_axis_tvalid || m_axis_tready;
    assign pop       = beat_load && head_valid && high_half;

    assign queue_count_next = queue_count + {2'd0, record_valid} - {2'd0, pop};
    assign in_flight_next   = in_flight + {2'd0, close_issue} - {2'd0, record_valid};

    // record queue
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < QUEUE_DEPTH; i++) begin
                queue[i] <= '0;
            end
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            queue_count   <= 3'd0;
            in_flight     <= 3'd0;
        end else begin
            if (record_valid) begin
                queue[write_pointer] <= record_data;
                write_pointer        <= write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            queue_count <= queue_count_next;
            in_flight   <= in_flight_next;
        end
    end

    // Credit counts records in flight from the feature pipeline, so the
    // queue always has room when a record arrives. An arriving record moves
    // from in flight to queued, so the sum takes only the close and the pop,
    // and m_axis_tready, which comes late, picks one of two compares.
    logic [3:0] committed;

    assign committed = {1'b0, queue_count} + {1'b0, in_flight} + {3'd0, close_issue};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            close_credit <= 1'b1;
        end else begin
            close_credit <= pop ? (committed <= 4'(QUEUE_DEPTH)) : (committed < 4'(QUEUE_DEPTH));
        end
    end

    // output beats
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_tdata  <= 64'd0;
            m_axis_tvalid <= 1'b0;
            m_axis_tlast  <= 1'b0;
            high_half     <= 1'b0;
            records_sent  <= 1'b0;
        end else begin
            // The data register loads on every free beat, and an idle beat
            // clears it, so the bus stays quiet and the late m_axis_tready
            // only enables it.
            if (beat_load) begin
                m_axis_tvalid <= head_valid;
                m_axis_tdata  <= !head_valid ? 64'd0 : (high_half ? head[127:64] : head[63:0]);
                if (head_valid) begin
                    m_axis_tlast <= high_half;
                    high_half    <= !high_half;
                end
            end
            records_sent <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
        end
    end

    // queue and credit bounds
    assert property (@(posedge clk) disable iff (!rst_n)
        record_valid |-> in_flight != 3'd0);
    assert property (@(posedge clk) disable iff (!rst_n)
        close_issue |-> close_credit);
    assert property (@(posedge clk) disable iff (!rst_n)
        (queue_count + in_flight) <= 3'(QUEUE_DEPTH));

    // quiet bus while idle
    assert property (@(posedge clk) disable iff (!rst_n)
        !m_axis_tvalid |-> m_axis_tdata == 64'd0);

    // An uncontended close reaches the host within 12 cycles: the check runs
    // 12 cycles after the close and needs m_axis_tready high over the window.
    logic last_beat;
    assign last_beat = m_axis_tvalid && m_axis_tready && m_axis_tlast;

    assert property (@(posedge clk) disable iff (!rst_n)
        ($past(close_issue && close_alone && queue_count == 3'd0 && in_flight == 3'd0 && !m_axis_tvalid, 12)
         && m_axis_tready && $past(m_axis_tready, 1) && $past(m_axis_tready, 2)
         && $past(m_axis_tready, 3) && $past(m_axis_tready, 4) && $past(m_axis_tready, 5)
         && $past(m_axis_tready, 6) && $past(m_axis_tready, 7) && $past(m_axis_tready, 8)
         && $past(m_axis_tready, 9) && $past(m_axis_tready, 10) && $past(m_axis_tready, 11))
        |-> (last_beat || $past(last_beat, 1) || $past(last_beat, 2) || $past(last_beat, 3)
             || $past(last_beat, 4) || $past(last_beat, 5) || $past(last_beat, 6)
             || $past(last_beat, 7) || $past(last_beat, 8) || $past(last_beat, 9)
             || $past(last_beat, 10) || $past(last_beat, 11)));

endmodule
