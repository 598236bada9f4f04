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

  // floor(log2(value + 1))
  function automatic logic [3:0] length_exponent(input logic [11:0] value);
    logic [12:0] incremented;
    logic [3:0]  exponent;
    incremented = {1'b0, value} + 13'd1;
    exponent = 4'd0;
    for (int position = 1; position < 13; position++)
      if (incremented[position])
        exponent = 4'(position);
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

  function automatic logic [3:0] one_hot_index(input logic [N_ORDERS-1:0] one_hot);
    logic [3:0] index;
    index = 4'd0;
    for (int j = 0; j < N_ORDERS; j++)
      if (one_hot[j])
        index = index | 4'(j);
    return index;
  endfunction

  function automatic logic [8:0] one_hot_select(input logic [N_ORDERS-1:0] one_hot, input logic [8:0] sums [N_ORDERS]);
    logic [8:0] selected;
    selected = 9'd0;
    for (int j = 0; j < N_ORDERS; j++)
      if (one_hot[j])
        selected = selected | sums[j];
    return selected;
  endfunction

  // INPUT CYCLE AND TILE ATTRIBUTES

  logic [3:0]  next_cycle;
  logic [3:0]  in_cycle;
  logic [19:0] tile_attr;
  logic [18:0] header_attr;
  logic        first_of_stripe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      next_cycle <= 4'd0;
    else if (stats_valid)
      next_cycle <= in_cycle + 4'd1;
  end

  assign in_cycle = stats_first ? 4'd0 : next_cycle;

  always_ff @(posedge clk) begin
    if (stats_valid && stats_first)
      tile_attr <= stats_attr;
  end

  // The next tile's attributes arrive at c24, so the header keeps its own copy.
  always_ff @(posedge clk) begin
    if (stats_valid && in_cycle == 4'd15)
      header_attr <= tile_attr[18:0];
  end

  assign first_of_stripe = stats_first ? stats_attr[19] : tile_attr[19];

  // STAGE 1: LENGTH UNITS

  logic [3:0] prev_order [10];
  logic [3:0] in_base [4];
  logic [3:0] lane_base [4];
  logic [3:0] lane_exponent [4][N_ORDERS];
  logic       s1_valid;
  logic [3:0] s1_cycle;
  logic       lane_clk;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [3:0] order;
      case (in_cycle)
        4'd0, 4'd1, 4'd2, 4'd3:   order = prev_order[0];
        4'd4, 4'd5, 4'd6, 4'd7:   order = prev_order[1];
        4'd8, 4'd9, 4'd10, 4'd11: order = prev_order[2];
        4'd12:                    order = prev_order[3];
        4'd13:                    order = prev_order[4];
        4'd14:                    order = prev_order[5];
        default:                  order = prev_order[6 + lane];
      endcase
      in_base[lane] = first_of_stripe ? START_BASE : window_base(order);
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
        lane_exponent[lane][j] <= length_exponent((zigzag(stats_coef[12*lane +: 12]) >> in_base[lane]) >> j);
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
  // Each sum starts at n (b + j + 1) for a band of n coefficients, so only 2 floor(log2((u >> k) + 1))
  // is added per coefficient.

  logic [8:0] level1_sum [3][N_ORDERS];
  logic [6:0] level2_sum [3][N_ORDERS];
  logic [4:0] level3_sum [4][N_ORDERS];
  logic [8:0] shared_sum [N_ORDERS];
  logic [4:0] single_sum [4][N_ORDERS];
  logic [3:0] s2_base [4];
  logic       s2_valid;
  logic [3:0] s2_cycle;
  logic [2:0] level1_clk;
  logic [2:0] level2_clk;
  logic       level3_clk;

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
      else if (s1_cycle[3:2] == 2'd0)
        start_sum = level1_sum[0][j];
      else if (s1_cycle[3:2] == 2'd1)
        start_sum = level1_sum[1][j];
      else
        start_sum = level1_sum[2][j];
      shared_sum[j] = start_sum + 9'({lane_total, 1'b0});
      for (int lane = 0; lane < 4; lane++)
        single_sum[lane][j] = 5'(lane_base[lane]) + 5'(j + 1) + {lane_exponent[lane][j], 1'b0};
    end
  end

  for (genvar band = 0; band < 3; band++) begin : g_level1
    logic [8:0] sums [N_ORDERS];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (s1_valid && s1_cycle < 4'd12 && s1_cycle[3:2] == 2'(band)),
      .test_enable (scan_en),
      .gated_clk   (level1_clk[band])
    );

    always_ff @(posedge level1_clk[band]) begin
      sums <= shared_sum;
    end

    assign level1_sum[band] = sums;
  end

  for (genvar band = 0; band < 3; band++) begin : g_level2
    logic [6:0] sums [N_ORDERS];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (s1_valid && s1_cycle == 4'(12 + band)),
      .test_enable (scan_en),
      .gated_clk   (level2_clk[band])
    );

    always_ff @(posedge level2_clk[band]) begin
      for (int j = 0; j < N_ORDERS; j++)
        sums[j] <= shared_sum[j][6:0];
    end

    assign level2_sum[band] = sums;
  end

  clock_gate u_level3_gate (
    .clk         (clk),
    .enable      (s1_valid && s1_cycle == 4'd15),
    .test_enable (scan_en),
    .gated_clk   (level3_clk)
  );

  always_ff @(posedge level3_clk) begin
    for (int lane = 0; lane < 4; lane++)
      for (int j = 0; j < N_ORDERS; j++)
        level3_sum[lane][j] <= single_sum[lane][j];
  end

  always_ff @(posedge clk) begin
    s2_base <= lane_base;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_cycle <= 4'd0;
    end else begin
      s2_valid <= s1_valid;
      s2_cycle <= s1_cycle;
    end
  end

  // STAGE 3: ORDER CHOICE
  // Bands 0 to 5 end in different cycles and share one selector. Bands 6 to 9 all end in cycle 15.

  logic                band_done;
  logic [3:0]          done_band;
  logic [8:0]          band_sums [N_ORDERS];
  logic [N_ORDERS-1:0] band_wins;
  logic [8:0]          single_sums [4][N_ORDERS];
  logic [N_ORDERS-1:0] single_wins [4];
  logic                tile_done;
  logic [8:0]          band_min;
  logic                band_min_valid;
  logic                band_min_first;
  logic [4:0]          single_min [4];

  always_comb begin
    band_done = 1'b0;
    done_band = 4'd0;
    if (s2_valid) begin
      case (s2_cycle)
        4'd3:    begin band_done = 1'b1; done_band = 4'd0; end
        4'd7:    begin band_done = 1'b1; done_band = 4'd1; end
        4'd11:   begin band_done = 1'b1; done_band = 4'd2; end
        4'd12:   begin band_done = 1'b1; done_band = 4'd3; end
        4'd13:   begin band_done = 1'b1; done_band = 4'd4; end
        4'd14:   begin band_done = 1'b1; done_band = 4'd5; end
        default: ;
      endcase
    end
  end

  always_comb begin
    for (int j = 0; j < N_ORDERS; j++) begin
      case (done_band)
        4'd0:    band_sums[j] = level1_sum[0][j];
        4'd1:    band_sums[j] = level1_sum[1][j];
        4'd2:    band_sums[j] = level1_sum[2][j];
        4'd3:    band_sums[j] = 9'(level2_sum[0][j]);
        4'd4:    band_sums[j] = 9'(level2_sum[1][j]);
        default: band_sums[j] = 9'(level2_sum[2][j]);
      endcase
      for (int lane = 0; lane < 4; lane++)
        single_sums[lane][j] = 9'(level3_sum[lane][j]);
    end
    band_wins = smallest(band_sums);
    for (int lane = 0; lane < 4; lane++)
      single_wins[lane] = smallest(single_sums[lane]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int band = 0; band < 10; band++)
        prev_order[band] <= START_ORDER;
    end else begin
      if (band_done)
        prev_order[done_band] <= s2_base[0] + one_hot_index(band_wins);
      if (s2_valid && s2_cycle == 4'd15)
        for (int lane = 0; lane < 4; lane++)
          prev_order[6 + lane] <= s2_base[lane] + one_hot_index(single_wins[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (band_done) begin
      band_min       <= one_hot_select(band_wins, band_sums);
      band_min_first <= done_band == 4'd0;
    end
    if (s2_valid && s2_cycle == 4'd15)
      for (int lane = 0; lane < 4; lane++)
        single_min[lane] <= one_hot_select(single_wins[lane], single_sums[lane])[4:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_min_valid <= 1'b0;
      tile_done      <= 1'b0;
    end else begin
      band_min_valid <= band_done;
      tile_done      <= s2_valid && s2_cycle == 4'd15;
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

endmodule
