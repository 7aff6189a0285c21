// ============================================================================
// lane_registers.sv : lane control, status and counters
// ============================================================================
module lane_registers
    import va_pkg::LREG_CTRL;
    import va_pkg::LREG_THRESHOLD;
    import va_pkg::LREG_SHEAR0;
    import va_pkg::LREG_TABLE_ADDR;
    import va_pkg::LREG_TABLE_DATA;
    import va_pkg::LREG_WATERMARK;
    import va_pkg::LREG_FLAGS;
    import va_pkg::LREG_FRAMING_ERROR_COUNT;
    import va_pkg::LREG_RUN_DROP_COUNT;
    import va_pkg::LREG_TRUNCATE_COUNT;
    import va_pkg::LREG_LINE_COUNT;
    import va_pkg::LREG_STATUS;
(
    input  logic         clk,
    input  logic         rst_n,

    // register bus
    input  logic         reg_req,
    input  logic         reg_write,
    input  logic [4:0]   reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,

    // lane control
    output logic         enable,
    output logic [11:0]  threshold,
    output logic [191:0] shear,
    output logic         restart,

    // table access
    output logic         table_request,
    output logic         table_write,
    output logic [7:0]   table_address,
    output logic [31:0]  table_wdata,
    input  logic         table_done,
    input  logic [31:0]  table_rdata,

    // status
    output logic         watermark_restart,
    input  logic [4:0]   watermark_min,
    input  logic [4:0]   watermark_max,
    input  logic [4:0]   occupancy,
    input  logic         locked,
    input  logic         tag_valid,
    input  logic [7:0]   queued_tag,

    // events
    input  logic         overflow_event,
    input  logic         underflow_event,
    input  logic         framing_error_event,
    input  logic [1:0]   run_drop_event,
    input  logic         truncate_event,
    input  logic         line_start
);

    logic        access;
    logic        table_access;
    logic        plain_write;
    logic        shear_write;
    logic [2:0]  shear_index;
    logic [31:0] read_value;
    logic [31:0] shear_value;

    logic [4:0]  flags;
    logic [4:0]  flag_events;
    logic [15:0] framing_error_count;
    logic [15:0] run_drop_count;
    logic [15:0] truncate_count;
    logic [15:0] line_count;
    logic [16:0] run_drop_sum;

    // ------------------------------------------------------------------------
    // Access decode
    // ------------------------------------------------------------------------

    // One access at a time: the register bus waits for the acknowledge.
    assign access       = reg_req && !table_request;
    assign table_access = access && (reg_addr == LREG_TABLE_DATA);
    assign plain_write  = access && reg_write && !table_access;
    assign shear_write  = plain_write && (reg_addr >= LREG_SHEAR0) && (reg_addr <= LREG_SHEAR0 + 5'd7);
    assign shear_index  = 3'(reg_addr - LREG_SHEAR0);

    always_comb begin
        shear_value = '0;
        for (int j = 0; j < 8; j++) begin
            shear_value[4*j +: 3] = shear[3*(8*32'(shear_index) + j) +: 3];
        end
    end

    always_comb begin
        case (reg_addr)
            LREG_CTRL:                read_value = {31'd0, enable};
            LREG_THRESHOLD:           read_value = {20'd0, threshold};
            LREG_TABLE_ADDR:          read_value = {24'd0, table_address};
            LREG_WATERMARK:           read_value = {19'd0, watermark_max, 3'd0, watermark_min};
            LREG_FLAGS:               read_value = {27'd0, flags};
            LREG_FRAMING_ERROR_COUNT: read_value = {16'd0, framing_error_count};
            LREG_RUN_DROP_COUNT:      read_value = {16'd0, run_drop_count};
            LREG_TRUNCATE_COUNT:      read_value = {16'd0, truncate_count};
            LREG_LINE_COUNT:          read_value = {16'd0, line_count};
            LREG_STATUS:              read_value = {8'd0, queued_tag, 6'd0, tag_valid, locked, 3'd0, occupancy};
            default:                  read_value = '0;
        endcase

        if ((reg_addr >= LREG_SHEAR0) && (reg_addr <= LREG_SHEAR0 + 5'd7)) begin
            read_value = shear_value;
        end
    end

    // ------------------------------------------------------------------------
    // Acknowledge and read data
    // ------------------------------------------------------------------------

    // table accesses answer when the table cycle is done, all others at once
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_ack       <= 1'b0;
            reg_rdata     <= '0;
            table_request <= 1'b0;
            table_write   <= 1'b0;
            table_wdata   <= '0;
        end else begin
            reg_ack <= 1'b0;

            if (table_access) begin
                table_request <= 1'b1;
                table_write   <= reg_write;
                table_wdata   <= reg_wdata;
            end else if (access) begin
                reg_ack   <= 1'b1;
                reg_rdata <= reg_write ? 32'd0 : read_value;
            end

            if (table_request && table_done) begin
                table_request <= 1'b0;
                reg_ack       <= 1'b1;
                reg_rdata     <= table_write ? 32'd0 : table_rdata;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Control registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable        <= 1'b0;
            threshold     <= '0;
            shear         <= '0;
            table_address     <= '0;
            restart           <= 1'b0;
            watermark_restart <= 1'b0;
        end else begin
            restart           <= shear_write || (plain_write && (reg_addr == LREG_CTRL) && reg_wdata[0] && !enable);
            watermark_restart <= plain_write && (reg_addr == LREG_WATERMARK);

            if (plain_write && (reg_addr == LREG_CTRL)) begin
                enable <= reg_wdata[0];
            end

            if (plain_write && (reg_addr == LREG_THRESHOLD)) begin
                threshold <= reg_wdata[11:0];
            end

            // Each shear word is written through constant slices. A variable
            // part-select on the left becomes a shift wider than its source in
            // the elaborated netlist, which some simulators read as all unknown.
            for (int i = 0; i < 8; i++) begin
                if (shear_write && (shear_index == 3'(i))) begin
                    for (int j = 0; j < 8; j++) begin
                        shear[3*(8*i + j) +: 3] <= reg_wdata[4*j +: 3];
                    end
                end
            end

            if (plain_write && (reg_addr == LREG_TABLE_ADDR)) begin
                table_address <= reg_wdata[7:0];
            end else if (table_request && table_done) begin
                table_address <= table_address + 8'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sticky flags
    // ------------------------------------------------------------------------

    // an event in the cycle of a clear is kept
    assign flag_events = {truncate_event, (run_drop_event != 2'd0), framing_error_event, underflow_event, overflow_event};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flags <= '0;
        end else if (plain_write && (reg_addr == LREG_FLAGS)) begin
            flags <= (flags & ~reg_wdata[4:0]) | flag_events;
        end else begin
            flags <= flags | flag_events;
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    // A write clears a counter, and an event in the same cycle counts after
    // the clear. Error counters saturate, the line counter wraps.
    assign run_drop_sum = 17'(run_drop_count) + 17'(run_drop_event);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            framing_error_count <= '0;
            run_drop_count      <= '0;
            truncate_count      <= '0;
            line_count          <= '0;
        end else begin
            if (plain_write && (reg_addr == LREG_FRAMING_ERROR_COUNT)) begin
                framing_error_count <= 16'(framing_error_event);
            end else if (framing_error_event && (framing_error_count != 16'hFFFF)) begin
                framing_error_count <= framing_error_count + 16'd1;
            end

            if (plain_write && (reg_addr == LREG_RUN_DROP_COUNT)) begin
                run_drop_count <= 16'(run_drop_event);
            end else if (run_drop_sum[16]) begin
                run_drop_count <= 16'hFFFF;
            end else begin
                run_drop_count <= run_drop_sum[15:0];
            end

            if (plain_write && (reg_addr == LREG_TRUNCATE_COUNT)) begin
                truncate_count <= 16'(truncate_event);
            end else if (truncate_event && (truncate_count != 16'hFFFF)) begin
                truncate_count <= truncate_count + 16'd1;
            end

            if (plain_write && (reg_addr == LREG_LINE_COUNT)) begin
                line_count <= 16'(line_start);
            end else if (line_start) begin
                line_count <= line_count + 16'd1;
            end
        end
    end

endmodule
