--- a/tb/fbc_tb.sv
+++ b/tb/fbc_tb.sv
@@ -236,19 +236,25 @@
   localparam int NOISE = 3;
   localparam int WORST = 4;
   localparam int CHECKER = 5;
+  localparam int SPIKE = 6;                   // flat tile with one sample at the far end of the range
+  localparam int PATCH = 7;                   // tile of 0 or 1023 with a 2x2 checkerboard
+  localparam int STRIPES = 8;                 // alternating columns or lines of 0 and 1023
 
   localparam int MIX_NATURAL = 0;             // coded tiles with about one noise tile in five
   localparam int MIX_NOISE = 1;
   localparam int MIX_WORST = 2;               // worst-case tiles and noise
   localparam int MIX_SWING = 3;               // band statistics that move every tile
   localparam int MIX_SMOOTH = 4;
+  localparam int MIX_EXTREME = 5;             // sparse extremes, which Golomb-Rice codes with escapes
 
   logic [9:0] worst_sample[256];
   int stripe_count = 0;                       // stripes pushed, salts the content
 
   function automatic int tile_pattern(int mix, int stripe, int band, int column);
     int draw;
+    int spot;
     draw = int'(hash3(stripe, band, column) % 100);
+    spot = int'(hash3(stripe, band, column + 4096) % 64);
     case (mix)
       MIX_NOISE:
         return NOISE << 16;
@@ -262,10 +268,20 @@
           0: return FLAT << 16;
           1: return (TEXTURE << 16) | 512;
           2: return (TEXTURE << 16) | 4;
-          default: return CHECKER << 16;
+          // a checkerboard's HH1 can take Golomb-Rice order 0 with escapes, as a flat tile's zeros do
+          default: return (STRIPES << 16) | (band % 2);
         endcase
       MIX_SMOOTH:
         return (draw < 50) ? (GRADIENT << 16) : (TEXTURE << 16) | (1 << (draw % 5));
+      MIX_EXTREME:
+        case (draw % 10)
+          0, 1, 2: return (SPIKE << 16) | spot;
+          3, 4, 5: return (PATCH << 16) | spot;
+          6: return (STRIPES << 16) | (draw % 2);
+          7: return CHECKER << 16;
+          8: return FLAT << 16;
+          default: return (TEXTURE << 16) | 2;
+        endcase
       default:
         if (draw < 20)
           return NOISE << 16;
@@ -305,6 +321,18 @@
         value = int'(h % 1024);
       WORST:
         value = int'(worst_sample[64 * parameter_value + 8 * (line % 8) + x % 8]);
+      SPIKE: begin
+        value = int'(hash3(stripe, line / 8, x / 8) % 1024);
+        if (8 * (line % 8) + x % 8 == (parameter_value & 63))
+          value = (value < 512) ? 1023 : 0;
+      end
+      PATCH: begin
+        value = (parameter_value & 1) ? 1023 : 0;
+        if ((line % 8) / 2 == (parameter_value >> 3) % 4 && (x % 8) / 2 == (parameter_value >> 1) % 4)
+          value = ((line + x) % 2 == 0) ? 1023 : 0;
+      end
+      STRIPES:
+        value = ((((parameter_value & 1) != 0) ? line : x) % 2 == 1) ? 1023 : 0;
       default:
         value = ((line + x) % 2 == 1) ? 1023 : 0;
     endcase
@@ -340,9 +368,162 @@
     int stripe;
   endclass
 
