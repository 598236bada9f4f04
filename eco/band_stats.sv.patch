--- a/rtl/band_stats.sv
+++ b/rtl/band_stats.sv
@@ -1,6 +1,6 @@
-// Band code lengths over a window of orders, order choice, tile size and raw decision.
+// Band code lengths over a window of code candidates, candidate choice, tile size and raw decision.
 module band_stats #(
-  parameter int N_ORDERS = 8
+  parameter int N_ORDERS = 10
 ) (
   input  logic        clk,
   input  logic        rst_n,
@@ -11,6 +11,7 @@
   input  logic [19:0] stats_attr,
   output logic        result_valid,
   output logic [39:0] result_orders,
+  output logic [9:0]  result_codes,
   output logic [10:0] result_size,
   output logic        result_raw,
   output logic [1:0]  result_plane,
@@ -18,23 +19,47 @@
   output logic [5:0]  result_tile_col
 );
 
-  localparam logic [3:0]  HALF_WINDOW = 4'(N_ORDERS / 2);
-  localparam logic [3:0]  LAST_BASE   = 4'(16 - N_ORDERS);
-  localparam logic [3:0]  START_ORDER = 4'd3;
-  localparam logic [10:0] RAW_SIZE    = 11'd640;
+  localparam int          CANDIDATES      = 22;
+  localparam logic [4:0]  HALF_WINDOW     = 5'(N_ORDERS / 2);
+  localparam logic [4:0]  LAST_BASE       = 5'(CANDIDATES - N_ORDERS);
+  localparam logic [4:0]  START_CANDIDATE = 5'd5;
+  localparam logic [4:0]  LAST_CANDIDATE  = 5'(CANDIDATES - 1);   // Golomb-Rice order 11
+  localparam logic [4:0]  ESCAPE_LENGTH   = 5'd20;
+  localparam logic [3:0]  ESCAPE_QUOTIENT = 4'd8;
+  localparam int          EG_TERMS        = (N_ORDERS + 1) / 2;
+  localparam int          RICE_TERMS      = N_ORDERS / 2 + 1;
+  localparam logic [10:0] RAW_SIZE        = 11'd640;
+
+  // The offsets of the length terms and the window clamp hold for ten slots only.
+  if (N_ORDERS != 10) begin : g_orders_check
+    $error("band_stats: the final revision needs N_ORDERS = 10, got %0d", N_ORDERS);
+  end
 
   // FUNCTIONS
 
-  function automatic logic [3:0] window_base(input logic [3:0] order);
-    if (order < HALF_WINDOW)
-      return 4'd0;
-    else if (order - HALF_WINDOW > LAST_BASE)
+  function automatic logic [4:0] window_base(input logic [4:0] candidate);
+    if (candidate < HALF_WINDOW)
+      return 5'd0;
+    else if (candidate > LAST_BASE + HALF_WINDOW)
       return LAST_BASE;
     else
-      return order - HALF_WINDOW;
+      return candidate - HALF_WINDOW;
+  endfunction
+
+  localparam logic [4:0] START_BASE = window_base(START_CANDIDATE);
+
+  // Candidates 0 to 20 have the order c >> 1. The last one is Rice order 11 rather than exp-Golomb order 10.
+  function automatic logic [3:0] candidate_order(input logic [4:0] candidate);
+    return candidate[4:1] | 4'(candidate == LAST_CANDIDATE);
   endfunction
 
