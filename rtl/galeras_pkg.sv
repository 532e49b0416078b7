// ============================================================================
// galeras_pkg.sv  Common sizes and port field widths
// ============================================================================

package galeras_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int STRIP_WIDTH      = 8;
  localparam int LANES            = 4;
  localparam int SLOTS            = 2;
  localparam int BANKS            = 4;
  localparam int PART_SCAN_CHAINS = 12;
  // verilator lint_off UNUSEDPARAM
  localparam int TOP_SCAN_CHAINS  = 10;
  // verilator lint_on UNUSEDPARAM

  // --------------------------------------------------------------------------
  // Port fields
  // --------------------------------------------------------------------------
  localparam int PIXEL_WORD_BITS  = 128;
  localparam int PIXEL_INDEX_BITS = 2;
  localparam int WEIGHT_BITS      = 8 * STRIP_WIDTH;
  localparam int LANE_BITS        = 2;
  localparam int PASS_BITS        = 6;
  localparam int ROW_BITS         = 6;
  localparam int COL_BITS         = 5;
  localparam int OUT_ROW_BITS     = 5;
  localparam int BANK_BITS        = 2;
  localparam int WORD_BITS        = 7;
  localparam int DRAIN_ADDR_BITS  = BANK_BITS + WORD_BITS;
  localparam int BANK_DATA_BITS   = 64;
  localparam int ACC_BITS         = 32;

  // --------------------------------------------------------------------------
  // Partition datapath
  // --------------------------------------------------------------------------
  localparam int PRODUCT_BITS     = 16;
  localparam int PARTIAL_BITS     = PRODUCT_BITS + $clog2(STRIP_WIDTH);

endpackage
