// =============================================================================
// reset_x_tb.sv         Four-state reset and tile run of galeras
// =============================================================================

`timescale 1ns / 1ps

module reset_x_tb;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int IMAGE_WORDS  = 4096;
  localparam int KERNEL_WORDS = 1024;
  localparam int RESULT_WORDS = 16384;
  localparam int RELU_WORDS   = 12288;

  localparam logic [11:0] REG_CTRL   = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_SHAPE  = 12'h008;
  localparam logic [11:0] REG_BIAS   = 12'h010;
  localparam logic [11:0] REG_SCALE  = 12'h020;

  localparam int STATUS_CORE_RESET = 1;
  localparam int STATUS_PENDING    = 2;

  // Image B and kernel B, the inputs of the kn_ records
  localparam int IMAGE   = 1;
  localparam int KERNEL  = 1;

  // Image Q and kernel Q, the inputs of the rl_ records
  localparam int RELU_IMAGE  = 3;
  localparam int RELU_KERNEL = 3;

  localparam int RESET_CYCLES    = 16;
  localparam int RESET_SETTLE    = 10;
  localparam int WATCHDOG_CYCLES = 200000;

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

  always #0.5 clk = ~clk;

  initial begin
    #0.37;
    forever #1.25 hclk = ~hclk;
  end

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  logic [127:0] image_mem  [IMAGE_WORDS];
  logic [127:0] kernel_mem [KERNEL_WORDS];
  logic [127:0] result_mem [RESULT_WORDS];

  // +revision=eco reads the ECO revision's records, and +revision=metal adds
  // the RELU records behind the base ones, as the revisions' testbenches do.
  string revision = "base";

  initial begin
    void'($value$plusargs("revision=%s", revision));
    $readmemh("tests/cases/images.hex", image_mem);
    $readmemh("tests/cases/kernels.hex", kernel_mem);
    if (revision == "eco")
      $readmemh("tests/cases/eco/results.hex", result_mem);
    else
      $readmemh("tests/cases/results.hex", result_mem);
    if (revision == "metal")
      $readmemh("tests/cases/relu/results.hex", result_mem, RELU_WORDS);
  end

  function automatic logic [127:0] name_bits(input string name);
    logic [127:0] bits = '0;
    for (int n = 0; n < name.len() && n < 16; n++)
      bits[127 - 8 * n -: 8] = name[n];
    return bits;
  endfunction

  function automatic int find_record(input string name);
    logic [127:0] key = name_bits(name);
    int index = 0;
    while (index + 4 < RESULT_WORDS && result_mem[index] != '0) begin
      if (result_mem[index] == key)
        return index;
      index += 4 + int'(result_mem[index + 1][31:0]);
      if (revision == "metal" && result_mem[index] == '0 && index < RELU_WORDS)
        index = RELU_WORDS;
    end
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------

  int errors = 0;
  int cycle = 0;

  function automatic void error(input string message);
    errors++;
    if (errors <= 20)
      $display("XSIM ERROR at %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("XSIM PASS");
    else
      $display("XSIM FAIL: %0d errors", errors);
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Monitors
  // ---------------------------------------------------------------------------

  // Checks start once the reset has reached every output register, which takes
  // the core synchronizer, the registered partition reset and the port flops.
  int  core_reset_edges   = 0;
  int  fabric_reset_edges = 0;
  bit  core_checked       = 1'b0;
  bit  fabric_checked     = 1'b0;
  int  beats              = 0;
  bit  last_seen          = 1'b0;
  int  tile_record        = -1;
  int  tile_beat          = 0;
  int  mismatches         = 0;

  always @(posedge clk) begin
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      error("watchdog");
      finish_run();
    end
    if (rst_n !== 1'b1)
      core_reset_edges++;
    core_checked = core_checked || core_reset_edges >= RESET_SETTLE;
    if (core_checked) begin
      if ($isunknown(ld_ready))
        error("ld_ready is X");
      if ($isunknown(st_valid))
        error("st_valid is X");
      if ($isunknown(st_last))
        error("st_last is X");
      if ($isunknown(done))
        error("done is X");
      if ($isunknown(dut.u_part0.drn_rvalid))
        error("u_part0 drn_rvalid is X");
      if ($isunknown(dut.u_part1.drn_rvalid))
        error("u_part1 drn_rvalid is X");
      if ($isunknown(dut.u_part2.drn_rvalid))
        error("u_part2 drn_rvalid is X");
      if ($isunknown(dut.u_part3.drn_rvalid))
        error("u_part3 drn_rvalid is X");
      // The requantizer's clamp turns an X sum into a known byte in RTL,
      // because an X condition takes the else branch, so the drained words
      // are checked as well.
      if (dut.u_part0.drn_rvalid === 1'b1 && $isunknown(dut.u_part0.drn_rdata))
        error($sformatf("u_part0 drn_rdata %016h is partly X with drn_rvalid", dut.u_part0.drn_rdata));
      if (dut.u_part1.drn_rvalid === 1'b1 && $isunknown(dut.u_part1.drn_rdata))
        error($sformatf("u_part1 drn_rdata %016h is partly X with drn_rvalid", dut.u_part1.drn_rdata));
      if (dut.u_part2.drn_rvalid === 1'b1 && $isunknown(dut.u_part2.drn_rdata))
        error($sformatf("u_part2 drn_rdata %016h is partly X with drn_rvalid", dut.u_part2.drn_rdata));
      if (dut.u_part3.drn_rvalid === 1'b1 && $isunknown(dut.u_part3.drn_rdata))
        error($sformatf("u_part3 drn_rdata %016h is partly X with drn_rvalid", dut.u_part3.drn_rdata));
      if (st_valid === 1'b1 && $isunknown(st_data))
        error($sformatf("st_data %032h is partly X with st_valid", st_data));
      if (st_valid === 1'b1 && st_ready === 1'b1) begin
        if (tile_record >= 0 && st_data !== result_mem[tile_record + 4 + tile_beat]) begin
          mismatches++;
          error($sformatf("beat %0d is %032h, expected %032h", tile_beat, st_data,
                          result_mem[tile_record + 4 + tile_beat]));
        end
        beats++;
        tile_beat++;
        last_seen = st_last === 1'b1;
      end
    end
  end

  always @(posedge hclk) begin
    if (hresetn !== 1'b1)
      fabric_reset_edges++;
    fabric_checked = fabric_checked || fabric_reset_edges >= RESET_SETTLE / 2;
    if (fabric_checked) begin
      if ($isunknown(hreadyout))
        error("hreadyout is X");
      if ($isunknown(hresp))
        error("hresp is X");
    end
  end

  // ---------------------------------------------------------------------------
  // Load port
  // ---------------------------------------------------------------------------

  bit x_data    = 1'b0;
  bit flip_data = 1'b0;
  bit clear_off = 1'b0;

  task automatic load_burst(input int select, input bit from_kernels, input int offset, input int count);
    for (int n = 0; n < count; n++) begin
      @(negedge clk);
      ld_valid = 1'b1;
      ld_sel   = 3'(select);
      ld_last  = n == count - 1;
      ld_data  = from_kernels ? kernel_mem[offset + n] : image_mem[offset + n];
      if (x_data)
        ld_data = 'x;
      if (flip_data && !from_kernels && n == 0)
        ld_data[7] = ~ld_data[7];
      do
        @(posedge clk);
      while (ld_ready !== 1'b1);
    end
    @(negedge clk);
    ld_valid = 1'b0;
    ld_last  = 1'b0;
  endtask

  // Only the rows and kernel words a tile needs are loaded. The rest of each
  // buffer stays X, so a masked lane that still reads it shows in st_data.
  int tile_image  = IMAGE;
  int tile_kernel = KERNEL;

  task automatic load_inputs(input int kernel_size, input int height);
    int rows = height + kernel_size - 1;
    for (int channel = 0; channel < 4; channel++)
      load_burst(channel, 1'b0, 1024 * tile_image + 256 * channel, 4 * rows);
    load_burst(4, 1'b1, 256 * tile_kernel, 8 * kernel_size);
  endtask

  // ---------------------------------------------------------------------------
  // AHB-Lite master, single transfers
  // ---------------------------------------------------------------------------

  task automatic ahb_transfer(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    @(negedge hclk);
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = addr;
    hwrite = write;
    do
      @(posedge hclk);
    while (hready !== 1'b1);
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = write ? wdata : 32'h0;
    do
      @(posedge hclk);
    while (hready !== 1'b1);
    rdata = hrdata;
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(addr, 1'b1, data, unused);
  endtask

  task automatic wait_status(input int bit_index, input string what);
    logic [31:0] status;
    for (int n = 0; n < 1000; n++) begin
      ahb_transfer(REG_STATUS, 1'b0, 32'h0, status);
      if (status[bit_index] === 1'b0)
        return;
    end
    error($sformatf("STATUS[%0d] never reads 0: %s", bit_index, what));
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Tiles
  // ---------------------------------------------------------------------------

  logic [4:0] rounded_kernel;

  task automatic run_tile(input string name, input int kernel_size, input int height);
    int record = find_record(name);
    int expected;
    int first_beat;
    if (record < 0) begin
      error($sformatf("no record %s in tests/cases/results.hex", name));
      finish_run();
    end
    expected = int'(result_mem[record + 1][31:0]);
    load_inputs(kernel_size, height);
    ahb_write(REG_CTRL, result_mem[record + 1][95:64] & ~(clear_off ? 32'h3 : 32'h1));
    ahb_write(REG_SHAPE, result_mem[record + 1][63:32]);
    for (int channel = 0; channel < 4; channel++) begin
      ahb_write(REG_BIAS + 12'(4 * channel), result_mem[record + 2][32 * channel +: 32]);
      ahb_write(REG_SCALE + 12'(4 * channel), result_mem[record + 3][32 * channel +: 32]);
    end
    wait_status(STATUS_PENDING, "configuration copied to the core");

`ifdef XSIM_KERNEL_ROUNDED
    // K rounded up to whole row groups keeps the pass count but lets lanes of
    // kernel rows K and up send updates, the fault that the lane mask removes.
    rounded_kernel = 5'(4 * ((kernel_size + 3) / 4));
    force dut.u_sequencer.kernel_size = rounded_kernel;
    $display("XSIM sequencer kernel size forced to %0d", rounded_kernel);
