// ============================================================================
// lane.sv  Kernel-stationary dot product lane
// ============================================================================

module lane
  import galeras_pkg::*;
#(
  parameter int LANE = 0
)(
  input  logic                          clk,
  input  logic                          datapath_clk,
  input  logic                          rst_n,
  input  logic                          test_enable,

  input  logic                          weight_valid,
  input  logic [LANE_BITS-1:0]          weight_lane,
  input  logic                          weight_parity,
  input  logic [WEIGHT_BITS-1:0]        weight_data,

  input  logic [SLOTS-1:0]              item_take,
  input  logic [SLOTS-1:0]              item_parity,
  input  logic [SLOTS*OUT_ROW_BITS-1:0] item_row,
  input  logic [SLOTS*COL_BITS-1:0]     item_col,
  input  logic [SLOTS*WEIGHT_BITS-1:0]  next_window,

  output logic                          result_valid,
  output logic [BANK_BITS-1:0]          result_bank,
  output logic [WORD_BITS-1:0]          result_addr,
  output logic                          result_half,
  output logic [PARTIAL_BITS-1:0]       result_sum
);

  localparam int GROUPS     = 3;
  localparam int GROUP_TAPS = (STRIP_WIDTH + GROUPS - 1) / GROUPS;
  localparam int GROUP_BITS = PRODUCT_BITS + $clog2(GROUP_TAPS);

  // --------------------------------------------------------------------------
  // Weight sets
  // --------------------------------------------------------------------------
  logic                   lane_hit;
  logic                   even_clk;
  logic                   odd_clk;
  logic [WEIGHT_BITS-1:0] even_weights;
  logic [WEIGHT_BITS-1:0] odd_weights;

  assign lane_hit = weight_valid & (weight_lane == LANE_BITS'(LANE));

  clock_gate u_even_gate (
    .clk         (clk),
    .enable      ((lane_hit & ~weight_parity) | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (even_clk)
  );

  clock_gate u_odd_gate (
    .clk         (clk),
    .enable      ((lane_hit & weight_parity) | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (odd_clk)
  );

  always_ff @(posedge even_clk) begin
    even_weights <= weight_data;
  end

  always_ff @(posedge odd_clk) begin
    odd_weights <= weight_data;
  end

  // --------------------------------------------------------------------------
  // Item select and bank mapping
  // --------------------------------------------------------------------------
  logic                    slot;
  logic                    parity;
  logic [OUT_ROW_BITS-1:0] row;
  logic [COL_BITS-1:0]     col;
  logic [OUT_ROW_BITS-1:0] out_row;
  logic [WEIGHT_BITS-1:0]  taps_next;

  logic                    select_valid;
  logic [BANK_BITS-1:0]    select_bank;
  logic [WORD_BITS-1:0]    select_addr;
  logic                    select_half;
  logic [WEIGHT_BITS-1:0]  pixels;
  logic [WEIGHT_BITS-1:0]  taps;

  // Slot 1 is taken if the top sets both bits, which the check below reports.
  assign slot    = item_take[1];
  assign parity  = item_parity[slot];
  assign row     = item_row[slot*OUT_ROW_BITS +: OUT_ROW_BITS];
  assign col     = item_col[slot*COL_BITS +: COL_BITS];
  assign out_row = row - OUT_ROW_BITS'(LANE);

  // A weight word arriving with the item already applies to it, so it
  // bypasses the weight set here.
  always_comb begin
    if (lane_hit && weight_parity == parity)
      taps_next = weight_data;
    else if (parity)
      taps_next = odd_weights;
    else
      taps_next = even_weights;
  end

  always_ff @(posedge datapath_clk) begin
    if (!rst_n)
      select_valid <= 1'b0;
    else
      select_valid <= |item_take;
  end

  always_ff @(posedge datapath_clk) begin
    select_bank <= out_row[BANK_BITS-1:0];
    select_addr <= {out_row[OUT_ROW_BITS-1:BANK_BITS], col[COL_BITS-1:1]};
    select_half <= col[0];
    pixels      <= next_window[slot*WEIGHT_BITS +: WEIGHT_BITS];
    taps        <= taps_next;
  end

  // --------------------------------------------------------------------------
  // Multiply
  // --------------------------------------------------------------------------
  logic [STRIP_WIDTH*PRODUCT_BITS-1:0] products;
  logic                                product_valid;
  logic [BANK_BITS-1:0]                product_bank;
  logic [WORD_BITS-1:0]                product_addr;
  logic                                product_half;

  always_ff @(posedge datapath_clk) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= select_valid;
  end

  always_ff @(posedge datapath_clk) begin
    product_bank <= select_bank;
    product_addr <= select_addr;
    product_half <= select_half;
    for (int tap = 0; tap < STRIP_WIDTH; tap++) begin
      products[tap*PRODUCT_BITS +: PRODUCT_BITS] <= PRODUCT_BITS'($signed(pixels[8*tap +: 8]) * $signed(taps[8*tap +: 8]));
    end
  end

  // --------------------------------------------------------------------------
  // Reduce to group sums
  // --------------------------------------------------------------------------
  logic [GROUPS*GROUP_BITS-1:0] groups_next;
  logic [GROUPS*GROUP_BITS-1:0] groups;
  logic                         reduce_valid;
  logic [BANK_BITS-1:0]         reduce_bank;
  logic [WORD_BITS-1:0]         reduce_addr;
  logic                         reduce_half;

  always_comb begin
    groups_next = '0;
    for (int tap = 0; tap < STRIP_WIDTH; tap++) begin
      groups_next[(tap/GROUP_TAPS)*GROUP_BITS +: GROUP_BITS] = groups_next[(tap/GROUP_TAPS)*GROUP_BITS +: GROUP_BITS]
                                                             + GROUP_BITS'($signed(products[tap*PRODUCT_BITS +: PRODUCT_BITS]));
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (!rst_n)
      reduce_valid <= 1'b0;
    else
      reduce_valid <= product_valid;
  end

  always_ff @(posedge datapath_clk) begin
    reduce_bank <= product_bank;
    reduce_addr <= product_addr;
    reduce_half <= product_half;
    groups      <= groups_next;
  end

  // --------------------------------------------------------------------------
  // Final add
  // --------------------------------------------------------------------------
  logic [PARTIAL_BITS-1:0] sum_next;

  always_comb begin
    sum_next = '0;
    for (int group = 0; group < GROUPS; group++) begin
      sum_next = sum_next + PARTIAL_BITS'($signed(groups[group*GROUP_BITS +: GROUP_BITS]));
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= reduce_valid;
  end

  always_ff @(posedge datapath_clk) begin
    result_bank <= reduce_bank;
    result_addr <= reduce_addr;
    result_half <= reduce_half;
    result_sum  <= sum_next;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // The checks start once the reset has been seen at a clock edge. Before
  // that the power-up state is arbitrary, and so is rst_n, which a register
  // drives. The flag is read by the assertions alone.
  logic checks_armed = 1'b0;

  always @(posedge datapath_clk) begin
    if (!rst_n)
      checks_armed <= 1'b1;
  end

  always @(posedge datapath_clk) begin
    if (rst_n && checks_armed) begin
      assert (!(&item_take))
        else $error("lane: items of both slots in one cycle");
    end
  end

endmodule
