// ============================================================================
// load_port.sv  Load port, beats into tile and kernel stores
// ============================================================================

module load_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [127:0] ld_data,
  input  logic [2:0]   ld_sel,
  input  logic         ld_last,

  input  logic         tile_claim,
  input  logic         claim_set,
  input  logic         claim_set_known,
  input  logic         kernel_busy_next,

  output logic         tile_write,
  output logic         kernel_write,
  output logic [1:0]   write_select,
  output logic [7:0]   write_index,
  output logic [127:0] write_data
);

  // --------------------------------------------------------------------------
  // Destination check
  // --------------------------------------------------------------------------
  // Ready is a flop, so it is decided one cycle ahead: the destination of a
  // new burst is looked at while its first beat waits, and the cycle after a
  // last beat is always a wait cycle. Kernel beats also wait in any cycle
  // that the weight feed has claimed for a read. A claim whose kernel set is
  // not known yet (no valid configuration copy) holds both sets.
  function automatic logic allowed(input logic [2:0] select, input logic claim, input logic set,
                                   input logic set_known, input logic kernel_busy);
    if (select[2:1] == 2'b11)
      allowed = 1'b1;
    else if (select[2])
      allowed = ~(claim & (~set_known | (select[0] == set))) & ~kernel_busy;
    else
      allowed = ~claim;
  endfunction

  // --------------------------------------------------------------------------
  // Burst tracking
  // --------------------------------------------------------------------------
  logic       accept;
  logic       in_burst;
  logic [2:0] burst_select;
  logic [7:0] beat_index;
  logic [2:0] select;
  logic       in_burst_next;

  assign accept        = ld_valid & ld_ready;
  assign in_burst_next = (in_burst | accept) & ~(accept & ld_last);
  assign select        = in_burst ? burst_select : ld_sel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_burst   <= 1'b0;
      beat_index <= '0;
    end else begin
      in_burst <= in_burst_next;
      if (accept & ld_last)
        beat_index <= '0;
      else if (accept)
        beat_index <= beat_index + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept & ~in_burst)
      burst_select <= ld_sel;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ld_ready <= 1'b0;
    else
      ld_ready <= ~(accept & ld_last) & (in_burst_next | ld_valid) &
                  allowed(select, tile_claim, claim_set, claim_set_known, kernel_busy_next);
  end

  // --------------------------------------------------------------------------
  // Write
  // --------------------------------------------------------------------------
  // A taken beat goes straight to the memory port flops, so it is written in
  // the next cycle.
  assign tile_write   = accept & ~select[2];
  assign kernel_write = accept & (select[2:1] == 2'b10);
  assign write_select = select[1:0];
  assign write_index  = beat_index;

  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (accept | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data <= ld_data;
  end

endmodule
