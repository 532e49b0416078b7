# ==============================================================================
# galeras_part.patch    First-update ECO of the partition RTL
# ==============================================================================

--- a/rtl/galeras_part.sv
+++ b/rtl/galeras_part.sv
@@ -27,8 +27,9 @@
 
   input  logic [SLOTS-1:0]                seq_valid,
   // verilator lint_off UNUSEDSIGNAL
-  // Only the parity of each pass number is read in this revision. Output
-  // rows wrap modulo 32, so the top bit of each pass row is not needed.
+  // Only the parity of each pass number is read, and pass 0 in slot 0, where
+  // it always runs. Output rows wrap modulo 32, so the top bit of each pass
+  // row is not needed.
   input  logic [SLOTS*PASS_BITS-1:0]      seq_pass,
   input  logic [SLOTS*ROW_BITS-1:0]       seq_row,
   // verilator lint_on UNUSEDSIGNAL
@@ -67,6 +68,7 @@
   logic [WEIGHT_BITS-1:0]         wgt_data_q;
   logic [SLOTS-1:0]               seq_valid_q;
   logic [SLOTS-1:0]               seq_parity_q;
+  logic                           seq_first_q;
   logic [SLOTS*OUT_ROW_BITS-1:0]  seq_row_q;
   logic [SLOTS*COL_BITS-1:0]      seq_col_q;
   logic [SLOTS*LANES-1:0]         seq_lanes_q;
@@ -110,6 +112,7 @@
     seq_lanes_q  <= seq_lanes;
     drn_addr_q   <= drn_addr;
     drn_rdata    <= read_data;
+    seq_first_q  <= seq_pass[PASS_BITS-1:0] == '0;
     for (int slot = 0; slot < SLOTS; slot++) begin
       seq_parity_q[slot]                           <= seq_pass[slot*PASS_BITS];
       seq_row_q[slot*OUT_ROW_BITS +: OUT_ROW_BITS] <= seq_row[slot*ROW_BITS +: OUT_ROW_BITS];
@@ -169,6 +172,7 @@
   logic [LANES*WORD_BITS-1:0]    lane_addr;
   logic [LANES-1:0]              lane_half;
   logic [LANES*PARTIAL_BITS-1:0] lane_sum;
+  logic [LANES-1:0]              lane_first;
 
   for (genvar index = 0; index < LANES; index++) begin : g_lane
     logic [SLOTS-1:0] take;
@@ -190,6 +194,7 @@
       .weight_data   (wgt_data_q),
       .item_take     (take),
       .item_parity   (seq_parity_q),
+      .item_first    (seq_first_q),
       .item_row      (seq_row_q),
       .item_col      (seq_col_q),
       .next_window   (next_windows),
@@ -197,7 +202,8 @@
       .result_bank   (lane_bank[index*BANK_BITS +: BANK_BITS]),
       .result_addr   (lane_addr[index*WORD_BITS +: WORD_BITS]),
       .result_half   (lane_half[index]),
-      .result_sum    (lane_sum[index*PARTIAL_BITS +: PARTIAL_BITS])
+      .result_sum    (lane_sum[index*PARTIAL_BITS +: PARTIAL_BITS]),
+      .result_first  (lane_first[index])
     );
   end
 
@@ -208,6 +214,7 @@
   logic [BANKS*WORD_BITS-1:0]    update_addr;
   logic [BANKS-1:0]              update_half;
   logic [BANKS*PARTIAL_BITS-1:0] update_sum;
+  logic [BANKS-1:0]              update_first;
 
   crossbar u_crossbar (
     .clk        (datapath_clk),
@@ -217,10 +224,12 @@
     .lane_addr  (lane_addr),
     .lane_half  (lane_half),
     .lane_sum   (lane_sum),
+    .lane_first (lane_first),
     .bank_valid (update_valid),
     .bank_addr  (update_addr),
     .bank_half  (update_half),
-    .bank_sum   (update_sum)
+    .bank_sum   (update_sum),
+    .bank_first (update_first)
   );
 
   // --------------------------------------------------------------------------
@@ -257,6 +266,7 @@
       .update_addr      (update_addr[index*WORD_BITS +: WORD_BITS]),
       .update_half      (update_half[index]),
       .update_sum       (update_sum[index*PARTIAL_BITS +: PARTIAL_BITS]),
+      .update_first     (update_first[index]),
       .clear_valid      (clearing),
       .drain_valid      (bank_drain[index]),
       .service_addr     (service_addr),
--- a/rtl/lane.sv
+++ b/rtl/lane.sv
@@ -19,6 +19,7 @@
 
   input  logic [SLOTS-1:0]              item_take,
   input  logic [SLOTS-1:0]              item_parity,
+  input  logic                          item_first,
   input  logic [SLOTS*OUT_ROW_BITS-1:0] item_row,
   input  logic [SLOTS*COL_BITS-1:0]     item_col,
   input  logic [SLOTS*WEIGHT_BITS-1:0]  next_window,
