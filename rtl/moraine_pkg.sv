// Moraine-RFI shared constants
package moraine_pkg;

    // Sizes
    localparam int TILE_DEPTH = 4;
    localparam int CHANNELS = 64;
    localparam int BANDS = 4;

    // Partition register addresses
    localparam logic [5:0] BAND_REG_M = 6'h00;
    localparam logic [5:0] BAND_REG_SQUARE_SHIFT = 6'h01;
    localparam logic [5:0] BAND_REG_KURTOSIS_HIGH = 6'h02;
    localparam logic [5:0] BAND_REG_KURTOSIS_LOW = 6'h03;
    localparam logic [5:0] BAND_REG_POWER_THRESHOLD = 6'h04;
    localparam logic [5:0] BAND_REG_PULSE_THRESHOLD = 6'h05;
    localparam logic [5:0] BAND_REG_BLANK_HOLD = 6'h06;
    localparam logic [5:0] BAND_REG_WIDEN = 6'h07;
    localparam logic [5:0] BAND_REG_INCOMPLETE_SLOTS = 6'h10;
    localparam logic [5:0] BAND_REG_LATE_SLOTS = 6'h11;

    // Top register addresses
    localparam logic [5:0] TOP_REG_ID = 6'h00;
    localparam logic [5:0] TOP_REG_CONTROL = 6'h01;
    localparam logic [5:0] TOP_REG_STATUS = 6'h02;
    localparam logic [5:0] TOP_REG_BAND_ENABLE = 6'h03;
    localparam logic [5:0] TOP_REG_INTEGRATION = 6'h04;
    localparam logic [5:0] TOP_REG_OUTPUT_SHIFT = 6'h05;
    localparam logic [5:0] TOP_REG_XPOL_RATIO = 6'h06;
    localparam logic [5:0] TOP_REG_XFREQ_RATIO = 6'h07;
    localparam logic [5:0] TOP_REG_XBAND_LIMIT = 6'h08;
    localparam logic [5:0] TOP_REG_DROPPED_RECORDS = 6'h10;
    localparam logic [5:0] TOP_REG_SLOT_COUNT = 6'h11;

    localparam logic [31:0] DESIGN_ID = 32'h4D52_4649;
    localparam logic [31:0] TAP_IDCODE = 32'h14D5_2001;

    // Ring status codes
    localparam logic [2:0] RING_OK = 3'd0;
    localparam logic [2:0] RING_REFUSED = 3'd1;
    localparam logic [2:0] RING_CORE_RESET = 3'd2;
    localparam logic [2:0] RING_BAD_ADDRESS = 3'd3;

endpackage