+  // OWN DECODER
+  // Written from the interface note apart from the model's decoder, so that a fault shared by the model's coder and
+  // decoder still shows. It also counts the escapes that it reads.
+  localparam int BAND_FIRST[BANDS + 1] = '{0, 16, 32, 48, 52, 56, 60, 61, 62, 63, 64};
+
+  class own_decoder;
+    logic [127:0] beat[MAX_BEATS];
+    int beats;
+    int position;
+    int coef[TILE_SAMPLES];
+    int sample[TILE_SAMPLES];
+    bit rice[BANDS];
+    bit raw;
+    int escapes = 0;
+    int escapes_below_2048 = 0;                 // the prefix runs on past the eighth zero
+    int largest_escape = -1;
+    string error;
+
+    function int take_bit();
+      int value;
+      value = (position < 128 * (beats - 1)) ? int'(beat[1 + position / 128][127 - position % 128]) : 0;
+      position++;
+      return value;
+    endfunction
+
+    function int take_bits(int count);
+      int value;
+      value = 0;
+      for (int i = 0; i < count; i++)
+        value = (value << 1) | take_bit();
+      return value;
+    endfunction
+
+    function bit decode();
+      int size;
+      int order;
+      int zeros;
+      int u;
+      error = "";
+      position = 0;
+      size = int'(beat[0][10:0]);
+      raw = beat[0][11];
+      if (beats != 1 + (size + 127) / 128) begin
+        error = $sformatf("%0d beats for a size of %0d bits", beats, size);
+        return 0;
+      end
+      if (beat[0][31:30] != '0 || beat[0][127:82] != '0) begin
+        error = "spare header bits set";
+        return 0;
+      end
+      for (int band = 0; band < BANDS; band++)
+        rice[band] = beat[0][72 + band];
+
+      if (raw) begin
+        if (size != 640) begin
+          error = $sformatf("raw tile of %0d bits", size);
+          return 0;
+        end
+        for (int i = 0; i < TILE_SAMPLES; i++)
+          sample[i] = take_bits(10);
+      end else begin
+        if (size < 64 || size > 1280) begin
+          error = $sformatf("coded size %0d outside 64 to 1,280 bits", size);
+          return 0;
+        end
+        for (int band = 0; band < BANDS; band++) begin
+          order = int'(beat[0][32 + 4 * band +: 4]);
+          if (order > (rice[band] ? 11 : 9)) begin
+            error = $sformatf("order %0d of code %0d in band %0d", order, rice[band], band);
+            return 0;
+          end
+          for (int i = BAND_FIRST[band]; i < BAND_FIRST[band + 1]; i++) begin
+            zeros = 0;
+            if (rice[band]) begin
+              while (zeros < 8 && take_bit() == 0)
+                zeros++;
+              if (zeros == 8) begin
+                u = take_bits(12);
+                escapes++;
+                if (u < 2048)
+                  escapes_below_2048++;
+                if (u > largest_escape)
+                  largest_escape = u;
+              end else
+                u = (zeros << order) + take_bits(order);
+            end else begin
+              while (take_bit() == 0) begin
+                zeros++;
+                if (zeros > 12) begin
+                  error = $sformatf("prefix of more than 12 zeros in band %0d", band);
+                  return 0;
+                end
+              end
+              u = ((1 << (zeros + order)) | take_bits(zeros + order)) - (1 << order);
+            end
+            coef[i] = (u % 2 == 0) ? u / 2 : -(u + 1) / 2;
+          end
+        end
+        if (position != size) begin
+          error = $sformatf("codewords end at bit %0d, size %0d", position, size);
+          return 0;
+        end
+        inverse();
+      end
+      while (position < 128 * (beats - 1))
+        if (take_bit() != 0) begin
+          error = "payload padding is not 0";
+          return 0;
+        end
+      return 1;
+    endfunction
+
+    // Level 3 back to level 1: columns on row pairs, then rows on column pairs.
+    function void inverse();
+      int block[8][8];
+      int low[8][4];
+      int high[8][4];
+      int half;
+      int base;
+      int s;
+      int d;
+      int b;
+      block[0][0] = coef[63];
+      for (int level = 3; level >= 1; level--) begin
+        half = 8 >> level;
+        base = 3 * (level - 1);
+        for (int j = 0; j < half; j++)
+          for (int i = 0; i < half; i++) begin
+            s = block[j][i];
+            d = coef[BAND_FIRST[base + 1] + half * j + i];
+            b = s - (d >>> 1);
+            low[2 * j][i] = b + d;
+            low[2 * j + 1][i] = b;
+            s = coef[BAND_FIRST[base] + half * j + i];
+            d = coef[BAND_FIRST[base + 2] + half * j + i];
+            b = s - (d >>> 1);
+            high[2 * j][i] = b + d;
+            high[2 * j + 1][i] = b;
+          end
+        for (int r = 0; r < 2 * half; r++)
+          for (int i = 0; i < half; i++) begin
+            b = low[r][i] - (high[r][i] >>> 1);
+            block[r][2 * i] = b + high[r][i];
+            block[r][2 * i + 1] = b;
+          end
+      end
+      for (int r = 0; r < 8; r++)
+        for (int c = 0; c < 8; c++)
+          sample[8 * r + c] = block[r][c];
+    endfunction
+  endclass
+
   fbc_framer framer;
   fbc_coder coder;
   fbc_decoder decoder;
