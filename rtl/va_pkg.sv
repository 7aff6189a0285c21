// ============================================================================
// va_pkg.sv : shared constants of the volume assembler
// ============================================================================
package va_pkg;

    // lane word codes
    localparam logic [15:0] IDLE_WORD       = 16'h50BC;
    localparam logic [7:0]  MARKER_HIGH     = 8'hF7;
    localparam int          LINE_WORDS      = 192;
    localparam int          MIN_IDLE_WORDS  = 4;

    // geometry
    localparam int          LANE_COLUMNS    = 256;
    localparam int          PIXEL_BITS      = 12;
    localparam int          MAX_ROW_RUNS    = 64;
    localparam int          MAX_SHEAR       = 6;
    localparam int          PARTIAL_LINES   = 7;

    // deskew FIFO depth, set once at the first synthesis
    localparam int          DESKEW_DEPTH    = 64;

    // run record widths
    localparam int          RUN_SUM_BITS    = 20;

    // global registers
    localparam logic [7:0]  REG_ID                 = 8'h00;
    localparam logic [7:0]  REG_CTRL               = 8'h01;
    localparam logic [7:0]  REG_STATUS             = 8'h02;
    localparam logic [7:0]  REG_FLAGS              = 8'h03;
    localparam logic [7:0]  REG_TAG_MISMATCH_COUNT = 8'h04;
    localparam logic [7:0]  REG_SKEW_ERROR_COUNT   = 8'h05;
    localparam logic [7:0]  REG_LABEL_DROP_COUNT   = 8'h06;
    localparam logic [7:0]  REG_RECORD_DROP_COUNT  = 8'h07;
    localparam logic [7:0]  REG_PLANE_COUNT        = 8'h08;
    localparam logic [7:0]  REG_RECORD_COUNT       = 8'h09;
    localparam logic [31:0] ID_VALUE               = 32'h5641_0001;

    // lane registers, offset within a lane's 32-word window
    localparam logic [7:0]  LANE_BASE                = 8'h40;
    localparam logic [4:0]  LREG_CTRL                = 5'h00;
    localparam logic [4:0]  LREG_THRESHOLD           = 5'h01;
    localparam logic [4:0]  LREG_SHEAR0              = 5'h02;
    localparam logic [4:0]  LREG_TABLE_ADDR          = 5'h0A;
    localparam logic [4:0]  LREG_TABLE_DATA          = 5'h0B;
    localparam logic [4:0]  LREG_WATERMARK           = 5'h0C;
    localparam logic [4:0]  LREG_FLAGS               = 5'h0D;
    localparam logic [4:0]  LREG_FRAMING_ERROR_COUNT = 5'h0E;
    localparam logic [4:0]  LREG_RUN_DROP_COUNT      = 5'h0F;
    localparam logic [4:0]  LREG_TRUNCATE_COUNT      = 5'h10;
    localparam logic [4:0]  LREG_LINE_COUNT          = 5'h11;
    localparam logic [4:0]  LREG_STATUS              = 5'h12;

endpackage
