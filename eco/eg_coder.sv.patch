--- a/rtl/eg_coder.sv
+++ b/rtl/eg_coder.sv
@@ -1,10 +1,11 @@
-// Exponential-Golomb codewords of a tile, or its raw samples, four per cycle.
+// Exponential-Golomb and Golomb-Rice codewords of a tile, or its raw samples, four per cycle.
 module eg_coder (
   input  logic         clk,
   input  logic         rst_n,
   input  logic         scan_en,
   input  logic         result_valid,
   input  logic [39:0]  result_orders,
+  input  logic [9:0]   result_codes,    // 1 for Golomb-Rice
   input  logic [10:0]  result_size,
   input  logic         result_raw,
   input  logic [1:0]   result_plane,
@@ -22,7 +23,8 @@
   output logic [19:0]  word_length   // four lengths of 5 bits
 );
 
-  localparam logic [4:0] RAW_LENGTH = 5'd10;
+  localparam logic [4:0] RAW_LENGTH    = 5'd10;
+  localparam logic [4:0] ESCAPE_LENGTH = 5'd20;
 
   function automatic logic [11:0] zigzag(input logic [11:0] coef);
     return {coef[10:0], 1'b0} ^ {12{coef[11]}};
@@ -38,11 +40,12 @@
   endfunction
 
   // TILE FIELDS
-  // Latched at c28 rather than with the result at c27, because the last code cycle (c43) must still see
-  // this tile's orders when the next tile's result arrives.
+  // Latched at c29 rather than with the result at c28, because the last code cycle (c44) must still see
+  // this tile's orders and codes when the next tile's result arrives.
 
   logic        tile_clk;
   logic [39:0] tile_orders;
+  logic [9:0]  tile_codes;
   logic        tile_raw;
   logic [10:0] tile_size;
   logic [1:0]  tile_plane;
@@ -58,6 +61,7 @@
 
   always_ff @(posedge tile_clk) begin
     tile_orders   <= result_orders;
+    tile_codes    <= result_codes;
     tile_raw      <= result_raw;
     tile_size     <= result_size;
     tile_plane    <= result_plane;
@@ -65,15 +69,27 @@
     tile_col      <= result_tile_col;
   end
 
-  assign header_word = {56'd0, tile_orders, 2'b00, tile_band_row, tile_col, tile_plane, tile_raw, tile_size};
+  assign header_word = {46'd0, tile_codes, tile_orders, 2'b00, tile_band_row, tile_col, tile_plane, tile_raw,
+                        tile_size};
 
   // STAGE 1: CODEWORD VALUES
+  // The order and code of the next code cycle are looked up one cycle ahead, so that the shifter and the adder
+  // start from registers. Cycle 0 is looked up at c28, before the copy is taken, so it reads band 0 of the result.
+  // A Rice codeword is 2^k + (u mod 2^k) in q + 1 + k bits, or u in 20 bits once q = u >> k reaches 8.
+  // Each lane's k and code bit are registered with its value. The copy takes the next tile's at c45, and the
+  // lengths of the last code cycle are formed at c46.
 
   logic [3:0]  next_cycle;
   logic [3:0]  cycle;
+  logic [3:0]  upcoming_cycle;
+  logic [3:0]  planned_order [4];
+  logic        planned_rice [4];
   logic        value_clk;
   logic [15:0] s1_value [4];
   logic [3:0]  s1_order [4];
+  logic        s1_rice [4];
+  logic        s1_escape [4];
+  logic [2:0]  s1_quotient [4];
   logic        s1_raw;
   logic        s1_valid;
   logic        s1_first;
@@ -86,7 +102,27 @@
       next_cycle <= cycle + 4'd1;
   end
 
-  assign cycle = code_first ? 4'd0 : next_cycle;
+  assign cycle          = code_first ? 4'd0 : next_cycle;
+  assign upcoming_cycle = code_valid ? cycle + 4'd1 : next_cycle;
+
+  always_ff @(posedge clk) begin
+    for (int lane = 0; lane < 4; lane++) begin
+      logic [3:0] order;
+      logic       rice;
+      case (upcoming_cycle)
+        4'd0:                     {rice, order} = {result_codes[0], result_orders[3:0]};
+        4'd1, 4'd2, 4'd3:         {rice, order} = {tile_codes[0], tile_orders[3:0]};
+        4'd4, 4'd5, 4'd6, 4'd7:   {rice, order} = {tile_codes[1], tile_orders[7:4]};
+        4'd8, 4'd9, 4'd10, 4'd11: {rice, order} = {tile_codes[2], tile_orders[11:8]};
+        4'd12:                    {rice, order} = {tile_codes[3], tile_orders[15:12]};
+        4'd13:                    {rice, order} = {tile_codes[4], tile_orders[19:16]};
+        4'd14:                    {rice, order} = {tile_codes[5], tile_orders[23:20]};
+        default:                  {rice, order} = {tile_codes[6 + lane], tile_orders[4*(6 + lane) +: 4]};
+      endcase
+      planned_order[lane] <= order;
+      planned_rice[lane]  <= rice;
+    end
+  end
 
   clock_gate u_value_gate (
     .clk         (clk),
@@ -97,21 +133,30 @@
 
   always_ff @(posedge value_clk) begin
     for (int lane = 0; lane < 4; lane++) begin
-      logic [3:0] order;
-      case (cycle)
-        4'd0, 4'd1, 4'd2, 4'd3:   order = tile_orders[3:0];
-        4'd4, 4'd5, 4'd6, 4'd7:   order = tile_orders[7:4];
-        4'd8, 4'd9, 4'd10, 4'd11: order = tile_orders[11:8];
-        4'd12:                    order = tile_orders[15:12];
-        4'd13:                    order = tile_orders[19:16];
-        4'd14:                    order = tile_orders[23:20];
-        default:                  order = tile_orders[4*(6 + lane) +: 4];
-      endcase
-      s1_order[lane] <= order;
+      logic [3:0]  order;
+      logic        rice;
+      logic [11:0] magnitude;
+      logic [11:0] quotient;
+      logic        escape;
+      logic [11:0] low_mask;
+      order     = planned_order[lane];
+      rice      = planned_rice[lane];
+      magnitude = zigzag(code_coef[12*lane +: 12]);
+      quotient  = magnitude >> order;
+      escape    = quotient[11:3] != 9'd0;
+      low_mask  = ~(12'hfff << order);
+      s1_order[lane]    <= order;
+      s1_rice[lane]     <= rice;
+      s1_escape[lane]   <= escape;
+      s1_quotient[lane] <= quotient[2:0];
       if (tile_raw)
         s1_value[lane] <= 16'(code_sample[10*lane +: 10]);
+      else if (!rice)
+        s1_value[lane] <= 16'(magnitude) + (16'd1 << order);
+      else if (escape)
+        s1_value[lane] <= 16'(magnitude);
       else
-        s1_value[lane] <= 16'(zigzag(code_coef[12*lane +: 12])) + (16'd1 << order);
+        s1_value[lane] <= (16'd1 << order) | 16'(magnitude & low_mask);
     end
     s1_raw <= tile_raw;
   end
@@ -129,7 +174,7 @@
   end
 
   // STAGE 2: CODEWORD LENGTHS
-  // L = 2 floor(log2 m) - k + 1
+  // L = 2 floor(log2 m) - k + 1 for exp-Golomb
 
   logic length_clk;
 
@@ -145,6 +190,10 @@
       word_value[16*lane +: 16] <= s1_value[lane];
       if (s1_raw)
         word_length[5*lane +: 5] <= RAW_LENGTH;
+      else if (s1_rice[lane] && s1_escape[lane])
+        word_length[5*lane +: 5] <= ESCAPE_LENGTH;
+      else if (s1_rice[lane])
+        word_length[5*lane +: 5] <= 5'(s1_quotient[lane]) + 5'(s1_order[lane]) + 5'd1;
       else
         word_length[5*lane +: 5] <= 5'({top_bit(s1_value[lane]), 1'b0} - 5'(s1_order[lane]) + 5'd1);
     end
