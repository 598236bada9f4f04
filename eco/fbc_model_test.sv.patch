--- a/tb/fbc_model_test.sv
+++ b/tb/fbc_model_test.sv
@@ -5,6 +5,8 @@
 
   int errors = 0;
   int unsigned random_state = 32'h1234_5678;
+  localparam int SEARCH_RESTARTS = 24;
+  localparam int SEARCH_STEPS = 12000;
 
   function automatic int unsigned next_random();
     random_state ^= random_state << 13;
@@ -30,6 +32,52 @@
     return tile;
   endfunction
 
+  // Codeword built bit by bit from the code's definition, compared with the model's value and length.
+  function automatic bit rice_matches(int u, int order);
+    string expected;
+    string actual;
+    int value;
+    int length;
+    expected = "";
+    if (u / (1 << order) < 8) begin
+      for (int i = 0; i < u / (1 << order); i++)
+        expected = {expected, "0"};
+      expected = {expected, "1"};
+      for (int i = order - 1; i >= 0; i--)
+        expected = {expected, ((u % (1 << order)) >> i) % 2 ? "1" : "0"};
+    end else begin
+      expected = "00000000";
+      for (int i = 11; i >= 0; i--)
+        expected = {expected, (u >> i) % 2 ? "1" : "0"};
+    end
+    value = rice_value(u, order);
+    length = rice_length(u, order);
+    actual = "";
+    for (int i = length - 1; i >= 0; i--)
+      actual = {actual, (value >> i) % 2 ? "1" : "0"};
+    return actual == expected && value < (1 << length);
+  endfunction
+
+  function automatic fbc_packet encode_from(fbc_coder coder, fbc_tile tile, int previous);
+    for (int b = 0; b < BANDS; b++)
+      coder.previous[b] = previous;
+    return coder.encode(tile);
+  endfunction
+
+  function automatic logic [9:0] code_bits(fbc_packet packet);
+    return packet.beat[0][81:72];
+  endfunction
+
+  function automatic int searched_size(fbc_coder coder, fbc_tile tile, int previous[BANDS], bit first);
+    fbc_packet packet;
+    for (int b = 0; b < BANDS; b++)
+      coder.previous[b] = previous[b];
+    tile.first_of_stripe = first;
+    tile.fallback_en = 0;
+    packet = coder.encode(tile);
+    return packet.size;
+  endfunction
+
   // Samples of a few kinds, all in 0 to 1023.
   function automatic fbc_tile random_tile(int kind);
     fbc_tile tile;
@@ -61,23 +109,72 @@
     int largest;
     int largest_first;
     int sizes[4];
+    int mismatches;
+    int longest;
+    int mixed;
+    int escapes;
+    int chosen[CANDIDATES];
+    int previous[BANDS];
+    int size;
+    int trial;
+    int kept_band;
+    int kept_index;
+    int kept_value;
+    int searched_largest[2];
     coder = new();
     decoder = new();
 
-    // FLAT TILE
-    // 63 zero coefficients of one bit at order 0, LL3 = 1024 at order 9 in 12 bits.
+    // FLAT TILES
+    // First of a stripe, from the start window 2 to 11: 63 zeros at Golomb-Rice order 1 in two bits each, and
+    // LL3 (u = 1024) at exponential-Golomb order 5 in 16 bits, so the tile mixes both codes. The registers are
+    // set to the top of the ladder first, which the first tile must ignore.
     tile = flat_tile(512);
