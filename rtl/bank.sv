// ============================================================================
// bank.sv  Accumulator bank with forwarded read-modify-write
// ============================================================================

module bank
  import galeras_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      update_valid,
  input  logic [WORD_BITS-1:0]      update_addr,
  input  logic                      update_half,
  input  logic [PARTIAL_BITS-1:0]   update_sum,

  input  logic                      clear_valid,
  input  logic                      drain_valid,
  input  logic [WORD_BITS-1:0]      service_addr,

  output logic                      drain_data_valid,
  output logic [BANK_DATA_BITS-1:0] drain_data
);

  localparam int HALF_BITS  = BANK_DATA_BITS / 2;
  localparam int UPPER_BITS = ACC_BITS - PARTIAL_BITS;

  // --------------------------------------------------------------------------
  // Input stage
  // --------------------------------------------------------------------------
  logic                    input_update;
  logic                    input_clear;
  logic                    input_drain;
  logic [WORD_BITS-1:0]    input_addr;
  logic                    input_half;
  logic [PARTIAL_BITS-1:0] input_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_update <= 1'b0;
      input_clear  <= 1'b0;
      input_drain  <= 1'b0;
    end else begin
      input_update <= update_valid;
      input_clear  <= clear_valid;
      input_drain  <= drain_valid;
    end
  end

  // The crossbar sends a zero sum when no lane is routed to this bank, so a
  // clear item takes its zero write data from here.
  always_ff @(posedge clk) begin
    input_addr <= update_valid ? update_addr : service_addr;
    input_half <= update_half;
    input_sum  <= update_sum;
  end

  // --------------------------------------------------------------------------
  // RAM access stage
  // --------------------------------------------------------------------------
  logic                      access_update;
  logic                      access_clear;
  logic                      access_drain;
  logic [WORD_BITS-1:0]      access_addr;
  logic                      access_half;
  logic [PARTIAL_BITS-1:0]   access_sum;
  logic [BANK_DATA_BITS-1:0] ram_read_data;

  logic                      add_write;
  logic [WORD_BITS-1:0]      add_addr;
  logic [1:0]                add_mask;
  logic [ACC_BITS-1:0]       add_result;

  acc_ram u_ram (
    .clk          (clk),
    .read_enable  (input_update | input_drain),
    .read_addr    (input_addr),
    .read_data    (ram_read_data),
    .write_enable (add_write),
    .write_addr   (add_addr),
    .write_data   ({add_result, add_result}),
    .write_mask   ({{HALF_BITS{add_mask[1]}}, {HALF_BITS{add_mask[0]}}})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_update <= 1'b0;
      access_clear  <= 1'b0;
      access_drain  <= 1'b0;
    end else begin
      access_update <= input_update;
      access_clear  <= input_clear;
      access_drain  <= input_drain;
    end
  end

  always_ff @(posedge clk) begin
    access_addr <= input_addr;
    access_half <= input_half;
    access_sum  <= input_sum;
  end

  // --------------------------------------------------------------------------
  // Read data stage and forward compares
  // --------------------------------------------------------------------------
  logic                      data_update;
  logic                      data_clear;
  logic                      data_drain;
  logic [WORD_BITS-1:0]      data_addr;
  logic                      data_half;
  logic [PARTIAL_BITS-1:0]   data_sum;
  logic [BANK_DATA_BITS-1:0] data_value;

  logic                      written1_write;
  logic [WORD_BITS-1:0]      written1_addr;
  logic [1:0]                written1_mask;
  logic                      written2_write;
  logic [WORD_BITS-1:0]      written2_addr;
  logic [1:0]                written2_mask;

  logic                      match_d1;
  logic                      match_d2;
  logic                      match_d3;
  logic [3:0]                select_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_update <= 1'b0;
      data_clear  <= 1'b0;
      data_drain  <= 1'b0;
    end else begin
      data_update <= access_update;
      data_clear  <= access_clear;
      data_drain  <= access_drain;
    end
  end

  always_ff @(posedge clk) begin
    data_addr  <= access_addr;
    data_half  <= access_half;
    data_sum   <= access_sum;
    data_value <= ram_read_data;
  end

  // Writes landing at the read edge or later are still in the add stage or
  // in the two history stages behind it. A clear writes both halves, so its
  // mask matches either half and forwards its zero.
  assign match_d1 = add_write & (add_addr == data_addr) & add_mask[data_half];
  assign match_d2 = written1_write & (written1_addr == data_addr) & written1_mask[data_half];
  assign match_d3 = written2_write & (written2_addr == data_addr) & written2_mask[data_half];

  // Nearest write wins
  assign select_next[0] = data_update & ~match_d1 & ~match_d2 & ~match_d3;
  assign select_next[1] = data_update & match_d1;
  assign select_next[2] = data_update & ~match_d1 & match_d2;
  assign select_next[3] = data_update & ~match_d1 & ~match_d2 & match_d3;

  assign drain_data_valid = data_drain;
  assign drain_data       = data_value;

  // --------------------------------------------------------------------------
  // Forwarded add and write
  // --------------------------------------------------------------------------
  logic [3:0]              add_select;
  logic [ACC_BITS-1:0]     add_read;
  logic [PARTIAL_BITS-1:0] add_sum;
  logic [ACC_BITS-1:0]     sum_d1;
  logic [ACC_BITS-1:0]     sum_d2;
  logic [ACC_BITS-1:0]     sum_d3;
  logic [ACC_BITS-1:0]     add_base;

  always_ff @(posedge clk) begin
    if (!rst_n)
      add_write <= 1'b0;
    else
      add_write <= data_update | data_clear;
  end

  always_ff @(posedge clk) begin
    add_addr   <= data_addr;
    add_mask   <= {data_clear | data_half, data_clear | ~data_half};
    add_select <= select_next;
    add_read   <= data_half ? data_value[BANK_DATA_BITS-1:HALF_BITS] : data_value[HALF_BITS-1:0];
    add_sum    <= data_sum;
  end

  assign add_base = ({ACC_BITS{add_select[0]}} & add_read)
                  | ({ACC_BITS{add_select[1]}} & sum_d1)
                  | ({ACC_BITS{add_select[2]}} & sum_d2)
                  | ({ACC_BITS{add_select[3]}} & sum_d3);

  // The partial sum is only PARTIAL_BITS wide, so the upper accumulator bits
  // move by -1, 0 or +1. Both steps are formed beside the low add and picked
  // by its carry and the sign, which keeps the carry chain of the feedback
  // add to PARTIAL_BITS.
  logic [PARTIAL_BITS:0]   low_sum;
  logic [UPPER_BITS-1:0]   upper;
  logic [UPPER_BITS-1:0]   upper_up;
  logic [UPPER_BITS-1:0]   upper_down;
  logic [UPPER_BITS-1:0]   upper_next;
  logic                    carry;
  logic                    negative;

  assign low_sum    = {1'b0, add_base[PARTIAL_BITS-1:0]} + {1'b0, add_sum};
  assign carry      = low_sum[PARTIAL_BITS];
  assign negative   = add_sum[PARTIAL_BITS-1];
  assign upper      = add_base[ACC_BITS-1:PARTIAL_BITS];
  assign upper_up   = upper + 1'b1;
  assign upper_down = upper - 1'b1;

  assign upper_next = (carry & ~negative) ? upper_up
                    : (~carry & negative) ? upper_down
                    : upper;
  assign add_result = {upper_next, low_sum[PARTIAL_BITS-1:0]};

  // --------------------------------------------------------------------------
  // Write history
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written1_write <= 1'b0;
      written2_write <= 1'b0;
    end else begin
      written1_write <= add_write;
      written2_write <= written1_write;
    end
  end

  always_ff @(posedge clk) begin
    written1_addr <= add_addr;
    written1_mask <= add_mask;
    written2_addr <= written1_addr;
    written2_mask <= written1_mask;
    sum_d1        <= add_result;
    sum_d2        <= sum_d1;
    sum_d3        <= sum_d2;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // The checks start once the reset has been seen at a clock edge. Before
  // that the power-up state is arbitrary, and so is rst_n, which a register
  // drives. The flag is read by the assertions alone.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      checks_armed <= 1'b1;
  end

  always @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert ((add_select & (add_select - 4'd1)) == 4'd0)
        else $error("bank: more than one forward select");
      assert (!(update_valid & (clear_valid | drain_valid)) & !(clear_valid & drain_valid))
        else $error("bank: two requests at the input in one cycle");
    end
  end

endmodule
