// ============================================================================
// galeras.sv  Depthwise convolution engine, top level
// ============================================================================

module galeras
  import galeras_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          hclk,
  input  logic                                          hresetn,
  input  logic                                          scan_en,
  input  logic                                          test_mode,
  // verilator lint_off UNUSEDSIGNAL
  // The top's own chains are stitched by the flow after placement.
  input  logic [4*PART_SCAN_CHAINS+TOP_SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [4*PART_SCAN_CHAINS+TOP_SCAN_CHAINS-1:0] scan_out,

  input  logic                                          ld_valid,
  output logic                                          ld_ready,
  input  logic [127:0]                                  ld_data,
  input  logic [2:0]                                    ld_sel,
  input  logic                                          ld_last,

  output logic                                          st_valid,
  input  logic                                          st_ready,
  output logic [127:0]                                  st_data,
  output logic                                          st_last,

  input  logic                                          start,
  output logic                                          done,

  input  logic                                          hsel,
  // verilator lint_off UNUSEDSIGNAL
  // Accesses are taken as 32-bit words, so byte lanes, burst and protection
  // attributes are not decoded.
  input  logic [11:0]                                   haddr,
  input  logic [1:0]                                    htrans,
  input  logic                                          hwrite,
  input  logic [2:0]                                    hsize,
  input  logic [2:0]                                    hburst,
  input  logic [3:0]                                    hprot,
  input  logic                                          hmastlock,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]                                   hwdata,
  input  logic                                          hready,
  output logic                                          hreadyout,
  output logic                                          hresp,
  output logic [31:0]                                   hrdata
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // Four stages hold the core in reset for at least four cycles, which the
  // partitions need.
  logic core_rst_n;
  logic fabric_rst_n;
  logic part_rst_n;
  logic test_enable;

  reset_sync #(
    .STAGES (4)
  ) u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  reset_sync #(
    .STAGES (2)
  ) u_fabric_reset (
    .clk        (hclk),
    .rst_n      (hresetn),
    .test_mode  (test_mode),
    .rst_sync_n (fabric_rst_n)
  );

  always_ff @(posedge clk) begin
    part_rst_n <= core_rst_n;
  end

  assign test_enable = scan_en | test_mode;

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------
  logic [4:0]   fabric_kernel_size;
  logic [4:0]   fabric_height_m1;
  logic [4:0]   fabric_width_m1;
  logic         fabric_clear_on_start;
  logic         fabric_kernel_set;
  logic [127:0] fabric_bias;
  logic [63:0]  fabric_scale;
  logic [23:0]  fabric_shift;
  logic         config_written;
  logic         start_request;
  logic         ahb_busy;
  logic         config_pending;
  logic         core_in_reset;

  logic [4:0]   kernel_size;
  logic [4:0]   height_m1;
  logic [4:0]   width_m1;
  logic         clear_on_start;
  logic         kernel_set;
  logic [127:0] bias;
  logic [63:0]  scale;
  logic [23:0]  shift;
  logic         config_valid;
  logic         copy_allow;
  logic         copy_start;
  logic         ahb_running;

  ahb_slave u_ahb_slave (
    .hclk           (hclk),
    .hrst_n         (fabric_rst_n),
    .hsel           (hsel),
    .haddr          (haddr[11:2]),
    .transfer       (htrans[1]),
    .hwrite         (hwrite),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .kernel_size    (fabric_kernel_size),
    .height_m1      (fabric_height_m1),
    .width_m1       (fabric_width_m1),
    .clear_on_start (fabric_clear_on_start),
    .kernel_set     (fabric_kernel_set),
    .bias           (fabric_bias),
    .scale          (fabric_scale),
    .shift          (fabric_shift),
    .config_written (config_written),
    .start_request  (start_request),
    .busy           (ahb_busy),
    .pending        (config_pending),
    .core_in_reset  (core_in_reset)
  );

  config_cdc u_config_cdc (
    .test_enable           (test_enable),
    .hclk                  (hclk),
    .hrst_n                (fabric_rst_n),
    .fabric_kernel_size    (fabric_kernel_size),
    .fabric_height_m1      (fabric_height_m1),
    .fabric_width_m1       (fabric_width_m1),
    .fabric_clear_on_start (fabric_clear_on_start),
    .fabric_kernel_set     (fabric_kernel_set),
    .fabric_bias           (fabric_bias),
    .fabric_scale          (fabric_scale),
    .fabric_shift          (fabric_shift),
    .config_written        (config_written),
    .start_request         (start_request),
    .busy                  (ahb_busy),
    .pending               (config_pending),
    .core_in_reset         (core_in_reset),
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .copy_allow            (copy_allow),
    .ahb_running           (ahb_running),
    .config_valid          (config_valid),
    .copy_start            (copy_start),
    .kernel_size           (kernel_size),
    .height_m1             (height_m1),
    .width_m1              (width_m1),
    .clear_on_start        (clear_on_start),
    .kernel_set            (kernel_set),
    .bias                  (bias),
    .scale                 (scale),
    .shift                 (shift)
  );

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  logic                       tile_claim;
  logic                       tile_start;
  logic [PASS_BITS-1:0]       pass_count;
  logic [2:0]                 strip_count;
  logic [PASS_BITS-1:0]       retired_passes;
  logic [PASS_BITS-1:0]       ready_passes;
  logic                       fetch_valid;
  logic [SLOTS-1:0]           fetch_live;
  logic [SLOTS*ROW_BITS-1:0]  fetch_row;
  logic [SLOTS*3-1:0]         fetch_group;
  logic [SLOTS*2-1:0]         fetch_strip;
  logic                       fetch_ready;
  logic                       group_credit;
  logic                       drain_group;
  logic                       tile_stored;
  logic                       draining;

  logic [SLOTS-1:0]           seq_valid;
  logic [SLOTS*PASS_BITS-1:0] seq_pass;
  logic [SLOTS*ROW_BITS-1:0]  seq_row;
  logic [SLOTS*COL_BITS-1:0]  seq_col;
  logic [SLOTS*LANES-1:0]     seq_lanes;
  logic                       seq_clear;
  logic                       drn_valid;
  logic [DRAIN_ADDR_BITS-1:0] drn_addr;

  tile_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .start          (start),
    .done           (done),
    .config_valid   (config_valid),
    .kernel_size    (kernel_size),
    .height_m1      (height_m1),
    .width_m1       (width_m1),
    .clear_on_start (clear_on_start),
    .copy_allow     (copy_allow),
    .copy_start     (copy_start),
    .ahb_running    (ahb_running),
    .tile_claim     (tile_claim),
    .tile_start     (tile_start),
    .pass_count     (pass_count),
    .strip_count    (strip_count),
    .retired_passes (retired_passes),
    .ready_passes   (ready_passes),
    .fetch_valid    (fetch_valid),
    .fetch_live     (fetch_live),
    .fetch_row      (fetch_row),
    .fetch_group    (fetch_group),
    .fetch_strip    (fetch_strip),
    .fetch_ready    (fetch_ready),
    .group_credit   (group_credit),
    .drain_group    (drain_group),
    .tile_stored    (tile_stored),
    .draining       (draining),
    .seq_valid      (seq_valid),
    .seq_pass       (seq_pass),
    .seq_row        (seq_row),
    .seq_col        (seq_col),
    .seq_lanes      (seq_lanes),
    .seq_clear      (seq_clear),
    .drn_valid      (drn_valid),
    .drn_addr       (drn_addr)
  );

  // --------------------------------------------------------------------------
  // Load port
  // --------------------------------------------------------------------------
  logic         kernel_busy_next;
  logic         load_tile_write;
  logic         load_kernel_write;
  logic [1:0]   load_select;
  logic [7:0]   load_index;
  logic [127:0] load_data;

  load_port u_load_port (
    .test_enable      (test_enable),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .ld_valid         (ld_valid),
    .ld_ready         (ld_ready),
    .ld_data          (ld_data),
    .ld_sel           (ld_sel),
    .ld_last          (ld_last),
    .tile_claim       (tile_claim),
    .claim_set        (kernel_set),
    .claim_set_known  (config_valid),
    .kernel_busy_next (kernel_busy_next),
    .tile_write       (load_tile_write),
    .kernel_write     (load_kernel_write),
    .write_select     (load_select),
    .write_index      (load_index),
    .write_data       (load_data)
  );

  // --------------------------------------------------------------------------
  // Tile buffers and pixel feed
  // --------------------------------------------------------------------------
  logic [3:0]                     tile_enable;
  logic [3:0]                     tile_write;
  logic [7:0]                     tile_address;
  logic [4*PIXEL_WORD_BITS-1:0]   tile_read_data;

  logic                           pix_valid;
  logic                           pix_slot;
  logic [PIXEL_INDEX_BITS-1:0]    pix_word;
  logic [4*PIXEL_WORD_BITS-1:0]   pix_data;

  pixel_feed u_pixel_feed (
    .test_enable   (test_enable),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .kernel_size   (kernel_size),
    .height_m1     (height_m1),
    .width_m1      (width_m1),
    .fetch_valid   (fetch_valid),
    .fetch_live    (fetch_live),
    .fetch_row     (fetch_row),
    .fetch_group   (fetch_group),
    .fetch_strip   (fetch_strip),
    .fetch_ready   (fetch_ready),
    .load_write    (load_tile_write),
    .load_channel  (load_select[1:0]),
    .load_index    (load_index),
    .ram_enable    (tile_enable),
    .ram_write     (tile_write),
    .ram_address   (tile_address),
    .ram_read_data (tile_read_data),
    .pix_valid     (pix_valid),
    .pix_slot      (pix_slot),
    .pix_word      (pix_word),
    .pix_data      (pix_data)
  );

  for (genvar channel = 0; channel < 4; channel++) begin : g_tile
    tile_ram u_tile_ram (
      .clk        (clk),
      .enable     (tile_enable[channel]),
      .write      (tile_write[channel]),
      .address    (tile_address),
      .write_data (load_data),
      .read_data  (tile_read_data[channel*PIXEL_WORD_BITS +: PIXEL_WORD_BITS])
    );
  end

  // --------------------------------------------------------------------------
  // Kernel stores and weight feed
  // --------------------------------------------------------------------------
  logic [3:0]                 kernel_enable;
  logic [3:0]                 kernel_write;
  logic [7:0]                 kernel_address;
  logic [4*WEIGHT_BITS-1:0]   kernel_read_data;

  logic                       wgt_valid;
  logic [LANE_BITS-1:0]       wgt_lane;
  logic                       wgt_parity;
  logic [4*WEIGHT_BITS-1:0]   wgt_data;

  weight_feed u_weight_feed (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .kernel_size    (kernel_size),
    .kernel_set     (kernel_set),
    .tile_start     (tile_start),
    .pass_count     (pass_count),
    .strip_count    (strip_count),
    .retired_passes (retired_passes),
    .ready_passes   (ready_passes),
    .load_write     (load_kernel_write),
    .load_set       (load_select[0]),
    .load_index     (load_index),
    .kernel_busy_next (kernel_busy_next),
    .ram_enable     (kernel_enable),
    .ram_write      (kernel_write),
    .ram_address    (kernel_address),
    .ram_read_data  (kernel_read_data),
    .wgt_valid      (wgt_valid),
    .wgt_lane       (wgt_lane),
    .wgt_parity     (wgt_parity),
    .wgt_data       (wgt_data)
  );

  // Beat bits [63:0] go to even kernel stores, [127:64] to odd ones
  for (genvar channel = 0; channel < 4; channel++) begin : g_kernel
    kernel_ram u_kernel_ram (
      .clk        (clk),
      .enable     (kernel_enable[channel]),
      .write      (kernel_write[channel]),
      .address    (kernel_address),
      .write_data (load_data[(channel%2)*WEIGHT_BITS +: WEIGHT_BITS]),
      .read_data  (kernel_read_data[channel*WEIGHT_BITS +: WEIGHT_BITS])
    );
  end

  // --------------------------------------------------------------------------
  // Partitions
  // --------------------------------------------------------------------------
  logic [3:0]                  part_rvalid;
  logic [4*BANK_DATA_BITS-1:0] part_rdata;

  galeras_part u_part0 (
    .clk        (clk),
    .rst_n      (part_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[0*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out   (scan_out[0*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .pix_valid  (pix_valid),
    .pix_slot   (pix_slot),
    .pix_word   (pix_word),
    .pix_data   (pix_data[0*PIXEL_WORD_BITS +: PIXEL_WORD_BITS]),
    .wgt_valid  (wgt_valid),
    .wgt_lane   (wgt_lane),
    .wgt_parity (wgt_parity),
    .wgt_data   (wgt_data[0*WEIGHT_BITS +: WEIGHT_BITS]),
    .seq_valid  (seq_valid),
    .seq_pass   (seq_pass),
    .seq_row    (seq_row),
    .seq_col    (seq_col),
    .seq_lanes  (seq_lanes),
    .seq_clear  (seq_clear),
    .drn_valid  (drn_valid),
    .drn_addr   (drn_addr),
    .drn_rvalid (part_rvalid[0]),
    .drn_rdata  (part_rdata[0*BANK_DATA_BITS +: BANK_DATA_BITS])
  );

  galeras_part u_part1 (
    .clk        (clk),
    .rst_n      (part_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out   (scan_out[1*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .pix_valid  (pix_valid),
    .pix_slot   (pix_slot),
    .pix_word   (pix_word),
    .pix_data   (pix_data[1*PIXEL_WORD_BITS +: PIXEL_WORD_BITS]),
    .wgt_valid  (wgt_valid),
    .wgt_lane   (wgt_lane),
    .wgt_parity (wgt_parity),
    .wgt_data   (wgt_data[1*WEIGHT_BITS +: WEIGHT_BITS]),
    .seq_valid  (seq_valid),
    .seq_pass   (seq_pass),
    .seq_row    (seq_row),
    .seq_col    (seq_col),
    .seq_lanes  (seq_lanes),
    .seq_clear  (seq_clear),
    .drn_valid  (drn_valid),
    .drn_addr   (drn_addr),
    .drn_rvalid (part_rvalid[1]),
    .drn_rdata  (part_rdata[1*BANK_DATA_BITS +: BANK_DATA_BITS])
  );

  galeras_part u_part2 (
    .clk        (clk),
    .rst_n      (part_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out   (scan_out[2*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .pix_valid  (pix_valid),
    .pix_slot   (pix_slot),
    .pix_word   (pix_word),
    .pix_data   (pix_data[2*PIXEL_WORD_BITS +: PIXEL_WORD_BITS]),
    .wgt_valid  (wgt_valid),
    .wgt_lane   (wgt_lane),
    .wgt_parity (wgt_parity),
    .wgt_data   (wgt_data[2*WEIGHT_BITS +: WEIGHT_BITS]),
    .seq_valid  (seq_valid),
    .seq_pass   (seq_pass),
    .seq_row    (seq_row),
    .seq_col    (seq_col),
    .seq_lanes  (seq_lanes),
    .seq_clear  (seq_clear),
    .drn_valid  (drn_valid),
    .drn_addr   (drn_addr),
    .drn_rvalid (part_rvalid[2]),
    .drn_rdata  (part_rdata[2*BANK_DATA_BITS +: BANK_DATA_BITS])
  );

  galeras_part u_part3 (
    .clk        (clk),
    .rst_n      (part_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out   (scan_out[3*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .pix_valid  (pix_valid),
    .pix_slot   (pix_slot),
    .pix_word   (pix_word),
    .pix_data   (pix_data[3*PIXEL_WORD_BITS +: PIXEL_WORD_BITS]),
    .wgt_valid  (wgt_valid),
    .wgt_lane   (wgt_lane),
    .wgt_parity (wgt_parity),
    .wgt_data   (wgt_data[3*WEIGHT_BITS +: WEIGHT_BITS]),
    .seq_valid  (seq_valid),
    .seq_pass   (seq_pass),
    .seq_row    (seq_row),
    .seq_col    (seq_col),
    .seq_lanes  (seq_lanes),
    .seq_clear  (seq_clear),
    .drn_valid  (drn_valid),
    .drn_addr   (drn_addr),
    .drn_rvalid (part_rvalid[3]),
    .drn_rdata  (part_rdata[3*BANK_DATA_BITS +: BANK_DATA_BITS])
  );

  assign scan_out[4*PART_SCAN_CHAINS +: TOP_SCAN_CHAINS] = '0;

  // --------------------------------------------------------------------------
  // Drain capture
  // --------------------------------------------------------------------------
  // A drain word arrives every other cycle and is held for both of its
  // columns, the even one first.
  logic [3:0]                  drain_valid;
  logic [3:0]                  drain_odd;
  logic [4*BANK_DATA_BITS-1:0] drain_data;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      drain_valid <= '0;
      drain_odd   <= '0;
    end else begin
      drain_valid <= part_rvalid;
      drain_odd   <= drain_valid;
    end
  end

  for (genvar channel = 0; channel < 4; channel++) begin : g_drain
    logic                      capture_clk;
    logic [BANK_DATA_BITS-1:0] captured;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (part_rvalid[channel] | ~core_rst_n),
      .test_enable (test_enable),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured <= part_rdata[channel*BANK_DATA_BITS +: BANK_DATA_BITS];
    end

    assign drain_data[channel*BANK_DATA_BITS +: BANK_DATA_BITS] = captured;
  end

  // --------------------------------------------------------------------------
  // Requantization
  // --------------------------------------------------------------------------
  // One requantizer a channel takes the even and then the odd column of each
  // drain word, which keeps the top within its cell limit. The clock runs only
  // while the tile drains, and during reset so that the valid flops clear.
  logic [3:0]  requant_valid;
  logic [31:0] requant_result;

  for (genvar channel = 0; channel < 4; channel++) begin : g_requant
    logic        requant_clk;
    logic [31:0] accumulator;

    assign accumulator = drain_odd[channel] ? drain_data[channel*BANK_DATA_BITS + 32 +: 32]
                                            : drain_data[channel*BANK_DATA_BITS +: 32];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (draining | ~core_rst_n),
      .test_enable (test_enable),
      .gated_clk   (requant_clk)
    );

    requant u_requant (
      .clk         (requant_clk),
      .rst_n       (core_rst_n),
      .in_valid    (drain_valid[channel] | drain_odd[channel]),
      .accumulator (accumulator),
      .bias        (bias[channel*32 +: 32]),
      .scale       (scale[channel*16 +: 16]),
      .shift       (shift[channel*6 +: 6]),
      .out_valid   (requant_valid[channel]),
      .result      (requant_result[channel*8 +: 8])
    );
  end

  // --------------------------------------------------------------------------
  // Store port
  // --------------------------------------------------------------------------
  store_port u_store_port (
    .test_enable  (test_enable),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .height_m1    (height_m1),
    .width_m1     (width_m1),
    .tile_start   (tile_start),
    .group_issue  (drain_group),
    .group_credit (group_credit),
    .result_valid (&requant_valid),
    .results      (requant_result),
    .st_valid     (st_valid),
    .st_ready     (st_ready),
    .st_data      (st_data),
    .st_last      (st_last),
    .tile_stored  (tile_stored)
  );

endmodule
