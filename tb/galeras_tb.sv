// =============================================================================
// galeras_tb.sv         Self-checking top-level testbench of galeras
// =============================================================================

`timescale 1ns / 1ps

module galeras_tb;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int IMAGE_WORDS  = 4096;
  localparam int KERNEL_WORDS = 1024;
  localparam int RESULT_WORDS = 16384;
  localparam int AHB_SLOTS    = 16;

  localparam logic [11:0] REG_CTRL   = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_SHAPE  = 12'h008;
  localparam logic [11:0] REG_BIAS   = 12'h010;
  localparam logic [11:0] REG_SCALE  = 12'h020;

  localparam int STATUS_BUSY       = 0;
  localparam int STATUS_CORE_RESET = 1;
  localparam int STATUS_PENDING    = 2;

  localparam int FROM_IMAGES  = 0;
  localparam int FROM_KERNELS = 1;

  localparam int IMG_A = 0;
  localparam int IMG_B = 1;
  localparam int IMG_C = 2;
  localparam int IMG_Q = 3;
  localparam int KER_A = 0;
  localparam int KER_B = 1;
  localparam int KER_C = 2;
  localparam int KER_Q = 3;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_NEVER  = 2;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic         clk       = 1'b0;
  logic         rst_n     = 1'b0;
  logic         hclk      = 1'b0;
  logic         hresetn   = 1'b0;
  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [57:0]  scan_in   = '0;
  wire  [57:0]  scan_out;

  logic         ld_valid  = 1'b0;
  wire          ld_ready;
  logic [127:0] ld_data   = '0;
  logic [2:0]   ld_sel    = '0;
  logic         ld_last   = 1'b0;

  wire          st_valid;
  logic         st_ready  = 1'b1;
  wire  [127:0] st_data;
  wire          st_last;

  logic         start     = 1'b0;
  wire          done;

  logic         hsel      = 1'b0;
  logic [11:0]  haddr     = '0;
  logic [1:0]   htrans    = 2'b00;
  logic         hwrite    = 1'b0;
  logic [2:0]   hsize     = 3'b010;
  logic [2:0]   hburst    = 3'b000;
  logic [3:0]   hprot     = 4'b0011;
  logic         hmastlock = 1'b0;
  logic [31:0]  hwdata    = '0;
  wire          hready;
  wire          hreadyout;
  wire          hresp;
  wire  [31:0]  hrdata;

  // single slave on the bus
  assign hready = hreadyout;

  galeras dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .ld_valid  (ld_valid),
    .ld_ready  (ld_ready),
    .ld_data   (ld_data),
    .ld_sel    (ld_sel),
    .ld_last   (ld_last),
    .st_valid  (st_valid),
    .st_ready  (st_ready),
    .st_data   (st_data),
    .st_last   (st_last),
    .start     (start),
    .done      (done),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hmastlock (hmastlock),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Inputs change on the falling edge and outputs are read on the rising edge.
  // A drive made just after a rising edge reaches that same edge in Verilator.

  real clk_period_ns = 0.943;
  real clk_high_ns;
  bit  clocks_running = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.943;
    clk_high_ns = $floor(clk_period_ns * 500.0) / 1000.0;
    clocks_running = 1'b1;
    forever begin
      #(clk_high_ns) clk = 1'b1;
      #(clk_period_ns - clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_running);
    #0.37;
    forever begin
      #1.25 hclk = 1'b1;
      #1.25 hclk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  logic [127:0] image_mem  [IMAGE_WORDS];
  logic [127:0] kernel_mem [KERNEL_WORDS];
  logic [127:0] result_mem [RESULT_WORDS];

  initial begin
    $readmemh("tests/cases/images.hex", image_mem);
    $readmemh("tests/cases/kernels.hex", kernel_mem);
    $readmemh("tests/cases/results.hex", result_mem);
  end

  function automatic logic [127:0] name_bits(input string name);
    logic [127:0] bits = '0;
    for (int n = 0; n < name.len() && n < 16; n++)
      bits[127 - 8 * n -: 8] = name[n];
    return bits;
  endfunction

  function automatic string record_name(input int record);
    string name = "";
    for (int n = 0; n < 16; n++) begin
      logic [7:0] char = result_mem[record][127 - 8 * n -: 8];
      if (char == 8'd0)
        break;
      name = $sformatf("%s%c", name, char);
    end
    return name;
  endfunction

  function automatic int record_beats(input int record);
    return int'(result_mem[record + 1][31:0]);
  endfunction

  function automatic logic [31:0] record_shape(input int record);
    return result_mem[record + 1][63:32];
  endfunction

  function automatic logic [31:0] record_ctrl(input int record);
    return result_mem[record + 1][95:64];
  endfunction

  function automatic logic [31:0] record_bias(input int record, input int channel);
    return result_mem[record + 2][32 * channel +: 32];
  endfunction

  function automatic logic [31:0] record_scale(input int record, input int channel);
    return result_mem[record + 3][32 * channel +: 32];
  endfunction

  function automatic int find_record(input string name);
    logic [127:0] key = name_bits(name);
    int index = 0;
    while (index + 4 < RESULT_WORDS && result_mem[index] != '0) begin
      if (result_mem[index] == key)
        return index;
      index += 4 + record_beats(index);
    end
    fail($sformatf("no record %s in tests/cases/results.hex (run model/gen_cases.py)", name));
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  string test_name = "workload";
  int    errors = 0;
  int    watchdog_cycles = 50000;
  int    cycle = 0;

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
      $error("galeras_tb: run %s failed", test_name);
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 12)
      $display("ERROR at %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
    if (errors == 12)
      finish_run();
  endfunction

  // ---------------------------------------------------------------------------
  // Expected tiles
  // ---------------------------------------------------------------------------

  // A tile may carry a second acceptable record where the outcome is free.
  // expect_pin is PIN_TILE, AHB_TILE, or EITHER_TILE where the order of a pin
  // and an AHB tile is free and done tells which one was pin-started.
  localparam int AHB_TILE    = 0;
  localparam int PIN_TILE    = 1;
  localparam int EITHER_TILE = 2;

  int expect_first  [$];
  int expect_second [$];
  int expect_pin    [$];

  bit tile_active   = 1'b0;
  int tile_first;
  int tile_second;
  int tile_pin;
  bit tile_reported;
  int beat_index;
  bit match_first;
  bit match_second;

  int tiles_completed = 0;
  int done_due        = -1;
  int done_maybe      = -1;
  int done_count      = 0;
  int chose_first     = 0;
  int chose_second    = 0;

  function automatic void expect_tile(input string name, input int pin);
    expect_first.push_back(find_record(name));
    expect_second.push_back(-1);
    expect_pin.push_back(pin);
  endfunction

  function automatic void expect_either(input string first, input string second, input int pin);
    expect_first.push_back(find_record(first));
    expect_second.push_back(find_record(second));
    expect_pin.push_back(pin);
  endfunction

  function automatic int outstanding_tiles();
    return expect_first.size() + int'(tile_active);
  endfunction

  function automatic bit beat_matches(input int record, input int index,
                                      input logic [127:0] data, input logic last);
    int count;
    if (record < 0)
      return 1'b0;
    count = record_beats(record);
    if (index >= count)
      return 1'b0;
    return result_mem[record + 4 + index] == data && last == (index == count - 1);
  endfunction

  function automatic void report_beat(input int record, input logic [127:0] data, input logic last);
    int width  = int'(record_shape(record)[14:10]) + 1;
    int blocks = (width + 15) / 16;
    int count  = record_beats(record);
    logic [127:0] expected = beat_index < count ? result_mem[record + 4 + beat_index] : 'x;
    fail($sformatf("tile %s beat %0d of %0d (y %0d, block %0d, channel %0d): expected %032h last %0d, seen %032h last %0d",
                   record_name(record), beat_index, count, beat_index / (4 * blocks),
                   (beat_index / 4) % blocks, beat_index % 4, expected,
                   beat_index == count - 1, data, last));
  endfunction

  function automatic void store_beat(input logic [127:0] data, input logic last);
    if (!tile_active) begin
      if (expect_first.size() == 0) begin
        fail($sformatf("store beat %032h with no tile expected", data));
        return;
      end
      tile_first    = expect_first.pop_front();
      tile_second   = expect_second.pop_front();
      tile_pin      = expect_pin.pop_front();
      tile_active   = 1'b1;
      tile_reported = 1'b0;
      beat_index    = 0;
      match_first   = 1'b1;
      match_second  = tile_second >= 0;
    end

    match_first  = match_first && beat_matches(tile_first, beat_index, data, last);
    match_second = match_second && beat_matches(tile_second, beat_index, data, last);
    if (!match_first && !match_second && !tile_reported) begin
      report_beat(tile_first, data, last);
      if (tile_second >= 0)
        report_beat(tile_second, data, last);
      tile_reported = 1'b1;
    end
    beat_index++;

    if (last) begin
      tile_active = 1'b0;
      tiles_completed++;
      if (tile_pin == PIN_TILE)
        done_due = cycle + 2;
      if (tile_pin == EITHER_TILE)
        done_maybe = cycle + 2;
      if (match_first)
        chose_first++;
      else if (match_second)
        chose_second++;
    end
  endfunction

  function automatic void flush_tiles();
    expect_first.delete();
    expect_second.delete();
    expect_pin.delete();
    tile_active = 1'b0;
    done_due    = -1;
    done_maybe  = -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Core clock monitor
  // ---------------------------------------------------------------------------

  int           reset_edges = 0;
  int           release_edges = 0;
  bit           powered_up = 1'b0;
  bit           group_open = 1'b0;
  bit           store_stalled = 1'b0;
  logic [127:0] stalled_data;
  logic         stalled_last;

  always @(posedge clk) begin
    cycle++;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end

    if (!rst_n) begin
      // A core reset ends the tile in flight and every request not yet taken.
      // At power-up rst_n is low from time 0 and only the clock edges reset
      // the core, so the outputs get two more edges there.
      reset_edges++;
      if (reset_edges == 1)
        flush_tiles();
      if (reset_edges >= (powered_up ? 2 : 4)) begin
        if (ld_ready)
          fail("ld_ready high during core reset");
        if (st_valid)
          fail("st_valid high during core reset");
        if (done)
          fail("done high during core reset");
      end
      store_stalled = 1'b0;
      group_open    = 1'b0;
      release_edges = 0;
    end else begin
      reset_edges = 0;
      powered_up  = 1'b1;

      // the four-stage synchronizer keeps the core in reset for four edges
      if (release_edges < 5)
        release_edges++;
      if (release_edges <= 4 && (ld_ready || st_valid || done))
        fail($sformatf("ld_ready %0d, st_valid %0d, done %0d at edge %0d after rst_n rose",
                       ld_ready, st_valid, done, release_edges));

      if (store_stalled && (!st_valid || st_data !== stalled_data || st_last !== stalled_last))
        fail("st_valid dropped or st_data/st_last changed before st_ready");
      store_stalled = st_valid && !st_ready;
      stalled_data  = st_data;
      stalled_last  = st_last;

      // done is due at the second edge after the final beat of a pin tile
      if (done) begin
        done_count++;
        if (cycle != done_due && cycle != done_maybe)
          fail($sformatf("done at cycle %0d, expected only at the second edge after the final beat of a pin-started tile (%0d)",
                         cycle, done_due));
      end else if (cycle == done_due) begin
        fail("no done at the second edge after the final beat of a pin-started tile");
      end
      if (cycle >= done_due)
        done_due = -1;
      if (cycle >= done_maybe)
        done_maybe = -1;

      // the four beats of one row and block follow each other without a gap
      if (group_open && !st_valid)
        fail("st_valid low between two beats of a group of four");
      group_open = 1'b0;
      if (st_valid && st_ready) begin
        store_beat(st_data, st_last);
        group_open = tile_active && beat_index % 4 != 0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Fabric clock monitor
  // ---------------------------------------------------------------------------

  int hreset_edges = 0;
  bit read_phase = 1'b0;

  always @(posedge hclk) begin
    if (!hresetn) begin
      hreset_edges++;
      if (hreset_edges > 3 && !hreadyout)
        fail("hreadyout low after the third edge of hresetn");
      read_phase = 1'b0;
    end else begin
      hreset_edges = 0;
      if (!read_phase && hrdata != 32'h0)
        fail($sformatf("hrdata %08h outside the data phase of a read", hrdata));
      if (hready)
        read_phase = hsel && htrans[1] && !hwrite;
    end
    if (hresp)
      fail("hresp ERROR (no access of this bench may fail)");
  end

  // ---------------------------------------------------------------------------
  // Store port ready
  // ---------------------------------------------------------------------------

  int st_ready_mode = READY_ALWAYS;

  always @(negedge clk) begin
    case (st_ready_mode)
      READY_RANDOM: st_ready <= ($urandom_range(99) < 55);
      READY_NEVER:  st_ready <= 1'b0;
      default:      st_ready <= 1'b1;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Load port
  // ---------------------------------------------------------------------------

  int load_gap_percent = 0;
  bit load_abort = 1'b0;
  int load_beats = 0;
  int load_cycles;

  function automatic logic [127:0] source_word(input int source, input int index);
    return source == FROM_KERNELS ? kernel_mem[index] : image_mem[index];
  endfunction

  // One burst: count words from offset, then tail_count words from tail_offset.
  // With align = 0 the first beat is driven at once, for a beat in the first
  // cycle after a reset. A later_select shows another ld_sel after the first
  // beat, which the port must ignore.
  task automatic load_burst(input int select, input int source, input int offset, input int count,
                            input int tail_offset = 0, input int tail_count = 0,
                            input bit align = 1'b1, input int later_select = -1);
    int total = count + tail_count;
    if (align)
      @(negedge clk);
    load_cycles = 0;
    for (int n = 0; n < total; n++) begin
      while (load_gap_percent != 0 && n != 0 && $urandom_range(99) < load_gap_percent) begin
        ld_valid = 1'b0;
        @(negedge clk);
      end
      ld_valid = 1'b1;
      ld_sel   = 3'(n == 0 || later_select < 0 ? select : later_select);
      ld_last  = n == total - 1;
      ld_data  = n < count ? source_word(source, offset + n)
                            : source_word(source, tail_offset + n - count);
      forever begin
        @(posedge clk);
        load_cycles++;
        if (load_abort)
          break;
        if (ld_ready)
          break;
      end
      if (load_abort) begin
        @(negedge clk);
        break;
      end
      load_beats++;
      @(negedge clk);
    end
    ld_valid = 1'b0;
    ld_last  = 1'b0;
  endtask

  // Called with the core idle: ld_ready is low only in the first cycle of a burst.
  task automatic check_load_cycles(input int beats, input string what);
    if (load_gap_percent == 0 && load_cycles != beats + 1)
      fail($sformatf("%s: %0d beats took %0d cycles with the core idle, expected %0d",
                     what, beats, load_cycles, beats + 1));
  endtask

  task automatic load_image(input int image);
    for (int channel = 0; channel < 4; channel++) begin
      load_burst(channel, FROM_IMAGES, 1024 * image + 256 * channel, 256);
      check_load_cycles(256, "tile buffer load");
    end
  endtask

  task automatic load_kernel(input int kernel, input int kernel_set);
    load_burst(4 + kernel_set, FROM_KERNELS, 256 * kernel, 256);
    check_load_cycles(256, "kernel set load");
  endtask

  // ---------------------------------------------------------------------------
  // AHB-Lite master
  // ---------------------------------------------------------------------------

  logic [11:0] bus_addr  [AHB_SLOTS];
  logic        bus_write [AHB_SLOTS];
  logic [31:0] bus_wdata [AHB_SLOTS];
  logic [31:0] bus_rdata [AHB_SLOTS];
  bit          ahb_owned = 1'b0;
  bit          ahb_aborted;

  task automatic ahb_acquire();
    while (ahb_owned)
      @(negedge hclk);
    ahb_owned = 1'b1;
  endtask

  task automatic ahb_release();
    ahb_owned = 1'b0;
  endtask

  task automatic ahb_address(input int slot);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = bus_addr[slot];
    hwrite = bus_write[slot];
  endtask

  task automatic ahb_idle();
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
  endtask

  // Pipelined transfers in slots 0..count-1. With release_reset the address
  // phase of the first one is driven together with the release of hresetn.
  task automatic ahb_run(input int count, input bit release_reset = 1'b0);
    int address_slot = 0;
    int data_slot = -1;
    ahb_aborted = 1'b0;
    @(negedge hclk);
    if (release_reset)
      hresetn = 1'b1;
    ahb_address(0);
    while (address_slot < count || data_slot >= 0) begin
      @(posedge hclk);
      if (!hresetn) begin
        ahb_aborted = 1'b1;
        @(negedge hclk);
        ahb_idle();
        break;
      end
      if (hready) begin
        if (data_slot >= 0 && !bus_write[data_slot])
          bus_rdata[data_slot] = hrdata;
        if (address_slot < count) begin
          data_slot = address_slot;
          address_slot++;
        end else begin
          data_slot = -1;
        end
        @(negedge hclk);
        if (data_slot >= 0)
          hwdata = bus_write[data_slot] ? bus_wdata[data_slot] : 32'h0;
        if (address_slot < count)
          ahb_address(address_slot);
        else
          ahb_idle();
      end else begin
        @(negedge hclk);
      end
    end
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    ahb_acquire();
    bus_addr[0]  = addr;
    bus_write[0] = 1'b1;
    bus_wdata[0] = data;
    ahb_run(1);
    ahb_release();
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    ahb_acquire();
    bus_addr[0]  = addr;
    bus_write[0] = 1'b0;
    ahb_run(1);
    data = bus_rdata[0];
    ahb_release();
  endtask

  // The read is the transfer right after the write (its address phase
  // overlaps the write's data phase).
  task automatic ahb_write_read(input logic [11:0] write_addr, input logic [31:0] data,
                                input logic [11:0] read_addr, output logic [31:0] read_data);
    ahb_acquire();
    bus_addr[0]  = write_addr;
    bus_write[0] = 1'b1;
    bus_wdata[0] = data;
    bus_addr[1]  = read_addr;
    bus_write[1] = 1'b0;
    ahb_run(2);
    read_data = bus_rdata[1];
    ahb_release();
  endtask

  task automatic check_register(input logic [11:0] addr, input logic [31:0] expected,
                                input string what);
    logic [31:0] value;
    ahb_read(addr, value);
    if (value !== expected)
      fail($sformatf("%s: register 0x%03h reads %08h, expected %08h", what, addr, value, expected));
  endtask

  task automatic wait_status(input int bit_index, input bit value, input int reads, input string what);
    logic [31:0] status;
    for (int n = 0; n < reads; n++) begin
      ahb_read(REG_STATUS, status);
      if (status[bit_index] == value)
        return;
    end
    fail($sformatf("STATUS[%0d] still %0d after %0d reads: %s", bit_index, !value, reads, what));
  endtask

  // ---------------------------------------------------------------------------
  // Configuration and tiles
  // ---------------------------------------------------------------------------

  task automatic configure(input string name);
    int record = find_record(name);
    ahb_acquire();
    bus_addr[0]  = REG_CTRL;
    bus_wdata[0] = record_ctrl(record) & ~32'h1;
    bus_addr[1]  = REG_SHAPE;
    bus_wdata[1] = record_shape(record);
    for (int channel = 0; channel < 4; channel++) begin
      bus_addr[2 + channel]  = REG_BIAS + 12'(4 * channel);
      bus_wdata[2 + channel] = record_bias(record, channel);
      bus_addr[6 + channel]  = REG_SCALE + 12'(4 * channel);
      bus_wdata[6 + channel] = record_scale(record, channel);
    end
    for (int slot = 0; slot < 10; slot++)
      bus_write[slot] = 1'b1;
    ahb_run(10);
    ahb_release();
    wait_status(STATUS_PENDING, 1'b0, 400, $sformatf("configuration %s copied to the core", name));
  endtask

  task automatic wait_done(input string what);
    int waited = 0;
    forever begin
      @(posedge clk);
      if (done && rst_n)
        break;
      waited++;
      if (waited > watchdog_cycles) begin
        fail($sformatf("no done for %s", what));
        finish_run();
      end
    end
  endtask

  // The NPU holds start until it sees done, and drops it in the next cycle.
  task automatic request_tile(input string what);
    @(negedge clk);
    start = 1'b1;
    wait_done(what);
    @(negedge clk);
    start = 1'b0;
  endtask

  task automatic pin_tile(input string name);
    expect_tile(name, PIN_TILE);
    request_tile(name);
  endtask

  task automatic run_tile(input string name);
    configure(name);
    pin_tile(name);
  endtask

  // Cycles from the edge that first samples start high to the done edge.
  task automatic timed_tile(input string name, output int cycles);
    configure(name);
    expect_tile(name, PIN_TILE);
    cycles = 0;
    @(negedge clk);
    start = 1'b1;
    do begin
      @(posedge clk);
      cycles++;
    end while (!done);
    @(negedge clk);
    start = 1'b0;
    cycles--;
  endtask

  function automatic int pass_rows(input int record);
    int kernel = int'(record_shape(record)[4:0]);
    int height = int'(record_shape(record)[9:5]) + 1;
    int width  = int'(record_shape(record)[14:10]) + 1;
    int passes = ((kernel + 3) / 4) * ((kernel + 7) / 8);
    if (passes == 0)
      return 0;
    if (height % 4 == 0 && width >= 8)
      return passes * height + 3;
    return passes * (height + 3);
  endfunction

  // Rows run back to back, so two tiles that differ only in K differ in
  // time by exactly the extra rows of W cycles.
  task automatic check_pass_time(input string fewer, input string more);
    int fewer_cycles;
    int more_cycles;
    int width = int'(record_shape(find_record(more))[14:10]) + 1;
    int extra = (pass_rows(find_record(more)) - pass_rows(find_record(fewer))) * width;
    timed_tile(fewer, fewer_cycles);
    timed_tile(more, more_cycles);
    if (more_cycles - fewer_cycles != extra)
      fail($sformatf("%s takes %0d cycles and %s %0d: %0d more, expected %0d for the extra rows",
                     fewer, fewer_cycles, more, more_cycles, more_cycles - fewer_cycles, extra));
  endtask

  task automatic ahb_start(input string name);
    logic [31:0] status;
    ahb_write_read(REG_CTRL, record_ctrl(find_record(name)) | 32'h1, REG_STATUS, status);
    if (!status[STATUS_BUSY])
      fail($sformatf("STATUS.BUSY not set in the transfer after CTRL.START (%s)", name));
  endtask

  // Reads STATUS until BUSY falls. BUSY belongs to an AHB-started tile and
  // must not fall before that tile's last beat.
  task automatic watch_busy(input int completions, input string what);
    logic [31:0] status;
    for (int n = 0; n < 20000; n++) begin
      ahb_read(REG_STATUS, status);
      if (!status[STATUS_BUSY]) begin
        if (tiles_completed < completions)
          fail($sformatf("STATUS.BUSY fell before %s completed", what));
        return;
      end
    end
    fail($sformatf("STATUS.BUSY stuck at 1 after %s", what));
  endtask

  task automatic core_reset_on();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
  endtask

  task automatic core_reset_off();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic quiet(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic reset_all();
    rst_n   = 1'b0;
    hresetn = 1'b0;
    repeat (12) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    wait_status(STATUS_CORE_RESET, 1'b0, 200, "core out of reset");
    wait_status(STATUS_PENDING, 1'b0, 200, "reset configuration copied");
  endtask

  // ---------------------------------------------------------------------------
  // Run: workload
  // ---------------------------------------------------------------------------

  task automatic run_workload();
    int cycles;
    load_image(IMG_A);
    load_kernel(KER_A, 0);
    timed_tile("wl_k31", cycles);
    $display("FIGURE tile31_cycles %0d", cycles);
  endtask

  // ---------------------------------------------------------------------------
  // Run: kernels
  // ---------------------------------------------------------------------------

  task automatic run_kernels();
    load_image(IMG_B);
    load_kernel(KER_B, 0);
    load_kernel(KER_C, 1);
    run_tile("kn_k7");
    run_tile("kn_k8");
    run_tile("kn_k13");
    run_tile("kn_k1");
    run_tile("kn_k5");
    run_tile("kn_k2");
    run_tile("kn_k3");
    run_tile("kn_k4");
    run_tile("kn_k9");
    run_tile("kn_k16");
    run_tile("kn_k17");
    run_tile("kn_k24");
    run_tile("kn_k25");
    run_tile("kn_k31");
    run_tile("kn_k0");

    check_pass_time("kn_t9", "kn_k13");
    check_pass_time("kn_t9n", "kn_t13n");
    check_pass_time("kn_t5w", "kn_t17w");

    // new data through the same buffers, then a kernel set reloaded
    load_image(IMG_C);
    run_tile("kn_newimg");
    load_kernel(KER_A, 0);
    run_tile("kn_newker");
  endtask

  // ---------------------------------------------------------------------------
  // Run: shapes
  // ---------------------------------------------------------------------------

  task automatic run_shapes();
    load_image(IMG_A);
    load_kernel(KER_B, 0);
    run_tile("sh_h4w8");
    run_tile("sh_h8w7");
    run_tile("sh_h5w9");
    run_tile("sh_h6w16");
    run_tile("sh_h7w17");
    run_tile("sh_h1w32");
    run_tile("sh_h2w31");
    run_tile("sh_h3w10");
    run_tile("sh_h29w15");
    run_tile("sh_h28w8");

    // forwarding at distances 1, 2 and 3
    run_tile("sh_h32w1");
    run_tile("sh_h32w2");
    run_tile("sh_h32w3");
    run_tile("sh_h9w1");
    run_tile("sh_h12w2");
    run_tile("sh_h6w3");
  endtask

  // ---------------------------------------------------------------------------
  // Run: back_to_back
  // ---------------------------------------------------------------------------

  task automatic run_back_to_back();
    load_image(IMG_B);
    load_kernel(KER_A, 0);
    load_kernel(KER_B, 1);
    configure("bb_a");

    // start still high in the cycle after done must not start a second tile
    expect_tile("bb_a", PIN_TILE);
    @(negedge clk);
    start = 1'b1;
    wait_done("bb_a");
    @(negedge clk);
    @(negedge clk);
    start = 1'b0;
    quiet(800);

    // pin starts with no AHB access between them, start low for one cycle
    pin_tile("bb_a");
    pin_tile("bb_a");

    // without clear the sums add onto the previous tile's
    configure("bb_acc2");
    pin_tile("bb_acc2");
    pin_tile("bb_acc3");
    run_tile("bb_k0");
    run_tile("bb_k3");
    run_tile("bb_clear");
  endtask

  // ---------------------------------------------------------------------------
  // Run: requant
  // ---------------------------------------------------------------------------

  task automatic run_requant();
    load_image(IMG_Q);
    load_kernel(KER_Q, 0);
    run_tile("rq_base");
    run_tile("rq_tie_small");
    run_tile("rq_tie_mid");
    run_tile("rq_tie_high");
    run_tile("rq_clamp");
    run_tile("rq_edge");
    run_tile("rq_wide");
    run_tile("rq_zero");
    run_tile("rq_k0clear");
  endtask

  // ---------------------------------------------------------------------------
  // Run: backpressure
  // ---------------------------------------------------------------------------

  task automatic run_backpressure();
    int dones;
    bit kernel_loaded_in_tile;
    load_gap_percent = 40;
    st_ready_mode = READY_RANDOM;
    load_image(IMG_A);
    load_kernel(KER_A, 0);
    configure("bp_t1");

    // the inactive kernel set loads during the tile, the tile buffer waits
    expect_tile("bp_t1", PIN_TILE);
    dones = done_count;
    fork
      request_tile("bp_t1");
      begin
        quiet(20);
        load_kernel(KER_B, 1);
        kernel_loaded_in_tile = done_count == dones;
        load_burst(1, FROM_IMAGES, 1024 * IMG_C + 256 * 1, 256);
      end
    join
    if (!kernel_loaded_in_tile)
      fail("load of the inactive kernel set did not finish while bp_t1 ran");

    // the active kernel set waits until the tile is over
    configure("bp_t2");
    expect_tile("bp_t2", PIN_TILE);
    fork
      request_tile("bp_t2");
      begin
        quiet(20);
        load_kernel(KER_C, 1);
      end
    join
    run_tile("bp_t3");

    // ld_sel 6 and 7 are dropped
    load_burst(6, FROM_IMAGES, 1024 * IMG_C + 256 * 2, 64);
    load_burst(7, FROM_IMAGES, 1024 * IMG_C + 256 * 3, 64);
    st_ready_mode = READY_NEVER;
    fork
      pin_tile("bp_t3");
      begin
        quiet(600);
        st_ready_mode = READY_RANDOM;
      end
    join
    load_burst(0, FROM_IMAGES, 1024 * IMG_B, 256, 0, 0, 1'b1, 7);
    run_tile("bp_t4");

    // 260 beats into a 256-word buffer wrap onto words 0..3
    load_burst(2, FROM_IMAGES, 1024 * IMG_B + 256 * 2, 256, 1024 * IMG_C + 256 * 2, 4);
    run_tile("bp_wrap");
    load_gap_percent = 0;
    st_ready_mode = READY_ALWAYS;
  endtask

  // ---------------------------------------------------------------------------
  // Run: ahb
  // ---------------------------------------------------------------------------

  task automatic run_ahb();
    logic [31:0] value;
    int dones;

    // reset values, reserved bits read 0
    check_register(REG_CTRL, 32'h2, "CTRL after reset");
    check_register(REG_STATUS, 32'h0, "STATUS after reset");
    check_register(REG_SHAPE, 32'h7FFF, "SHAPE after reset");
    for (int channel = 0; channel < 4; channel++) begin
      check_register(REG_BIAS + 12'(4 * channel), 32'h0, "BIAS after reset");
      check_register(REG_SCALE + 12'(4 * channel), 32'h1, "SCALE after reset");
    end

    // write and read back, each read right after its write
    ahb_write_read(REG_SHAPE, 32'hFFFF_DD4A, REG_SHAPE, value);
    if (value != 32'h5D4A)
      fail($sformatf("SHAPE read right after writing FFFFDD4A gives %08h", value));
    ahb_write_read(REG_CTRL, 32'hFFFF_FFFC, REG_CTRL, value);
    if (value != 32'h4)
      fail($sformatf("CTRL read right after writing FFFFFFFC gives %08h", value));
    for (int channel = 0; channel < 4; channel++) begin
      logic [31:0] bias  = 32'h8000_0001 ^ (32'h1357_9BDF << channel);
      logic [31:0] scale = {10'h2AA, 6'(63 - 17 * channel), 16'hFFFF >> (3 * channel)};
      ahb_write(REG_BIAS + 12'(4 * channel), bias);
      ahb_write(REG_SCALE + 12'(4 * channel), scale);
      check_register(REG_BIAS + 12'(4 * channel), bias, "BIAS write");
      check_register(REG_SCALE + 12'(4 * channel), scale & 32'h3FFFFF, "SCALE write");
    end

    // the configuration copy is in flight in the transfer after a write
    ahb_write_read(REG_SHAPE, 32'h1234, REG_STATUS, value);
    if (!value[STATUS_PENDING])
      fail("STATUS.CONFIG_PENDING not set in the transfer after a write");
    wait_status(STATUS_PENDING, 1'b0, 400, "copy after a SHAPE write");

    // other addresses read 0 and ignore writes, STATUS ignores writes
    ahb_write(12'h00C, 32'hFFFF_FFFF);
    ahb_write(12'h030, 32'hFFFF_FFFF);
    ahb_write(12'h410, 32'hFFFF_FFFF);
    ahb_write(12'h808, 32'hFFFF_FFFF);
    ahb_write(REG_STATUS, 32'hFFFF_FFFF);
    check_register(12'h00C, 32'h0, "unmapped 0x00C");
    check_register(12'h030, 32'h0, "unmapped 0x030");
    check_register(12'h410, 32'h0, "unmapped 0x410");
    check_register(12'hFFC, 32'h0, "unmapped 0xFFC");
    check_register(REG_STATUS, 32'h0, "STATUS after a write to it");
    check_register(REG_BIAS, 32'h8000_0001 ^ 32'h1357_9BDF, "BIAS[0] after writes elsewhere");
    check_register(REG_SHAPE, 32'h1234, "SHAPE after writes elsewhere");

    // an IDLE transfer and an unselected one write nothing
    ahb_acquire();
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b00;
    hwrite = 1'b1;
    haddr  = REG_SHAPE;
    @(negedge hclk);
    hwdata = 32'h0000_0421;
    hsel   = 1'b0;
    htrans = 2'b10;
    @(negedge hclk);
    htrans = 2'b00;
    hwrite = 1'b0;
    @(negedge hclk);
    ahb_release();
    check_register(REG_SHAPE, 32'h1234, "SHAPE after IDLE and unselected writes");

    // AHB-started tile: BUSY in the next transfer, no done, BUSY falls at its end
    load_image(IMG_C);
    load_kernel(KER_B, 0);
    configure("ah_t1");
    dones = done_count;
    expect_tile("ah_t1", AHB_TILE);
    ahb_start("ah_t1");
    check_register(REG_CTRL, record_ctrl(find_record("ah_t1")), "CTRL.START reads 0");

    // a write during the tile is visible at once and reaches the core afterwards
    quiet(300);
    ahb_write(REG_SHAPE, record_shape(find_record("ah_t2")));
    check_register(REG_SHAPE, record_shape(find_record("ah_t2")), "SHAPE written during a tile");
    check_register(REG_STATUS, 32'h5, "STATUS during an AHB tile after a write");
    watch_busy(tiles_completed + 1, "ah_t1");
    if (done_count != dones)
      fail("done pulsed for an AHB-started tile");
    wait_status(STATUS_PENDING, 1'b0, 400, "copy after the AHB tile");

    // a pin tile leaves BUSY at 0
    configure("ah_t2");
    expect_tile("ah_t2", PIN_TILE);
    fork
      request_tile("ah_t2");
      begin
        quiet(100);
        check_register(REG_STATUS, 32'h0, "STATUS during a pin-started tile");
      end
    join
  endtask

  // ---------------------------------------------------------------------------
  // Run: config_race
  // ---------------------------------------------------------------------------

  // Each step writes one register a few hclk cycles before or after the start
  // request. The order is free, so the tile must show either the old or the
  // new configuration in full.
  task automatic run_config_race();
    load_image(IMG_A);
    load_kernel(KER_A, 0);
    load_kernel(KER_B, 1);
    run_tile("cr_s0");

    for (int step = 1; step <= 16; step++) begin
      int record = find_record($sformatf("cr_s%0d", step));
      real offset_ns = -4.0 + 1.7 * (step - 1);
      logic [11:0] addr;
      logic [31:0] data;
      case ((step - 1) % 4)
        0: begin addr = REG_SHAPE;     data = record_shape(record);    end
        1: begin addr = REG_SCALE + 8; data = record_scale(record, 2); end
        2: begin addr = REG_CTRL;      data = record_ctrl(record);     end
        default: begin addr = REG_BIAS + 4; data = record_bias(record, 1); end
      endcase
      expect_either($sformatf("cr_s%0d", step - 1), $sformatf("cr_s%0d", step), PIN_TILE);
      fork
        begin
          if (offset_ns < 0.0)
            #(-offset_ns);
          ahb_write(addr, data);
        end
        begin
          if (offset_ns > 0.0)
            #(offset_ns);
          request_tile($sformatf("config race step %0d", step));
        end
      join
      wait_status(STATUS_PENDING, 1'b0, 400, "copy after a race step");
    end
    $display("config_race: %0d tiles ran with the old configuration, %0d with the new",
             chose_first - 1, chose_second);
  endtask

  // ---------------------------------------------------------------------------
  // Run: ownership
  // ---------------------------------------------------------------------------

  task automatic run_ownership();
    int base;
    int dones;
    load_image(IMG_B);
    load_kernel(KER_C, 0);
    load_kernel(KER_A, 1);
    run_tile("ow_base");
    configure("ow_x2");

    // pin request while an AHB tile runs: no done for the AHB tile
    base = tiles_completed;
    expect_tile("ow_x2", AHB_TILE);
    expect_tile("ow_x3", PIN_TILE);
    ahb_start("ow_x2");
    fork
      watch_busy(base + 1, "the AHB tile ahead of a pin tile");
      begin
        quiet(100);
        request_tile("ow_x3");
      end
    join
    wait_status(STATUS_BUSY, 1'b0, 20, "after both tiles");

    // AHB start while a pin tile runs: done of the pin tile leaves BUSY set
    base = tiles_completed;
    expect_tile("ow_x4", PIN_TILE);
    expect_tile("ow_x5", AHB_TILE);
    fork
      request_tile("ow_x4");
      begin
        quiet(100);
        ahb_start("ow_x5");
        watch_busy(base + 2, "the AHB tile behind a pin tile");
      end
    join

    // A pin request waits behind an AHB tile and blocks the copy of a CTRL
    // write made meanwhile. That write carries START while BUSY is 1, so it
    // starts nothing, but its KSET and CLEAR_ON_START reach the next tile.
    base = tiles_completed;
    expect_tile("ow_x6", AHB_TILE);
    expect_tile("ow_x7", PIN_TILE);
    ahb_start("ow_x6");
    quiet(60);
    @(negedge clk);
    start = 1'b1;
    quiet(60);
    ahb_write(REG_CTRL, record_ctrl(find_record("ow_kset1")) | 32'h1);
    wait_done("pin request behind an AHB tile");
    @(negedge clk);
    start = 1'b0;
    if (tiles_completed != base + 2)
      fail($sformatf("done of the pin request came after %0d tiles, expected 2", tiles_completed - base));
    wait_status(STATUS_BUSY, 1'b0, 20, "BUSY after a START written while BUSY was 1");
    wait_status(STATUS_PENDING, 1'b0, 400, "copy of the CTRL write after the pin tile");
    pin_tile("ow_kset1");

    // A request held through a core reset and a START written right after
    // it. Which one the core takes first depends on whether the copy with
    // the START has arrived, so either order is accepted, with done only
    // for the pin tile.
    configure("ow_base");
    base = tiles_completed;
    core_reset_on();
    expect_tile("ow_base", EITHER_TILE);
    expect_tile("ow_base", EITHER_TILE);
    dones = done_count;
    @(negedge clk);
    start = 1'b1;
    quiet(10);
    core_reset_off();
    wait_status(STATUS_CORE_RESET, 1'b0, 100, "core out of reset");
    ahb_start("ow_base");
    fork
      begin
        wait_done("pin tile after reset");
        @(negedge clk);
        start = 1'b0;
      end
      while (tiles_completed < base + 2)
        @(posedge clk);
    join
    quiet(4);
    if (done_count != dones + 1)
      fail($sformatf("%0d done pulses for one pin and one AHB tile", done_count - dones));
    wait_status(STATUS_BUSY, 1'b0, 20, "BUSY after the AHB tile");
  endtask

  // ---------------------------------------------------------------------------
  // Run: core_reset
  // ---------------------------------------------------------------------------

  task automatic run_core_reset();
    logic [31:0] status;
    int record;
    load_image(IMG_C);

    // CTRL.START with the core idle, then a core reset at 24 instants across
    // the copy that carries the start and the return of its acknowledge. The
    // start is dropped or its tile abandoned, and BUSY must fall each time.
    // A simulation resolves each crossing to one value, so it cannot show two
    // registers reading one crossing differently; the sign-off crossings
    // check covers that structure.
    load_kernel(KER_B, 0);
    configure("ah_t1");
    for (int step = 0; step < 24; step++) begin
      real wait_ns = 1.05 * step;
      ahb_start("ah_t1");
      #(wait_ns);
      rst_n = 1'b0;
      repeat (3) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
      wait_status(STATUS_BUSY, 1'b0, 60, $sformatf("BUSY after a core reset %0.2f ns after CTRL.START", wait_ns));
      wait_status(STATUS_PENDING, 1'b0, 200, "copy after the core reset");
    end
    expect_tile("ah_t1", AHB_TILE);
    ahb_start("ah_t1");
    watch_busy(tiles_completed + 1, "ah_t1 after the core resets");

    load_kernel(KER_A, 0);

    // core reset in the middle of an AHB tile, configuration written during it
    configure("cx_mid");
    ahb_start("cx_mid");
    quiet(500);
    core_reset_on();
    wait_status(STATUS_CORE_RESET, 1'b1, 100, "core reset seen from AHB");
    record = find_record("cx_w1");
    ahb_write(REG_SHAPE, record_shape(record));
    ahb_write(REG_CTRL, record_ctrl(record));
    for (int channel = 0; channel < 4; channel++) begin
      ahb_write(REG_BIAS + 12'(4 * channel), record_bias(record, channel));
      ahb_write(REG_SCALE + 12'(4 * channel), record_scale(record, channel));
    end
    quiet(20);

    // start and a load beat in the first cycle after the release
    expect_tile("cx_w1", PIN_TILE);
    @(negedge clk);
    rst_n = 1'b1;
    start = 1'b1;
    fork
      load_burst(5, FROM_KERNELS, 256 * KER_B, 256, 0, 0, 1'b0);
      begin
        wait_done("cx_w1");
        @(negedge clk);
        start = 1'b0;
      end
    join
    ahb_read(REG_STATUS, status);
    if (status[STATUS_BUSY] || status[STATUS_CORE_RESET])
      fail($sformatf("STATUS %08h after a core reset cut an AHB tile", status));

    // core reset in the middle of the clear, then a width-1 tile
    configure("cx_w1k");
    @(negedge clk);
    start = 1'b1;
    quiet(40);
    @(negedge clk);
    rst_n = 1'b0;
    start = 1'b0;
    quiet(12);
    core_reset_off();
    pin_tile("cx_w1k");

    // core reset while a beat waits for st_ready
    configure("cx_st");
    st_ready_mode = READY_NEVER;
    expect_tile("cx_st", PIN_TILE);
    @(negedge clk);
    start = 1'b1;
    do @(posedge clk); while (!st_valid);
    st_ready_mode = READY_ALWAYS;
    quiet(6);
    st_ready_mode = READY_NEVER;
    quiet(10);
    @(negedge clk);
    rst_n = 1'b0;
    start = 1'b0;
    quiet(12);
    core_reset_off();
    st_ready_mode = READY_ALWAYS;
    quiet(800);
    pin_tile("cx_st");

    // core reset in the middle of a load burst: the burst is sent again
    fork
      load_burst(0, FROM_IMAGES, 1024 * IMG_A, 256);
      begin
        int first = load_beats;
        while (load_beats < first + 100)
          @(posedge clk);
        load_abort = 1'b1;
        core_reset_on();
      end
    join
    quiet(10);
    load_abort = 1'b0;
    core_reset_off();
    load_burst(0, FROM_IMAGES, 1024 * IMG_A, 256);
    run_tile("cx_ld");
  endtask

  // ---------------------------------------------------------------------------
  // Run: start_reset
  // ---------------------------------------------------------------------------

  // A pin request held through a core reset that cuts its tile, with a burst
  // into that tile's memories shown from the release of the reset, or already
  // during it. The beats wait until the tile, taken again after the reset, has
  // completed, and the tile computes on the words loaded before the request.
  task automatic claim_reset_step(input string name, input int select, input int source,
                                  input int offset, input int count, input int delay,
                                  input int length, input bit during);
    bit released = 1'b0;
    @(negedge clk);
    start = 1'b1;
    quiet(delay);
    @(negedge clk);
    rst_n = 1'b0;
    fork
      begin
        if (!during)
          wait (released);
        load_burst(select, source, offset, count, 0, 0, 1'b0);
      end
      begin
        // the monitor forgets the cut tile at the first edge of the reset
        @(posedge clk);
        @(negedge clk);
        expect_tile(name, PIN_TILE);
        repeat (length - 1) @(negedge clk);
        rst_n = 1'b1;
        released = 1'b1;
        forever begin
          @(posedge clk);
          if (done)
            break;
          if (ld_valid && ld_ready && rst_n)
            fail($sformatf("%s: a beat into ld_sel %0d, shown %0s the reset, moved after it before the held request's tile completed",
                           name, select, during ? "during" : "after"));
        end
        @(negedge clk);
        start = 1'b0;
      end
    join
  endtask

  task automatic run_start_reset();
    load_image(IMG_A);
    load_kernel(KER_B, 0);
    configure("sr_t");

    // request raised during the core reset and held through its release
    core_reset_on();
    expect_tile("sr_t", PIN_TILE);
    @(negedge clk);
    start = 1'b1;
    wait_status(STATUS_CORE_RESET, 1'b1, 100, "core reset seen from AHB");
    quiet(20);
    core_reset_off();
    wait_done("request held through reset");
    @(negedge clk);
    start = 1'b0;

    // request raised in the first cycle after the release
    core_reset_on();
    quiet(12);
    expect_tile("sr_t", PIN_TILE);
    @(negedge clk);
    rst_n = 1'b1;
    start = 1'b1;
    wait_done("request in the first cycle after reset");
    @(negedge clk);
    start = 1'b0;

    // request and reset raised together
    @(negedge clk);
    rst_n = 1'b0;
    start = 1'b1;
    repeat (2) @(posedge clk);
    expect_tile("sr_t", PIN_TILE);
    quiet(12);
    core_reset_off();
    wait_done("request raised with the reset");
    @(negedge clk);
    start = 1'b0;

    // request held through a core reset 3 to 300 cycles into its tile, with
    // 128 beats of the next image or a kernel set shown at the release
    claim_reset_step("sr_t", 0, FROM_IMAGES, 1024 * IMG_B, 128, 3, 1, 1'b0);
    load_burst(0, FROM_IMAGES, 1024 * IMG_A, 256);
    claim_reset_step("sr_t", 3, FROM_IMAGES, 1024 * IMG_B + 768, 128, 300, 7, 1'b1);
    load_burst(3, FROM_IMAGES, 1024 * IMG_A + 768, 256);
    claim_reset_step("sr_t", 4, FROM_KERNELS, 256 * KER_A, 256, 150, 20, 1'b0);
    load_kernel(KER_B, 0);
    claim_reset_step("sr_t", 4, FROM_KERNELS, 256 * KER_C, 256, 40, 2, 1'b1);
    load_kernel(KER_B, 0);

    // the same under a tile of kernel set 1
    load_kernel(KER_B, 1);
    configure("cr_s3");
    claim_reset_step("cr_s3", 5, FROM_KERNELS, 256 * KER_C, 256, 60, 4, 1'b0);
    load_kernel(KER_B, 1);
    claim_reset_step("cr_s3", 2, FROM_IMAGES, 1024 * IMG_C + 512, 128, 100, 12, 1'b1);
    load_burst(2, FROM_IMAGES, 1024 * IMG_A + 512, 256);

    // start held 600 cycles past done, with a core reset of 0.1 ns, one or
    // four cycles 0 to 6 edges after the done edge. The monitor fails any
    // store beat or done that follows.
    configure("sr_t");
    for (int step = 0; step < 7; step++) begin
      int held = 0;
      expect_tile("sr_t", PIN_TILE);
      @(negedge clk);
      start = 1'b1;
      wait_done($sformatf("start held past done, step %0d", step));
      repeat (step) begin
        @(posedge clk);
        held++;
      end
      #0.3;
      rst_n = 1'b0;
      if (step % 3 == 0) begin
        #0.1;
        rst_n = 1'b1;
      end else begin
        repeat (step % 3 == 1 ? 1 : 4) begin
          @(posedge clk);
          held++;
        end
        @(negedge clk);
        rst_n = 1'b1;
      end
      while (held < 600) begin
        @(posedge clk);
        held++;
      end
      @(negedge clk);
      start = 1'b0;
      wait_status(STATUS_PENDING, 1'b0, 200, "copy after the core reset");
    end
    pin_tile("sr_t");
  endtask

  // ---------------------------------------------------------------------------
  // Run: ahb_reset
  // ---------------------------------------------------------------------------

  task automatic run_ahb_reset();
    logic [31:0] status;
    int record;
    load_image(IMG_Q);
    load_kernel(KER_Q, 0);
    load_kernel(KER_B, 1);
    configure("ar_p");
    record = find_record("ar_q");

    expect_tile("ar_p", PIN_TILE);
    fork
      request_tile("ar_p");
      begin
        quiet(100);

        // this copy waits for the tile, then hresetn discards it
        ahb_write(REG_BIAS, 32'h0000_1234);

        // hresetn in the middle of a run of reads
        ahb_acquire();
        for (int slot = 0; slot < AHB_SLOTS; slot++) begin
          bus_addr[slot]  = (slot % 2) != 0 ? REG_STATUS : REG_SHAPE;
          bus_write[slot] = 1'b0;
        end
        fork
          ahb_run(AHB_SLOTS);
          begin
            repeat (7) @(posedge hclk);
            @(negedge hclk);
            hresetn = 1'b0;
          end
        join
        if (!ahb_aborted)
          fail("the read run ended before hresetn was asserted");
        repeat (8) @(posedge hclk);

        // write in the first cycle after hresetn rises
        bus_addr[0]  = REG_SHAPE;
        bus_write[0] = 1'b1;
        bus_wdata[0] = record_shape(record);
        ahb_run(1, 1'b1);
        ahb_release();

        check_register(REG_SHAPE, record_shape(record), "SHAPE written in the first cycle after hresetn");
        check_register(REG_CTRL, 32'h2, "CTRL after hresetn");
        for (int channel = 0; channel < 4; channel++) begin
          check_register(REG_BIAS + 12'(4 * channel), 32'h0, "BIAS after hresetn");
          check_register(REG_SCALE + 12'(4 * channel), 32'h1, "SCALE after hresetn");
        end
        ahb_read(REG_STATUS, status);
        if (!status[STATUS_PENDING])
          fail("no configuration copy pending while the tile runs after hresetn");
      end
    join

    wait_status(STATUS_PENDING, 1'b0, 400, "copy after hresetn");
    pin_tile("ar_q");
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "workload":  watchdog_cycles = 60000;
      "kernels":   watchdog_cycles = 60000;
      default:     watchdog_cycles = 40000;
    endcase
    wait (clocks_running);
    if (find_record("wl_k31") < 0)
      finish_run();

    reset_all();
    case (test_name)
      "workload":     run_workload();
      "kernels":      run_kernels();
      "shapes":       run_shapes();
      "back_to_back": run_back_to_back();
      "requant":      run_requant();
      "backpressure": run_backpressure();
      "ahb":          run_ahb();
      "config_race":  run_config_race();
      "ownership":    run_ownership();
      "core_reset":   run_core_reset();
      "start_reset":  run_start_reset();
      "ahb_reset":    run_ahb_reset();
      default:        fail($sformatf("unknown run +test=%s", test_name));
    endcase

    // nothing may follow the last expected tile
    quiet(600);
    if (outstanding_tiles() != 0)
      fail($sformatf("%0d expected tiles never finished", outstanding_tiles()));
    if (done_due >= 0)
      fail("a pin-started tile finished without done");
    $display("run %s: %0d tiles checked, %0d done pulses, %0d cycles", test_name,
             tiles_completed, done_count, cycle);
    finish_run();
  end

endmodule