+  own_decoder own;
   expected_packet expected_queue[$];
   expected_packet lost_queue[$];              // sent before a core reset, may still leave
   longint lost_deadline_ps = 0;
@@ -537,8 +718,16 @@
   int timed_headers = 0;
   int order_changes = 0;
   int tiles_without_order_change = 0;
-  int previous_orders[BANDS];
+  int previous_orders[BANDS];                 // candidates, so a change of code counts too
   bit have_previous_orders = 0;
+  int rice_bands = 0;
+  int mixed_tiles = 0;                        // coded tiles with bands of both codes
+  bit band_rice_seen[BANDS];
+  bit band_golomb_seen[BANDS];
+  int top_chosen[BANDS][5];                   // candidates 17 to 21 of coded tiles
+  int escape_chosen[9][4];                    // Golomb-Rice order and lane of an escape in a coded tile
+  int escape_slot_six[9][4];                  // the same, with the candidate in window slot 6
+  int seen_candidate[BANDS];
   bit record_headers = 0;
   logic [127:0] recorded_headers[$];
   longint stripe_first_ps[int];
@@ -571,9 +760,9 @@
     logic [127:0] want;
     want = entry.packet.beat[0];
     if (data !== want)
-      fail($sformatf("header of tile (%0d, %0d) is %h, expected %h (size %0d, raw %0d, orders %h)",
+      fail($sformatf("header of tile (%0d, %0d) is %h, expected %h (size %0d, raw %0d, orders %h, codes %b)",
                      entry.packet.tile.band_row, entry.packet.tile.tile_col, data, want, want[10:0], want[11],
-                     want[71:32]));
+                     want[71:32], want[81:72]));
   endfunction
 
   function automatic void finish_packet();
@@ -602,6 +791,34 @@
           break;
         end
 
+    // round trip through the bench's own decoder
+    own.beats = packet.beats;
+    for (int i = 0; i < MAX_BEATS; i++)
+      own.beat[i] = (i < packet.beats) ? received[i] : '0;
+    if (!own.decode())
+      fail($sformatf("tile (%0d, %0d) fails the bench's decoder: %s", packet.tile.band_row, packet.tile.tile_col,
+                     own.error));
+    else
+      for (int i = 0; i < TILE_SAMPLES; i++)
+        if (own.sample[i] != packet.tile.sample[i]) begin
+          fail($sformatf("tile (%0d, %0d) sample %0d decodes to %0d in the bench's decoder, input was %0d",
+                         packet.tile.band_row, packet.tile.tile_col, i, own.sample[i], packet.tile.sample[i]));
+          break;
+        end
+
+    // code bits as received
+    if (!own.raw) begin
+      for (int b = 0; b < BANDS; b++) begin
+        rice_bands += own.rice[b];
+        if (own.rice[b])
+          band_rice_seen[b] = 1;
+        else
+          band_golomb_seen[b] = 1;
+      end
+      if (received[0][81:72] != '0 && received[0][81:72] != '1)
+        mixed_tiles++;
+    end
+
     // statistics
     if (packet.raw)
       raw_packets++;
@@ -613,9 +830,9 @@
       longest_packet = packet.beats;
     changed = 0;
     for (int b = 0; b < BANDS; b++) begin
-      if (have_previous_orders && previous_orders[b] != packet.order[b])
+      if (have_previous_orders && previous_orders[b] != packet.candidate[b])
         changed++;
-      previous_orders[b] = packet.order[b];
+      previous_orders[b] = packet.candidate[b];
     end
     if (have_previous_orders) begin
       order_changes += changed;
@@ -623,6 +840,32 @@
         tiles_without_order_change++;
     end
     have_previous_orders = 1;