+    packet = encode_from(coder, tile, 27);
+    check(packet.size == 142, $sformatf("first flat tile size %0d, expected 142", packet.size));
+    check(packet.beats == 3, $sformatf("first flat tile beats %0d", packet.beats));
+    expected = '0;
+    expected[10:0] = 11'd142;
+    for (int band = 0; band < 9; band++)
+      expected[32 + 4 * band +: 4] = 4'd1;
+    expected[71:68] = 4'd5;
+    expected[80:72] = '1;
+    check(packet.beat[0] == expected, $sformatf("first flat tile header %h", packet.beat[0]));
+    check(packet.candidate[0] == 2 && packet.candidate[9] == 11, "first flat tile candidates");
+    check(code_bits(packet) != 0 && code_bits(packet) != '1, "first flat tile does not mix the codes");
+    expected = {{63{2'b10}}, 2'b00};
+    check(packet.beat[1] == expected, $sformatf("first flat tile payload beat 1 %h", packet.beat[1]));
+    expected = '0;
+    expected[127:114] = 14'd1056;
+    check(packet.beat[2] == expected, $sformatf("first flat tile payload beat 2 %h", packet.beat[2]));
+
+    // Second tile: zeros at Golomb-Rice order 0, LL3 from the window 6 to 15 at exponential-Golomb order 7.
+    tile.first_of_stripe = 0;
     packet = coder.encode(tile);
-    check(packet.size == 75, $sformatf("flat tile size %0d, expected 75", packet.size));
-    check(packet.beats == 2, $sformatf("flat tile beats %0d", packet.beats));
+    check(packet.size == 77, $sformatf("second flat tile size %0d, expected 77", packet.size));
+    expected = '0;
+    expected[10:0] = 11'd77;
+    expected[71:68] = 4'd7;
+    expected[80:72] = '1;
+    check(packet.beat[0] == expected, $sformatf("second flat tile header %h", packet.beat[0]));
+    expected = '0;
+    expected[127:65] = '1;
+    expected[64:51] = 14'd1152;
+    check(packet.beat[1] == expected, $sformatf("second flat tile payload %h", packet.beat[1]));
+
+    // Third tile: LL3 from the window 10 to 19 at Golomb-Rice order 9, two zeros, a 1 and nine 0 bits. It ties
+    // with exponential-Golomb order 9, and the lower candidate wins.
+    packet = coder.encode(tile);
+    check(packet.size == 75, $sformatf("third flat tile size %0d, expected 75", packet.size));
     expected = '0;
     expected[10:0] = 11'd75;
     expected[71:68] = 4'd9;
-    check(packet.beat[0] == expected, $sformatf("flat tile header %h", packet.beat[0]));
+    expected[81:72] = '1;
+    check(packet.beat[0] == expected, $sformatf("third flat tile header %h", packet.beat[0]));
+    check(packet.candidate[9] == 18, $sformatf("third flat tile LL3 candidate %0d", packet.candidate[9]));
     expected = '0;
     expected[127:65] = '1;
-    expected[64:53] = 12'd1536;
-    check(packet.beat[1] == expected, $sformatf("flat tile payload %h", packet.beat[1]));
+    expected[64:53] = 12'd512;
+    check(packet.beat[1] == expected, $sformatf("third flat tile payload %h", packet.beat[1]));
 
     // SINGLE SAMPLES
     tile = flat_tile(0);
@@ -97,7 +194,84 @@
     check(code_length(4092, 0) == 23, "L(4092, 0)");
     check(code_length(1, 0) == 3, "L(1, 0)");
     check(code_length(0, 15) == 16, "L(0, 15)");
-    check(window_base(3) == 0 && window_base(9) == 4 && window_base(15) == 6, "window base");
+    check(window_base(0) == 0 && window_base(5) == 0 && window_base(6) == 1 && window_base(7) == 2,
+          "window base, low end");
+    check(window_base(22) == 17 && window_base(23) == 18 && window_base(27) == 18, "window base, high end");
+
+    // GOLOMB-RICE CODEWORDS
+    check(rice_length(0, 0) == 1 && rice_value(0, 0) == 1, "R(0, 0)");
+    check(rice_length(7, 0) == 8 && rice_value(7, 0) == 1, "R(7, 0), q = 7");
+    check(rice_length(8, 0) == 20 && rice_value(8, 0) == 8, "R(8, 0), q = 8 escapes");
+    check(rice_length(31, 2) == 10 && rice_value(31, 2) == 7, "R(31, 2), q = 7");
+    check(rice_length(32, 2) == 20 && rice_value(32, 2) == 32, "R(32, 2), q = 8 escapes");
+    check(rice_length(4092, 0) == 20 && rice_value(4092, 0) == 4092, "R(4092, 0) escape");
+    check(rice_length(4092, 8) == 20 && rice_length(4092, 9) == 17, "R(4092, 8) escapes, R(4092, 9) does not");
+    check(rice_length(4092, 11) == 13 && rice_value(4092, 11) == 4092, "R(4092, 11)");
+    mismatches = 0;
+    longest = 0;
+    for (int u = 0; u <= 4092; u++)
+      for (int k = 0; k < RICE_ORDERS; k++) begin
+        if (!rice_matches(u, k))
+          mismatches++;
+        if (rice_length(u, k) > longest)
+          longest = rice_length(u, k);
+      end
+    check(mismatches == 0, $sformatf("%0d Golomb-Rice codewords differ from their definition", mismatches));
+    check(longest == 20, $sformatf("longest Golomb-Rice codeword %0d bits", longest));
+
+    // CANDIDATE LADDER
+    check(candidate_rice(0) && candidate_order(0) == 0, "candidate 0");
+    check(!candidate_rice(1) && candidate_order(1) == 0, "candidate 1");
+    check(candidate_rice(2) && candidate_order(2) == 1, "candidate 2");
+    check(!candidate_rice(7) && candidate_order(7) == 3, "candidate 7");
+    check(candidate_rice(22) && candidate_order(22) == 11, "candidate 22");
+    check(!candidate_rice(23) && candidate_order(23) == 11, "candidate 23");
+    check(!candidate_rice(24) && candidate_order(24) == 12, "candidate 24");
+    check(!candidate_rice(27) && candidate_order(27) == 15, "candidate 27");
+    longest = 0;
+    for (int c = 0; c < CANDIDATES; c++)
+      for (int u = 0; u <= 4092; u++) begin
+        if (candidate_length(u, c) > longest)
+          longest = candidate_length(u, c);
+        if (!candidate_rice(c) && candidate_value(u, c) != u + (1 << candidate_order(c)))
+          check(0, $sformatf("candidate %0d value of u = %0d", c, u));
+      end
+    check(longest == 23, $sformatf("longest codeword over the ladder %0d bits", longest));
+
+    // WINDOW ENDS
+    // With every register at 27 the window is 18 to 27: zeros take 10 bits at Golomb-Rice order 9 and LL3 12,
+    // 642 bits, raw with fallback enabled and coded without.
+    coder.reset();
+    tile = flat_tile(512);
+    tile.first_of_stripe = 0;
+    packet = encode_from(coder, tile, 27);
+    check(packet.raw && packet.size == 640, "flat tile from the top window is not raw");
+    check(packet.candidate[0] == 18 && packet.candidate[9] == 18, "flat tile from the top window candidates");
+    check(packet.beat[0][71:32] == {10{4'd9}} && code_bits(packet) == '1, "raw tile header orders and codes");
+    tile.fallback_en = 0;
+    packet = encode_from(coder, tile, 27);
+    check(!packet.raw && packet.size == 642, $sformatf("flat tile from the top window codes to %0d", packet.size));
+    // From the bottom window LL3 takes 17 bits at exponential-Golomb order 4.
+    packet = encode_from(coder, tile, 0);
+    check(packet.size == 80 && packet.candidate[0] == 0 && packet.candidate[9] == 9,
+          $sformatf("flat tile from the bottom window: size %0d, LL3 candidate %0d", packet.size, packet.candidate[9]));
+
+    // ESCAPE IN A TILE
+    // x[0][0] = x[1][1] = 1023 gives HH1 = 2046 (u = 4092). From the bottom window HH1 takes Golomb-Rice order 0,
+    // 15 + 20 bits against 15 + 23 at exponential-Golomb order 0, and its escape follows the 32 bits of HL1 and LH1.
+    tile = flat_tile(0);
+    tile.sample[0] = 1023;
+    tile.sample[9] = 1023;
+    tile.first_of_stripe = 0;
+    packet = encode_from(coder, tile, 0);
+    check(tile.coef[32] == 2046, $sformatf("HH1 coefficient %0d", tile.coef[32]));
+    check(packet.candidate[2] == 0 && packet.rice[2] && packet.order[2] == 0, "HH1 does not take Golomb-Rice order 0");
+    check(packet.beat[1][95:76] == 20'd4092, $sformatf("escape codeword %h", packet.beat[1][95:76]));
+    decoder.beats = packet.beats;
+    for (int i = 0; i < MAX_BEATS; i++)
+      decoder.beat[i] = packet.beat[i];
+    check(decoder.decode() && decoder.sample[0] == 1023 && decoder.sample[9] == 1023 && decoder.sample[1] == 0,
+          $sformatf("escape tile does not decode: %s", decoder.error));
 
     // RAW DECISION
     // A noise tile codes to well over 640 bits, so it goes raw with fallback enabled.
@@ -112,10 +286,28 @@
     largest = 0;
     largest_first = 0;
     sizes = '{0, 0, 0, 0};
+    mixed = 0;
+    escapes = 0;
+    for (int c = 0; c < CANDIDATES; c++)
+      chosen[c] = 0;
     coder.reset();
     for (int n = 0; n < 20000; n++) begin
       tile = random_tile(n);
+
+      // Every seventh tile starts from random registers, so that every window is used.
+      if (n % 7 == 6)
+        for (int b = 0; b < BANDS; b++)
+          coder.previous[b] = int'(next_random() % CANDIDATES);
       packet = coder.encode(tile);
+      for (int band = 0; band < BANDS; band++) begin
+        chosen[packet.candidate[band]]++;
+        if (!packet.raw && packet.rice[band])
+          for (int i = 0; i < band_size(band); i++)
+            if ((zigzag(tile.coef[band_start(band) + i]) >> packet.order[band]) >= PREFIX_LIMIT)
+              escapes++;
+      end
+      if (!packet.raw && code_bits(packet) != 0 && code_bits(packet) != '1)
+        mixed++;
       for (int i = 0; i < TILE_SAMPLES; i++)
         check(tile.coef[i] >= -2046 && tile.coef[i] <= 2046, "coefficient out of range");
       decoder.beats = packet.beats;
@@ -142,6 +334,58 @@
     end
     $display("MODEL coded sizes: %0d up to 128, %0d up to 640, %0d up to 1024, %0d above; largest %0d, largest first of stripe %0d",
              sizes[0], sizes[1], sizes[2], sizes[3], largest, largest_first);
+    $display("MODEL coded tiles with both codes %0d, escapes %0d", mixed, escapes);
+    check(mixed > 0 && escapes > 0, "no coded tile with both codes or no escape in the round trips");
+    for (int c = 0; c < CANDIDATES; c++)
+      if (c < 21 || c == 22)
+        check(chosen[c] > 0, $sformatf("candidate %0d never chosen", c));
+      else
+        check(chosen[c] == 0, $sformatf("candidate %0d chosen %0d times", c, chosen[c]));
+
+    // WORST-CASE SEARCH
+    // Hill climbing on the coded size with fallback disabled, from random tiles. As the first tile of a stripe
+    // only the samples move. Otherwise each band's previous candidate moves too, over 0 to 22, the candidates
+    // that can be chosen.
+    random_state = 32'h5eed_0001;
+    for (int mode = 0; mode < 2; mode++) begin
+      searched_largest[mode] = 0;
+      for (int restart = 0; restart < SEARCH_RESTARTS; restart++) begin
+        tile = random_tile(restart);
+        for (int b = 0; b < BANDS; b++)
+          previous[b] = (mode == 0) ? START_CANDIDATE : int'(next_random() % 23);
+        size = searched_size(coder, tile, previous, mode == 0);
+        for (int step = 0; step < SEARCH_STEPS; step++) begin
+          kept_band = -1;
+          kept_index = -1;
+          if (mode == 1 && next_random() % 8 == 0) begin
+            kept_band = int'(next_random() % BANDS);
+            kept_value = previous[kept_band];
+            previous[kept_band] = int'(next_random() % 23);
+          end else begin
+            kept_index = int'(next_random() % TILE_SAMPLES);
+            kept_value = tile.sample[kept_index];
+            case (next_random() % 4)
+              0: tile.sample[kept_index] = 0;
+              1: tile.sample[kept_index] = 1023;
+              2: tile.sample[kept_index] = int'(next_random() % 1024);
+              default: tile.sample[kept_index] = (kept_value + int'(next_random() % 65) - 32) & 1023;
+            endcase
+          end
+          trial = searched_size(coder, tile, previous, mode == 0);
+          if (trial >= size)
+            size = trial;
+          else if (kept_band >= 0)
+            previous[kept_band] = kept_value;
+          else
+            tile.sample[kept_index] = kept_value;
+        end
+        if (size > searched_largest[mode])
+          searched_largest[mode] = size;
+      end
+    end
+    $display("MODEL worst-case search: largest %0d bits as first of stripe, %0d bits from free previous candidates",
+             searched_largest[0], searched_largest[1]);
+    check(searched_largest[0] <= 1280 && searched_largest[1] <= 1280, "searched size over 1,280 bits");
 
     if (errors == 0)
       $display("MODEL PASS");
