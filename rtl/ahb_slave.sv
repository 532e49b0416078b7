// ============================================================================
// ahb_slave.sv  AHB-Lite configuration and status registers
// ============================================================================

module ahb_slave (
  input  logic         hclk,
  input  logic         hrst_n,

  input  logic         hsel,
  input  logic [11:2]  haddr,
  input  logic         transfer,
  input  logic         hwrite,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  output logic [4:0]   kernel_size,
  output logic [4:0]   height_m1,
  output logic [4:0]   width_m1,
  output logic         clear_on_start,
  output logic         kernel_set,
  output logic [127:0] bias,
  output logic [63:0]  scale,
  output logic [23:0]  shift,
  output logic         config_written,
  output logic         start_request,

  input  logic         busy,
  input  logic         pending,
  input  logic         core_in_reset
);

  localparam logic [9:0] CTRL   = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] SHAPE  = 10'h002;

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------
  // These flops have no reset, so a transfer in the first cycle after hresetn
  // rises is kept while the synchronized reset still holds the registers. It
  // waits up to two cycles, when the synchronizer's first stage goes
  // metastable. A data phase that hresetn interrupts ends in that cycle and is
  // not held. No flop here feeds itself, so any power-up value is gone three
  // cycles into a reset with the bus idle.
  logic       capture;
  logic       address_phase;
  logic       reset_phase;
  logic [1:0] held_phase;
  logic [9:0] address;
  logic       write;
  logic       waiting;
  logic       perform;

  assign capture = hsel & transfer & hready;

  always_ff @(posedge hclk) begin
    address_phase <= capture;
    reset_phase   <= capture & ~hrst_n;
    held_phase    <= {held_phase[0], reset_phase} & {2{~hrst_n}};
    if (capture) begin
      address <= haddr;
      write   <= hwrite;
    end
  end

  assign waiting   = (address_phase | (|held_phase)) & ~hrst_n;
  assign hreadyout = ~waiting;
  assign perform   = (address_phase | (|held_phase)) & hrst_n;
  assign hresp     = 1'b0;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  logic write_now;
  logic bias_hit;
  logic scale_hit;

  assign write_now      = perform & write;
  assign bias_hit       = address[9:2] == 8'h01;
  assign scale_hit      = address[9:2] == 8'h02;
  assign config_written = write_now & ((address == CTRL) | (address == SHAPE) | bias_hit | scale_hit);
  assign start_request  = write_now & (address == CTRL) & hwdata[0];

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      clear_on_start <= 1'b1;
      kernel_set     <= 1'b0;
      kernel_size    <= 5'd31;
      height_m1      <= 5'd31;
      width_m1       <= 5'd31;
      bias           <= '0;
      scale          <= {4{16'd1}};
      shift          <= '0;
    end else if (write_now) begin
      if (address == CTRL) begin
        clear_on_start <= hwdata[1];
        kernel_set     <= hwdata[2];
      end
      if (address == SHAPE) begin
        kernel_size <= hwdata[4:0];
        height_m1   <= hwdata[9:5];
        width_m1    <= hwdata[14:10];
      end
      for (int channel = 0; channel < 4; channel++) begin
        if (bias_hit && address[1:0] == 2'(channel))
          bias[channel*32 +: 32] <= hwdata;
        if (scale_hit && address[1:0] == 2'(channel)) begin
          scale[channel*16 +: 16] <= hwdata[15:0];
          shift[channel*6 +: 6]   <= hwdata[21:16];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    if (address == CTRL)
      read_word = {29'd0, kernel_set, clear_on_start, 1'b0};
    else if (address == STATUS)
      read_word = {29'd0, pending, core_in_reset, busy};
    else if (address == SHAPE)
      read_word = {17'd0, width_m1, height_m1, kernel_size};
    else if (bias_hit)
      read_word = bias[address[1:0]*32 +: 32];
    else if (scale_hit)
      read_word = {10'd0, shift[address[1:0]*6 +: 6], scale[address[1:0]*16 +: 16]};
  end

  assign hrdata = (perform & ~write) ? read_word : 32'd0;

endmodule
