// ============================================================================
// tile_sequencer.sv  Tile start, pass schedule, drain and done
// ============================================================================

module tile_sequencer
  import galeras_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          start,
  output logic                          done,

  input  logic                          config_valid,
  input  logic [4:0]                    kernel_size,
  input  logic [4:0]                    height_m1,
  input  logic [4:0]                    width_m1,
  input  logic                          clear_on_start,
  output logic                          copy_allow,
  input  logic                          copy_start,
  output logic                          ahb_running,

  output logic                          tile_claim,

  output logic                          tile_start,
  output logic [PASS_BITS-1:0]          pass_count,
  output logic [2:0]                    strip_count,
  output logic [PASS_BITS-1:0]          retired_passes,
  input  logic [PASS_BITS-1:0]          ready_passes,

  output logic                          fetch_valid,
  output logic [SLOTS-1:0]              fetch_live,
  output logic [SLOTS*ROW_BITS-1:0]     fetch_row,
  output logic [SLOTS*3-1:0]            fetch_group,
  output logic [SLOTS*2-1:0]            fetch_strip,
  input  logic                          fetch_ready,

  input  logic                          group_credit,
  output logic                          drain_group,
  input  logic                          tile_stored,
  output logic                          draining,

  output logic [SLOTS-1:0]              seq_valid,
  output logic [SLOTS*PASS_BITS-1:0]    seq_pass,
  output logic [SLOTS*ROW_BITS-1:0]     seq_row,
  output logic [SLOTS*COL_BITS-1:0]     seq_col,
  output logic [SLOTS*LANES-1:0]        seq_lanes,
  output logic                          seq_clear,
  output logic                          drn_valid,
  output logic [DRAIN_ADDR_BITS-1:0]    drn_addr
);

  // --------------------------------------------------------------------------
  // Partition timing, in planning cycles
  // --------------------------------------------------------------------------
  // Items and the clear leave through a four-stage pipeline, drain requests
  // through one flop. The partition wants the first item 124 cycles after the
  // clear, and the first drain 132 cycles after the clear and 9 cycles after
  // the last item, so the drain limits grow by the three stages it skips.
  localparam int CLEAR_TO_ITEM  = 124;
  localparam int CLEAR_TO_DRAIN = 132 + 3;
  localparam int ITEM_TO_DRAIN  = 9 + 3;

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    PRIME,
    RUN,
    DRAIN,
    STORE
  } state_t;

  state_t state;

  // --------------------------------------------------------------------------
  // Start requests
  // --------------------------------------------------------------------------
  logic start_sampled;
  logic armed;
  logic committed;
  logic pin_tile;
  logic pin_request;
  logic idle;
  logic claim;
  logic claim_held;
  logic take_ahb;
  logic take_pin;
  logic finish;

  // A tile is taken one cycle after its claim went up. By then the load port
  // has stopped taking beats for the tile's memories, and the last one taken
  // is written before the first read. A pin request claims them at once, also
  // while it waits for the configuration copy that follows a core reset; the
  // load port then holds both kernel sets, as the tile's set is not known yet.
  assign idle        = state == IDLE;
  assign pin_request = start_sampled & armed;
  assign claim       = ~idle | committed | pin_request;
  assign take_ahb    = idle & committed & claim_held;
  assign take_pin    = idle & ~committed & pin_request & config_valid & claim_held;
  assign copy_allow  = idle & ~committed & ~(pin_request & config_valid);
  assign tile_claim  = claim;
  assign finish      = (state == STORE) & tile_stored;

  // A held request is taken once per done: after done the pin has to be seen
  // low before it arms again. The pin is sampled at every edge, in reset or
  // not, and armed has no reset, so a done given before a core reset still
  // holds off a start that stays high through the reset, while a request cut
  // by the reset before its done is taken again. armed is set by the first
  // low sample of start, which at power-up comes during the reset.
  always_ff @(posedge clk) begin
    start_sampled <= start;
    if (rst_n & finish & pin_tile)
      armed <= 1'b0;
    else if (!start_sampled)
      armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      committed     <= 1'b0;
      ahb_running   <= 1'b0;
      pin_tile      <= 1'b0;
      claim_held    <= 1'b0;
      done          <= 1'b0;
    end else begin
      claim_held    <= claim;
      done          <= finish & pin_tile;
      if (copy_start)
        committed <= 1'b1;
      else if (take_ahb)
        committed <= 1'b0;
      if (copy_start)
        ahb_running <= 1'b1;
      else if (finish & ~pin_tile)
        ahb_running <= 1'b0;
      if (take_ahb | take_pin)
        pin_tile <= take_pin;
    end
  end

  // --------------------------------------------------------------------------
  // Tile parameters
  // --------------------------------------------------------------------------
  logic [3:0]          group_count;
  logic [2:0]          strip_count_next;
  logic                overlap;
  logic [ROW_BITS-1:0] last_row;
  logic [ROW_BITS-1:0] height;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_count  <= '0;
      strip_count <= '0;
    end else if (state == SETUP) begin
      pass_count  <= PASS_BITS'(group_count) * PASS_BITS'(strip_count_next);
      strip_count <= strip_count_next;
    end
  end

  assign group_count      = 4'((6'(kernel_size) + 6'd3) >> 2);
  assign strip_count_next = 3'((6'(kernel_size) + 6'd7) >> 3);

  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      overlap  <= (height_m1[1:0] == 2'b11) & (width_m1 >= 5'd7);
      last_row <= ROW_BITS'(height_m1) + 6'd3;
      height   <= ROW_BITS'(height_m1) + 6'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Row plan
  // --------------------------------------------------------------------------
  // next_* holds the row that starts next, current_* the row whose items are
  // being planned. Pass n always lives in slot n mod 2.
  logic [SLOTS-1:0]     next_live;
  logic [PASS_BITS-1:0] next_pass  [SLOTS];
  logic [2:0]           next_group [SLOTS];
  logic [1:0]           next_strip [SLOTS];
  logic [ROW_BITS-1:0]  next_row   [SLOTS];
  logic [PASS_BITS-1:0] new_pass;
  logic [2:0]           new_group;
  logic [1:0]           new_strip;

  logic [SLOTS-1:0]     current_live;
  logic [PASS_BITS-1:0] current_pass  [SLOTS];
  logic [2:0]           current_group [SLOTS];
  logic [ROW_BITS-1:0]  current_row   [SLOTS];
  logic                 row_active;
  logic [COL_BITS-1:0]  column;

  // --------------------------------------------------------------------------
  // Row advance
  // --------------------------------------------------------------------------
  // Overlap starts pass n+1 when pass n reaches row H, so the three stagger
  // rows of the two passes run side by side in the two slots.
  logic [SLOTS-1:0]     advance_live;
  logic [PASS_BITS-1:0] advance_pass  [SLOTS];
  logic [2:0]           advance_group [SLOTS];
  logic [1:0]           advance_strip [SLOTS];
  logic [ROW_BITS-1:0]  advance_row   [SLOTS];
  logic                 advance_new;
  logic                 head;
  logic [SLOTS-1:0]     continuing;
  logic [ROW_BITS-1:0]  continuing_row [SLOTS];

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      continuing[slot]     = next_live[slot] & (next_row[slot] != last_row);
      continuing_row[slot] = next_row[slot] + 6'd1;
    end
    head        = ~new_pass[0];
    advance_new = (new_pass != pass_count) &
                  (~|continuing | (overlap & continuing[head] & (continuing_row[head] == height)));
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (advance_new && (new_pass[0] == slot[0])) begin
        advance_live[slot]  = 1'b1;
        advance_pass[slot]  = new_pass;
        advance_group[slot] = new_group;
        advance_strip[slot] = new_strip;
        advance_row[slot]   = '0;
      end else begin
        advance_live[slot]  = continuing[slot];
        advance_pass[slot]  = next_pass[slot];
        advance_group[slot] = next_group[slot];
        advance_strip[slot] = next_strip[slot];
        advance_row[slot]   = continuing_row[slot];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Item planning
  // --------------------------------------------------------------------------
  logic [7:0]           clear_elapsed;
  logic [3:0]           item_elapsed;
  logic                 weights_ready;
  logic                 row_start;
  logic                 plan_current;
  logic                 item;
  logic                 prime;
  logic                 last_item;
  logic [SLOTS-1:0]     item_live;
  logic [PASS_BITS-1:0] item_pass  [SLOTS];
  logic [2:0]           item_group [SLOTS];
  logic [ROW_BITS-1:0]  item_row   [SLOTS];
  logic [COL_BITS-1:0]  item_column;
  logic                 retire;

  always_comb begin
    weights_ready = 1'b1;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (next_live[slot] && (next_pass[slot] >= ready_passes))
        weights_ready = 1'b0;
    end
  end

  assign prime        = state == PRIME;
  assign row_start    = (state == RUN) & ~row_active & (|next_live) & fetch_ready & weights_ready &
                        (clear_elapsed >= 8'(CLEAR_TO_ITEM));
  assign plan_current = (state == RUN) & row_active;
  assign item         = row_start | plan_current;
  assign item_column  = row_start ? '0 : column;
  assign last_item    = item & (item_column == width_m1);

  always_comb begin
    retire = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      item_live[slot]  = item & (row_start ? next_live[slot] : current_live[slot]);
      item_pass[slot]  = row_start ? next_pass[slot] : current_pass[slot];
      item_group[slot] = row_start ? next_group[slot] : current_group[slot];
      item_row[slot]   = row_start ? next_row[slot] : current_row[slot];
      if (last_item && item_live[slot] && (item_row[slot] == last_row))
        retire = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_live      <= '0;
      current_live   <= '0;
      row_active     <= 1'b0;
      retired_passes <= '0;
      fetch_valid    <= 1'b0;
    end else begin
      fetch_valid <= row_start | prime;
      if (state == SETUP) begin
        next_live      <= '0;
        row_active     <= 1'b0;
        retired_passes <= '0;
      end else if (row_start | prime) begin
        next_live <= advance_live;
      end
      if (row_start) begin
        current_live <= next_live;
        row_active   <= width_m1 != 5'd0;
      end else if (plan_current && (column == width_m1)) begin
        row_active <= 1'b0;
      end
      if (retire)
        retired_passes <= retired_passes + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      new_pass  <= '0;
      new_group <= '0;
      new_strip <= '0;
    end else if ((row_start | prime) & advance_new) begin
      new_pass <= new_pass + 6'd1;
      if ({1'b0, new_strip} == strip_count - 3'd1) begin
        new_strip <= '0;
        new_group <= new_group + 3'd1;
      end else begin
        new_strip <= new_strip + 2'd1;
      end
    end
    if (row_start | prime) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        next_pass[slot]  <= advance_pass[slot];
        next_group[slot] <= advance_group[slot];
        next_strip[slot] <= advance_strip[slot];
        next_row[slot]   <= advance_row[slot];
        fetch_row[slot*ROW_BITS +: ROW_BITS] <= advance_row[slot];
        fetch_group[slot*3 +: 3]             <= advance_group[slot];
        fetch_strip[slot*2 +: 2]             <= advance_strip[slot];
      end
      fetch_live <= advance_live;
    end
    if (row_start) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        current_pass[slot]  <= next_pass[slot];
        current_group[slot] <= next_group[slot];
        current_row[slot]   <= next_row[slot];
      end
      column <= 5'd1;
    end else if (plan_current) begin
      column <= column + 5'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Clear and drain spacing
  // --------------------------------------------------------------------------
  logic clear_pulse;

  assign clear_pulse = (state == SETUP) & clear_on_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_elapsed <= '1;
      item_elapsed  <= '1;
    end else begin
      if (clear_pulse)
        clear_elapsed <= 8'd1;
      else if (clear_elapsed != '1)
        clear_elapsed <= clear_elapsed + 8'd1;
      if (item)
        item_elapsed <= 4'd1;
      else if (item_elapsed != '1)
        item_elapsed <= item_elapsed + 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Drain
  // --------------------------------------------------------------------------
  logic [4:0] drain_row;
  logic       drain_block;
  logic [2:0] drain_word;
  logic       drain_request;
  logic       drain_last;
  logic       drain_pause;

  // One requantizer a channel takes a drain word in two cycles
  assign drain_request = (state == DRAIN) & ~drain_pause & (item_elapsed >= 4'(ITEM_TO_DRAIN)) &
                         (clear_elapsed >= 8'(CLEAR_TO_DRAIN)) & ((drain_word != 3'd0) | group_credit);
  assign drain_group   = drain_request & (drain_word == 3'd0);
  assign drain_last    = (drain_word == 3'd7) & (drain_block == width_m1[4]) & (drain_row == height_m1);

  always_ff @(posedge clk) begin
    if (!rst_n)
      drain_pause <= 1'b0;
    else
      drain_pause <= drain_request;
  end

  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      drain_row   <= '0;
      drain_block <= 1'b0;
      drain_word  <= '0;
    end else if (drain_request) begin
      drain_word <= drain_word + 3'd1;
      if (drain_word == 3'd7) begin
        if (drain_block == width_m1[4]) begin
          drain_block <= 1'b0;
          drain_row   <= drain_row + 5'd1;
        end else begin
          drain_block <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state    <= IDLE;
      draining <= 1'b0;
    end else begin
      draining <= (state == DRAIN) | (state == STORE);
      case (state)
        IDLE:    if (take_ahb | take_pin) state <= SETUP;
        SETUP:   state <= PRIME;
        PRIME:   state <= RUN;
        RUN:     if (~row_active & ~|next_live) state <= DRAIN;
        DRAIN:   if (drain_request & drain_last) state <= STORE;
        STORE:   if (tile_stored) state <= IDLE;
        default: state <= IDLE;
      endcase
    end
  end

  assign tile_start = state == SETUP;

  // --------------------------------------------------------------------------
  // Output pipeline
  // --------------------------------------------------------------------------
  // Four stages, so that a row fetch requested when the row before it starts
  // reaches the partitions exactly as that row's first item does.
  logic [SLOTS-1:0]     stage_valid [1:3];
  logic                 stage_clear [1:3];
  logic [PASS_BITS-1:0] stage1_pass  [SLOTS];
  logic [2:0]           stage1_group [SLOTS];
  logic [ROW_BITS-1:0]  stage1_row   [SLOTS];
  logic [COL_BITS-1:0]  stage1_column;

  logic [SLOTS*PASS_BITS-1:0] stage_pass    [2:3];
  logic [SLOTS*ROW_BITS-1:0]  stage_row     [2:3];
  logic [SLOTS*COL_BITS-1:0]  stage_column  [2:3];
  logic [SLOTS*LANES-1:0]     stage_lanes   [2:3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 1; index < 4; index++) begin
        stage_valid[index] <= '0;
        stage_clear[index] <= 1'b0;
      end
      seq_valid <= '0;
      seq_clear <= 1'b0;
      drn_valid <= 1'b0;
    end else begin
      stage_valid[1] <= item_live;
      stage_clear[1] <= clear_pulse;
      for (int index = 2; index < 4; index++) begin
        stage_valid[index] <= stage_valid[index-1];
        stage_clear[index] <= stage_clear[index-1];
      end
      seq_valid <= stage_valid[3];
      seq_clear <= stage_clear[3];
      drn_valid <= drain_request;
    end
  end

  always_ff @(posedge clk) begin
    stage1_column  <= item_column;
    for (int slot = 0; slot < SLOTS; slot++) begin
      stage1_pass[slot]  <= item_pass[slot];
      stage1_group[slot] <= item_group[slot];
      stage1_row[slot]   <= item_row[slot];
    end
  end

  // Lane r takes pass row p when 0 <= p - r < H and kernel row 4g + r < K
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      stage_pass[2][slot*PASS_BITS +: PASS_BITS] <= stage1_pass[slot];
      stage_row[2][slot*ROW_BITS +: ROW_BITS]    <= stage1_row[slot];
      stage_column[2][slot*COL_BITS +: COL_BITS] <= stage1_column;
      for (int lane = 0; lane < LANES; lane++) begin
        stage_lanes[2][slot*LANES + lane] <=
          (stage1_row[slot] >= ROW_BITS'(lane)) &&
          ((stage1_row[slot] - ROW_BITS'(lane)) <= ROW_BITS'(height_m1)) &&
          ({stage1_group[slot], 2'(lane)} < kernel_size);
      end
    end
    stage_pass[3]    <= stage_pass[2];
    stage_row[3]     <= stage_row[2];
    stage_column[3]  <= stage_column[2];
    stage_lanes[3]   <= stage_lanes[2];
    seq_pass         <= stage_pass[3];
    seq_row          <= stage_row[3];
    seq_col          <= stage_column[3];
    seq_lanes        <= stage_lanes[3];
    drn_addr         <= {drain_row[1:0], drain_row[4:2], drain_block, drain_word};
  end

endmodule
