// ============================================================================
// config_cdc.sv  Configuration copy from fabric to core clock
// ============================================================================

module config_cdc (
  input  logic         test_enable,
  input  logic         hclk,
  input  logic         hrst_n,
  input  logic [4:0]   fabric_kernel_size,
  input  logic [4:0]   fabric_height_m1,
  input  logic [4:0]   fabric_width_m1,
  input  logic         fabric_clear_on_start,
  input  logic         fabric_kernel_set,
  input  logic [127:0] fabric_bias,
  input  logic [63:0]  fabric_scale,
  input  logic [23:0]  fabric_shift,
  input  logic         config_written,
  input  logic         start_request,
  output logic         busy,
  output logic         pending,
  output logic         core_in_reset,

  input  logic         clk,
  input  logic         rst_n,
  input  logic         copy_allow,
  input  logic         ahb_running,
  output logic         config_valid,
  output logic         copy_start,
  output logic [4:0]   kernel_size,
  output logic [4:0]   height_m1,
  output logic [4:0]   width_m1,
  output logic         clear_on_start,
  output logic         kernel_set,
  output logic [127:0] bias,
  output logic [63:0]  scale,
  output logic [23:0]  shift
);

  localparam int CONFIG_BITS = 24 + 64 + 128 + 2 + 15;

  localparam logic [CONFIG_BITS-1:0] CONFIG_RESET =
    {24'd0, {4{16'd1}}, 128'd0, 1'b0, 1'b1, 5'd31, 5'd31, 5'd31};

  // --------------------------------------------------------------------------
  // Fabric side
  // --------------------------------------------------------------------------
  // The shadow holds the word set for the core. It has no reset and changes
  // only between handshakes, so the core never sees it move while it copies.
  logic [CONFIG_BITS-1:0] fabric_config;
  logic [CONFIG_BITS-1:0] shadow;
  logic                   shadow_start;
  logic                   request;
  logic                   dirty;
  logic                   start_pending;
  logic                   flight_start;
  logic                   wait_return;
  logic                   wait_running;
  logic                   ack_seen;
  logic                   valid_seen;
  logic                   running_seen;
  logic                   reset_seen;
  logic                   fresh_seen;
  logic                   ack;
  logic                   fresh;
  logic                   send;
  logic                   cancel;

  assign fabric_config = {fabric_shift, fabric_scale, fabric_bias, fabric_kernel_set,
                          fabric_clear_on_start, fabric_width_m1, fabric_height_m1, fabric_kernel_size};

  sync_2ff #(
    .WIDTH (5)
  ) u_fabric_sync (
    .clk (hclk),
    .d   ({ack, config_valid, ahb_running, fresh, ~rst_n}),
    .q   ({ack_seen, valid_seen, running_seen, fresh_seen, reset_seen})
  );

  // A core without a valid copy gets one without the start first. A start
  // sent to a core that was reset meanwhile is dropped there and clears busy.
  // A core leaving reset takes no copy until it has seen the request low, so
  // a request raised before or during its reset is withdrawn here and sent
  // again with the registers as they are then.
  //
  // After a fabric reset the first copy waits three cycles more: a request
  // cut by the reset may still have been copied by the core, and its ack must
  // have crossed before the shadow moves. This assumes clk at least as fast
  // as hclk.
  logic [1:0] settle;

  assign send          = (settle == 2'd0) & fresh_seen & ~request & ~ack_seen &
                         (dirty | start_pending | ~valid_seen);
  assign cancel        = request & ~ack_seen & ~fresh_seen;
  assign pending       = request | ack_seen | dirty | start_pending;
  assign core_in_reset = reset_seen;

  logic shadow_clk;

  // The shadow has no reset and is left out of the reset enable, so a fabric
  // reset never moves it under a copy.
  clock_gate u_shadow_gate (
    .clk         (hclk),
    .enable      (send),
    .test_enable (test_enable),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow       <= fabric_config;
    shadow_start <= start_pending & valid_seen;
  end

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      settle        <= 2'd3;
      request       <= 1'b0;
      dirty         <= 1'b1;
      start_pending <= 1'b0;
      flight_start  <= 1'b0;
      wait_return   <= 1'b0;
      wait_running  <= 1'b0;
      busy          <= 1'b0;
    end else begin
      if (settle != 2'd0)
        settle <= settle - 2'd1;

      if (send) begin
        request      <= 1'b1;
        dirty        <= 1'b0;
        flight_start <= start_pending & valid_seen;
        if (valid_seen)
          start_pending <= 1'b0;
      end

      if (cancel) begin
        request <= 1'b0;
        dirty   <= 1'b1;
        if (flight_start) begin
          flight_start <= 1'b0;
          busy         <= 1'b0;
        end
      end

      // Whether the core took the start with the copy is read from the
      // synchronized running flag alone, which is trusted only after the
      // return to zero, by when its synchronizer has caught up with the copy
      // that set it. A start that the core dropped (the first copy after a
      // core reset) never sets the flag, and a core reset clears it, so both
      // clear busy there.
      if (request & ack_seen) begin
        request <= 1'b0;
        if (flight_start) begin
          flight_start <= 1'b0;
          wait_return  <= 1'b1;
        end
      end

      if (wait_return & ~ack_seen) begin
        wait_return  <= 1'b0;
        wait_running <= 1'b1;
      end

      if (wait_running & ~running_seen) begin
        wait_running <= 1'b0;
        busy         <= 1'b0;
      end

      if (config_written)
        dirty <= 1'b1;

      if (start_request & ~busy) begin
        busy          <= 1'b1;
        start_pending <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------
  logic                   request_seen;
  logic                   copy;
  logic [CONFIG_BITS-1:0] core_config;

  sync_2ff #(
    .WIDTH (1)
  ) u_core_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  assign copy = copy_allow & request_seen & ~ack & fresh;

  logic copy_clk;

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!rst_n)
      core_config <= CONFIG_RESET;
    else
      core_config <= shadow;
  end

  // The first copy after a core reset carries configuration only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack          <= 1'b0;
      copy_start   <= 1'b0;
      config_valid <= 1'b0;
      fresh        <= 1'b0;
    end else begin
      if (!request_seen)
        fresh <= 1'b1;
      copy_start <= copy & shadow_start & config_valid;
      if (copy) begin
        ack          <= 1'b1;
        config_valid <= 1'b1;
      end else if (ack & ~request_seen) begin
        ack <= 1'b0;
      end
    end
  end

  assign {shift, scale, bias, kernel_set, clear_on_start, width_m1, height_m1, kernel_size} = core_config;

endmodule
