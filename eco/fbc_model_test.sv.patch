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
@@ -52,6 +100,34 @@
     return tile;
   endfunction
 
+  // Moves samples a little at a time towards a coded size, with fallback disabled and every register at previous.
+  function automatic fbc_tile tile_of_size(fbc_coder coder, int target, int previous);
+    fbc_tile tile;
+    int registers[BANDS];
+    int size;
+    int trial;
+    int index;
+    int kept;
+    tile = random_tile(0);
+    for (int b = 0; b < BANDS; b++)
+      registers[b] = previous;
+    size = searched_size(coder, tile, registers, 0);
+    for (int step = 0; step < 20000 && size != target; step++) begin
+      index = int'(next_random() % TILE_SAMPLES);
+      kept = tile.sample[index];
+      if (next_random() % 2)
+        tile.sample[index] = tile.sample[int'(next_random() % TILE_SAMPLES)];
+      else
+        tile.sample[index] = (kept + int'(next_random() % 9) - 4) & 1023;
+      trial = searched_size(coder, tile, registers, 0);
+      if ((trial > target ? trial - target : target - trial) <= (size > target ? size - target : target - size))
+        size = trial;
+      else
+        tile.sample[index] = kept;
+    end
+    return tile;
+  endfunction
+
   initial begin
     fbc_coder coder;
     fbc_decoder decoder;
@@ -61,23 +137,70 @@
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
+    int chosen_in_band[BANDS][CANDIDATES];
+    int rice_seen[RICE_ORDERS];
+    int exp_golomb_seen[EXP_GOLOMB_ORDERS];
+    int offset;
+    int rice_slots;
+    int dominated;
+    static int flat_candidate[4] = '{13, 16, 18, 18};
+    static int flat_order[4] = '{6, 8, 9, 9};
+    static int flat_length[4] = '{15, 13, 12, 12};
+    static int flat_value[4] = '{1088, 256, 512, 512};
+    fbc_packet coded;
     coder = new();
     decoder = new();
 
-    // FLAT TILE
-    // 63 zero coefficients of one bit at order 0, LL3 = 1024 at order 9 in 12 bits.
+    // FLAT TILES
+    // First of a stripe, from the start window 0 to 9: 63 zeros at Golomb-Rice order 0 in one bit each, and LL3
+    // (u = 1024) at exponential-Golomb order 4 in 17 bits, so the tile mixes both codes. The registers are set to
+    // the top of the ladder first, which the first tile must ignore.
     tile = flat_tile(512);
-    packet = coder.encode(tile);
-    check(packet.size == 75, $sformatf("flat tile size %0d, expected 75", packet.size));
-    check(packet.beats == 2, $sformatf("flat tile beats %0d", packet.beats));
+    packet = encode_from(coder, tile, CANDIDATES - 1);
+    check(packet.size == 80, $sformatf("first flat tile size %0d, expected 80", packet.size));
+    check(packet.beats == 2, $sformatf("first flat tile beats %0d", packet.beats));
     expected = '0;
-    expected[10:0] = 11'd75;
-    expected[71:68] = 4'd9;
-    check(packet.beat[0] == expected, $sformatf("flat tile header %h", packet.beat[0]));
+    expected[10:0] = 11'd80;
+    expected[71:68] = 4'd4;
+    expected[80:72] = '1;
+    check(packet.beat[0] == expected, $sformatf("first flat tile header %h", packet.beat[0]));
+    check(packet.candidate[0] == 0 && packet.candidate[9] == 9, "first flat tile candidates");
+    check(code_bits(packet) != 0 && code_bits(packet) != '1, "first flat tile does not mix the codes");
     expected = '0;
     expected[127:65] = '1;
-    expected[64:53] = 12'd1536;
-    check(packet.beat[1] == expected, $sformatf("flat tile payload %h", packet.beat[1]));
+    expected[64:48] = 17'd1040;
+    check(packet.beat[1] == expected, $sformatf("first flat tile payload %h", packet.beat[1]));
+
+    // The zeros stay at Golomb-Rice order 0 while LL3 climbs to candidate 13 (exponential-Golomb order 6), 16
+    // (Golomb-Rice order 8) and 18 (Golomb-Rice order 9), where it stays in the top window. At 12 bits Golomb-Rice
+    // order 9 ties with exponential-Golomb order 9 and Golomb-Rice orders 10 and 11, and the lowest candidate wins.
+    tile.first_of_stripe = 0;
+    for (int step = 0; step < 4; step++) begin
+      packet = coder.encode(tile);
+      expected = '0;
+      expected[10:0] = 11'(63 + flat_length[step]);
+      expected[71:68] = 4'(flat_order[step]);
+      expected[80:72] = '1;
+      expected[81] = (step > 0);
+      check(packet.beat[0] == expected && packet.candidate[9] == flat_candidate[step],
+            $sformatf("flat tile %0d header %h, LL3 candidate %0d", step + 2, packet.beat[0], packet.candidate[9]));
+      expected = '0;
+      expected[127:65] = '1;
+      expected = expected | (128'(flat_value[step]) << (65 - flat_length[step]));
+      check(packet.beat[1] == expected, $sformatf("flat tile %0d payload %h", step + 2, packet.beat[1]));
+    end
 
     // SINGLE SAMPLES
     tile = flat_tile(0);
@@ -97,7 +220,153 @@
     check(code_length(4092, 0) == 23, "L(4092, 0)");
     check(code_length(1, 0) == 3, "L(1, 0)");
     check(code_length(0, 15) == 16, "L(0, 15)");
-    check(window_base(3) == 0 && window_base(9) == 4 && window_base(15) == 6, "window base");
+    check(window_base(0) == 0 && window_base(START_CANDIDATE) == 0 && window_base(6) == 1 && window_base(7) == 2,
+          "window base, low end and start");
+    check(window_base(16) == 11 && window_base(17) == 12 && window_base(CANDIDATES - 1) == 12,
+          "window base, high end");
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
+    check(CANDIDATES == 22, $sformatf("ladder of %0d candidates", CANDIDATES));
+    check(candidate_rice(0) && candidate_order(0) == 0, "candidate 0");
+    check(!candidate_rice(1) && candidate_order(1) == 0, "candidate 1");
+    check(candidate_rice(2) && candidate_order(2) == 1, "candidate 2");
+    check(START_CANDIDATE == 5 && !candidate_rice(5) && candidate_order(5) == 2, "start candidate 5");
+    check(candidate_rice(18) && candidate_order(18) == 9, "candidate 18");
+    check(!candidate_rice(19) && candidate_order(19) == 9, "candidate 19");
+    check(candidate_rice(20) && candidate_order(20) == 10, "candidate 20");
+    check(candidate_rice(21) && candidate_order(21) == 11, "candidate 21");
+    for (int k = 0; k < RICE_ORDERS; k++)
+      rice_seen[k] = 0;
+    for (int k = 0; k < EXP_GOLOMB_ORDERS; k++)
+      exp_golomb_seen[k] = 0;
+    longest = 0;
+    for (int c = 0; c < CANDIDATES; c++) begin
+      if (candidate_rice(c))
+        rice_seen[candidate_order(c)]++;
+      else
+        exp_golomb_seen[candidate_order(c)]++;
+      if (c > 0 && candidate_order(c) < candidate_order(c - 1))
+        check(0, $sformatf("candidate %0d has a lower order than candidate %0d", c, c - 1));
+      for (int u = 0; u <= 4092; u++) begin
+        if (candidate_length(u, c) > longest)
+          longest = candidate_length(u, c);
+        if (!candidate_rice(c) && candidate_value(u, c) != u + (1 << candidate_order(c)))
+          check(0, $sformatf("candidate %0d value of u = %0d", c, u));
+      end
+    end
+    for (int k = 0; k < RICE_ORDERS; k++)
+      check(rice_seen[k] == 1, $sformatf("Golomb-Rice order %0d is on the ladder %0d times", k, rice_seen[k]));
+    for (int k = 0; k < EXP_GOLOMB_ORDERS; k++)
+      check(exp_golomb_seen[k] == 1,
+            $sformatf("exponential-Golomb order %0d is on the ladder %0d times", k, exp_golomb_seen[k]));
+    check(longest == 23, $sformatf("longest codeword over the ladder %0d bits", longest));
+    coder.reset();
+    for (int b = 0; b < BANDS; b++)
+      check(coder.previous[b] == START_CANDIDATE, $sformatf("band %0d previous candidate after reset", b));
+
+    // WINDOWS
+    // Every window lies on the ladder, spans at most six orders and holds at least five Golomb-Rice candidates,
+    // so no tile codes to more than 64 x 20 bits.
+    for (int previous_candidate = 0; previous_candidate < CANDIDATES; previous_candidate++) begin
+      rice_slots = 0;
+      for (int slot = 0; slot < ORDERS; slot++) begin
+        offset = candidate_order(window_base(previous_candidate) + slot) - candidate_order(window_base(previous_candidate));
+        if (candidate_rice(window_base(previous_candidate) + slot))
+          rice_slots++;
+        if (offset < 0 || offset > (candidate_rice(window_base(previous_candidate) + slot) ? 5 : 4))
+          check(0, $sformatf("window of %0d: slot %0d has order offset %0d", previous_candidate, slot, offset));
+      end
+      check(window_base(previous_candidate) + ORDERS <= CANDIDATES && rice_slots >= 5,
+            $sformatf("window of %0d: base %0d, %0d Golomb-Rice slots", previous_candidate,
+                      window_base(previous_candidate), rice_slots));
+    end
+
+    // DROPPED ORDERS
+    // Exponential-Golomb orders 10 and 11 never code shorter than Golomb-Rice of the same order, and orders 12 to
+    // 15 never shorter than Golomb-Rice order 11. Below u = 2048 Golomb-Rice order 9 is never longer than
+    // exponential-Golomb order 9, and Golomb-Rice order 10 never longer than order 11.
+    dominated = 0;
+    for (int u = 0; u <= 4092; u++) begin
+      for (int k = 10; k < 12; k++)
+        if (code_length(u, k) < rice_length(u, k))
+          dominated++;
+      for (int k = 12; k < 16; k++)
+        if (code_length(u, k) < rice_length(u, 11))
+          dominated++;
+      if (u <= 2046 && (rice_length(u, 9) > code_length(u, 9) || rice_length(u, 10) > rice_length(u, 11)))
+        dominated++;
+    end
+    check(dominated == 0, $sformatf("%0d values break the ladder's dominance rules", dominated));
+
+    // WINDOW ENDS
+    // With every register at 21 the window is 12 to 21: zeros take 7 bits at Golomb-Rice order 6, which ties with
+    // exponential-Golomb order 6, and LL3 takes 12 bits at Golomb-Rice order 9, 453 bits in all.
+    tile = flat_tile(512);
+    tile.first_of_stripe = 0;
+    packet = encode_from(coder, tile, CANDIDATES - 1);
+    check(!packet.raw && packet.size == 453, $sformatf("flat tile from the top window codes to %0d", packet.size));
+    check(packet.candidate[0] == 12 && packet.candidate[9] == 18, "flat tile from the top window candidates");
+    check(packet.beat[0][71:32] == {4'd9, {9{4'd6}}} && code_bits(packet) == '1, "top window header orders and codes");
+
+    // From the bottom window, as from the start, LL3 takes 17 bits at exponential-Golomb order 4.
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
+
+    // The start window is the bottom one, so the first tile of a stripe codes the same whatever the registers hold.
+    tile.first_of_stripe = 1;
+    coded = encode_from(coder, tile, CANDIDATES - 1);
+    check(coded.beats == packet.beats && coded.beat[0] == packet.beat[0] && coded.beat[1] == packet.beat[1],
+          "escape tile as first of a stripe differs from the bottom window");
+
+    // ORDERS OUTSIDE THE LADDER
+    decoder.beat[0][35:32] = 4'd12;
+    decoder.beat[0][72] = 1'b1;
+    check(!decoder.decode() && decoder.error == "band 0 has Golomb-Rice order 12",
+          $sformatf("Golomb-Rice order 12 accepted: %s", decoder.error));
+    decoder.beat[0] = packet.beat[0];
+    decoder.beat[0][71:68] = 4'd10;
+    decoder.beat[0][81] = 1'b0;
+    check(!decoder.decode() && decoder.error == "band 9 has exponential-Golomb order 10",
+          $sformatf("exponential-Golomb order 10 accepted: %s", decoder.error));
 
     // RAW DECISION
     // A noise tile codes to well over 640 bits, so it goes raw with fallback enabled.
@@ -108,14 +377,57 @@
     check(packet.raw && packet.size == 640 && packet.beats == 6, "noise tile is not raw");
     check(packet.beat[1][127:118] == 10'(tile.sample[0]), "raw sample 0 is not first");
 
+    // From the top window tiles of 640 and 641 coded bits go raw with fallback enabled, and one of 639 bits does
+    // not. The raw tile keeps the orders and code bits of its chosen candidates.
+    for (int target = 639; target <= 641; target++) begin
+      tile = tile_of_size(coder, target, CANDIDATES - 1);
+      tile.fallback_en = 0;
+      coded = encode_from(coder, tile, CANDIDATES - 1);
+      tile.fallback_en = 1;
+      packet = encode_from(coder, tile, CANDIDATES - 1);
+      check(coded.size == target, $sformatf("no tile of %0d coded bits found, closest %0d", target, coded.size));
+      check(packet.raw == (target >= RAW_BITS) && packet.size == (packet.raw ? RAW_BITS : target) &&
+            packet.beats == 6,
+            $sformatf("tile of %0d coded bits: raw %0d, size %0d", coded.size, packet.raw, packet.size));
+      check(packet.beat[0][81:32] == coded.beat[0][81:32],
+            $sformatf("tile of %0d coded bits: orders or code bits differ from the coded packet", coded.size));
+      decoder.beats = packet.beats;
+      for (int i = 0; i < MAX_BEATS; i++)
+        decoder.beat[i] = packet.beat[i];
+      check(decoder.decode() && decoder.sample[63] == tile.sample[63],
+            $sformatf("tile of %0d coded bits does not decode: %s", coded.size, decoder.error));
+    end
+
     // ROUND TRIPS AND RANGES
     largest = 0;
     largest_first = 0;
     sizes = '{0, 0, 0, 0};
+    mixed = 0;
+    escapes = 0;
+    for (int c = 0; c < CANDIDATES; c++) begin
+      chosen[c] = 0;
+      for (int band = 0; band < BANDS; band++)
+        chosen_in_band[band][c] = 0;
+    end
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
+        chosen_in_band[band][packet.candidate[band]]++;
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
@@ -142,6 +454,67 @@
     end
     $display("MODEL coded sizes: %0d up to 128, %0d up to 640, %0d up to 1024, %0d above; largest %0d, largest first of stripe %0d",
              sizes[0], sizes[1], sizes[2], sizes[3], largest, largest_first);
+    $display("MODEL coded tiles with both codes %0d, escapes %0d", mixed, escapes);
+    check(mixed > 0 && escapes > 0, "no coded tile with both codes or no escape in the round trips");
+    for (int c = 0; c < CANDIDATES; c++)
+      check(chosen[c] > 0, $sformatf("candidate %0d never chosen", c));
+
+    // Only the HH bands (2, 5 and 8) reach u above 2046, which candidates 19 and 21 need.
+    for (int band = 0; band < BANDS; band++)
+      if (band % 3 != 2 || band == 9)
+        check(chosen_in_band[band][19] == 0 && chosen_in_band[band][21] == 0,
+              $sformatf("band %0d chose candidate 19 %0d times and 21 %0d times", band, chosen_in_band[band][19],
+                        chosen_in_band[band][21]));
+    for (int c = 0; c < CANDIDATES; c++)
+      check(chosen_in_band[2][c] + chosen_in_band[5][c] + chosen_in_band[8][c] > 0,
+            $sformatf("candidate %0d never chosen in the HH bands", c));
+    $display("MODEL candidates 19 and 21 in the HH bands: %0d and %0d", chosen_in_band[2][19] + chosen_in_band[5][19] +
+             chosen_in_band[8][19], chosen_in_band[2][21] + chosen_in_band[5][21] + chosen_in_band[8][21]);
+
+    // WORST-CASE SEARCH
+    // Hill climbing on the coded size with fallback disabled, from random tiles. As the first tile of a stripe
+    // only the samples move. Otherwise each band's previous candidate moves too, over the whole ladder.
+    random_state = 32'h5eed_0001;
+    for (int mode = 0; mode < 2; mode++) begin
+      searched_largest[mode] = 0;
+      for (int restart = 0; restart < SEARCH_RESTARTS; restart++) begin
+        tile = random_tile(restart);
+        for (int b = 0; b < BANDS; b++)
+          previous[b] = (mode == 0) ? START_CANDIDATE : int'(next_random() % CANDIDATES);
+        size = searched_size(coder, tile, previous, mode == 0);
+        for (int step = 0; step < SEARCH_STEPS; step++) begin
+          kept_band = -1;
+          kept_index = -1;
+          if (mode == 1 && next_random() % 8 == 0) begin
+            kept_band = int'(next_random() % BANDS);
+            kept_value = previous[kept_band];
+            previous[kept_band] = int'(next_random() % CANDIDATES);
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
+    check(searched_largest[0] <= MAX_CODED_BITS && searched_largest[1] <= MAX_CODED_BITS,
+          "searched size over the coded size bound");
 
     if (errors == 0)
       $display("MODEL PASS");
