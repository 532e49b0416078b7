# ==============================================================================
# galeras.patch         Metal-only ECO of the top RTL: output ReLU
# ==============================================================================

--- a/rtl/ahb_slave.sv
+++ b/rtl/ahb_slave.sv
@@ -21,6 +21,7 @@
   output logic [4:0]   width_m1,
   output logic         clear_on_start,
   output logic         kernel_set,
+  output logic         relu,
   output logic [127:0] bias,
   output logic [63:0]  scale,
   output logic [23:0]  shift,
@@ -88,6 +89,7 @@
     if (!hrst_n) begin
       clear_on_start <= 1'b1;
       kernel_set     <= 1'b0;
+      relu           <= 1'b0;
       kernel_size    <= 5'd31;
       height_m1      <= 5'd31;
       width_m1       <= 5'd31;
@@ -98,6 +100,7 @@
       if (address == CTRL) begin
         clear_on_start <= hwdata[1];
         kernel_set     <= hwdata[2];
+        relu           <= hwdata[3];
       end
       if (address == SHAPE) begin
         kernel_size <= hwdata[4:0];
@@ -123,7 +126,7 @@
   always_comb begin
     read_word = '0;
     if (address == CTRL)
-      read_word = {29'd0, kernel_set, clear_on_start, 1'b0};
+      read_word = {28'd0, relu, kernel_set, clear_on_start, 1'b0};
     else if (address == STATUS)
       read_word = {29'd0, pending, core_in_reset, busy};
     else if (address == SHAPE)
--- a/rtl/config_cdc.sv
+++ b/rtl/config_cdc.sv
@@ -11,6 +11,7 @@
   input  logic [4:0]   fabric_width_m1,
   input  logic         fabric_clear_on_start,
   input  logic         fabric_kernel_set,
+  input  logic         fabric_relu,
   input  logic [127:0] fabric_bias,
   input  logic [63:0]  fabric_scale,
   input  logic [23:0]  fabric_shift,
@@ -33,13 +34,14 @@
   output logic         kernel_set,
   output logic [127:0] bias,
   output logic [63:0]  scale,
-  output logic [23:0]  shift
+  output logic [23:0]  shift,
+  output logic         relu
 );
 
-  localparam int CONFIG_BITS = 24 + 64 + 128 + 2 + 15;
+  localparam int CONFIG_BITS = 1 + 24 + 64 + 128 + 2 + 15;
 
   localparam logic [CONFIG_BITS-1:0] CONFIG_RESET =
-    {24'd0, {4{16'd1}}, 128'd0, 1'b0, 1'b1, 5'd31, 5'd31, 5'd31};
+    {1'b0, 24'd0, {4{16'd1}}, 128'd0, 1'b0, 1'b1, 5'd31, 5'd31, 5'd31};
 
   // --------------------------------------------------------------------------
   // Fabric side
@@ -66,7 +68,7 @@
   logic                   send;
   logic                   cancel;
 
-  assign fabric_config = {fabric_shift, fabric_scale, fabric_bias, fabric_kernel_set,
+  assign fabric_config = {fabric_relu, fabric_shift, fabric_scale, fabric_bias, fabric_kernel_set,
                           fabric_clear_on_start, fabric_width_m1, fabric_height_m1, fabric_kernel_size};
 
   sync_2ff #(
@@ -231,6 +233,6 @@
     end
   end
 
-  assign {shift, scale, bias, kernel_set, clear_on_start, width_m1, height_m1, kernel_size} = core_config;
+  assign {relu, shift, scale, bias, kernel_set, clear_on_start, width_m1, height_m1, kernel_size} = core_config;
 
 endmodule
--- a/rtl/requant.sv
+++ b/rtl/requant.sv
@@ -10,6 +10,7 @@
   input  logic [31:0] bias,
   input  logic [15:0] scale,
   input  logic [5:0]  shift,
+  input  logic        relu,
   output logic        out_valid,
   output logic [7:0]  result
 );
@@ -181,15 +182,22 @@
   // --------------------------------------------------------------------------
   // Only a quotient in [-128, 126] can take the increment without clamping,
   // so the add is 8 bits wide.
-  always_ff @(posedge clk) begin
+  logic [7:0] next;
+
+  always_comb begin
     if (upper_zero)
-      result <= (quotient_low[6:0] == 7'h7f) ? 8'h7f : quotient_low + {7'd0, round_up};
+      next = (quotient_low[6:0] == 7'h7f) ? 8'h7f : quotient_low + {7'd0, round_up};
     else if (upper_ones)
-      result <= quotient_low + {7'd0, round_up};
+      next = quotient_low + {7'd0, round_up};
     else if (negative)
-      result <= 8'h80;
+      next = 8'h80;
     else
-      result <= 8'h7f;
+      next = 8'h7f;
+  end
+
+  // ReLU on the clamped byte
+  always_ff @(posedge clk) begin
+    result <= (relu && next[7]) ? 8'd0 : next;
   end
 
 endmodule
--- a/rtl/galeras.sv
+++ b/rtl/galeras.sv
@@ -92,6 +92,7 @@
   logic [4:0]   fabric_width_m1;
   logic         fabric_clear_on_start;
   logic         fabric_kernel_set;
+  logic         fabric_relu;
   logic [127:0] fabric_bias;
   logic [63:0]  fabric_scale;
   logic [23:0]  fabric_shift;
@@ -109,6 +110,7 @@
   logic [127:0] bias;
   logic [63:0]  scale;
   logic [23:0]  shift;
+  logic         relu;
   logic         config_valid;
   logic         copy_allow;
   logic         copy_start;
@@ -131,6 +133,7 @@
     .width_m1       (fabric_width_m1),
     .clear_on_start (fabric_clear_on_start),
     .kernel_set     (fabric_kernel_set),
+    .relu           (fabric_relu),
     .bias           (fabric_bias),
     .scale          (fabric_scale),
     .shift          (fabric_shift),
@@ -150,6 +153,7 @@
     .fabric_width_m1       (fabric_width_m1),
     .fabric_clear_on_start (fabric_clear_on_start),
     .fabric_kernel_set     (fabric_kernel_set),
+    .fabric_relu           (fabric_relu),
     .fabric_bias           (fabric_bias),
     .fabric_scale          (fabric_scale),
     .fabric_shift          (fabric_shift),
@@ -171,7 +175,8 @@
     .kernel_set            (kernel_set),
     .bias                  (bias),
     .scale                 (scale),
-    .shift                 (shift)
+    .shift                 (shift),
+    .relu                  (relu)
   );
 
   // --------------------------------------------------------------------------
@@ -554,6 +559,7 @@
       .bias        (bias[channel*32 +: 32]),
       .scale       (scale[channel*16 +: 16]),
       .shift       (shift[channel*6 +: 6]),
+      .relu        (relu),
       .out_valid   (requant_valid[channel]),
       .result      (requant_result[channel*8 +: 8])
     );
