// ============================================================================
// galeras_part.sv  One channel: lanes, crossbar and accumulator banks
// ============================================================================

module galeras_part
  import galeras_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_mode,
  input  logic                            scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // Chains are stitched by the flow after placement.
  input  logic [PART_SCAN_CHAINS-1:0]     scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [PART_SCAN_CHAINS-1:0]     scan_out,

  input  logic                            pix_valid,
  input  logic                            pix_slot,
  input  logic [PIXEL_INDEX_BITS-1:0]     pix_word,
  input  logic [PIXEL_WORD_BITS-1:0]      pix_data,

  input  logic                            wgt_valid,
  input  logic [LANE_BITS-1:0]            wgt_lane,
  input  logic                            wgt_parity,
  input  logic [WEIGHT_BITS-1:0]          wgt_data,

  input  logic [SLOTS-1:0]                seq_valid,
  // verilator lint_off UNUSEDSIGNAL
  // Only the parity of each pass number is read in this revision. Output
  // rows wrap modulo 32, so the top bit of each pass row is not needed.
  input  logic [SLOTS*PASS_BITS-1:0]      seq_pass,
  input  logic [SLOTS*ROW_BITS-1:0]       seq_row,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [SLOTS*COL_BITS-1:0]       seq_col,
  input  logic [SLOTS*LANES-1:0]          seq_lanes,
  input  logic                            seq_clear,

  input  logic                            drn_valid,
  input  logic [DRAIN_ADDR_BITS-1:0]      drn_addr,
  output logic                            drn_rvalid,
  output logic [BANK_DATA_BITS-1:0]       drn_rdata
);

  // Port flop to bank write edge, and drain request flop to drain data flop
  localparam int UPDATE_LATENCY = 10;
  localparam int DRAIN_LATENCY  = 4;

  // Held open until the last forwarding register has taken the final sum,
  // so every valid in the datapath is zero whenever the gate is closed.
  localparam int FLUSH_CYCLES   = (UPDATE_LATENCY > DRAIN_LATENCY ? UPDATE_LATENCY : DRAIN_LATENCY) + 1;
  localparam int FLUSH_BITS     = $clog2(FLUSH_CYCLES + 1);

  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  logic                           rst_n_q;
  logic                           pix_valid_q;
  logic                           pix_slot_q;
  logic [PIXEL_INDEX_BITS-1:0]    pix_word_q;
  logic [PIXEL_WORD_BITS-1:0]     pix_data_q;
  logic                           wgt_valid_q;
  logic [LANE_BITS-1:0]           wgt_lane_q;
  logic                           wgt_parity_q;
  logic [WEIGHT_BITS-1:0]         wgt_data_q;
  logic [SLOTS-1:0]               seq_valid_q;
  logic [SLOTS-1:0]               seq_parity_q;
  logic [SLOTS*OUT_ROW_BITS-1:0]  seq_row_q;
  logic [SLOTS*COL_BITS-1:0]      seq_col_q;
  logic [SLOTS*LANES-1:0]         seq_lanes_q;
  logic                           seq_clear_q;
  logic                           drn_valid_q;
  logic [DRAIN_ADDR_BITS-1:0]     drn_addr_q;

  logic                           read_valid;
  logic [BANK_DATA_BITS-1:0]      read_data;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      pix_valid_q <= 1'b0;
      wgt_valid_q <= 1'b0;
      seq_valid_q <= '0;
      seq_clear_q <= 1'b0;
      drn_valid_q <= 1'b0;
      drn_rvalid  <= 1'b0;
    end else begin
      pix_valid_q <= pix_valid;
      wgt_valid_q <= wgt_valid;
      seq_valid_q <= seq_valid;
      seq_clear_q <= seq_clear;
      drn_valid_q <= drn_valid;
      drn_rvalid  <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    pix_slot_q   <= pix_slot;
    pix_word_q   <= pix_word;
    pix_data_q   <= pix_data;
    wgt_lane_q   <= wgt_lane;
    wgt_parity_q <= wgt_parity;
    wgt_data_q   <= wgt_data;
    seq_col_q    <= seq_col;
    seq_lanes_q  <= seq_lanes;
    drn_addr_q   <= drn_addr;
    drn_rdata    <= read_data;
    for (int slot = 0; slot < SLOTS; slot++) begin
      seq_parity_q[slot]                           <= seq_pass[slot*PASS_BITS];
      seq_row_q[slot*OUT_ROW_BITS +: OUT_ROW_BITS] <= seq_row[slot*ROW_BITS +: OUT_ROW_BITS];
    end
  end

  // --------------------------------------------------------------------------
  // Datapath clock gate
  // --------------------------------------------------------------------------
  logic                  test_enable;
  logic                  clearing;
  logic                  activity;
  logic [FLUSH_BITS-1:0] flush_count;
  logic                  datapath_clk;

  assign test_enable = scan_en | test_mode;
  assign activity    = pix_valid_q | (|seq_valid_q) | seq_clear_q | drn_valid_q | clearing;

  always_ff @(posedge clk) begin
    if (!rst_n_q)
      flush_count <= '0;
    else if (activity)
      flush_count <= FLUSH_BITS'(FLUSH_CYCLES);
    else if (flush_count != '0)
      flush_count <= flush_count - 1'b1;
  end

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (~rst_n_q | activity | (flush_count != '0)),
    .test_enable (test_enable),
    .gated_clk   (datapath_clk)
  );

  // --------------------------------------------------------------------------
  // Row shifters
  // --------------------------------------------------------------------------
  logic [SLOTS*WEIGHT_BITS-1:0] next_windows;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    row_shifter u_shifter (
      .clk         (datapath_clk),
      .pixel_valid (pix_valid_q & (pix_slot_q == slot[0])),
      .pixel_index (pix_word_q),
      .pixel_data  (pix_data_q),
      .item_valid  (seq_valid_q[slot]),
      .row_start   (seq_col_q[slot*COL_BITS +: COL_BITS] == '0),
      .next_window (next_windows[slot*WEIGHT_BITS +: WEIGHT_BITS])
    );
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------
  logic [LANES-1:0]              lane_valid;
  logic [LANES*BANK_BITS-1:0]    lane_bank;
  logic [LANES*WORD_BITS-1:0]    lane_addr;
  logic [LANES-1:0]              lane_half;
  logic [LANES*PARTIAL_BITS-1:0] lane_sum;

  for (genvar index = 0; index < LANES; index++) begin : g_lane
    logic [SLOTS-1:0] take;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_take
      assign take[slot] = seq_valid_q[slot] & seq_lanes_q[slot*LANES + index];
    end

    lane #(
      .LANE (index)
    ) u_lane (
      .clk           (clk),
      .datapath_clk  (datapath_clk),
      .rst_n         (rst_n_q),
      .test_enable   (test_enable),
      .weight_valid  (wgt_valid_q),
      .weight_lane   (wgt_lane_q),
      .weight_parity (wgt_parity_q),
      .weight_data   (wgt_data_q),
      .item_take     (take),
      .item_parity   (seq_parity_q),
      .item_row      (seq_row_q),
      .item_col      (seq_col_q),
      .next_window   (next_windows),
      .result_valid  (lane_valid[index]),
      .result_bank   (lane_bank[index*BANK_BITS +: BANK_BITS]),
      .result_addr   (lane_addr[index*WORD_BITS +: WORD_BITS]),
      .result_half   (lane_half[index]),
      .result_sum    (lane_sum[index*PARTIAL_BITS +: PARTIAL_BITS])
    );
  end

  // --------------------------------------------------------------------------
  // Crossbar
  // --------------------------------------------------------------------------
  logic [BANKS-1:0]              update_valid;
  logic [BANKS*WORD_BITS-1:0]    update_addr;
  logic [BANKS-1:0]              update_half;
  logic [BANKS*PARTIAL_BITS-1:0] update_sum;

  crossbar u_crossbar (
    .clk        (datapath_clk),
    .rst_n      (rst_n_q),
    .lane_valid (lane_valid),
    .lane_bank  (lane_bank),
    .lane_addr  (lane_addr),
    .lane_half  (lane_half),
    .lane_sum   (lane_sum),
    .bank_valid (update_valid),
    .bank_addr  (update_addr),
    .bank_half  (update_half),
    .bank_sum   (update_sum)
  );

  // --------------------------------------------------------------------------
  // Clear and drain
  // --------------------------------------------------------------------------
  logic [BANKS-1:0]                bank_drain;
  logic [WORD_BITS-1:0]            service_addr;
  logic [BANKS-1:0]                bank_data_valid;
  logic [BANKS*BANK_DATA_BITS-1:0] bank_data;

  clear_drain u_clear_drain (
    .clk             (datapath_clk),
    .rst_n           (rst_n_q),
    .clear_start     (seq_clear_q),
    .drain_valid     (drn_valid_q),
    .drain_addr      (drn_addr_q),
    .clearing        (clearing),
    .bank_drain      (bank_drain),
    .service_addr    (service_addr),
    .bank_data_valid (bank_data_valid),
    .bank_data       (bank_data),
    .read_valid      (read_valid),
    .read_data       (read_data)
  );

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  for (genvar index = 0; index < BANKS; index++) begin : g_bank
    bank u_bank (
      .clk              (datapath_clk),
      .rst_n            (rst_n_q),
      .update_valid     (update_valid[index]),
      .update_addr      (update_addr[index*WORD_BITS +: WORD_BITS]),
      .update_half      (update_half[index]),
      .update_sum       (update_sum[index*PARTIAL_BITS +: PARTIAL_BITS]),
      .clear_valid      (clearing),
      .drain_valid      (bank_drain[index]),
      .service_addr     (service_addr),
      .drain_data_valid (bank_data_valid[index]),
      .drain_data       (bank_data[index*BANK_DATA_BITS +: BANK_DATA_BITS])
    );
  end

endmodule
