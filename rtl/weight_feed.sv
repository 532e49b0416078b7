// ============================================================================
// weight_feed.sv  Weight fetch from the kernel stores
// ============================================================================

module weight_feed
  import galeras_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [4:0]                  kernel_size,
  input  logic                        kernel_set,
  input  logic                        tile_start,
  input  logic [PASS_BITS-1:0]        pass_count,
  input  logic [2:0]                  strip_count,
  input  logic [PASS_BITS-1:0]        retired_passes,
  output logic [PASS_BITS-1:0]        ready_passes,

  input  logic                        load_write,
  input  logic                        load_set,
  input  logic [7:0]                  load_index,
  output logic                        kernel_busy_next,

  output logic [3:0]                  ram_enable,
  output logic [3:0]                  ram_write,
  output logic [7:0]                  ram_address,
  input  logic [4*WEIGHT_BITS-1:0]    ram_read_data,

  output logic                        wgt_valid,
  output logic [LANE_BITS-1:0]        wgt_lane,
  output logic                        wgt_parity,
  output logic [4*WEIGHT_BITS-1:0]    wgt_data
);

  // --------------------------------------------------------------------------
  // Job pointer
  // --------------------------------------------------------------------------
  // Jobs run in pass order, one lane a cycle. The weights of pass n overwrite
  // those of pass n-2, so a job waits until that pass has retired. The
  // retired count arrives one cycle late and is registered once more here,
  // which puts every job at least two cycles behind the last item it could
  // disturb.
  logic [PASS_BITS-1:0] job_pass;
  logic [LANE_BITS-1:0] job_lane;
  logic [2:0]           job_group;
  logic [1:0]           job_strip;
  logic [PASS_BITS-1:0] retired;
  logic                 job;

  logic [PASS_BITS-1:0] job_pass_next;

  assign job = (job_pass != pass_count) & ((PASS_BITS+1)'(job_pass) < (PASS_BITS+1)'(retired) + 7'd2);

  // The load port decides its ready one cycle ahead, so it is told which
  // cycles the jobs will take. A tile start blocks one cycle because the pass
  // count changes then.
  assign job_pass_next    = job_pass + {5'd0, job & (job_lane == 2'd3)};
  assign kernel_busy_next = tile_start |
                            ((job_pass_next != pass_count) &
                             ((PASS_BITS+1)'(job_pass_next) < (PASS_BITS+1)'(retired_passes) + 7'd2));

  always_ff @(posedge clk) begin
    if (!rst_n || tile_start) begin
      job_pass     <= '0;
      job_lane     <= '0;
      job_group    <= '0;
      job_strip    <= '0;
      retired      <= '0;
      ready_passes <= '0;
    end else begin
      retired <= retired_passes;
      if (job) begin
        job_lane <= job_lane + 2'd1;
        if (job_lane == 2'd3) begin
          job_pass     <= job_pass_next;
          ready_passes <= ready_passes + 6'd1;
          if ({1'b0, job_strip} == strip_count - 3'd1) begin
            job_strip <= '0;
            job_group <= job_group + 3'd1;
          end else begin
            job_strip <= job_strip + 2'd1;
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Kernel store port
  // --------------------------------------------------------------------------
  // Kernel rows at or past K are sent as zero without a read.
  logic [4:0] kernel_row;
  logic       job_read;
  logic [7:0] column_keep;

  assign kernel_row = {job_group, job_lane};
  assign job_read   = job & (kernel_row < kernel_size);

  always_comb begin
    for (int column = 0; column < 8; column++)
      column_keep[column] = {job_strip, 3'(column)} < kernel_size;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= '0;
      ram_write  <= '0;
    end else if (job_read) begin
      ram_enable <= 4'b1111;
      ram_write  <= 4'b0000;
    end else if (job) begin
      ram_enable <= 4'b0000;
      ram_write  <= 4'b0000;
    end else begin
      ram_enable <= {4{load_write}} & (load_index[0] ? 4'b1100 : 4'b0011);
      ram_write  <= {4{load_write}} & (load_index[0] ? 4'b1100 : 4'b0011);
    end
  end

  always_ff @(posedge clk) begin
    if (job)
      ram_address <= {kernel_set, kernel_row, job_strip};
    else
      ram_address <= {load_set, load_index[7:1]};
  end

  // --------------------------------------------------------------------------
  // Weight words
  // --------------------------------------------------------------------------
  logic                 stage_valid  [2];
  logic                 stage_read   [2];
  logic [LANE_BITS-1:0] stage_lane   [2];
  logic                 stage_parity [2];
  logic [7:0]           stage_keep   [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[0] <= 1'b0;
      stage_valid[1] <= 1'b0;
      wgt_valid      <= 1'b0;
    end else begin
      stage_valid[0] <= job;
      stage_valid[1] <= stage_valid[0];
      wgt_valid      <= stage_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    stage_read[0]   <= job_read;
    stage_lane[0]   <= job_lane;
    stage_parity[0] <= job_pass[0];
    stage_keep[0]   <= column_keep;
    stage_read[1]   <= stage_read[0];
    stage_lane[1]   <= stage_lane[0];
    stage_parity[1] <= stage_parity[0];
    stage_keep[1]   <= stage_keep[0];
  end

  always_ff @(posedge clk) begin
    wgt_lane   <= stage_lane[1];
    wgt_parity <= stage_parity[1];
    for (int channel = 0; channel < 4; channel++) begin
      for (int column = 0; column < 8; column++) begin
        if (stage_read[1] & stage_keep[1][column])
          wgt_data[channel*WEIGHT_BITS + column*8 +: 8] <= ram_read_data[channel*WEIGHT_BITS + column*8 +: 8];
        else
          wgt_data[channel*WEIGHT_BITS + column*8 +: 8] <= 8'd0;
      end
    end
  end

endmodule
