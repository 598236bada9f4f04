// Band code lengths over a window of orders, order choice, tile size and raw decision.
module band_stats #(
  parameter int N_ORDERS = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stats_valid,
  input  logic        stats_first,
  input  logic [47:0] stats_coef,
  input  logic [19:0] stats_attr,
  output logic        result_valid,
  output logic [39:0] result_orders,
  output logic [10:0] result_size,
  output logic        result_raw,
  output logic [1:0]  result_plane,
  output logic [9:0]  result_band_row,
  output logic [5:0]  result_tile_col
);

  localparam logic [3:0]  HALF_WINDOW = 4'(N_ORDERS / 2);
  localparam logic [3:0]  LAST_BASE   = 4'(16 - N_ORDERS);
  localparam logic [3:0]  START_ORDER = 4'd3;
  localparam logic [10:0] RAW_SIZE    = 11'd640;

  // FUNCTIONS

  function automatic logic [3:0] window_base(input logic [3:0] order);
    if (order < HALF_WINDOW)
      return 4'd0;
    else if (order - HALF_WINDOW > LAST_BASE)
      return LAST_BASE;
    else
      return order - HALF_WINDOW;
  endfunction

  localparam logic [3:0] START_BASE = window_base(START_ORDER);

  function automatic logic [11:0] zigzag(input logic [11:0] coef);
    return {coef[10:0], 1'b0} ^ {12{coef[11]}};
  endfunction

  // floor(log2(value + 1)), from the thermometer code reach[i] = (value >= 2^i - 1), whose top is found by a
  // one-hot step rather than by an incrementer and a priority chain.
  function automatic logic [3:0] length_exponent(input logic [11:0] value);
    logic [13:0] reach;
    logic [3:0]  exponent;
    reach[0]  = 1'b1;
    reach[13] = 1'b0;
    for (int i = 1; i < 13; i++) begin
      logic [11:0] low_mask;
      low_mask = 12'((13'd1 << i) - 13'd1);
      reach[i] = (value >> i) != 12'd0 || (value & low_mask) == low_mask;
    end
    exponent = 4'd0;
    for (int i = 1; i < 13; i++)
      if (reach[i] && !reach[i + 1])
        exponent = exponent | 4'(i);
    return exponent;
  endfunction

  // One-hot smallest sum, the lower order on a tie
  function automatic logic [N_ORDERS-1:0] smallest(input logic [8:0] sums [N_ORDERS]);
    logic                lower_wins [N_ORDERS][N_ORDERS];
    logic [N_ORDERS-1:0] wins;
    for (int low = 0; low < N_ORDERS; low++)
      for (int high = 0; high < N_ORDERS; high++)
        lower_wins[low][high] = sums[low] <= sums[high];
    for (int j = 0; j < N_ORDERS; j++) begin
      wins[j] = 1'b1;
      for (int i = 0; i < j; i++)
        if (lower_wins[i][j])
          wins[j] = 1'b0;
      for (int i = j + 1; i < N_ORDERS; i++)
        if (!lower_wins[j][i])
          wins[j] = 1'b0;
    end
    return wins;
  endfunction

  function automatic logic [8:0] one_hot_select(input logic [N_ORDERS-1:0] one_hot,
                                                input logic [8:0] sums [N_ORDERS]);
    logic [8:0] selected;
    selected = 9'd0;
    for (int j = 0; j < N_ORDERS; j++)
      if (one_hot[j])
        selected = selected | sums[j];
    return selected;
  endfunction

  // INPUT CYCLE AND TILE ATTRIBUTES
  // stats_attr is held by tile_buf through the whole statistics stream, so it is read in every cycle.

  logic [3:0]  next_cycle;
  logic [3:0]  in_cycle;
  logic [18:0] header_attr;
  logic        first_of_stripe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      next_cycle <= 4'd0;
    else if (stats_valid)
      next_cycle <= in_cycle + 4'd1;
  end

  assign in_cycle = stats_first ? 4'd0 : next_cycle;

  // The next tile's attributes arrive at c24, so the header keeps its own copy.
  always_ff @(posedge clk) begin
    if (stats_valid && in_cycle == 4'd15)
      header_attr <= stats_attr[18:0];
  end

  assign first_of_stripe = stats_attr[19];

  // STAGE 1: LENGTH UNITS
  // The window bases of the next stats cycle are looked up one cycle ahead, so that the shifters start from
  // registers. A band's order is chosen at least nine cycles before that lookup.

  logic [3:0]  prev_order [10];
  logic [3:0]  upcoming_cycle;
  logic [3:0]  planned_base [4];
  logic [3:0]  in_base [4];
  logic [11:0] in_shifted [4];
  logic [3:0]  lane_base [4];
  logic [3:0]  lane_exponent [4][N_ORDERS];
  logic        s1_valid;
  logic [3:0]  s1_cycle;
  logic        lane_clk;

  assign upcoming_cycle = stats_valid ? in_cycle + 4'd1 : next_cycle;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [3:0] order;
      case (upcoming_cycle)
        4'd0, 4'd1, 4'd2, 4'd3:   order = prev_order[0];
        4'd4, 4'd5, 4'd6, 4'd7:   order = prev_order[1];
        4'd8, 4'd9, 4'd10, 4'd11: order = prev_order[2];
        4'd12:                    order = prev_order[3];
        4'd13:                    order = prev_order[4];
        4'd14:                    order = prev_order[5];
        default:                  order = prev_order[6 + lane];
      endcase
      planned_base[lane] <= window_base(order);
    end
  end

  // The first-of-stripe flag arrives late, so it picks between two shifted values rather than steer the shifter.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      in_base[lane]    = first_of_stripe ? START_BASE : planned_base[lane];
      in_shifted[lane] = first_of_stripe ? zigzag(stats_coef[12*lane +: 12]) >> START_BASE
                                         : zigzag(stats_coef[12*lane +: 12]) >> planned_base[lane];
    end
  end

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (stats_valid),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_base[lane] <= in_base[lane];
      for (int j = 0; j < N_ORDERS; j++)
        lane_exponent[lane][j] <= length_exponent(in_shifted[lane] >> j);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_cycle <= 4'd0;
    end else begin
      s1_valid <= stats_valid;
      s1_cycle <= in_cycle;
    end
  end

  // STAGE 2: BAND SUMS
  // Each sum starts at n (b + j + 1) for a band of n coefficients, so only 2 floor(log2((u >> k) + 1)) is
  // added per coefficient. Bands 0 to 5 end in different cycles and take turns in one set of sums, each read by
  // the selector in the cycle after its last coefficient. Bands 6 to 9 arrive together and have a set each.

  logic [8:0] band_sum [N_ORDERS];
  logic [4:0] single_sum [4][N_ORDERS];
  logic [8:0] next_band_sum [N_ORDERS];
  logic [4:0] next_single_sum [4][N_ORDERS];
  logic [3:0] s2_base [4];
  logic       band_clk;
  logic       single_clk;

  always_comb begin
    for (int j = 0; j < N_ORDERS; j++) begin
      logic [5:0] lane_total;
      logic [4:0] window_offset;
      logic [8:0] start_sum;
      lane_total = 6'(lane_exponent[0][j]) + 6'(lane_exponent[1][j]) + 6'(lane_exponent[2][j])
                 + 6'(lane_exponent[3][j]);
      window_offset = 5'(lane_base[0]) + 5'(j + 1);
      if (s1_cycle >= 4'd12)
        start_sum = 9'(window_offset) << 2;
      else if (s1_cycle[1:0] == 2'd0)
        start_sum = 9'(window_offset) << 4;
      else
        start_sum = band_sum[j];
      next_band_sum[j] = start_sum + 9'({lane_total, 1'b0});
      for (int lane = 0; lane < 4; lane++)
        next_single_sum[lane][j] = 5'(lane_base[lane]) + 5'(j + 1) + {lane_exponent[lane][j], 1'b0};
    end
  end

  clock_gate u_band_gate (
    .clk         (clk),
    .enable      (s1_valid && s1_cycle != 4'd15),
    .test_enable (scan_en),
    .gated_clk   (band_clk)
  );

  always_ff @(posedge band_clk) begin
    band_sum <= next_band_sum;
  end

  clock_gate u_single_gate (
    .clk         (clk),
    .enable      (s1_valid && s1_cycle == 4'd15),
    .test_enable (scan_en),
    .gated_clk   (single_clk)
  );

  always_ff @(posedge single_clk) begin
    single_sum <= next_single_sum;
  end

  always_ff @(posedge clk) begin
    s2_base <= lane_base;
  end

  // STAGE 3: ORDER CHOICE
  // The candidate orders b + j are formed beside the comparators and picked by the one-hot result.

  logic [5:0]          band_done;
  logic                singles_done;
  logic [N_ORDERS-1:0] band_wins;
  logic [3:0]          band_order;
  logic [8:0]          single_sums [4][N_ORDERS];
  logic [N_ORDERS-1:0] single_wins [4];
  logic [3:0]          single_order [4];
  logic                tile_done;
  logic [8:0]          band_min;
  logic                band_min_valid;
  logic                band_min_first;
  logic [4:0]          single_min [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_done    <= 6'd0;
      singles_done <= 1'b0;
    end else begin
      band_done[0] <= s1_valid && s1_cycle == 4'd3;
      band_done[1] <= s1_valid && s1_cycle == 4'd7;
      band_done[2] <= s1_valid && s1_cycle == 4'd11;
      band_done[3] <= s1_valid && s1_cycle == 4'd12;
      band_done[4] <= s1_valid && s1_cycle == 4'd13;
      band_done[5] <= s1_valid && s1_cycle == 4'd14;
      singles_done <= s1_valid && s1_cycle == 4'd15;
    end
  end

  always_comb begin
    band_wins  = smallest(band_sum);
    band_order = 4'd0;
    for (int j = 0; j < N_ORDERS; j++)
      if (band_wins[j])
        band_order = band_order | (s2_base[0] + 4'(j));
    for (int lane = 0; lane < 4; lane++) begin
      for (int j = 0; j < N_ORDERS; j++)
        single_sums[lane][j] = 9'(single_sum[lane][j]);
      single_wins[lane]  = smallest(single_sums[lane]);
      single_order[lane] = 4'd0;
      for (int j = 0; j < N_ORDERS; j++)
        if (single_wins[lane][j])
          single_order[lane] = single_order[lane] | (s2_base[lane] + 4'(j));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int band = 0; band < 10; band++)
        prev_order[band] <= START_ORDER;
    end else begin
      for (int band = 0; band < 6; band++)
        if (band_done[band])
          prev_order[band] <= band_order;
      if (singles_done)
        for (int lane = 0; lane < 4; lane++)
          prev_order[6 + lane] <= single_order[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (band_done != 6'd0) begin
      band_min       <= one_hot_select(band_wins, band_sum);
      band_min_first <= band_done[0];
    end
    if (singles_done)
      for (int lane = 0; lane < 4; lane++)
        single_min[lane] <= one_hot_select(single_wins[lane], single_sums[lane])[4:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_min_valid <= 1'b0;
      tile_done      <= 1'b0;
    end else begin
      band_min_valid <= band_done != 6'd0;
      tile_done      <= singles_done;
    end
  end

  // STAGE 4: TILE SIZE AND RAW DECISION

  logic [10:0] partial_size;
  logic [10:0] coded_size;
  logic        tile_raw;

  always_ff @(posedge clk) begin
    if (band_min_valid)
      partial_size <= (band_min_first ? 11'd0 : partial_size) + 11'(band_min);
  end

  assign coded_size = partial_size + 11'(single_min[0]) + 11'(single_min[1]) + 11'(single_min[2])
                    + 11'(single_min[3]);
  assign tile_raw = header_attr[18] && coded_size > RAW_SIZE;

  always_ff @(posedge clk) begin
    if (tile_done) begin
      result_size <= tile_raw ? RAW_SIZE : coded_size;
      result_raw  <= tile_raw;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= tile_done;
  end

  // OUTPUTS

  always_comb begin
    for (int band = 0; band < 10; band++)
      result_orders[4*band +: 4] = prev_order[band];
  end

  assign result_plane    = header_attr[17:16];
  assign result_band_row = header_attr[15:6];
  assign result_tile_col = header_attr[5:0];

  // CHECKS
  // A check fails only on a known 0, since registers are unknown before the first reset in four-state simulation.

  stream_aligned: assert property (@(posedge clk) disable iff (!rst_n)
    (!(stats_valid && stats_first) || next_cycle == 4'd0) !== 1'b0);

endmodule
