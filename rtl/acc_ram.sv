// ============================================================================
// acc_ram.sv  Two-port masked accumulator RAM wrapper
// ============================================================================

module acc_ram
  import galeras_pkg::*;
(
  input  logic                      clk,

  input  logic                      read_enable,
  input  logic [WORD_BITS-1:0]      read_addr,
  output logic [BANK_DATA_BITS-1:0] read_data,

  input  logic                      write_enable,
  input  logic [WORD_BITS-1:0]      write_addr,
  input  logic [BANK_DATA_BITS-1:0] write_data,
  input  logic [BANK_DATA_BITS-1:0] write_mask
);

  sram2p_128x64_bm u_sram (
    .clk        (clk),
    .rd_ce_in   (read_enable),
    .rd_addr_in (read_addr),
    .rd_out     (read_data),
    .wr_ce_in   (write_enable),
    .wr_addr_in (write_addr),
    .wd_in      (write_data),
    .wmask_in   (write_mask)
  );

endmodule
