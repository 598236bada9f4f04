--- a/tb/fbc_model_pkg.sv
+++ b/tb/fbc_model_pkg.sv
@@ -5,10 +5,16 @@
   // CONSTANTS
   localparam int TILE_SAMPLES = 64;
   localparam int BANDS = 10;
-  localparam int ORDERS = 10;                  // orders evaluated per band
-  localparam int START_ORDER = 3;
+  localparam int ORDERS = 10;                  // candidates evaluated per band
+  localparam int CANDIDATES = 22;
+  localparam int START_CANDIDATE = 5;          // exponential-Golomb order 2
+  localparam int RICE_ORDERS = 12;
+  localparam int EXP_GOLOMB_ORDERS = 10;
+  localparam int PREFIX_LIMIT = 8;
+  localparam int ESCAPE_BITS = 12;
   localparam int RAW_BITS = 640;
-  localparam int MAX_BEATS = 13;              // header and up to 12 payload beats
+  localparam int MAX_BEATS = 13;              // staging reserve, header and up to 12 payload beats
+  localparam int MAX_CODED_BITS = 1280;       // 64 codewords of at most 20 bits
 
   // CONFIGURATION BEAT
   typedef struct packed {
@@ -90,17 +96,53 @@
     return (u % 2 == 0) ? u / 2 : -(u + 1) / 2;
   endfunction
 
+  // Exponential-Golomb length
   function automatic int code_length(int u, int order);
     return 2 * floor_log2(u + (1 << order)) - order + 1;
   endfunction
 
+  function automatic int rice_length(int u, int order);
+    if ((u >> order) >= PREFIX_LIMIT)
+      return PREFIX_LIMIT + ESCAPE_BITS;
+    return (u >> order) + 1 + order;
+  endfunction
+
+  // An escape is u itself in 20 bits, so its eight leading zeros come from the length.
+  function automatic int rice_value(int u, int order);
+    if ((u >> order) >= PREFIX_LIMIT)
+      return u;
+    return (1 << order) | (u & ((1 << order) - 1));
+  endfunction
+
+  // CANDIDATE LADDER
+  // Candidates 20 and 21 are Golomb-Rice orders 10 and 11, with no exponential-Golomb order between them.
+  function automatic bit candidate_rice(int candidate);
+    return candidate >= 2 * EXP_GOLOMB_ORDERS || candidate % 2 == 0;
+  endfunction
+
+  function automatic int candidate_order(int candidate);
+    return (candidate < 2 * EXP_GOLOMB_ORDERS) ? candidate / 2 : candidate - EXP_GOLOMB_ORDERS;
+  endfunction
+
+  function automatic int candidate_length(int u, int candidate);
+    if (candidate_rice(candidate))
+      return rice_length(u, candidate_order(candidate));
+    return code_length(u, candidate_order(candidate));
+  endfunction
+
+  function automatic int candidate_value(int u, int candidate);
+    if (candidate_rice(candidate))
+      return rice_value(u, candidate_order(candidate));
+    return u + (1 << candidate_order(candidate));
+  endfunction
+
   function automatic int window_base(int previous);
     int base;
     base = previous - ORDERS / 2;
     if (base < 0)
       base = 0;
-    if (base > 16 - ORDERS)
-      base = 16 - ORDERS;
+    if (base > CANDIDATES - ORDERS)
+      base = CANDIDATES - ORDERS;
     return base;
   endfunction
 
@@ -231,6 +273,8 @@
     int size;
     bit raw;
     int order[BANDS];
+    bit rice[BANDS];                          // header code bit, 1 for Golomb-Rice
+    int candidate[BANDS];
     int fill;                                 // payload bits written so far
     fbc_tile tile;
 
@@ -251,7 +295,7 @@
   endclass
 
   // CODER
-  // Keeps the previous orders across tiles, as the block does.
+  // Keeps the previous candidates across tiles, as the block does.
   class fbc_coder;
     int previous[BANDS];
 
@@ -261,7 +305,7 @@
 
     function void reset();
       for (int b = 0; b < BANDS; b++)
-        previous[b] = START_ORDER;
+        previous[b] = START_CANDIDATE;
     endfunction
 
     function fbc_packet encode(fbc_tile tile);
@@ -272,27 +316,29 @@
       int best;
       int best_sum;
       int u;
-      int k;
+      int c;
       packet = new();
       packet.tile = tile;
       tile.transform();
 
-      // order choice
+      // candidate choice
       total = 0;
       for (int band = 0; band < BANDS; band++) begin
-        base = window_base(tile.first_of_stripe ? START_ORDER : previous[band]);
+        base = window_base(tile.first_of_stripe ? START_CANDIDATE : previous[band]);
         best = base;
         best_sum = 0;
-        for (int order = base; order < base + ORDERS; order++) begin
+        for (int candidate = base; candidate < base + ORDERS; candidate++) begin
           sum = 0;
           for (int i = 0; i < band_size(band); i++)
-            sum += code_length(zigzag(tile.coef[band_start(band) + i]), order);
-          if (order == base || sum < best_sum) begin
-            best = order;
+            sum += candidate_length(zigzag(tile.coef[band_start(band) + i]), candidate);
+          if (candidate == base || sum < best_sum) begin
+            best = candidate;
             best_sum = sum;
           end
         end
-        packet.order[band] = best;
+        packet.candidate[band] = best;
+        packet.order[band] = candidate_order(best);
+        packet.rice[band] = candidate_rice(best);
         previous[band] = best;
         total += best_sum;
       end
@@ -307,8 +353,10 @@
       packet.beat[0][13:12] = 2'(tile.plane);
       packet.beat[0][19:14] = 6'(tile.tile_col);
       packet.beat[0][29:20] = 10'(tile.band_row);
-      for (int band = 0; band < BANDS; band++)
+      for (int band = 0; band < BANDS; band++) begin
         packet.beat[0][32 + 4 * band +: 4] = 4'(packet.order[band]);
+        packet.beat[0][72 + band] = packet.rice[band];
+      end
 
       // payload
       if (packet.raw) begin
@@ -316,10 +364,10 @@
           packet.put_bits(tile.sample[i], 10);
       end else begin
         for (int band = 0; band < BANDS; band++) begin
-          k = packet.order[band];
+          c = packet.candidate[band];
           for (int i = 0; i < band_size(band); i++) begin
             u = zigzag(tile.coef[band_start(band) + i]);
-            packet.put_bits(u + (1 << k), code_length(u, k));
+            packet.put_bits(candidate_value(u, c), candidate_length(u, c));
           end
         end
       end
@@ -361,8 +409,10 @@
       int size;
       int raw;
       int order;
+      bit rice;
       int zeros;
       int m;
+      int u;
       tile = new();
       error = "";
       position = 0;
@@ -372,7 +422,7 @@
         error = $sformatf("packet has %0d beats, size %0d needs %0d", beats, size, 1 + (size + 127) / 128);
         return 0;
       end
-      if (beat[0][31:30] != 0 || beat[0][127:72] != 0) begin
+      if (beat[0][31:30] != 0 || beat[0][127:82] != 0) begin
         error = "header has nonzero spare bits";
         return 0;
       end
@@ -386,18 +436,37 @@
       end else begin
         for (int band = 0; band < BANDS; band++) begin
           order = int'(beat[0][32 + 4 * band +: 4]);
+          rice = beat[0][72 + band];
+          if (rice && order >= RICE_ORDERS) begin
+            error = $sformatf("band %0d has Golomb-Rice order %0d", band, order);
+            return 0;
+          end
+          if (!rice && order >= EXP_GOLOMB_ORDERS) begin
+            error = $sformatf("band %0d has exponential-Golomb order %0d", band, order);
+            return 0;
+          end
           for (int i = 0; i < band_size(band); i++) begin
             zeros = 0;
-            while (next_bit() == 0) begin
-              zeros++;
-              if (zeros > 24) begin
-                error = $sformatf("band %0d coefficient %0d has a prefix over 24 zeros", band, i);
-                return 0;
+            if (rice) begin
+              while (zeros < PREFIX_LIMIT && next_bit() == 0)
+                zeros++;
+              if (zeros == PREFIX_LIMIT)
+                u = read_bits(ESCAPE_BITS);
+              else
+                u = (zeros << order) | read_bits(order);
+            end else begin
+              while (next_bit() == 0) begin
+                zeros++;
+                if (zeros > 24) begin
+                  error = $sformatf("band %0d coefficient %0d has a prefix over 24 zeros", band, i);
+                  return 0;
+                end
               end
+              m = 1;
+              m = (m << (zeros + order)) | read_bits(zeros + order);
+              u = m - (1 << order);
             end
-            m = 1;
-            m = (m << (zeros + order)) | read_bits(zeros + order);
-            tile.coef[band_start(band) + i] = unzigzag(m - (1 << order));
+            tile.coef[band_start(band) + i] = unzigzag(u);
           end
         end
         if (position != size) begin