+
+    // candidates and escapes by the model
+    for (int b = 0; b < BANDS; b++) begin
+      int c;
+      int previous;
+      int lanes;
+      c = packet.candidate[b];
+      previous = packet.tile.first_of_stripe ? START_CANDIDATE : seen_candidate[b];
+      seen_candidate[b] = c;
+      if (packet.raw)
+        continue;
+      if (c >= 17)
+        top_chosen[b][c - 17]++;
+      if (!candidate_rice(c) || candidate_order(c) > 8)
+        continue;
+      lanes = 0;
+      for (int i = BAND_FIRST[b]; i < BAND_FIRST[b + 1]; i++)
+        if ((zigzag(packet.tile.coef[i]) >> candidate_order(c)) >= 8)
+          lanes |= 1 << (i % 4);
+      for (int lane = 0; lane < 4; lane++)
+        if (lanes[lane]) begin
+          escape_chosen[candidate_order(c)][lane]++;
+          if (c - window_base(previous) == 6)
+            escape_slot_six[candidate_order(c)][lane]++;
+        end
+    end
   endfunction
 
   function automatic void take_output(logic [127:0] data, logic last);
@@ -1292,6 +1535,295 @@
       fail("some size lacks a tile with fallback disabled or enabled, alone and beside a change");
   endtask
 
