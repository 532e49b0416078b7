# ==============================================================================
# galeras_tb.patch      Testbench of the ECO revision
# ==============================================================================

--- a/tb/galeras_tb.sv
+++ b/tb/galeras_tb.sv
@@ -162,7 +162,7 @@
   initial begin
     $readmemh("tests/cases/images.hex", image_mem);
     $readmemh("tests/cases/kernels.hex", kernel_mem);
-    $readmemh("tests/cases/results.hex", result_mem);
+    $readmemh("tests/cases/eco/results.hex", result_mem);
   end
 
   function automatic logic [127:0] name_bits(input string name);
@@ -211,7 +211,7 @@
         return index;
       index += 4 + record_beats(index);
     end
-    fail($sformatf("no record %s in tests/cases/results.hex (run model/gen_cases.py)", name));
+    fail($sformatf("no record %s in tests/cases/eco/results.hex (run model/gen_cases.py --revision eco)", name));
     return -1;
   endfunction
 
@@ -826,10 +826,14 @@
   // Run: workload
   // ---------------------------------------------------------------------------
 
+  // The tile with the clear left on comes first. The tile start without the
+  // clear then runs over banks that hold the same tile's sums.
   task automatic run_workload();
     int cycles;
     load_image(IMG_A);
     load_kernel(KER_A, 0);
+    timed_tile("wl_k31c", cycles);
+    $display("FIGURE tile31_clear_cycles %0d", cycles);
     timed_tile("wl_k31", cycles);
     $display("FIGURE tile31_cycles %0d", cycles);
   endtask
@@ -894,6 +898,12 @@
     run_tile("sh_h9w1");
     run_tile("sh_h12w2");
     run_tile("sh_h6w3");
+
+    // width 1 and 2 without the clear over a previous tile's sums, where the
+    // pass number at the port runs ahead of lane 0's last items of pass 0
+    run_tile("sh_fill");
+    run_tile("sh_h32w1_over");
+    run_tile("sh_h32w2_over");
   endtask
 
   // ---------------------------------------------------------------------------
@@ -920,7 +930,7 @@
     pin_tile("bb_a");
     pin_tile("bb_a");
 
-    // without clear the sums add onto the previous tile's
+    // without the clear each tile gives its own sums, also on the pin alone
     configure("bb_acc2");
     pin_tile("bb_acc2");
     pin_tile("bb_acc3");
@@ -1335,6 +1345,20 @@
     core_reset_off();
     load_burst(0, FROM_IMAGES, 1024 * IMG_A, 256);
     run_tile("cx_ld");
+
+    // Core reset in the first pass of a tile without the clear, then the same
+    // tile again. Pass 0 has slot 0 to itself for its first 16 rows of 16
+    // cycles, and the reset 120 cycles after the request falls in row 6.
+    configure("cx_p0");
+    @(negedge clk);
+    start = 1'b1;
+    quiet(120);
+    @(negedge clk);
+    rst_n = 1'b0;
+    start = 1'b0;
+    quiet(12);
+    core_reset_off();
+    pin_tile("cx_p0");
   endtask
 
   // ---------------------------------------------------------------------------
@@ -1452,7 +1476,7 @@
   initial begin
     void'($value$plusargs("test=%s", test_name));
     case (test_name)
-      "workload":  watchdog_cycles = 60000;
+      "workload":  watchdog_cycles = 80000;
       "kernels":   watchdog_cycles = 60000;
       default:     watchdog_cycles = 40000;
     endcase
