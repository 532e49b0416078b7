// ============================================================================
// pixel_feed.sv  Row fetch from the tile buffers
// ============================================================================

module pixel_feed
  import galeras_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_enable,

  input  logic [4:0]                      kernel_size,
  input  logic [4:0]                      height_m1,
  input  logic [4:0]                      width_m1,

  input  logic                            fetch_valid,
  input  logic [SLOTS-1:0]                fetch_live,
  input  logic [SLOTS*ROW_BITS-1:0]       fetch_row,
  input  logic [SLOTS*3-1:0]              fetch_group,
  input  logic [SLOTS*2-1:0]              fetch_strip,
  output logic                            fetch_ready,

  input  logic                            load_write,
  input  logic [1:0]                      load_channel,
  input  logic [7:0]                      load_index,

  output logic [3:0]                      ram_enable,
  output logic [3:0]                      ram_write,
  output logic [7:0]                      ram_address,
  input  logic [4*PIXEL_WORD_BITS-1:0]    ram_read_data,

  output logic                            pix_valid,
  output logic                            pix_slot,
  output logic [PIXEL_INDEX_BITS-1:0]     pix_word,
  output logic [4*PIXEL_WORD_BITS-1:0]    pix_data
);

  // --------------------------------------------------------------------------
  // Words per row
  // --------------------------------------------------------------------------
  // A row of a strip at an odd multiple of 8 straddles buffer words, so it
  // takes one more read than it has pix_ words. A one-pixel-wide tile needs
  // only the upper half of the first word.
  logic [1:0] row_words;
  logic [1:0] odd_reads;
  logic       narrow;

  assign row_words = 2'((7'(width_m1) + 7'd23) >> 4);
  assign odd_reads = 2'((7'(width_m1) + 7'd15) >> 4);
  assign narrow    = width_m1 == 5'd0;

  // --------------------------------------------------------------------------
  // Request
  // --------------------------------------------------------------------------
  // A row with no valid lane is skipped, so rows that were never loaded are
  // not read.
  logic [SLOTS-1:0]    request_needed;
  logic [ROW_BITS-1:0] request_input_row [SLOTS];

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [ROW_BITS-1:0] row;
      logic [2:0]          group;
      logic                any_lane;
      row   = fetch_row[slot*ROW_BITS +: ROW_BITS];
      group = fetch_group[slot*3 +: 3];
      any_lane = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if ((row >= ROW_BITS'(lane)) && ((row - ROW_BITS'(lane)) <= ROW_BITS'(height_m1)) &&
            ({group, 2'(lane)} < kernel_size))
          any_lane = 1'b1;
      end
      request_needed[slot]    = fetch_live[slot] & any_lane;
      request_input_row[slot] = {group, 2'b00} + row;
    end
  end

  // --------------------------------------------------------------------------
  // Operation sequence
  // --------------------------------------------------------------------------
  logic                active;
  logic                current_slot;
  logic [1:0]          current_step;
  logic                held_second;
  logic [ROW_BITS-1:0] held_input_row [SLOTS];
  logic [1:0]          held_strip [SLOTS];

  logic                operate;
  logic                slot;
  logic [1:0]          step;
  logic                second;
  logic [ROW_BITS-1:0] input_row;
  logic [1:0]          strip;
  logic [1:0]          last_step;
  logic                slot_done;
  logic                more_slots;
  logic                read;
  logic                emit;
  logic [1:0]          emit_index;

  always_comb begin
    if (fetch_valid) begin
      second    = request_needed[1];
      slot      = ~request_needed[0];
      step      = 2'd0;
      operate   = |request_needed;
      input_row = request_input_row[slot];
      strip     = slot ? fetch_strip[3:2] : fetch_strip[1:0];
    end else begin
      second    = held_second;
      slot      = current_slot;
      step      = current_step;
      operate   = active;
      input_row = held_input_row[current_slot];
      strip     = held_strip[current_slot];
    end

    if (!strip[0])
      last_step = row_words - 2'd1;
    else if (narrow)
      last_step = 2'd0;
    else
      last_step = row_words;

    slot_done  = step == last_step;
    more_slots = ~slot & second;

    if (!strip[0]) begin
      read       = 1'b1;
      emit       = 1'b1;
      emit_index = step;
    end else if (narrow) begin
      read       = 1'b1;
      emit       = 1'b1;
      emit_index = 2'd0;
    end else begin
      read       = step <= odd_reads;
      emit       = step != 2'd0;
      emit_index = step - 2'd1;
    end
  end

  // Ready is judged from the held operation only, which keeps the lane
  // compares of a new request off the sequencer's row-start path. In the
  // cycle a request arrives, only a one-pixel-wide tile can start its next
  // row, and its rows take at most one read.
  logic [1:0] held_last_step;
  logic       held_done;

  always_comb begin
    if (!held_strip[current_slot][0])
      held_last_step = row_words - 2'd1;
    else if (narrow)
      held_last_step = 2'd0;
    else
      held_last_step = row_words;
  end

  assign held_done   = (current_step == held_last_step) & ~(~current_slot & held_second);
  assign fetch_ready = fetch_valid ? narrow : (~active | held_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= operate & ~(slot_done & ~more_slots);
    end
  end

  always_ff @(posedge clk) begin
    if (slot_done) begin
      current_slot <= 1'b1;
      current_step <= 2'd0;
    end else begin
      current_slot <= slot;
      current_step <= step + 2'd1;
    end
    if (fetch_valid) begin
      held_second <= request_needed[1];
      for (int index = 0; index < SLOTS; index++) begin
        held_input_row[index] <= request_input_row[index];
        held_strip[index]     <= fetch_strip[index*2 +: 2];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Buffer port
  // --------------------------------------------------------------------------
  // Loads only reach a tile buffer while no tile runs, so reads and writes
  // never meet here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= '0;
      ram_write  <= '0;
    end else if (operate & read) begin
      ram_enable <= 4'b1111;
      ram_write  <= 4'b0000;
    end else begin
      ram_enable <= {4{load_write}} & (4'b0001 << load_channel);
      ram_write  <= {4{load_write}} & (4'b0001 << load_channel);
    end
  end

  always_ff @(posedge clk) begin
    if (operate)
      ram_address <= {input_row, strip[1] + step};
    else
      ram_address <= load_index;
  end

  // --------------------------------------------------------------------------
  // Word alignment
  // --------------------------------------------------------------------------
  logic                        stage_emit   [2];
  logic                        stage_read   [2];
  logic                        stage_slot   [2];
  logic [1:0]                  stage_index  [2];
  logic                        stage_odd    [2];
  logic                        stage_narrow [2];
  logic [PIXEL_WORD_BITS/2-1:0] previous_high [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_emit[0] <= 1'b0;
      stage_emit[1] <= 1'b0;
    end else begin
      stage_emit[0] <= operate & emit;
      stage_emit[1] <= stage_emit[0];
    end
  end

  always_ff @(posedge clk) begin
    stage_read[0]   <= operate & read;
    stage_slot[0]   <= slot;
    stage_index[0]  <= emit_index;
    stage_odd[0]    <= strip[0];
    stage_narrow[0] <= narrow;
    stage_read[1]   <= stage_read[0];
    stage_slot[1]   <= stage_slot[0];
    stage_index[1]  <= stage_index[0];
    stage_odd[1]    <= stage_odd[0];
    stage_narrow[1] <= stage_narrow[0];
  end

  logic previous_clk;

  clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (stage_read[1] | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    for (int channel = 0; channel < 4; channel++)
      previous_high[channel] <= ram_read_data[channel*PIXEL_WORD_BITS + 64 +: 64];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pix_valid <= 1'b0;
    else
      pix_valid <= stage_emit[1];
  end

  always_ff @(posedge clk) begin
    pix_slot <= stage_slot[1];
    pix_word <= stage_index[1];
    for (int channel = 0; channel < 4; channel++) begin
      logic [PIXEL_WORD_BITS-1:0] word;
      word = ram_read_data[channel*PIXEL_WORD_BITS +: PIXEL_WORD_BITS];
      if (!stage_odd[1])
        pix_data[channel*PIXEL_WORD_BITS +: PIXEL_WORD_BITS] <= word;
      else if (stage_narrow[1])
        pix_data[channel*PIXEL_WORD_BITS +: PIXEL_WORD_BITS] <= {64'd0, word[127:64]};
      else if (stage_read[1])
        pix_data[channel*PIXEL_WORD_BITS +: PIXEL_WORD_BITS] <= {word[63:0], previous_high[channel]};
      else
        pix_data[channel*PIXEL_WORD_BITS +: PIXEL_WORD_BITS] <= {64'd0, previous_high[channel]};
    end
  end

endmodule