-  localparam logic [3:0] START_BASE = window_base(START_ORDER);
+  function automatic logic [4:0] order_plus_one(input logic [4:0] candidate);
+    return 5'(candidate_order(candidate)) + 5'd1;
+  endfunction
+
+  function automatic logic candidate_rice(input logic [4:0] candidate);
+    return !candidate[0] || candidate == LAST_CANDIDATE;
+  endfunction
 
   function automatic logic [11:0] zigzag(input logic [11:0] coef);
     return {coef[10:0], 1'b0} ^ {12{coef[11]}};
@@ -59,7 +84,7 @@
     return exponent;
   endfunction
 
-  // One-hot smallest sum, the lower order on a tie
+  // One-hot smallest sum, the lower candidate on a tie
   function automatic logic [N_ORDERS-1:0] smallest(input logic [8:0] sums [N_ORDERS]);
     logic                lower_wins [N_ORDERS][N_ORDERS];
     logic [N_ORDERS-1:0] wins;
@@ -113,17 +138,18 @@
 
   assign first_of_stripe = stats_attr[19];
 
-  // STAGE 1: LENGTH UNITS
+  // STAGE 1: LENGTH TERMS
   // The window bases of the next stats cycle are looked up one cycle ahead, so that the shifters start from
-  // registers. A band's order is chosen at least nine cycles before that lookup.
+  // registers. A band's candidate is chosen at least eight cycles before that lookup.
 
-  logic [3:0]  prev_order [10];
+  logic [4:0]  prev_candidate [10];
   logic [3:0]  upcoming_cycle;
-  logic [3:0]  planned_base [4];
-  logic [3:0]  in_base [4];
+  logic [4:0]  planned_base [4];
+  logic [4:0]  in_base [4];
   logic [11:0] in_shifted [4];
-  logic [3:0]  lane_base [4];
-  logic [3:0]  lane_exponent [4][N_ORDERS];
+  logic [4:0]  lane_base [4];
+  logic [3:0]  lane_exponent [4][EG_TERMS];
+  logic [3:0]  lane_quotient [4][RICE_TERMS];     // min(q, 8)
   logic        s1_valid;
   logic [3:0]  s1_cycle;
   logic        lane_clk;
@@ -132,26 +158,29 @@
 
   always_ff @(posedge clk) begin
     for (int lane = 0; lane < 4; lane++) begin
-      logic [3:0] order;
+      logic [4:0] candidate;
       case (upcoming_cycle)
-        4'd0, 4'd1, 4'd2, 4'd3:   order = prev_order[0];
-        4'd4, 4'd5, 4'd6, 4'd7:   order = prev_order[1];
-        4'd8, 4'd9, 4'd10, 4'd11: order = prev_order[2];
-        4'd12:                    order = prev_order[3];
-        4'd13:                    order = prev_order[4];
-        4'd14:                    order = prev_order[5];
-        default:                  order = prev_order[6 + lane];
+        4'd0, 4'd1, 4'd2, 4'd3:   candidate = prev_candidate[0];
+        4'd4, 4'd5, 4'd6, 4'd7:   candidate = prev_candidate[1];
+        4'd8, 4'd9, 4'd10, 4'd11: candidate = prev_candidate[2];
+        4'd12:                    candidate = prev_candidate[3];
+        4'd13:                    candidate = prev_candidate[4];
+        4'd14:                    candidate = prev_candidate[5];
+        default:                  candidate = prev_candidate[6 + lane];
       endcase
-      planned_base[lane] <= window_base(order);
+      planned_base[lane] <= window_base(candidate);
     end
   end
 
   // The first-of-stripe flag arrives late, so it picks between two shifted values rather than steer the shifter.
+  // A lane is shifted by half its base b, so below candidate 21 the order of candidate b + j is that shift plus
+  // (j + b[0]) / 2. Unit j then finds its exp-Golomb term at floor(j / 2) and its Rice term at ceil(j / 2), which
+  // also holds for candidate 21.
   always_comb begin
     for (int lane = 0; lane < 4; lane++) begin
       in_base[lane]    = first_of_stripe ? START_BASE : planned_base[lane];
-      in_shifted[lane] = first_of_stripe ? zigzag(stats_coef[12*lane +: 12]) >> START_BASE
-                                         : zigzag(stats_coef[12*lane +: 12]) >> planned_base[lane];
+      in_shifted[lane] = first_of_stripe ? zigzag(stats_coef[12*lane +: 12]) >> START_BASE[4:1]
+                                         : zigzag(stats_coef[12*lane +: 12]) >> planned_base[lane][4:1];
     end
   end
 
@@ -165,8 +194,13 @@
   always_ff @(posedge lane_clk) begin
     for (int lane = 0; lane < 4; lane++) begin
       lane_base[lane] <= in_base[lane];
-      for (int j = 0; j < N_ORDERS; j++)
-        lane_exponent[lane][j] <= length_exponent(in_shifted[lane] >> j);
+      for (int r = 0; r < EG_TERMS; r++)
+        lane_exponent[lane][r] <= length_exponent(in_shifted[lane] >> r);
+      for (int r = 0; r < RICE_TERMS; r++)
+        if ((in_shifted[lane] >> (r + 3)) != 12'd0)
+          lane_quotient[lane][r] <= ESCAPE_QUOTIENT;
+        else
+          lane_quotient[lane][r] <= 4'(in_shifted[lane] >> r);
     end
   end
 
@@ -180,42 +214,88 @@
     end
   end
 
-  // STAGE 2: BAND SUMS
-  // Each sum starts at n (b + j + 1) for a band of n coefficients, so only 2 floor(log2((u >> k) + 1)) is
-  // added per coefficient. Bands 0 to 5 end in different cycles and take turns in one set of sums, each read by
-  // the selector in the cycle after its last coefficient. Bands 6 to 9 arrive together and have a set each.
+  // STAGE 2: CODE MULTIPLEXER
+  // Each unit gives the increment of its candidate over k + 1.
+
+  logic [4:0] unit_increment [4][N_ORDERS];
+  logic [4:0] s2_base [4];
+  logic [4:0] s2_start_length [N_ORDERS];     // k + 1 of lane 0's candidates
+  logic       s2_valid;
+  logic [3:0] s2_cycle;
+  logic       unit_clk;
+
+  clock_gate u_unit_gate (
+    .clk         (clk),
+    .enable      (s1_valid),
+    .test_enable (scan_en),
+    .gated_clk   (unit_clk)
+  );
+
+  always_ff @(posedge unit_clk) begin
+    for (int lane = 0; lane < 4; lane++) begin
+      for (int j = 0; j < N_ORDERS; j++) begin
+        logic [4:0] candidate;
+        logic [3:0] quotient;
+        candidate = lane_base[lane] + 5'(j);
+        quotient  = lane_quotient[lane][(j + 1) / 2];
+        if (candidate_rice(candidate) && quotient == ESCAPE_QUOTIENT)
+          unit_increment[lane][j] <= ESCAPE_LENGTH - order_plus_one(candidate);
+        else if (candidate_rice(candidate))
+          unit_increment[lane][j] <= 5'(quotient);
+        else
+          unit_increment[lane][j] <= {lane_exponent[lane][j / 2], 1'b0};
+      end
+      s2_base[lane] <= lane_base[lane];
+    end
+    for (int j = 0; j < N_ORDERS; j++)
+      s2_start_length[j] <= order_plus_one(lane_base[0] + 5'(j));
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      s2_valid <= 1'b0;
+      s2_cycle <= 4'd0;
+    end else begin
+      s2_valid <= s1_valid;
+      s2_cycle <= s1_cycle;
+    end
+  end
+
+  // STAGE 3: BAND SUMS
+  // Each sum starts at n (k + 1) for a band of n coefficients and the order k of its candidate, so only the
+  // increments are added per coefficient. Bands 0 to 5 end in different cycles and take turns in one set of sums,
+  // each read by the selector in the cycle after its last coefficient. Bands 6 to 9 arrive together and have a
+  // set each.
 
   logic [8:0] band_sum [N_ORDERS];
   logic [4:0] single_sum [4][N_ORDERS];
   logic [8:0] next_band_sum [N_ORDERS];
   logic [4:0] next_single_sum [4][N_ORDERS];
-  logic [3:0] s2_base [4];
+  logic [4:0] s3_base [4];
   logic       band_clk;
   logic       single_clk;
 
   always_comb begin
     for (int j = 0; j < N_ORDERS; j++) begin
-      logic [5:0] lane_total;
-      logic [4:0] window_offset;
+      logic [6:0] lane_total;
       logic [8:0] start_sum;
-      lane_total = 6'(lane_exponent[0][j]) + 6'(lane_exponent[1][j]) + 6'(lane_exponent[2][j])
-                 + 6'(lane_exponent[3][j]);
-      window_offset = 5'(lane_base[0]) + 5'(j + 1);
-      if (s1_cycle >= 4'd12)
-        start_sum = 9'(window_offset) << 2;
-      else if (s1_cycle[1:0] == 2'd0)
-        start_sum = 9'(window_offset) << 4;
+      lane_total = 7'(unit_increment[0][j]) + 7'(unit_increment[1][j]) + 7'(unit_increment[2][j])
+                 + 7'(unit_increment[3][j]);
+      if (s2_cycle >= 4'd12)
+        start_sum = 9'(s2_start_length[j]) << 2;
+      else if (s2_cycle[1:0] == 2'd0)
+        start_sum = 9'(s2_start_length[j]) << 4;
       else
         start_sum = band_sum[j];
-      next_band_sum[j] = start_sum + 9'({lane_total, 1'b0});
+      next_band_sum[j] = start_sum + 9'(lane_total);
       for (int lane = 0; lane < 4; lane++)
-        next_single_sum[lane][j] = 5'(lane_base[lane]) + 5'(j + 1) + {lane_exponent[lane][j], 1'b0};
+        next_single_sum[lane][j] = order_plus_one(s2_base[lane] + 5'(j)) + unit_increment[lane][j];
     end
   end
 
   clock_gate u_band_gate (
     .clk         (clk),
-    .enable      (s1_valid && s1_cycle != 4'd15),
+    .enable      (s2_valid && s2_cycle != 4'd15),
     .test_enable (scan_en),
     .gated_clk   (band_clk)
   );
@@ -226,7 +306,7 @@
 
   clock_gate u_single_gate (
     .clk         (clk),
-    .enable      (s1_valid && s1_cycle == 4'd15),
+    .enable      (s2_valid && s2_cycle == 4'd15),
     .test_enable (scan_en),
     .gated_clk   (single_clk)
   );
@@ -236,19 +316,19 @@
   end
 
   always_ff @(posedge clk) begin
-    s2_base <= lane_base;
+    s3_base <= s2_base;
   end
 
-  // STAGE 3: ORDER CHOICE
-  // The candidate orders b + j are formed beside the comparators and picked by the one-hot result.
+  // STAGE 4: CANDIDATE CHOICE
+  // The candidates b + j are formed beside the comparators and picked by the one-hot result.
 
   logic [5:0]          band_done;
   logic                singles_done;
   logic [N_ORDERS-1:0] band_wins;
-  logic [3:0]          band_order;
+  logic [4:0]          band_candidate;
   logic [8:0]          single_sums [4][N_ORDERS];
   logic [N_ORDERS-1:0] single_wins [4];
-  logic [3:0]          single_order [4];
+  logic [4:0]          single_candidate [4];
   logic                tile_done;
   logic [8:0]          band_min;
   logic                band_min_valid;
@@ -260,44 +340,44 @@
       band_done    <= 6'd0;
       singles_done <= 1'b0;
     end else begin
-      band_done[0] <= s1_valid && s1_cycle == 4'd3;
-      band_done[1] <= s1_valid && s1_cycle == 4'd7;
-      band_done[2] <= s1_valid && s1_cycle == 4'd11;
-      band_done[3] <= s1_valid && s1_cycle == 4'd12;
-      band_done[4] <= s1_valid && s1_cycle == 4'd13;
-      band_done[5] <= s1_valid && s1_cycle == 4'd14;
-      singles_done <= s1_valid && s1_cycle == 4'd15;
+      band_done[0] <= s2_valid && s2_cycle == 4'd3;
+      band_done[1] <= s2_valid && s2_cycle == 4'd7;
+      band_done[2] <= s2_valid && s2_cycle == 4'd11;
+      band_done[3] <= s2_valid && s2_cycle == 4'd12;
+      band_done[4] <= s2_valid && s2_cycle == 4'd13;
+      band_done[5] <= s2_valid && s2_cycle == 4'd14;
+      singles_done <= s2_valid && s2_cycle == 4'd15;
     end
   end
 
   always_comb begin
-    band_wins  = smallest(band_sum);
-    band_order = 4'd0;
+    band_wins      = smallest(band_sum);
+    band_candidate = 5'd0;
     for (int j = 0; j < N_ORDERS; j++)
       if (band_wins[j])
-        band_order = band_order | (s2_base[0] + 4'(j));
+        band_candidate = band_candidate | (s3_base[0] + 5'(j));
     for (int lane = 0; lane < 4; lane++) begin
       for (int j = 0; j < N_ORDERS; j++)
         single_sums[lane][j] = 9'(single_sum[lane][j]);
-      single_wins[lane]  = smallest(single_sums[lane]);
-      single_order[lane] = 4'd0;
+      single_wins[lane]      = smallest(single_sums[lane]);
+      single_candidate[lane] = 5'd0;
       for (int j = 0; j < N_ORDERS; j++)
         if (single_wins[lane][j])
-          single_order[lane] = single_order[lane] | (s2_base[lane] + 4'(j));
+          single_candidate[lane] = single_candidate[lane] | (s3_base[lane] + 5'(j));
     end
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       for (int band = 0; band < 10; band++)
-        prev_order[band] <= START_ORDER;
+        prev_candidate[band] <= START_CANDIDATE;
     end else begin
       for (int band = 0; band < 6; band++)
         if (band_done[band])
-          prev_order[band] <= band_order;
+          prev_candidate[band] <= band_candidate;
       if (singles_done)
         for (int lane = 0; lane < 4; lane++)
-          prev_order[6 + lane] <= single_order[lane];
+          prev_candidate[6 + lane] <= single_candidate[lane];
     end
   end
 
@@ -321,7 +401,7 @@
     end
   end
 
-  // STAGE 4: TILE SIZE AND RAW DECISION
+  // STAGE 5: TILE SIZE AND RAW DECISION
 
   logic [10:0] partial_size;
   logic [10:0] coded_size;
@@ -353,8 +433,10 @@
   // OUTPUTS
 
   always_comb begin
-    for (int band = 0; band < 10; band++)
-      result_orders[4*band +: 4] = prev_order[band];
+    for (int band = 0; band < 10; band++) begin
+      result_orders[4*band +: 4] = candidate_order(prev_candidate[band]);
+      result_codes[band]         = candidate_rice(prev_candidate[band]);
+    end
   end
 
   assign result_plane    = header_attr[17:16];