@@ -27,7 +28,8 @@
   output logic [BANK_BITS-1:0]          result_bank,
   output logic [WORD_BITS-1:0]          result_addr,
   output logic                          result_half,
-  output logic [PARTIAL_BITS-1:0]       result_sum
+  output logic [PARTIAL_BITS-1:0]       result_sum,
+  output logic                          result_first
 );
 
   localparam int GROUPS     = 3;
@@ -81,6 +83,7 @@
   logic [BANK_BITS-1:0]    select_bank;
   logic [WORD_BITS-1:0]    select_addr;
   logic                    select_half;
+  logic                    select_first;
   logic [WEIGHT_BITS-1:0]  pixels;
   logic [WEIGHT_BITS-1:0]  taps;
 
@@ -117,6 +120,13 @@
     taps        <= taps_next;
   end
 
+  // Lane r meets output row y at pass row y + r, so only lane 0 makes the
+  // first update of an accumulator. In an overlap row lane 0 already serves
+  // the next pass from slot 1 while slot 0 may still carry pass 0.
+  always_ff @(posedge datapath_clk) begin
+    select_first <= (LANE == 0) && item_first && !slot;
+  end
+
   // --------------------------------------------------------------------------
   // Multiply
   // --------------------------------------------------------------------------
@@ -125,6 +135,7 @@
   logic [BANK_BITS-1:0]                product_bank;
   logic [WORD_BITS-1:0]                product_addr;
   logic                                product_half;
+  logic                                product_first;
 
   always_ff @(posedge datapath_clk) begin
     if (!rst_n)
@@ -134,9 +145,10 @@
   end
 
   always_ff @(posedge datapath_clk) begin
-    product_bank <= select_bank;
-    product_addr <= select_addr;
-    product_half <= select_half;
+    product_bank  <= select_bank;
+    product_addr  <= select_addr;
+    product_half  <= select_half;
+    product_first <= select_first;
     for (int tap = 0; tap < STRIP_WIDTH; tap++) begin
       products[tap*PRODUCT_BITS +: PRODUCT_BITS] <= PRODUCT_BITS'($signed(pixels[8*tap +: 8]) * $signed(taps[8*tap +: 8]));
     end
@@ -151,6 +163,7 @@
   logic [BANK_BITS-1:0]         reduce_bank;
   logic [WORD_BITS-1:0]         reduce_addr;
   logic                         reduce_half;
+  logic                         reduce_first;
 
   always_comb begin
     groups_next = '0;
@@ -168,10 +181,11 @@
   end
 
   always_ff @(posedge datapath_clk) begin
-    reduce_bank <= product_bank;
-    reduce_addr <= product_addr;
-    reduce_half <= product_half;
-    groups      <= groups_next;
+    reduce_bank  <= product_bank;
+    reduce_addr  <= product_addr;
+    reduce_half  <= product_half;
+    reduce_first <= product_first;
+    groups       <= groups_next;
   end
 
   // --------------------------------------------------------------------------
@@ -194,10 +208,11 @@
   end
 
   always_ff @(posedge datapath_clk) begin
-    result_bank <= reduce_bank;
-    result_addr <= reduce_addr;
-    result_half <= reduce_half;
-    result_sum  <= sum_next;
+    result_bank  <= reduce_bank;
+    result_addr  <= reduce_addr;
+    result_half  <= reduce_half;
+    result_first <= reduce_first;
+    result_sum   <= sum_next;
   end
 
   // --------------------------------------------------------------------------
--- a/rtl/crossbar.sv
+++ b/rtl/crossbar.sv
@@ -13,11 +13,13 @@
   input  logic [LANES*WORD_BITS-1:0]    lane_addr,
   input  logic [LANES-1:0]              lane_half,
   input  logic [LANES*PARTIAL_BITS-1:0] lane_sum,
+  input  logic [LANES-1:0]              lane_first,
 
   output logic [BANKS-1:0]              bank_valid,
   output logic [BANKS*WORD_BITS-1:0]    bank_addr,
   output logic [BANKS-1:0]              bank_half,
-  output logic [BANKS*PARTIAL_BITS-1:0] bank_sum
+  output logic [BANKS*PARTIAL_BITS-1:0] bank_sum,
+  output logic [BANKS-1:0]              bank_first
 );
 
   logic [LANES-1:0] hits [BANKS];
@@ -47,24 +49,28 @@
   logic [BANKS*WORD_BITS-1:0]    routed_addr;
   logic [BANKS-1:0]              routed_half;
   logic [BANKS*PARTIAL_BITS-1:0] routed_sum;
+  logic [BANKS-1:0]              routed_first;
 
   always_comb begin
