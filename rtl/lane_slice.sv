// ============================================================================
// lane_slice.sv : one lane partition from PHY words to runs
// ============================================================================
module lane_slice #(
    parameter int DESKEW_DEPTH = va_pkg::DESKEW_DEPTH
) (
    // west edge
    input  logic        lane_clk,
    input  logic        lane_rst_n,
    input  logic [15:0] lane_data,

    // east edge
    input  logic        core_clk,
    input  logic        core_rst_n,

    // alignment
    output logic        align_tag_valid,
    output logic [7:0]  align_tag,
    output logic        align_idle,
    output logic        align_skew_error,
    output logic        align_underflow,
    input  logic        align_start,
    input  logic        align_flush,

    // run records
    output logic        run_valid,
    input  logic        run_ready,
    output logic [7:0]  run_start,
    output logic [7:0]  run_end,
    output logic [19:0] run_sum,
    output logic        run_last,
    output logic        run_empty,
    output logic        run_truncated,
    output logic        run_partial,

    // register bus
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [4:0]  reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    output logic        lane_enabled,

    // scan
    input  logic        test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]  scan_out
);

    // clocks and resets
    logic         lane_clock;
    /* verilator lint_off SYNCASYNCNET */
    logic         core_reset_n;
    /* verilator lint_on SYNCASYNCNET */
    logic         front_reset_n;
    logic         front_running;

    // port input registers
    logic         align_start_q;
    logic         align_flush_q;
    logic         run_ready_q;
    logic         reg_req_q;
    logic         reg_write_q;
    logic [4:0]   reg_addr_q;
    logic [31:0]  reg_wdata_q;

    // lane registers
    logic         enable;
    logic [11:0]  threshold;
    logic [191:0] shear;
    logic         register_restart;
    logic         restart;
    logic         watermark_restart;
    logic         table_request;
    logic         table_write;
    logic [7:0]   table_address;
    logic [31:0]  table_wdata;
    logic         table_done;
    logic [31:0]  table_rdata;

    // elastic buffer
    logic         buffer_valid;
    logic         buffer_ready;
    logic [16:0]  buffer_entry;
    logic [4:0]   occupancy;
    logic [4:0]   watermark_min;
    logic [4:0]   watermark_max;
    logic         lane_locked;
    logic         overflow_event;
    logic         framing_event;

    // marker detect and deskew
    logic         deskew_push;
    logic [15:0]  deskew_push_word;
    logic         tag_load;
    logic [7:0]   tag_value;
    logic         deskew_pop;
    logic [15:0]  deskew_head;
    logic         deskew_empty;
    logic         deskew_full;
    logic         tag_valid;
    logic [7:0]   queued_tag;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [6:0]   words_waiting;
    logic         line_first;
    logic         line_last;
    /* verilator lint_on UNUSEDSIGNAL */
    logic         skew_error;

    // unpack
    logic         unpack_start;
    logic         start_taken;
    logic         flush_apply;
    logic         unpack_ready;
    logic         underflow;
    logic         underflow_event;
    logic         pixel_valid;
    logic [11:0]  pixel;
    logic [7:0]   pixel_column;

    // correction
    logic         corrected_valid;
    logic [11:0]  corrected_pixel;
    logic [7:0]   corrected_column;
    logic         table_men;
    logic         table_wen;
    logic         table_ren;
    logic [7:0]   table_addr;
    logic [31:0]  table_din;
    logic [31:0]  table_dout;

    // ring banks
    logic [2:0]   line_index;
    logic         read_valid;
    logic         read_bank;
    logic [7:0]   read_address;
    logic         held_valid;
    logic         held_bank;
    logic         ring0_men;
    logic         ring0_wen;
    logic         ring0_ren;
    logic [7:0]   ring0_addr;
    logic [63:0]  ring0_din;
    logic [63:0]  ring0_dout;
    logic         ring1_men;
    logic         ring1_wen;
    logic         ring1_ren;
    logic [7:0]   ring1_addr;
    logic [63:0]  ring1_din;
    logic [63:0]  ring1_dout;

    // extractor events
    logic [1:0]   drop_event;
    logic         truncate_event;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    // scan shift clocks the lane domain from core_clk
    clock_mux u_lane_clock_mux (
        .func_clk  (lane_clk),
        .test_clk  (core_clk),
        .test_mode (test_mode),
        .clk_out   (lane_clock)
    );

    reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_reset_n)
    );

    // chains are stitched after synthesis
    assign scan_out = 4'd0;

    // ========================================================================
    // Port registers
    // ========================================================================

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            align_start_q <= 1'b0;
            align_flush_q <= 1'b0;
            run_ready_q   <= 1'b0;
            reg_req_q     <= 1'b0;
            reg_write_q   <= 1'b0;
            reg_addr_q    <= '0;
            reg_wdata_q   <= '0;
        end else begin
            align_start_q <= align_start;
            align_flush_q <= align_flush;
            run_ready_q   <= run_ready;
            reg_req_q     <= reg_req;
            reg_write_q   <= reg_write;
            reg_addr_q    <= reg_addr;
            reg_wdata_q   <= reg_wdata;
        end
    end

    // the five alignment outputs leave on one stage
    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            align_tag_valid  <= 1'b0;
            align_tag        <= '0;
            align_idle       <= 1'b0;
            align_skew_error <= 1'b0;
            align_underflow  <= 1'b0;
            lane_enabled     <= 1'b0;
        end else begin
            align_tag_valid  <= tag_valid;
            align_tag        <= queued_tag;
            align_idle       <= unpack_ready;
            align_skew_error <= skew_error;
            align_underflow  <= underflow;
            lane_enabled     <= enable;
        end
    end

    // ========================================================================
    // Registers
    // ========================================================================

    lane_registers u_lane_registers (
        .clk                 (core_clk),
        .rst_n               (core_reset_n),
        .reg_req             (reg_req_q),
        .reg_write           (reg_write_q),
        .reg_addr            (reg_addr_q),
        .reg_wdata           (reg_wdata_q),
        .reg_ack             (reg_ack),
        .reg_rdata           (reg_rdata),
        .enable              (enable),
        .threshold           (threshold),
        .shear               (shear),
        .restart             (register_restart),
        .table_request       (table_request),
        .table_write         (table_write),
        .table_address       (table_address),
        .table_wdata         (table_wdata),
        .table_done          (table_done),
        .table_rdata         (table_rdata),
        .watermark_restart   (watermark_restart),
        .watermark_min       (watermark_min),
        .watermark_max       (watermark_max),
        .occupancy           (occupancy),
        .locked              (lane_locked),
        .tag_valid           (tag_valid),
        .queued_tag          (queued_tag),
        .overflow_event      (overflow_event),
        .underflow_event     (underflow_event),
        .framing_error_event (framing_event),
        .run_drop_event      (drop_event),
        .truncate_event      (truncate_event),
        .line_start          (start_taken)
    );

    // ========================================================================
    // Front end
    // ========================================================================

    elastic_buffer u_elastic_buffer (
        .lane_clk          (lane_clock),
        .lane_rst_n        (lane_rst_n),
        .lane_data         (lane_data),
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_n),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .front_rst_n       (front_reset_n),
        .lane_enable       (enable),
        .read_valid        (buffer_valid),
        .read_ready        (buffer_ready),
        .read_entry        (buffer_entry),
        .occupancy         (occupancy),
        .watermark_restart (watermark_restart),
        .watermark_min     (watermark_min),
        .watermark_max     (watermark_max),
        .lane_locked       (lane_locked),
        .overflow_event    (overflow_event),
        .framing_event     (framing_event)
    );

    marker_detect u_marker_detect (
        .clk         (core_clk),
        .rst_n       (front_reset_n),
        .entry_valid (buffer_valid),
        .entry       (buffer_entry),
        .entry_ready (buffer_ready),
        .fifo_full   (deskew_full),
        .tag_valid   (tag_valid),
        .flush       (flush_apply),
        .push        (deskew_push),
        .push_word   (deskew_push_word),
        .tag_load    (tag_load),
        .tag_value   (tag_value)
    );

    deskew_fifo #(
        .DESKEW_DEPTH (DESKEW_DEPTH)
    ) u_deskew_fifo (
        .clk           (core_clk),
        .rst_n         (front_reset_n),
        .scan_en       (scan_en),
        .push          (deskew_push),
        .push_word     (deskew_push_word),
        .pop           (deskew_pop),
        .head_word     (deskew_head),
        .empty         (deskew_empty),
        .full          (deskew_full),
        .tag_load      (tag_load),
        .tag_value     (tag_value),
        .start         (start_taken),
        .flush         (flush_apply),
        .tag_valid     (tag_valid),
        .tag           (queued_tag),
        .words_waiting (words_waiting),
        .skew_error    (skew_error)
    );

    // disabled lanes ignore starts
    assign unpack_start = align_start_q && enable;

    pixel_unpack u_pixel_unpack (
        .clk             (core_clk),
        .rst_n           (front_reset_n),
        .align_start     (unpack_start),
        .align_flush     (align_flush_q),
        .tag_valid       (tag_valid),
        .start_taken     (start_taken),
        .flush_apply     (flush_apply),
        .fifo_empty      (deskew_empty),
        .fifo_word       (deskew_head),
        .fifo_pop        (deskew_pop),
        .ready           (unpack_ready),
        .underflow       (underflow),
        .underflow_event (underflow_event),
        .pixel_valid     (pixel_valid),
        .pixel           (pixel),
        .pixel_column    (pixel_column),
        .line_first      (line_first),
        .line_last       (line_last)
    );

    // ========================================================================
    // Back end
    // ========================================================================

    column_correction u_column_correction (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .pixel_valid   (pixel_valid),
        .pixel         (pixel),
        .pixel_column  (pixel_column),
        .out_valid     (corrected_valid),
        .out_pixel     (corrected_pixel),
        .out_column    (corrected_column),
        .table_request (table_request),
        .table_write   (table_write),
        .table_address (table_address),
        .table_wdata   (table_wdata),
        .table_done    (table_done),
        .table_rdata   (table_rdata),
        .table_men     (table_men),
        .table_wen     (table_wen),
        .table_ren     (table_ren),
        .table_addr    (table_addr),
        .table_din     (table_din),
        .table_dout    (table_dout)
    );

    shear_writer u_shear_writer (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .pixel_valid  (corrected_valid),
        .pixel        (corrected_pixel),
        .pixel_column (corrected_column),
        .shear        (shear),
        .line_index   (line_index),
        .read_valid   (read_valid),
        .read_bank    (read_bank),
        .read_address (read_address),
        .held_valid   (held_valid),
        .held_bank    (held_bank),
        .ring0_men    (ring0_men),
        .ring0_wen    (ring0_wen),
        .ring0_ren    (ring0_ren),
        .ring0_addr   (ring0_addr),
        .ring0_din    (ring0_din),
        .ring1_men    (ring1_men),
        .ring1_wen    (ring1_wen),
        .ring1_ren    (ring1_ren),
        .ring1_addr   (ring1_addr),
        .ring1_din    (ring1_din)
    );

    // A lane reset cuts the line being written, so it restarts the count of
    // fully written rows like a realign does, whatever the top does next.
    always_ff @(posedge core_clk or negedge front_reset_n) begin
        if (!front_reset_n) begin
            front_running <= 1'b0;
        end else begin
            front_running <= 1'b1;
        end
    end

    assign restart = register_restart || align_flush_q || !front_running;

    run_extractor u_run_extractor (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .enable         (enable),
        .restart        (restart),
        .line_start     (start_taken),
        .line_index     (line_index),
        .threshold      (threshold),
        .read_valid     (read_valid),
        .read_bank      (read_bank),
        .read_address   (read_address),
        .held_valid     (held_valid),
        .held_bank      (held_bank),
        .ring0_dout     (ring0_dout),
        .ring1_dout     (ring1_dout),
        .ready          (run_ready_q),
        .run_valid      (run_valid),
        .run_start      (run_start),
        .run_end        (run_end),
        .run_sum        (run_sum),
        .run_last       (run_last),
        .run_empty      (run_empty),
        .run_truncated  (run_truncated),
        .run_partial    (run_partial),
        .drop_event     (drop_event),
        .truncate_event (truncate_event)
    );

    // ========================================================================
    // Macros
    // ========================================================================

    sram_1p_256x32 u_table (
        .clk  (core_clk),
        .men  (table_men),
        .wen  (table_wen),
        .ren  (table_ren),
        .addr (table_addr),
        .din  (table_din),
        .dout (table_dout)
    );

    sram_1p_256x64 u_ring0 (
        .clk  (core_clk),
        .men  (ring0_men),
        .wen  (ring0_wen),
        .ren  (ring0_ren),
        .addr (ring0_addr),
        .din  (ring0_din),
        .dout (ring0_dout)
    );

    sram_1p_256x64 u_ring1 (
        .clk  (core_clk),
        .men  (ring1_men),
        .wen  (ring1_wen),
        .ren  (ring1_ren),
        .addr (ring1_addr),
        .din  (ring1_din),
        .dout (ring1_dout)
    );

endmodule
