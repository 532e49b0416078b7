// ============================================================================
// requant.sv  Accumulator to INT8 requantizer
// ============================================================================

module requant (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] accumulator,
  input  logic [31:0] bias,
  input  logic [15:0] scale,
  input  logic [5:0]  shift,
  output logic        out_valid,
  output logic [7:0]  result
);

  // --------------------------------------------------------------------------
  // Valid pipeline
  // --------------------------------------------------------------------------
  logic [3:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      out_valid  <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[2:0], in_valid};
      out_valid  <= valid_pipe[3];
    end
  end

  // --------------------------------------------------------------------------
  // Bias
  // --------------------------------------------------------------------------
  logic signed [32:0] biased;

  always_ff @(posedge clk) begin
    biased <= $signed({accumulator[31], accumulator}) + $signed({bias[31], bias});
  end

  // --------------------------------------------------------------------------
  // Scale
  // --------------------------------------------------------------------------
  // Radix-4 Booth digits of the scale select nine partial products, which a
  // carry-save tree reduces to two rows. The rows are registered and added in
  // the next stage, so neither stage holds a whole multiplier. Each partial
  // product carries its sign as an inverted top bit, and the constant that
  // this leaves over is folded into the row of negation bits, which keeps
  // the tree narrow.
  localparam logic [48:0] SIGN_CONSTANT = 49'h1_5556_0000_0000;

  logic [17:0]        scale_bits;
  logic [48:0]        partial [10];
  logic [48:0]        level1_sum   [3];
  logic [48:0]        level1_carry [3];
  logic [48:0]        level2_sum   [2];
  logic [48:0]        level2_carry [2];
  logic [48:0]        level3_sum;
  logic [48:0]        level3_carry;
  logic [48:0]        level4_sum;
  logic [48:0]        level4_carry;
  logic [48:0]        level5_sum;
  logic [48:0]        level5_carry;
  logic [48:0]        product_sum;
  logic [48:0]        product_carry;
  logic signed [48:0] product;

  function automatic logic [48:0] carry_save_sum(input logic [48:0] a, input logic [48:0] b,
                                                 input logic [48:0] c);
    carry_save_sum = a ^ b ^ c;
  endfunction

  function automatic logic [48:0] carry_save_carry(input logic [48:0] a, input logic [48:0] b,
                                                   input logic [48:0] c);
    carry_save_carry = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  assign scale_bits = {2'b00, scale};

  always_comb begin
    partial[9] = SIGN_CONSTANT;
    for (int digit = 0; digit < 9; digit++) begin
      logic               low;
      logic               middle;
      logic               high;
      logic               negate;
      logic               single;
      logic               double;
      logic signed [33:0] magnitude;
      logic signed [33:0] term;
      low    = (digit == 0) ? 1'b0 : scale_bits[2*digit-1];
      middle = scale_bits[2*digit];
      high   = scale_bits[2*digit+1];
      negate = high & ~(middle & low);
      single = middle ^ low;
      double = (high & ~middle & ~low) | (~high & middle & low);
      if (single)
        magnitude = 34'(biased);
      else if (double)
        magnitude = {biased, 1'b0};
      else
        magnitude = '0;
      term = negate ? ~magnitude : magnitude;
      partial[digit] = 49'({~term[33], term[32:0]}) << (2 * digit);
      partial[9][2*digit] = negate;
    end
  end

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      level1_sum[index]   = carry_save_sum(partial[3*index], partial[3*index+1], partial[3*index+2]);
      level1_carry[index] = carry_save_carry(partial[3*index], partial[3*index+1], partial[3*index+2]);
    end
    level2_sum[0]   = carry_save_sum(level1_sum[0], level1_carry[0], level1_sum[1]);
    level2_carry[0] = carry_save_carry(level1_sum[0], level1_carry[0], level1_sum[1]);
    level2_sum[1]   = carry_save_sum(level1_carry[1], level1_sum[2], level1_carry[2]);
    level2_carry[1] = carry_save_carry(level1_carry[1], level1_sum[2], level1_carry[2]);
    level3_sum      = carry_save_sum(level2_sum[0], level2_carry[0], level2_sum[1]);
    level3_carry    = carry_save_carry(level2_sum[0], level2_carry[0], level2_sum[1]);
    level4_sum      = carry_save_sum(level3_sum, level3_carry, level2_carry[1]);
    level4_carry    = carry_save_carry(level3_sum, level3_carry, level2_carry[1]);
    level5_sum      = carry_save_sum(level4_sum, level4_carry, partial[9]);
    level5_carry    = carry_save_carry(level4_sum, level4_carry, partial[9]);
  end

  always_ff @(posedge clk) begin
    product_sum   <= level5_sum;
    product_carry <= level5_carry;
  end

  always_ff @(posedge clk) begin
    product <= product_sum + product_carry;
  end

  // --------------------------------------------------------------------------
  // Shift and round flags
  // --------------------------------------------------------------------------
  // Only the low byte of the quotient is shifted out. Whether the rest of it
  // is all zeros or all ones, the guard bit and the sticky bit come from
  // masks decoded from the shift, which is far smaller than a full 49-bit
  // shifter. Bits above 48 are copies of the sign, so shifts past the
  // product's width still round correctly.
  logic [70:0] extended;
  logic [7:0]  quotient_low_next;
  logic [48:0] upper_mask;
  logic [48:0] sticky_mask;
  logic [48:0] guard_select;
  logic        guard;
  logic        sticky;

  assign extended          = {{22{product[48]}}, product};
  assign quotient_low_next = 8'(extended >> shift);

  always_comb begin
    for (int bit_index = 0; bit_index < 49; bit_index++) begin
      upper_mask[bit_index]   = (bit_index >= int'(shift) + 7) || (bit_index == 48);
      sticky_mask[bit_index]  = (bit_index + 1) < int'(shift);
      guard_select[bit_index] = (bit_index + 1 == int'(shift)) || ((bit_index == 48) && (int'(shift) > 49));
    end
  end

  assign guard  = |(product & guard_select);
  assign sticky = |(product & sticky_mask);

  logic [7:0] quotient_low;
  logic       upper_zero;
  logic       upper_ones;
  logic       negative;
  logic       round_up;

  always_ff @(posedge clk) begin
    quotient_low <= quotient_low_next;
    upper_zero   <= ~|(product & upper_mask);
    upper_ones   <= &(product | ~upper_mask);
    negative     <= product[48];
    round_up     <= guard & (sticky | quotient_low_next[0]);
  end

  // --------------------------------------------------------------------------
  // Round and clamp
  // --------------------------------------------------------------------------
  // Only a quotient in [-128, 126] can take the increment without clamping,
  // so the add is 8 bits wide.
  always_ff @(posedge clk) begin
    if (upper_zero)
      result <= (quotient_low[6:0] == 7'h7f) ? 8'h7f : quotient_low + {7'd0, round_up};
    else if (upper_ones)
      result <= quotient_low + {7'd0, round_up};
    else if (negative)
      result <= 8'h80;
    else
      result <= 8'h7f;
  end

endmodule
