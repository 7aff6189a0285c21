// ============================================================================
// shear_writer.sv : pixel groups into the sheared ring banks
// ============================================================================
module shear_writer
    import va_pkg::MAX_SHEAR;
(
    input  logic         clk,
    input  logic         rst_n,

    // corrected pixels
    input  logic         pixel_valid,
    input  logic [11:0]  pixel,
    input  logic [7:0]   pixel_column,
    input  logic [191:0] shear,
    output logic [2:0]   line_index,

    // extractor reads, granted ahead of a fresh write
    input  logic         read_valid,
    input  logic         read_bank,
    input  logic [7:0]   read_address,
    output logic         held_valid,
    output logic         held_bank,

    // ring bank 0
    output logic         ring0_men,
    output logic         ring0_wen,
    output logic         ring0_ren,
    output logic [7:0]   ring0_addr,
    output logic [63:0]  ring0_din,

    // ring bank 1
    output logic         ring1_men,
    output logic         ring1_wen,
    output logic         ring1_ren,
    output logic [7:0]   ring1_addr,
    output logic [63:0]  ring1_din
);

    logic [2:0][11:0] pack;
    logic [5:0]       group;
    logic [2:0]       group_shear;
    logic [2:0]       slot;

    logic             write_valid;
    logic             write_bank;
    logic [7:0]       write_address;
    logic [3:0][11:0] write_pixels;
    logic [63:0]      write_word;
    logic             write_clash;
    logic             write_now;

    // ------------------------------------------------------------------------
    // Line index
    // ------------------------------------------------------------------------

    // The next line may start while this one still fills the pipeline, so
    // the index follows column 0 in the pixel stream, not the start pulse.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_index <= '0;
        end else if (pixel_valid && (pixel_column == 8'd0)) begin
            line_index <= line_index + 3'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Group packing
    // ------------------------------------------------------------------------

    assign group       = pixel_column[7:2];
    assign group_shear = (shear[3*group +: 3] > 3'(MAX_SHEAR)) ? 3'(MAX_SHEAR) : shear[3*group +: 3];
    assign slot        = line_index + group_shear;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pack <= '0;
        end else if (pixel_valid && (pixel_column[1:0] != 2'd3)) begin
            pack[pixel_column[1:0]] <= pixel;
        end
    end

    // ------------------------------------------------------------------------
    // Write register
    // ------------------------------------------------------------------------

    // The register keeps a word that clashed with a read for one more cycle.
    // In that cycle the held word has the bank, and the extractor waits.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid   <= 1'b0;
            write_bank    <= 1'b0;
            write_address <= '0;
            write_pixels  <= '0;
            held_valid    <= 1'b0;
        end else begin
            if (pixel_valid && (pixel_column[1:0] == 2'd3)) begin
                write_valid   <= 1'b1;
                write_bank    <= group[0];
                write_address <= {slot, group[5:1]};
                write_pixels  <= {pixel, pack[2], pack[1], pack[0]};
            end else if (write_now) begin
                write_valid <= 1'b0;
            end

            held_valid <= write_valid && !write_now;
        end
    end

    assign held_bank = write_bank;

    assign write_clash = !held_valid && read_valid && (read_bank == write_bank);
    assign write_now   = write_valid && !write_clash;

    always_comb begin
        write_word = '0;
        for (int j = 0; j < 4; j++) begin
            write_word[16*j +: 12] = write_pixels[j];
        end
    end

    // ------------------------------------------------------------------------
    // Bank ports
    // ------------------------------------------------------------------------

    assign ring0_wen  = write_now && !write_bank;
    assign ring0_ren  = read_valid && !read_bank;
    assign ring0_men  = ring0_wen || ring0_ren;
    assign ring0_addr = ring0_wen ? write_address : read_address;
    assign ring0_din  = write_word;

    assign ring1_wen  = write_now && write_bank;
    assign ring1_ren  = read_valid && read_bank;
    assign ring1_men  = ring1_wen || ring1_ren;
    assign ring1_addr = ring1_wen ? write_address : read_address;
    assign ring1_din  = write_word;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    // no ring bank is read and written in one cycle
    assert property (@(posedge clk) disable iff (!rst_n)
        !(ring0_wen && ring0_ren) && !(ring1_wen && ring1_ren));

    // a new group never lands on a word still waiting
    assert property (@(posedge clk) disable iff (!rst_n)
        !(pixel_valid && (pixel_column[1:0] == 2'd3) && write_valid && !write_now));

    // the held word always goes on its second try
    assert property (@(posedge clk) disable iff (!rst_n)
        !(held_valid && !write_now));

endmodule
