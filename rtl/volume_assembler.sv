// ============================================================================
// volume_assembler.sv : block top with four lane partitions
// ============================================================================
module volume_assembler (
    // west edge
    input  logic        lane_clk0,
    input  logic        lane_clk1,
    input  logic        lane_clk2,
    input  logic        lane_clk3,
    input  logic        lane_rst_n0,
    input  logic        lane_rst_n1,
    input  logic        lane_rst_n2,
    input  logic        lane_rst_n3,
    input  logic [15:0] lane_data0,
    input  logic [15:0] lane_data1,
    input  logic [15:0] lane_data2,
    input  logic [15:0] lane_data3,

    // north edge
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        cfg_clk,
    input  logic        cfg_rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [19:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [19:0] scan_out,
    input  logic        cfg_req,
    input  logic        cfg_write,
    input  logic [7:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_ack,
    output logic [31:0] cfg_rdata,

    // east edge
    output logic [63:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    output logic        m_axis_tlast,
    input  logic        m_axis_tready
);

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    logic cfg_clock;
    logic core_reset_n;
    logic cfg_reset_n;

    clock_mux u_cfg_clock_mux (
        .func_clk  (cfg_clk),
        .test_clk  (core_clk),
        .test_mode (test_mode),
        .clk_out   (cfg_clock)
    );

    reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_reset_n)
    );

    reset_sync u_cfg_reset_sync (
        .clk       (cfg_clock),
        .rst_in_n  (cfg_rst_n),
        .test_mode (test_mode),
        .rst_out_n (cfg_reset_n)
    );

    // ------------------------------------------------------------------------
    // Lane partitions
    // ------------------------------------------------------------------------

    logic [3:0]       align_tag_valid;
    logic [3:0][7:0]  align_tag;
    logic [3:0]       align_idle;
    logic [3:0]       align_skew_error;
    logic [3:0]       align_underflow;
    logic [3:0]       align_start;
    logic             align_flush;
    logic [3:0]       lane_enabled;

    logic [3:0]       run_valid;
    logic [3:0]       run_ready;
    logic [3:0][7:0]  run_start;
    logic [3:0][7:0]  run_end;
    logic [3:0][19:0] run_sum;
    logic [3:0]       run_last;
    logic [3:0]       run_empty;
    logic [3:0]       run_truncated;
    logic [3:0]       run_partial;

    logic [3:0]       reg_req;
    logic             reg_write;
    logic [4:0]       reg_addr;
    logic [31:0]      reg_wdata;
    logic [3:0]       reg_ack;
    logic [3:0][31:0] reg_rdata;

    lane_slice u_lane0 (
        .lane_clk         (lane_clk0),
        .lane_rst_n       (lane_rst_n0),
        .lane_data        (lane_data0),
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .align_tag_valid  (align_tag_valid[0]),
        .align_tag        (align_tag[0]),
        .align_idle       (align_idle[0]),
        .align_skew_error (align_skew_error[0]),
        .align_underflow  (align_underflow[0]),
        .align_start      (align_start[0]),
        .align_flush      (align_flush),
        .run_valid        (run_valid[0]),
        .run_ready        (run_ready[0]),
        .run_start        (run_start[0]),
        .run_end          (run_end[0]),
        .run_sum          (run_sum[0]),
        .run_last         (run_last[0]),
        .run_empty        (run_empty[0]),
        .run_truncated    (run_truncated[0]),
        .run_partial      (run_partial[0]),
        .reg_req          (reg_req[0]),
        .reg_write        (reg_write),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_ack          (reg_ack[0]),
        .reg_rdata        (reg_rdata[0]),
        .lane_enabled     (lane_enabled[0]),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[3:0]),
        .scan_out         (scan_out[3:0])
    );

    lane_slice u_lane1 (
        .lane_clk         (lane_clk1),
        .lane_rst_n       (lane_rst_n1),
        .lane_data        (lane_data1),
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .align_tag_valid  (align_tag_valid[1]),
        .align_tag        (align_tag[1]),
        .align_idle       (align_idle[1]),
        .align_skew_error (align_skew_error[1]),
        .align_underflow  (align_underflow[1]),
        .align_start      (align_start[1]),
        .align_flush      (align_flush),
        .run_valid        (run_valid[1]),
        .run_ready        (run_ready[1]),
        .run_start        (run_start[1]),
        .run_end          (run_end[1]),
        .run_sum          (run_sum[1]),
        .run_last         (run_last[1]),
        .run_empty        (run_empty[1]),
        .run_truncated    (run_truncated[1]),
        .run_partial      (run_partial[1]),
        .reg_req          (reg_req[1]),
        .reg_write        (reg_write),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_ack          (reg_ack[1]),
        .reg_rdata        (reg_rdata[1]),
        .lane_enabled     (lane_enabled[1]),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[7:4]),
        .scan_out         (scan_out[7:4])
    );

    lane_slice u_lane2 (
        .lane_clk         (lane_clk2),
        .lane_rst_n       (lane_rst_n2),
        .lane_data        (lane_data2),
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .align_tag_valid  (align_tag_valid[2]),
        .align_tag        (align_tag[2]),
        .align_idle       (align_idle[2]),
        .align_skew_error (align_skew_error[2]),
        .align_underflow  (align_underflow[2]),
        .align_start      (align_start[2]),
        .align_flush      (align_flush),
        .run_valid        (run_valid[2]),
        .run_ready        (run_ready[2]),
        .run_start        (run_start[2]),
        .run_end          (run_end[2]),
        .run_sum          (run_sum[2]),
        .run_last         (run_last[2]),
        .run_empty        (run_empty[2]),
        .run_truncated    (run_truncated[2]),
        .run_partial      (run_partial[2]),
        .reg_req          (reg_req[2]),
        .reg_write        (reg_write),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_ack          (reg_ack[2]),
        .reg_rdata        (reg_rdata[2]),
        .lane_enabled     (lane_enabled[2]),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[11:8]),
        .scan_out         (scan_out[11:8])
    );

    lane_slice u_lane3 (
        .lane_clk         (lane_clk3),
        .lane_rst_n       (lane_rst_n3),
        .lane_data        (lane_data3),
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .align_tag_valid  (align_tag_valid[3]),
        .align_tag        (align_tag[3]),
        .align_idle       (align_idle[3]),
        .align_skew_error (align_skew_error[3]),
        .align_underflow  (align_underflow[3]),
        .align_start      (align_start[3]),
        .align_flush      (align_flush),
        .run_valid        (run_valid[3]),
        .run_ready        (run_ready[3]),
        .run_start        (run_start[3]),
        .run_end          (run_end[3]),
        .run_sum          (run_sum[3]),
        .run_last         (run_last[3]),
        .run_empty        (run_empty[3]),
        .run_truncated    (run_truncated[3]),
        .run_partial      (run_partial[3]),
        .reg_req          (reg_req[3]),
        .reg_write        (reg_write),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_ack          (reg_ack[3]),
        .reg_rdata        (reg_rdata[3]),
        .lane_enabled     (lane_enabled[3]),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[15:12]),
        .scan_out         (scan_out[15:12])
    );

    // top chains are stitched after synthesis
    assign scan_out[19:16] = 4'b0000;

    // ------------------------------------------------------------------------
    // Register port and register file
    // ------------------------------------------------------------------------

    logic        request;
    logic        request_write;
    logic [7:0]  request_addr;
    logic [31:0] request_wdata;
    logic        core_ack;
    logic [31:0] core_rdata;

    logic        realign;
    logic [3:0]  lanes_enabled;
    logic        aligned;
    logic [7:0]  started_tag;
    logic        tag_mismatch_event;
    logic        skew_error_event;
    logic [7:0]  plane_number;
    logic        plane_start;
    logic [3:0]  plane_lanes;
    logic        label_drop_event;
    logic        record_drop_event;
    logic        feature_overflow_event;
    logic        record_sent_event;

    register_port u_register_port (
        .cfg_clk       (cfg_clock),
        .cfg_rst_n     (cfg_reset_n),
        .cfg_req       (cfg_req),
        .cfg_write     (cfg_write),
        .cfg_addr      (cfg_addr),
        .cfg_wdata     (cfg_wdata),
        .cfg_ack       (cfg_ack),
        .cfg_rdata     (cfg_rdata),
        .request       (request),
        .request_write (request_write),
        .request_addr  (request_addr),
        .request_wdata (request_wdata),
        .core_ack      (core_ack),
        .core_rdata    (core_rdata)
    );

    register_file u_register_file (
        .clk                    (core_clk),
        .rst_n                  (core_reset_n),
        .request                (request),
        .request_write          (request_write),
        .request_addr           (request_addr),
        .request_wdata          (request_wdata),
        .core_ack               (core_ack),
        .core_rdata             (core_rdata),
        .reg_req                (reg_req),
        .reg_write              (reg_write),
        .reg_addr               (reg_addr),
        .reg_wdata              (reg_wdata),
        .reg_ack                (reg_ack),
        .reg_rdata              (reg_rdata),
        .realign                (realign),
        .lanes_enabled          (lanes_enabled),
        .aligned                (aligned),
        .started_tag            (started_tag),
        .line_started           (plane_start),
        .tag_mismatch_event     (tag_mismatch_event),
        .skew_error_event       (skew_error_event),
        .label_drop_event       (label_drop_event),
        .record_drop_event      (record_drop_event),
        .feature_overflow_event (feature_overflow_event),
        .record_sent_event      (record_sent_event)
    );

    // ------------------------------------------------------------------------
    // Lane alignment
    // ------------------------------------------------------------------------

    lane_aligner u_lane_aligner (
        .clk                (core_clk),
        .rst_n              (core_reset_n),
        .align_tag_valid    (align_tag_valid),
        .align_tag          (align_tag),
        .align_idle         (align_idle),
        .align_skew_error   (align_skew_error),
        .align_underflow    (align_underflow),
        .lane_enabled       (lane_enabled),
        .align_start        (align_start),
        .align_flush        (align_flush),
        .realign            (realign),
        .lanes_enabled      (lanes_enabled),
        .aligned            (aligned),
        .started_tag        (started_tag),
        .tag_mismatch_event (tag_mismatch_event),
        .skew_error_event   (skew_error_event),
        .plane_number       (plane_number),
        .plane_start        (plane_start),
        .plane_lanes        (plane_lanes)
    );

    // ------------------------------------------------------------------------
    // Labeling core
    // ------------------------------------------------------------------------


    logic         item_valid;
    logic         item_ready;
    logic         item_plane_end;
    logic [1:0]   item_lane;
    logic [7:0]   item_start;
    logic [7:0]   item_end;
    logic [19:0]  item_sum;
    logic [7:0]   item_plane;
    logic         item_lossy;

    logic         row_a_men;
    logic         row_a_wen;
    logic         row_a_ren;
    logic [7:0]   row_a_addr;
    logic [31:0]  row_a_din;
    logic [31:0]  row_a_dout;
    logic         row_b_men;
    logic         row_b_wen;
    logic         row_b_ren;
    logic [7:0]   row_b_addr;
    logic [31:0]  row_b_din;
    logic [31:0]  row_b_dout;

    logic         find_valid;
    logic [7:0]   find_label;
    logic         find_skip;
    logic [17:0]  find_tag;
    logic         find_flush;
    logic         result_valid;
    logic [7:0]   result_root;
    logic         result_skip;
    logic [17:0]  result_tag;
    logic         write_valid;
    logic [7:0]   write_address;
    logic [15:0]  write_data;
    logic         link_valid;
    logic [7:0]   link_loser;
    logic [7:0]   link_winner;

    logic         merge_a_men;
    logic         merge_a_wen;
    logic         merge_a_ren;
    logic [7:0]   merge_a_addr;
    logic [15:0]  merge_a_din;
    logic [15:0]  merge_a_dout;
    logic         merge_b_men;
    logic         merge_b_wen;
    logic         merge_b_ren;
    logic [7:0]   merge_b_addr;
    logic [15:0]  merge_b_din;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0]  merge_b_dout;
    /* verilator lint_on UNUSEDSIGNAL */

    logic         offer_valid;
    logic [7:0]   offer_label;
    logic         offer_take;
    logic         free_valid;
    logic [7:0]   free_label;
    logic [255:0] free_mask;
    logic [255:0] free_map;

    logic         mark_valid;
    logic [1:0]   mark_lane;
    logic         mark_west;
    logic         mark_east;
    logic [7:0]   mark_label;
    logic         stitch_clear;
    logic         union_valid;
    logic [7:0]   union_west;
    logic [7:0]   union_east;
    logic         union_done;
    logic         stitch_busy;

    logic         op_valid;
    logic         op_ready;
    logic         op_new;
    logic         op_update;
    logic         op_merge;
    logic         op_close;
    logic         op_plane_end;
    logic [7:0]   op_label_a;
    logic [7:0]   op_label_b;
    logic [7:0]   op_plane;
    logic [1:0]   op_lane;
    logic [7:0]   op_start;
    logic [7:0]   op_end;
    logic [19:0]  op_sum;
    logic         op_lossy;
    logic         feature_idle;

    logic         feature_lo_men;
    logic         feature_lo_wen;
    logic         feature_lo_ren;
    logic [7:0]   feature_lo_addr;
    logic [63:0]  feature_lo_din;
    logic [63:0]  feature_lo_dout;
    logic         feature_hi_men;
    logic         feature_hi_wen;
    logic         feature_hi_ren;
    logic [7:0]   feature_hi_addr;
    logic [63:0]  feature_hi_din;
    logic [63:0]  feature_hi_dout;

    logic         record_valid;
    logic [127:0] record_data;
    logic         close_credit;
    logic         close_issue;
    logic         close_alone;

    run_arbiter u_run_arbiter (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .lane_enabled   (plane_lanes),
        .plane_start    (plane_start),
        .plane_number   (plane_number),
        .run_valid      (run_valid),
        .run_ready      (run_ready),
        .run_start      (run_start),
        .run_end        (run_end),
        .run_sum        (run_sum),
        .run_last       (run_last),
        .run_empty      (run_empty),
        .run_truncated  (run_truncated),
        .run_partial    (run_partial),
        .item_valid     (item_valid),
        .item_ready     (item_ready),
        .item_plane_end (item_plane_end),
        .item_lane      (item_lane),
        .item_start     (item_start),
        .item_end       (item_end),
        .item_sum       (item_sum),
        .item_plane     (item_plane),
        .item_lossy     (item_lossy)
    );

    labeler u_labeler (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .item_valid     (item_valid),
        .item_ready     (item_ready),
        .item_plane_end (item_plane_end),
        .item_lane      (item_lane),
        .item_start     (item_start),
        .item_end       (item_end),
        .item_sum       (item_sum),
        .item_plane     (item_plane),
        .item_lossy     (item_lossy),
        .row_a_men      (row_a_men),
        .row_a_wen      (row_a_wen),
        .row_a_ren      (row_a_ren),
        .row_a_addr     (row_a_addr),
        .row_a_din      (row_a_din),
        .row_a_dout     (row_a_dout),
        .row_b_men      (row_b_men),
        .row_b_wen      (row_b_wen),
        .row_b_ren      (row_b_ren),
        .row_b_addr     (row_b_addr),
        .row_b_din      (row_b_din),
        .row_b_dout     (row_b_dout),
        .find_valid     (find_valid),
        .find_label     (find_label),
        .find_skip      (find_skip),
        .find_tag       (find_tag),
        .find_flush     (find_flush),
        .result_valid   (result_valid),
        .result_root    (result_root),
        .result_skip    (result_skip),
        .result_tag     (result_tag),
        .write_valid    (write_valid),
        .write_address  (write_address),
        .write_data     (write_data),
        .link_valid     (link_valid),
        .link_loser     (link_loser),
        .link_winner    (link_winner),
        .offer_valid    (offer_valid),
        .offer_label    (offer_label),
        .offer_take     (offer_take),
        .free_valid     (free_valid),
        .free_label     (free_label),
        .free_mask      (free_mask),
        .free_map       (free_map),
        .mark_valid     (mark_valid),
        .mark_lane      (mark_lane),
        .mark_west      (mark_west),
        .mark_east      (mark_east),
        .mark_label     (mark_label),
        .stitch_clear   (stitch_clear),
        .union_valid    (union_valid),
        .union_west     (union_west),
        .union_east     (union_east),
        .union_done     (union_done),
        .stitch_busy    (stitch_busy),
        .op_valid       (op_valid),
        .op_ready       (op_ready),
        .op_new         (op_new),
        .op_update      (op_update),
        .op_merge       (op_merge),
        .op_close       (op_close),
        .op_plane_end   (op_plane_end),
        .op_label_a     (op_label_a),
        .op_label_b     (op_label_b),
        .op_plane       (op_plane),
        .op_lane        (op_lane),
        .op_start       (op_start),
        .op_end         (op_end),
        .op_sum         (op_sum),
        .op_lossy       (op_lossy),
        .feature_idle   (feature_idle),
        .close_credit   (close_credit),
        .close_issue    (close_issue),
        .close_alone    (close_alone),
        .label_drop     (label_drop_event),
        .record_drop    (record_drop_event)
    );

    seam_stitcher u_seam_stitcher (
        .clk         (core_clk),
        .rst_n       (core_reset_n),
        .mark_valid  (mark_valid),
        .mark_lane   (mark_lane),
        .mark_west   (mark_west),
        .mark_east   (mark_east),
        .mark_label  (mark_label),
        .link_valid  (link_valid),
        .link_loser  (link_loser),
        .link_winner (link_winner),
        .clear       (stitch_clear),
        .union_valid (union_valid),
        .union_west  (union_west),
        .union_east  (union_east),
        .union_done  (union_done),
        .busy        (stitch_busy)
    );

    merge_table u_merge_table (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .find_valid    (find_valid),
        .find_label    (find_label),
        .find_skip     (find_skip),
        .find_tag      (find_tag),
        .flush         (find_flush),
        .result_valid  (result_valid),
        .result_root   (result_root),
        .result_skip   (result_skip),
        .result_tag    (result_tag),
        .write_valid   (write_valid),
        .write_address (write_address),
        .write_data    (write_data),
        .merge_a_men   (merge_a_men),
        .merge_a_wen   (merge_a_wen),
        .merge_a_ren   (merge_a_ren),
        .merge_a_addr  (merge_a_addr),
        .merge_a_din   (merge_a_din),
        .merge_a_dout  (merge_a_dout),
        .merge_b_men   (merge_b_men),
        .merge_b_wen   (merge_b_wen),
        .merge_b_ren   (merge_b_ren),
        .merge_b_addr  (merge_b_addr),
        .merge_b_din   (merge_b_din)
    );

    label_allocator u_label_allocator (
        .clk         (core_clk),
        .rst_n       (core_reset_n),
        .offer_valid (offer_valid),
        .offer_label (offer_label),
        .take        (offer_take),
        .free_valid  (free_valid),
        .free_label  (free_label),
        .free_mask   (free_mask),
        .free_map    (free_map)
    );

    feature_accumulator u_feature_accumulator (
        .clk              (core_clk),
        .rst_n            (core_reset_n),
        .op_valid         (op_valid),
        .op_ready         (op_ready),
        .op_new           (op_new),
        .op_update        (op_update),
        .op_merge         (op_merge),
        .op_close         (op_close),
        .op_plane_end     (op_plane_end),
        .op_label_a       (op_label_a),
        .op_label_b       (op_label_b),
        .op_plane         (op_plane),
        .op_lane          (op_lane),
        .op_start         (op_start),
        .op_end           (op_end),
        .op_sum           (op_sum),
        .op_lossy         (op_lossy),
        .feature_lo_men   (feature_lo_men),
        .feature_lo_wen   (feature_lo_wen),
        .feature_lo_ren   (feature_lo_ren),
        .feature_lo_addr  (feature_lo_addr),
        .feature_lo_din   (feature_lo_din),
        .feature_lo_dout  (feature_lo_dout),
        .feature_hi_men   (feature_hi_men),
        .feature_hi_wen   (feature_hi_wen),
        .feature_hi_ren   (feature_hi_ren),
        .feature_hi_addr  (feature_hi_addr),
        .feature_hi_din   (feature_hi_din),
        .feature_hi_dout  (feature_hi_dout),
        .record_valid     (record_valid),
        .record_data      (record_data),
        .feature_overflow (feature_overflow_event),
        .idle             (feature_idle)
    );

    record_output u_record_output (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .record_valid  (record_valid),
        .record_data   (record_data),
        .close_issue   (close_issue),
        .close_alone   (close_alone),
        .close_credit  (close_credit),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tready (m_axis_tready),
        .records_sent  (record_sent_event)
    );

    // ------------------------------------------------------------------------
    // Macros
    // ------------------------------------------------------------------------

    sram_1p_256x32 u_row_a (
        .clk  (core_clk),
        .men  (row_a_men),
        .wen  (row_a_wen),
        .ren  (row_a_ren),
        .addr (row_a_addr),
        .din  (row_a_din),
        .dout (row_a_dout)
    );

    sram_1p_256x32 u_row_b (
        .clk  (core_clk),
        .men  (row_b_men),
        .wen  (row_b_wen),
        .ren  (row_b_ren),
        .addr (row_b_addr),
        .din  (row_b_din),
        .dout (row_b_dout)
    );

    sram_2p_256x16 u_merge (
        .clk    (core_clk),
        .a_men  (merge_a_men),
        .a_wen  (merge_a_wen),
        .a_ren  (merge_a_ren),
        .a_addr (merge_a_addr),
        .a_din  (merge_a_din),
        .a_dout (merge_a_dout),
        .b_men  (merge_b_men),
        .b_wen  (merge_b_wen),
        .b_ren  (merge_b_ren),
        .b_addr (merge_b_addr),
        .b_din  (merge_b_din),
        .b_dout (merge_b_dout)
    );

    sram_1p_256x64 u_feature_lo (
        .clk  (core_clk),
        .men  (feature_lo_men),
        .wen  (feature_lo_wen),
        .ren  (feature_lo_ren),
        .addr (feature_lo_addr),
        .din  (feature_lo_din),
        .dout (feature_lo_dout)
    );

    sram_1p_256x64 u_feature_hi (
        .clk  (core_clk),
        .men  (feature_hi_men),
        .wen  (feature_hi_wen),
        .ren  (feature_hi_ren),
        .addr (feature_hi_addr),
        .din  (feature_hi_din),
        .dout (feature_hi_dout)
    );

endmodule
