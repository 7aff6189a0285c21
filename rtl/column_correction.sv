// ============================================================================
// column_correction.sv : per-column offset and gain correction
// ============================================================================
module column_correction (
    input  logic        clk,
    input  logic        rst_n,

    // pixels from the unpacker
    input  logic        pixel_valid,
    input  logic [11:0] pixel,
    input  logic [7:0]  pixel_column,

    // corrected pixels
    output logic        out_valid,
    output logic [11:0] out_pixel,
    output logic [7:0]  out_column,

    // register access to the table
    input  logic        table_request,
    input  logic        table_write,
    input  logic [7:0]  table_address,
    input  logic [31:0] table_wdata,
    output logic        table_done,
    output logic [31:0] table_rdata,

    // table macro
    output logic        table_men,
    output logic        table_wen,
    output logic        table_ren,
    output logic [7:0]  table_addr,
    output logic [31:0] table_din,
    input  logic [31:0] table_dout
);

    logic               grant;
    logic               access_busy;
    logic               read_pending;

    logic               valid1;
    logic [11:0]        pixel1;
    logic [7:0]         column1;

    logic               valid2;
    logic [11:0]        pixel2;
    logic [7:0]         column2;
    logic [31:0]        entry2;

    logic               valid3;
    logic [7:0]         column3;
    logic signed [12:0] difference3;
    logic [15:0]        gain3;
    logic signed [12:0] difference_next;

    logic               valid4;
    logic [7:0]         column4;
    logic signed [21:0] partial_low4;
    logic signed [21:0] partial_high4;

    logic               valid5;
    logic [7:0]         column5;
    logic signed [29:0] product5;
    logic signed [29:0] product_next;

    logic signed [30:0] rounded;
    logic signed [18:0] shifted;
    logic [11:0]        clamped;

    // ------------------------------------------------------------------------
    // Table port
    // ------------------------------------------------------------------------

    // A line reads the table in every one of its 256 cycles, so a register
    // access takes a cycle with no pixel. Such cycles fall only between
    // lines, and a write never changes a line already under way.
    assign grant = table_request && !access_busy && !pixel_valid;

    assign table_men  = pixel_valid || grant;
    assign table_wen  = grant && table_write;
    assign table_ren  = pixel_valid || (grant && !table_write);
    assign table_addr = grant ? table_address : pixel_column;
    assign table_din  = table_wdata;

    // one access at a time, done when written or when the read is registered
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_busy  <= 1'b0;
            read_pending <= 1'b0;
            table_done   <= 1'b0;
        end else begin
            read_pending <= grant && !table_write;
            table_done   <= (grant && table_write) || read_pending;

            if (grant) begin
                access_busy <= 1'b1;
            end else if (table_done) begin
                access_busy <= 1'b0;
            end
        end
    end

    assign table_rdata = entry2;

    // ------------------------------------------------------------------------
    // Stage 1: table read
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid1  <= 1'b0;
            pixel1  <= '0;
            column1 <= '0;
        end else begin
            valid1  <= pixel_valid;
            pixel1  <= pixel;
            column1 <= pixel_column;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: table output register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid2  <= 1'b0;
            pixel2  <= '0;
            column2 <= '0;
            entry2  <= '0;
        end else begin
            valid2  <= valid1;
            pixel2  <= pixel1;
            column2 <= column1;
            entry2  <= table_dout;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 3: offset
    // ------------------------------------------------------------------------

    assign difference_next = signed'({1'b0, pixel2}) - signed'({1'b0, entry2[11:0]});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid3      <= 1'b0;
            column3     <= '0;
            difference3 <= '0;
            gain3       <= '0;
        end else begin
            valid3      <= valid2;
            column3     <= column2;
            difference3 <= difference_next;
            gain3       <= entry2[27:12];
        end
    end

    // ------------------------------------------------------------------------
    // Stage 4: partial products of the gain bytes
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid4        <= 1'b0;
            column4       <= '0;
            partial_low4  <= '0;
            partial_high4 <= '0;
        end else begin
            valid4        <= valid3;
            column4       <= column3;
            partial_low4  <= difference3 * signed'({1'b0, gain3[7:0]});
            partial_high4 <= difference3 * signed'({1'b0, gain3[15:8]});
        end
    end

    // ------------------------------------------------------------------------
    // Stage 5: product
    // ------------------------------------------------------------------------

    assign product_next = 30'(partial_low4) + (30'(partial_high4) <<< 8);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid5   <= 1'b0;
            column5  <= '0;
            product5 <= '0;
        end else begin
            valid5   <= valid4;
            column5  <= column4;
            product5 <= product_next;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 6: round and clamp
    // ------------------------------------------------------------------------

    // Q4.12 gain, half an output step added before the arithmetic shift
    assign rounded = 31'(product5) + 31'sd2048;
    assign shifted = 19'(rounded >>> 12);

    always_comb begin
        if (shifted < 0) begin
            clamped = 12'd0;
        end else if (shifted > 19'sd4095) begin
            clamped = 12'd4095;
        end else begin
            clamped = shifted[11:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid  <= 1'b0;
            out_pixel  <= '0;
            out_column <= '0;
        end else begin
            out_valid  <= valid5;
            out_pixel  <= clamped;
            out_column <= column5;
        end
    end

endmodule
