// ============================================================================
// store_port.sv  Result packing and store beats
// ============================================================================

module store_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic [4:0]   height_m1,
  input  logic [4:0]   width_m1,
  input  logic         tile_start,

  input  logic         group_issue,
  output logic         group_credit,

  input  logic         result_valid,
  input  logic [31:0]  results,

  output logic         st_valid,
  input  logic         st_ready,
  output logic [127:0] st_data,
  output logic         st_last,
  output logic         tile_stored
);

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------
  // A group is 16 results a channel, one beat per channel. Groups in flight, in the
  // assembly registers and in the queue are all counted, so the drain never
  // overruns the store even while st_ready stays low.
  localparam logic [1:0] GROUP_SLOTS = 2'd2;

  logic [1:0] outstanding;
  logic       group_sent;

  assign group_credit = outstanding != GROUP_SLOTS;

  always_ff @(posedge clk) begin
    if (!rst_n)
      outstanding <= '0;
    else
      outstanding <= outstanding + {1'b0, group_issue} - {1'b0, group_sent};
  end

  // --------------------------------------------------------------------------
  // Assembly
  // --------------------------------------------------------------------------
  // Results arrive in column order, one a cycle for every channel, and are
  // shifted in from the top so that column 16b + n ends in byte n.
  logic [4:0]   result_row;
  logic         result_block;
  logic [3:0]   result_column;
  logic [127:0] assembly [4];
  logic         assembly_full;
  logic         assembly_last;
  logic         group_end;
  logic         move;

  assign group_end = result_valid & (result_column == 4'd15);

  always_ff @(posedge clk) begin
    if (!rst_n || tile_start) begin
      result_row    <= '0;
      result_block  <= 1'b0;
      result_column <= '0;
    end else if (result_valid) begin
      result_column <= result_column + 4'd1;
      if (result_column == 4'd15) begin
        if (result_block == width_m1[4]) begin
          result_block <= 1'b0;
          result_row   <= result_row + 5'd1;
        end else begin
          result_block <= 1'b1;
        end
      end
    end
  end

  // The wide registers below load on their own gated clocks, which saves a
  // hold multiplexer on each of their 1,152 flops.
  logic assembly_clk;
  logic queue_clk;
  logic port_clk;

  clock_gate u_assembly_gate (
    .clk         (clk),
    .enable      (result_valid | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (assembly_clk)
  );

  // Columns at or past W are sent as zero
  always_ff @(posedge assembly_clk) begin
    for (int channel = 0; channel < 4; channel++) begin
      if ({result_block, result_column} <= width_m1)
        assembly[channel] <= {results[channel*8 +: 8], assembly[channel][127:8]};
      else
        assembly[channel] <= {8'd0, assembly[channel][127:8]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assembly_full <= 1'b0;
    end else if (group_end) begin
      assembly_full <= 1'b1;
    end else if (move) begin
      assembly_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (group_end)
      assembly_last <= (result_row == height_m1) & (result_block == width_m1[4]);
  end

  // --------------------------------------------------------------------------
  // Beat queue
  // --------------------------------------------------------------------------
  logic [127:0] queue [4];
  logic         queue_full;
  logic         queue_last;
  logic [1:0]   beat;
  logic         load_beat;

  assign move       = assembly_full & ~queue_full;
  assign load_beat  = queue_full & (~st_valid | st_ready);
  assign group_sent = load_beat & (beat == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_full <= 1'b0;
      beat       <= '0;
    end else begin
      if (move)
        queue_full <= 1'b1;
      else if (group_sent)
        queue_full <= 1'b0;
      if (load_beat)
        beat <= beat + 2'd1;
    end
  end

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (move | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int channel = 0; channel < 4; channel++)
      queue[channel] <= assembly[channel];
    queue_last <= assembly_last;
  end

  // --------------------------------------------------------------------------
  // Port
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_valid    <= 1'b0;
      st_last     <= 1'b0;
      tile_stored <= 1'b0;
    end else begin
      tile_stored <= st_valid & st_ready & st_last;
      if (load_beat) begin
        st_valid <= 1'b1;
        st_last  <= queue_last & (beat == 2'd3);
      end else if (st_ready) begin
        st_valid <= 1'b0;
        st_last  <= 1'b0;
      end
    end
  end

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (load_beat | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    st_data <= queue[beat];
  end

endmodule
