// ============================================================================
// clear_drain.sv  Bank clear sequence and drain read routing
// ============================================================================

module clear_drain
  import galeras_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            clear_start,
  input  logic                            drain_valid,
  input  logic [DRAIN_ADDR_BITS-1:0]      drain_addr,

  output logic                            clearing,
  output logic [BANKS-1:0]                bank_drain,
  output logic [WORD_BITS-1:0]            service_addr,

  input  logic [BANKS-1:0]                bank_data_valid,
  input  logic [BANKS*BANK_DATA_BITS-1:0] bank_data,
  output logic                            read_valid,
  output logic [BANK_DATA_BITS-1:0]       read_data
);

  // --------------------------------------------------------------------------
  // Clear sequence
  // --------------------------------------------------------------------------
  logic [WORD_BITS-1:0] clear_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing   <= 1'b0;
      clear_addr <= '0;
    end else if (clear_start) begin
      clearing   <= 1'b1;
      clear_addr <= '0;
    end else if (clearing) begin
      clearing   <= ~&clear_addr;
      clear_addr <= clear_addr + 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Drain requests
  // --------------------------------------------------------------------------
  for (genvar target = 0; target < BANKS; target++) begin : g_drain
    assign bank_drain[target] = drain_valid & (drain_addr[DRAIN_ADDR_BITS-1:WORD_BITS] == BANK_BITS'(target));
  end

  assign service_addr = clearing ? clear_addr : drain_addr[WORD_BITS-1:0];

  // --------------------------------------------------------------------------
  // Drain return
  // --------------------------------------------------------------------------
  always_comb begin
    read_data = '0;
    for (int source = 0; source < BANKS; source++) begin
      read_data |= {BANK_DATA_BITS{bank_data_valid[source]}} & bank_data[source*BANK_DATA_BITS +: BANK_DATA_BITS];
    end
  end

  assign read_valid = |bank_data_valid;

endmodule