+  // LADDER TILES
+  // A ladder tile carries one band and zeros elsewhere, so that the band's candidate can be steered from tile to
+  // tile. A random walk on the band's values reaches a target candidate from the band's previous one, where the
+  // code allows it.
+  int ladder_value[16];                       // zigzag values of the band
+  int ladder_sample[TILE_SAMPLES];
+  int ladder_previous;                        // the band's candidate after the tiles built so far
+  tile_samples_t ladder_row[$];
+
+  function automatic int band_count(int band);
+    return BAND_FIRST[band + 1] - BAND_FIRST[band];
+  endfunction
+
+  function automatic int ladder_sum(int band, int candidate);
+    int sum;
+    sum = 0;
+    for (int i = 0; i < band_count(band); i++)
+      sum += candidate_length(ladder_value[i], candidate);
+    return sum;
+  endfunction
+
+  function automatic int ladder_choice(int band, int previous);
+    int best;
+    int best_sum;
+    int sum;
+    best = window_base(previous);
+    best_sum = ladder_sum(band, best);
+    for (int c = window_base(previous) + 1; c < window_base(previous) + ORDERS; c++) begin
+      sum = ladder_sum(band, c);
+      if (sum < best_sum) begin
+        best = c;
+        best_sum = sum;
+      end
+    end
+    return best;
+  endfunction
+
+  // Bits by which the target misses, 0 once it is chosen.
+  function automatic int ladder_miss(int band, int previous, int target);
+    int miss;
+    int target_sum;
+    int lead;
+    miss = 0;
+    target_sum = ladder_sum(band, target);
+    for (int c = window_base(previous); c < window_base(previous) + ORDERS; c++)
+      if (c != target) begin
+        lead = target_sum - ladder_sum(band, c) + ((c < target) ? 1 : 0);
+        if (lead > miss)
+          miss = lead;
+      end
+    return miss;
+  endfunction
+
+  // Builds the samples with the DC chosen to bring them into range, and refuses a band whose samples span more
+  // than 1023. The DC band is the only coefficient of its tile, so its value is the sample.
+  function automatic bit ladder_fill(int band);
+    fbc_tile tile;
+    int low;
+    int high;
+    tile = new();
+    for (int i = 0; i < TILE_SAMPLES; i++)
+      tile.coef[i] = 0;
+    for (int i = 0; i < band_count(band); i++)
+      tile.coef[BAND_FIRST[band] + i] = unzigzag(ladder_value[i]);
+    tile.inverse();
+    low = tile.sample[0];
+    high = tile.sample[0];
+    for (int i = 1; i < TILE_SAMPLES; i++) begin
+      if (tile.sample[i] < low)
+        low = tile.sample[i];
+      if (tile.sample[i] > high)
+        high = tile.sample[i];
+    end
+    if (band == BANDS - 1 ? (low < 0 || high > 1023) : (high - low > 1023))
+      return 0;
+    for (int i = 0; i < TILE_SAMPLES; i++)
+      ladder_sample[i] = (band == BANDS - 1) ? tile.sample[i] : tile.sample[i] - low;
+    return 1;
+  endfunction
+
+  // Values up to 2^(k+1) for a Golomb-Rice target of order k, and up to 2^(k+3) for an exponential-Golomb one,
+  // whose code suits a longer tail. With a lane given, the band's first coefficient in that lane is held
+  // above 8 2^k, so that a Golomb-Rice target codes it with the escape.
+  function automatic bit ladder_climb(int band, int previous, int target, int lane);
+    int count;
+    int order;
+    int top;
+    int span;
+    int escape_low;
+    int escape_span;
+    int saved[16];
+    int miss;
+    int trial_miss;
+    int index;
+    count = band_count(band);
+    order = candidate_order(target);
+    top = (band % 3 == 2) ? 4092 : 2046;
+    span = (candidate_rice(target) ? 2 << order : 8 << order) + 1;
+    if (span > top + 1)
+      span = top + 1;
+    escape_low = 8 << order;
+    escape_span = ((16 << order) < top ? (16 << order) : top) - escape_low + 1;
+    if (lane >= count || (lane >= 0 && escape_span < 1))
+      lane = -1;
+
+    for (int i = 0; i < count; i++)
+      ladder_value[i] = (i == lane) ? escape_low + random_below(escape_span) : random_below(span);
+    if (band == BANDS - 1)
+      ladder_value[0] &= ~1;
+    if (!ladder_fill(band))
+      for (int i = 0; i < count; i++)
+        if (i != lane)
+          ladder_value[i] = 0;
+    if (!ladder_fill(band))
+      for (int i = 0; i < count; i++)
+        ladder_value[i] = 0;
+    void'(ladder_fill(band));
+    miss = ladder_miss(band, previous, target);
+
+    for (int step = 0; step < 4000 && miss > 0; step++) begin
+      saved = ladder_value;
+      index = random_below(count);
+      if (index == lane)
+        ladder_value[index] = escape_low + random_below(escape_span);
+      else if (random_below(2) == 0)
+        ladder_value[index] += (random_below(9) - 4) * ((1 << order) / 4 + 1);
+      else
+        ladder_value[index] = random_below(span);
+      if (band == BANDS - 1)
+        ladder_value[0] &= ~1;
+      if (ladder_value[index] < 0 || ladder_value[index] > top || !ladder_fill(band)) begin
+        ladder_value = saved;
+        continue;
+      end
+      trial_miss = ladder_miss(band, previous, target);
+      if (trial_miss <= miss)
+        miss = trial_miss;
+      else
+        ladder_value = saved;
+    end
+    void'(ladder_fill(band));
+    return miss == 0;
+  endfunction
+
+  function automatic void ladder_step(int band, int target, int lane);
+    void'(ladder_climb(band, ladder_previous, target, lane));
+    ladder_row.push_back(ladder_sample);
+    ladder_previous = ladder_choice(band, ladder_previous);
+  endfunction
+
+  // Moves through windows toward the target, and gives up where the code cannot choose it.
+  function automatic void ladder_reach(int band, int target);
+    int step_target;
+    for (int tries = 0; tries < 4 && ladder_previous != target; tries++) begin
+      step_target = target;
+      if (step_target > window_base(ladder_previous) + ORDERS - 1)
+        step_target = window_base(ladder_previous) + ORDERS - 1;
+      if (step_target < window_base(ladder_previous))
+        step_target = window_base(ladder_previous);
+      ladder_step(band, step_target, -1);
+      if (step_target == target)
+        break;
+    end
+  endfunction
+
+  // The row goes out as one stripe of 8 lines, with fallback disabled so that every header carries its size.
+  function automatic void push_ladder_row(int plane);
+    logic [39:0] data;
+    int width;
+    width = 8 * ladder_row.size();
+    push_config(width, 8, plane, 1'b0);
+    stripe_count++;
+    for (int line = 0; line < 8; line++)
+      for (int x = 0; x < width; x += 4) begin
+        for (int i = 0; i < 4; i++)
+          data[10 * i +: 10] = 10'(ladder_row[(x + i) / 8][8 * line + (x + i) % 8]);
+        push_beat(2'd0, data, line == 0 && x == 0, 1'b0);
+      end
+    ladder_row.delete();
+  endfunction
+
+  // Candidates 17 to 21 in every band: each band climbs from the start candidate and then moves around the top.
+  function automatic void push_ladder_top();
+    int targets[7] = '{18, 19, 20, 21, 17, 21, 19};
+    for (int band = 0; band < BANDS; band++) begin
+      ladder_previous = START_CANDIDATE;
+      ladder_reach(band, 17);
+      foreach (targets[t])
+        ladder_reach(band, targets[t]);
+      push_ladder_row(band % 4);
+    end
+  endfunction
+
+  // Golomb-Rice orders 4 to 8 with an escape in each lane, chosen from exponential-Golomb order k - 1 and from
+  // order k itself, which puts the candidate in the sixth and fifth window slots.
+  function automatic void push_ladder_escapes();
+    for (int band = 0; band < 3; band++)
+      for (int order = 4; order <= 8; order++) begin
+        if (order == 8 && band != 2)
+          continue;
+        ladder_previous = START_CANDIDATE;
+        for (int lane = 0; lane < 4; lane++) begin
+          ladder_reach(band, 2 * order - 1);
+          ladder_step(band, 2 * order, lane);
+          ladder_step(band, 2 * order, lane);
+        end
+        push_ladder_row(order % 4);
+      end
+  endfunction
+
+  // Tiles with Golomb-Rice bands whose largest coefficients take the escape, some of whose 12 bits start with
+  // zeros, so the prefix must stop at eight.
+  task automatic run_escape();
+    int missing;
+    plain_start();
+    push_config(64, 16, 1, 1'b1);
+    push_stripe(64, 16, MIX_EXTREME);
+    push_config(64, 24, 2, 1'b0);
+    push_stripe(64, 24, MIX_EXTREME);
+    push_config(16, 64, 3, 1'b1);
+    push_stripe(16, 64, MIX_EXTREME);
+    push_ladder_escapes();
+    wait_sent(80000);
+    $display("BENCH escape: %0d escapes, %0d of them below 2048, largest %0d, over %0d coded tiles", own.escapes,
+             own.escapes_below_2048, own.largest_escape, coded_packets);
+    missing = 0;
+    for (int order = 0; order <= 8; order++) begin
+      $display("BENCH escape: Golomb-Rice order %0d with an escape in lanes 0 to 3: %0d %0d %0d %0d tiles, %0d %0d %0d %0d in slot 6",
+               order, escape_chosen[order][0], escape_chosen[order][1], escape_chosen[order][2],
+               escape_chosen[order][3], escape_slot_six[order][0], escape_slot_six[order][1],
+               escape_slot_six[order][2], escape_slot_six[order][3]);
+      for (int lane = 0; lane < 4; lane++)
+        if (order >= 4 && escape_slot_six[order][lane] == 0)
+          missing++;
+    end
+    if (missing > 0)
+      fail($sformatf("%0d pairs of order 4 to 8 and lane have no escape in slot 6", missing));
+    if (own.escapes == 0 || own.escapes_below_2048 == 0)
+      fail("no escape, or none whose value starts with a zero");
+    if (own.largest_escape < 4091)
+      fail("no escape of the largest coefficients");
+  endtask
+
+  // The orders stimulus, whose band statistics move every tile, then natural and extreme tiles. The code bits of
+  // the received headers must show tiles with both codes, and each band in both.
+  task automatic run_mixed();
+    int swing_unchanged;
+    int missing;
+    int top_missing;
+    plain_start();
+    push_config(128, 16, 0, 1'b1);
+    push_stripe(128, 16, MIX_SWING);
+    push_config(64, 24, 3, 1'b0);
+    push_stripe(64, 24, MIX_SWING);
+    wait_sent(40000);
+    swing_unchanged = tiles_without_order_change;
+
+    push_config(64, 16, 1, 1'b1);
+    push_stripe(64, 16, MIX_NATURAL);
+    push_stripe(64, 16, MIX_EXTREME);
+    push_stripe(64, 16, MIX_SMOOTH);
+    push_ladder_top();
+    wait_sent(80000);
+    for (int b = 0; b < BANDS; b++)
+      $display("BENCH mixed: band %0d chose candidates 17 to 21 in %0d %0d %0d %0d %0d tiles", b, top_chosen[b][0],
+               top_chosen[b][1], top_chosen[b][2], top_chosen[b][3], top_chosen[b][4]);
+    top_missing = 0;
+    for (int b = 0; b < BANDS; b++)
+      if (top_chosen[b][0] == 0 || top_chosen[b][1] == 0 || top_chosen[b][3] == 0)
+        top_missing++;
+    if (top_chosen[2][2] == 0 || top_chosen[2][4] == 0 || top_chosen[5][2] == 0 || top_chosen[5][4] == 0 ||
+        top_chosen[8][4] == 0)
+      top_missing++;
+    missing = 0;
+    for (int b = 0; b < BANDS; b++)
+      if (!band_rice_seen[b] || !band_golomb_seen[b])
+        missing++;
+    $display("BENCH mixed: %0d of %0d coded tiles mix both codes, %0d Golomb-Rice bands, %0d bands not seen in both",
+             mixed_tiles, coded_packets, rice_bands, missing);
+    if (swing_unchanged > 0)
+      fail("some tiles kept every band's candidate");
+    if (mixed_tiles == 0)
+      fail("no header shows bands of both codes");
+    if (missing > 0)
+      fail("some band was not coded with both codes");
+    if (top_missing > 0)
+      fail("some band did not reach the top of the ladder");
+  endtask
+
   task automatic run_orders();
     plain_start();
     push_config(128, 16, 0, 1'b1);
@@ -1354,6 +1886,144 @@
     wait_sent(100000);
   endtask
 
+  // NEAR-LIMIT TILES
+  // A tile sent as its own stripe of 8 by 8 is the first of its stripe, so its size depends on its samples alone.
+  // A random walk on the samples reaches an exact coded size, because one sample moves the size by a few bits.
+  fbc_coder search_coder;
+  int limit_sample[TILE_SAMPLES];
+
+  function automatic int final_size(int samples[TILE_SAMPLES]);
+    fbc_tile tile;
+    fbc_packet packet;
+    tile = new();
+    tile.sample = samples;
+    tile.first_of_stripe = 1;
+    tile.fallback_en = 0;
+    packet = search_coder.encode(tile);
+    return packet.size;
+  endfunction
+
+  // Size under the base revision's lengths, exponential-Golomb orders 0 to 9 for a stripe's first tile.
+  function automatic int base_size(int samples[TILE_SAMPLES]);
+    fbc_tile tile;
+    int total;
+    int best;
+    int sum;
+    int u;
+    tile = new();
+    tile.sample = samples;
+    tile.transform();
+    total = 0;
+    for (int band = 0; band < BANDS; band++) begin
+      best = -1;
+      for (int k = 0; k < 10; k++) begin
+        sum = 0;
+        for (int i = BAND_FIRST[band]; i < BAND_FIRST[band + 1]; i++) begin
+          u = zigzag(tile.coef[i]);
+          sum += 2 * floor_log2(u + (1 << k)) - k + 1;
+        end
+        if (best < 0 || sum < best)
+          best = sum;
+      end
+      total += best;
+    end
+    return total;
+  endfunction
+
+  function automatic int limit_distance(int samples[TILE_SAMPLES], int target, bit base_coded);
+    int distance;
+    distance = final_size(samples) - target;
+    if (distance < 0)
+      distance = -distance;
+    if (base_coded && base_size(samples) >= 640)
+      distance += base_size(samples) - 639;
+    return distance;
+  endfunction
+
+  function automatic bit find_limit_tile(int target, bit base_coded);
+    int trial[TILE_SAMPLES];
+    int distance;
+    int index;
+    int value;
+    for (int i = 0; i < TILE_SAMPLES; i++)
+      limit_sample[i] = 452 + random_below(121);
+    distance = limit_distance(limit_sample, target, base_coded);
+    for (int step = 0; step < 20000 && distance > 0; step++) begin
+      trial = limit_sample;
+      index = random_below(TILE_SAMPLES);
+      value = (random_below(2) == 0) ? trial[index] + random_below(9) - 4 : 452 + random_below(121);
+      if (value < 0 || value > 1023)
+        continue;
+      trial[index] = value;
+      if (limit_distance(trial, target, base_coded) <= distance) begin
+        limit_sample = trial;
+        distance = limit_distance(trial, target, base_coded);
+      end
+    end
+    return distance == 0;
+  endfunction
+
+  function automatic void push_tile_stripe(int samples[TILE_SAMPLES]);
+    logic [39:0] data;
+    stripe_count++;
+    for (int line = 0; line < 8; line++)
+      for (int x = 0; x < 8; x += 4) begin
+        for (int i = 0; i < 4; i++)
+          data[10 * i +: 10] = 10'(samples[8 * line + x + i]);
+        push_beat(2'd0, data, line == 0 && x == 0, 1'b0);
+      end
+  endfunction
+
+  // The fallback run, then tiles coded to 639, 640, 641 and 642 bits and one of 641 bits that the base revision's
+  // lengths would code in 639 or fewer, each sent with fallback disabled and enabled. The headers must give the size
+  // with fallback disabled, and raw exactly when the size is 640 or more with fallback enabled. The changes of
+  // fallback between stripes of such tiles follow.
+  task automatic run_fallback_final();
+    int targets[5];
+    bit base_coded[5];
+    int sizes[5];
+    bit found[5];
+    logic [127:0] header;
+    bit want_raw;
+    run_fallback();
+
+    targets = '{639, 640, 641, 642, 641};
+    base_coded = '{0, 0, 0, 0, 1};
+    record_headers = 1;
+    recorded_headers.delete();
+    for (int t = 0; t < 5; t++) begin
+      found[t] = find_limit_tile(targets[t], base_coded[t]);
+      sizes[t] = final_size(limit_sample);
+      $display("BENCH fallback_final: tile for %0d bits%0s: %0d bits, %0d with the base's lengths", targets[t],
+               base_coded[t] ? " coded by the base's lengths" : "", sizes[t], base_size(limit_sample));
+      if (!found[t])
+        fail($sformatf("no tile of %0d bits was found", targets[t]));
+      push_config(8, 8, t % 4, 1'b0);
+      push_tile_stripe(limit_sample);
+      push_config(8, 8, t % 4, 1'b1);
+      push_tile_stripe(limit_sample);
+    end
+    wait_sent(20000);
+    record_headers = 0;
+
+    if (recorded_headers.size() != 10)
+      fail($sformatf("%0d headers for the 10 near-limit tiles", recorded_headers.size()));
+    else
+      for (int t = 0; t < 5; t++) begin
+        header = recorded_headers[2 * t];
+        if (header[11] !== 1'b0 || header[10:0] != 11'(sizes[t]))
+          fail($sformatf("tile of %0d bits with fallback disabled has header size %0d, raw %0d", sizes[t],
+                         header[10:0], header[11]));
+        header = recorded_headers[2 * t + 1];
+        want_raw = sizes[t] >= 640;
+        if (header[11] !== want_raw || header[10:0] != 11'(want_raw ? 640 : sizes[t]))
+          fail($sformatf("tile of %0d bits with fallback enabled has header size %0d, raw %0d", sizes[t],
+                         header[10:0], header[11]));
+      end
+
+    edge_fallback_changes("fallback_final");
+  endtask
+
   // One tile pair per step, reset at a later phase of its transfer in each step.
   task automatic sweep_resets(int pins, int steps);
     longint start;
@@ -1687,6 +2357,8 @@
     coder = new();
     decoder = new();
     edge_coder = new();
+    own = new();
+    search_coder = new();
     $display("BENCH test %s, seed %0d, clk_core %0d ps, clk_fabric %0d ps", test_name, seed, core_period_ps,
              fabric_period_ps);
 
@@ -1697,6 +2369,9 @@
       "config": run_config();
       "fallback": run_fallback();
       "raw_edge": run_raw_edge();
+      "fallback_final": run_fallback_final();
+      "escape": run_escape();
+      "mixed": run_mixed();
       "orders": run_orders();
       "gaps": begin
         run_gaps();