`endif

    first_beat  = beats;
    tile_record = record;
    tile_beat   = 0;
    @(negedge clk);
    start = 1'b1;
    do
      @(posedge clk);
    while (done !== 1'b1);
    @(negedge clk);
    start       = 1'b0;
    tile_record = -1;
`ifdef XSIM_KERNEL_ROUNDED
    release dut.u_sequencer.kernel_size;
`endif
    if (beats - first_beat != expected || !last_seen)
      error($sformatf("tile %s gave %0d beats (last %0d), expected %0d", name, beats - first_beat,
                      last_seen, expected));
    $display("XSIM tile %s: %0d beats, %0d differ from the record", name, beats - first_beat, mismatches);
    mismatches = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  // +skip_reset leaves both resets inactive from time 0, +x_input=ld_data
  // loads X in place of the tile data, and +flip_pixel inverts one bit of the
  // first pixel of each tile buffer load. Each must make the run fail.
  // +revision=eco writes every CTRL with CLEAR_ON_START 0, as the ECO
  // revision's software does, so the first tile runs over banks that hold X
  // since power-up. +revision=metal runs the second tile with CTRL.RELU set.
  string x_input = "";
  string second_tile = "kn_k7";

  initial begin
    if ($test$plusargs("skip_reset")) begin
      rst_n   = 1'b1;
      hresetn = 1'b1;
      core_reset_edges   = RESET_SETTLE;
      fabric_reset_edges = RESET_SETTLE;
      $display("XSIM resets left inactive (+skip_reset)");
    end
    void'($value$plusargs("x_input=%s", x_input));
    flip_data = $test$plusargs("flip_pixel");
    if (flip_data)
      $display("XSIM bit 7 of the first pixel of each channel inverted (+flip_pixel)");

    void'($value$plusargs("revision=%s", revision));
    // Icarus cannot take a string as a case expression
    if (revision == "eco") begin
      clear_off = 1'b1;
      $display("XSIM revision eco: CTRL.CLEAR_ON_START written 0, records of tests/cases/eco/results.hex");
    end else if (revision == "metal") begin
      second_tile = "rl_k7";
      $display("XSIM revision metal: second tile rl_k7 with CTRL.RELU set, records of tests/cases/relu/results.hex");
    end else if (revision != "base") begin
      error($sformatf("unknown +revision=%s", revision));
      finish_run();
    end

    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;

    if (x_input == "ld_data") begin
      x_data = 1'b1;
      $display("XSIM ld_data driven X");
    end else if (x_input != "") begin
      error($sformatf("unknown +x_input=%s", x_input));
      finish_run();
    end

    repeat (RESET_CYCLES) @(posedge clk);
    wait_status(STATUS_CORE_RESET, "core out of reset");
    wait_status(STATUS_PENDING, "reset configuration copied");

    run_tile("kn_k13", 13, 16);
    if (revision == "metal") begin
      tile_image  = RELU_IMAGE;
      tile_kernel = RELU_KERNEL;
    end
    run_tile(second_tile, 7, 32);
    repeat (20) @(posedge clk);
    finish_run();
  end

endmodule