-    routed_addr = '0;
-    routed_half = '0;
-    routed_sum  = '0;
+    routed_addr  = '0;
+    routed_half  = '0;
+    routed_sum   = '0;
+    routed_first = '0;
     for (int target = 0; target < BANKS; target++) begin
       for (int source = 0; source < LANES; source++) begin
         routed_addr[target*WORD_BITS +: WORD_BITS]       |= {WORD_BITS{hits[target][source]}} & lane_addr[source*WORD_BITS +: WORD_BITS];
         routed_half[target]                              |= hits[target][source] & lane_half[source];
         routed_sum[target*PARTIAL_BITS +: PARTIAL_BITS]  |= {PARTIAL_BITS{hits[target][source]}} & lane_sum[source*PARTIAL_BITS +: PARTIAL_BITS];
+        routed_first[target]                             |= hits[target][source] & lane_first[source];
       end
     end
   end
 
   always_ff @(posedge clk) begin
-    bank_addr <= routed_addr;
-    bank_half <= routed_half;
-    bank_sum  <= routed_sum;
+    bank_addr  <= routed_addr;
+    bank_half  <= routed_half;
+    bank_sum   <= routed_sum;
+    bank_first <= routed_first;
   end
 
   // --------------------------------------------------------------------------
--- a/rtl/bank.sv
+++ b/rtl/bank.sv
@@ -12,6 +12,7 @@
   input  logic [WORD_BITS-1:0]      update_addr,
   input  logic                      update_half,
   input  logic [PARTIAL_BITS-1:0]   update_sum,
+  input  logic                      update_first,
 
   input  logic                      clear_valid,
   input  logic                      drain_valid,
@@ -33,6 +34,7 @@
   logic [WORD_BITS-1:0]    input_addr;
   logic                    input_half;
   logic [PARTIAL_BITS-1:0] input_sum;
+  logic                    input_first;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -49,9 +51,10 @@
   // The crossbar sends a zero sum when no lane is routed to this bank, so a
   // clear item takes its zero write data from here.
   always_ff @(posedge clk) begin
-    input_addr <= update_valid ? update_addr : service_addr;
-    input_half <= update_half;
-    input_sum  <= update_sum;
+    input_addr  <= update_valid ? update_addr : service_addr;
+    input_half  <= update_half;
+    input_sum   <= update_sum;
+    input_first <= update_first;
   end
 
   // --------------------------------------------------------------------------
@@ -63,6 +66,7 @@
   logic [WORD_BITS-1:0]      access_addr;
   logic                      access_half;
   logic [PARTIAL_BITS-1:0]   access_sum;
+  logic                      access_first;
   logic [BANK_DATA_BITS-1:0] ram_read_data;
 
   logic                      add_write;
@@ -94,9 +98,10 @@
   end
 
   always_ff @(posedge clk) begin
-    access_addr <= input_addr;
-    access_half <= input_half;
-    access_sum  <= input_sum;
+    access_addr  <= input_addr;
+    access_half  <= input_half;
+    access_sum   <= input_sum;
+    access_first <= input_first;
   end
 
   // --------------------------------------------------------------------------
@@ -108,6 +113,7 @@
   logic [WORD_BITS-1:0]      data_addr;
   logic                      data_half;
   logic [PARTIAL_BITS-1:0]   data_sum;
+  logic                      data_first;
   logic [BANK_DATA_BITS-1:0] data_value;
 
   logic                      written1_write;
@@ -120,6 +126,7 @@
   logic                      match_d1;
   logic                      match_d2;
   logic                      match_d3;
+  logic                      data_accumulate;
   logic [3:0]                select_next;
 
   always_ff @(posedge clk) begin
@@ -138,6 +145,7 @@
     data_addr  <= access_addr;
     data_half  <= access_half;
     data_sum   <= access_sum;
+    data_first <= access_first;
     data_value <= ram_read_data;
   end
 
@@ -148,11 +156,16 @@
   assign match_d2 = written1_write & (written1_addr == data_addr) & written1_mask[data_half];
   assign match_d3 = written2_write & (written2_addr == data_addr) & written2_mask[data_half];
 
+  // The first update of an accumulator in a tile takes no select, so the
+  // forward mux gives zero and the partial sum is written as it stands. The
+  // flag acts ahead of the select register and leaves the add cycle alone.
+  assign data_accumulate = data_update & ~data_first;
+
   // Nearest write wins
-  assign select_next[0] = data_update & ~match_d1 & ~match_d2 & ~match_d3;
-  assign select_next[1] = data_update & match_d1;
-  assign select_next[2] = data_update & ~match_d1 & match_d2;
-  assign select_next[3] = data_update & ~match_d1 & ~match_d2 & match_d3;
+  assign select_next[0] = data_accumulate & ~match_d1 & ~match_d2 & ~match_d3;
+  assign select_next[1] = data_accumulate & match_d1;
+  assign select_next[2] = data_accumulate & ~match_d1 & match_d2;
+  assign select_next[3] = data_accumulate & ~match_d1 & ~match_d2 & match_d3;
 
   assign drain_data_valid = data_drain;
   assign drain_data       = data_value;
