// ============================================================================
// reset_sync.sv  Reset synchronizer, asynchronous assert
// ============================================================================

module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [STAGES-1:0] chain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      chain <= '0;
    else
      chain <= {chain[STAGES-2:0], 1'b1};
  end

  // Scan tests drive the reset straight from the pin
  assign rst_sync_n = test_mode ? rst_n : chain[STAGES-1];

endmodule
