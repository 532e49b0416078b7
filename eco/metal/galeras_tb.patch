# ==============================================================================
# galeras_tb.patch      Testbench of the metal-only revision
# ==============================================================================

--- a/tb/galeras_tb.sv
+++ b/tb/galeras_tb.sv
@@ -13,6 +13,7 @@
   localparam int IMAGE_WORDS  = 4096;
   localparam int KERNEL_WORDS = 1024;
   localparam int RESULT_WORDS = 16384;
+  localparam int RELU_WORDS   = 12288;
   localparam int AHB_SLOTS    = 16;
 
   localparam logic [11:0] REG_CTRL   = 12'h000;
@@ -163,6 +164,7 @@
     $readmemh("tests/cases/images.hex", image_mem);
     $readmemh("tests/cases/kernels.hex", kernel_mem);
     $readmemh("tests/cases/results.hex", result_mem);
+    $readmemh("tests/cases/relu/results.hex", result_mem, RELU_WORDS);
   end
 
   function automatic logic [127:0] name_bits(input string name);
@@ -210,8 +212,10 @@
       if (result_mem[index] == key)
         return index;
       index += 4 + record_beats(index);
+      if (result_mem[index] == '0 && index < RELU_WORDS)
+        index = RELU_WORDS;
     end
-    fail($sformatf("no record %s in tests/cases/results.hex (run model/gen_cases.py)", name));
+    fail($sformatf("no record %s in tests/cases/results.hex or tests/cases/relu/results.hex", name));
     return -1;
   endfunction
 
@@ -945,6 +949,12 @@
     run_tile("rq_wide");
     run_tile("rq_zero");
     run_tile("rq_k0clear");
+
+    // CTRL.RELU set, then cleared again for a base tile
+    run_tile("rl_k7");
+    run_tile("rl_k31");
+    run_tile("rl_k0");
+    run_tile("rq_base");
   endtask
 
   // ---------------------------------------------------------------------------
@@ -1030,8 +1040,10 @@
     if (value != 32'h5D4A)
       fail($sformatf("SHAPE read right after writing FFFFDD4A gives %08h", value));
     ahb_write_read(REG_CTRL, 32'hFFFF_FFFC, REG_CTRL, value);
-    if (value != 32'h4)
+    if (value != 32'hC)
       fail($sformatf("CTRL read right after writing FFFFFFFC gives %08h", value));
+    ahb_write(REG_CTRL, 32'h4);
+    check_register(REG_CTRL, 32'h4, "CTRL with RELU cleared");
     for (int channel = 0; channel < 4; channel++) begin
       logic [31:0] bias  = 32'h8000_0001 ^ (32'h1357_9BDF << channel);
       logic [31:0] scale = {10'h2AA, 6'(63 - 17 * channel), 16'hFFFF >> (3 * channel)};
@@ -1404,6 +1416,9 @@
         // this copy waits for the tile, then hresetn discards it
         ahb_write(REG_BIAS, 32'h0000_1234);
 
+        // RELU set now is 0 again after hresetn, also in the copy for ar_q
+        ahb_write(REG_CTRL, 32'h0000_000A);
+
         // hresetn in the middle of a run of reads
         ahb_acquire();
         for (int slot = 0; slot < AHB_SLOTS; slot++) begin
