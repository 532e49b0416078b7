// ============================================================================
// row_shifter.sv  Row staging and sliding pixel window
// ============================================================================

module row_shifter
  import galeras_pkg::*;
(
  input  logic                        clk,

  input  logic                        pixel_valid,
  input  logic [PIXEL_INDEX_BITS-1:0] pixel_index,
  input  logic [PIXEL_WORD_BITS-1:0]  pixel_data,

  input  logic                        item_valid,
  input  logic                        row_start,

  output logic [WEIGHT_BITS-1:0]      next_window
);

  localparam int WORD_PIXELS = PIXEL_WORD_BITS / 8;

  // Only the pixels that the last column's window can reach are kept (39 for
  // a strip of 8), so the third staging word is stored in part.
  localparam int ROW_PIXELS  = STRIP_WIDTH + (1 << COL_BITS) - 1;

  logic [8*ROW_PIXELS-1:0]     staging;
  logic [8*(ROW_PIXELS-1)-1:0] remaining;

  // --------------------------------------------------------------------------
  // Staging
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int pixel = 0; pixel < ROW_PIXELS; pixel++) begin
      if (pixel_valid && pixel_index == PIXEL_INDEX_BITS'(pixel / WORD_PIXELS))
        staging[8*pixel +: 8] <= pixel_data[8*(pixel % WORD_PIXELS) +: 8];
    end
  end

  // --------------------------------------------------------------------------
  // Window
  // --------------------------------------------------------------------------
  // The window itself is registered in each lane, so this register only
  // holds the pixels to the right of the current window's first pixel.
  assign next_window = row_start ? staging[WEIGHT_BITS-1:0] : remaining[WEIGHT_BITS-1:0];

  always_ff @(posedge clk) begin
    if (item_valid) begin
      if (row_start)
        remaining <= staging[8*ROW_PIXELS-1:8];
      else
        remaining <= remaining >> 8;
    end
  end

endmodule
