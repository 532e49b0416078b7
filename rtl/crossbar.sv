// ============================================================================
// crossbar.sv  Lane to bank routing of partial sums
// ============================================================================

module crossbar
  import galeras_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [LANES-1:0]              lane_valid,
  input  logic [LANES*BANK_BITS-1:0]    lane_bank,
  input  logic [LANES*WORD_BITS-1:0]    lane_addr,
  input  logic [LANES-1:0]              lane_half,
  input  logic [LANES*PARTIAL_BITS-1:0] lane_sum,

  output logic [BANKS-1:0]              bank_valid,
  output logic [BANKS*WORD_BITS-1:0]    bank_addr,
  output logic [BANKS-1:0]              bank_half,
  output logic [BANKS*PARTIAL_BITS-1:0] bank_sum
);

  logic [LANES-1:0] hits [BANKS];

  // --------------------------------------------------------------------------
  // Route
  // --------------------------------------------------------------------------
  always_comb begin
    for (int target = 0; target < BANKS; target++) begin
      for (int source = 0; source < LANES; source++) begin
        hits[target][source] = lane_valid[source] && lane_bank[source*BANK_BITS +: BANK_BITS] == BANK_BITS'(target);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      bank_valid <= '0;
    else
      for (int target = 0; target < BANKS; target++) begin
        bank_valid[target] <= |hits[target];
      end
  end

  // AND-OR select, so a bank with no lane routed to it takes all-zero fields.
  // The banks rely on the zero sum for their clear writes.
  logic [BANKS*WORD_BITS-1:0]    routed_addr;
  logic [BANKS-1:0]              routed_half;
  logic [BANKS*PARTIAL_BITS-1:0] routed_sum;

  always_comb begin
    routed_addr = '0;
    routed_half = '0;
    routed_sum  = '0;
    for (int target = 0; target < BANKS; target++) begin
      for (int source = 0; source < LANES; source++) begin
        routed_addr[target*WORD_BITS +: WORD_BITS]       |= {WORD_BITS{hits[target][source]}} & lane_addr[source*WORD_BITS +: WORD_BITS];
        routed_half[target]                              |= hits[target][source] & lane_half[source];
        routed_sum[target*PARTIAL_BITS +: PARTIAL_BITS]  |= {PARTIAL_BITS{hits[target][source]}} & lane_sum[source*PARTIAL_BITS +: PARTIAL_BITS];
      end
    end
  end

  always_ff @(posedge clk) begin
    bank_addr <= routed_addr;
    bank_half <= routed_half;
    bank_sum  <= routed_sum;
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
      for (int target = 0; target < BANKS; target++) begin
        assert ((hits[target] & (hits[target] - 1'b1)) == '0)
          else $error("crossbar: two lanes hit bank %0d in one cycle", target);
      end
    end
  end

endmodule
