// Exponential-Golomb codewords of a tile, or its raw samples, four per cycle.
module eg_coder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         result_valid,
  input  logic [39:0]  result_orders,
  input  logic [10:0]  result_size,
  input  logic         result_raw,
  input  logic [1:0]   result_plane,
  input  logic [9:0]   result_band_row,
  input  logic [5:0]   result_tile_col,
  input  logic         code_valid,
  input  logic         code_first,
  input  logic [47:0]  code_coef,
  input  logic [39:0]  code_sample,
  output logic [127:0] header_word,
  output logic         word_valid,
  output logic         word_first,
  output logic         word_last,
  output logic [63:0]  word_value,   // four values of 16 bits
  output logic [19:0]  word_length   // four lengths of 5 bits
);

  localparam logic [4:0] RAW_LENGTH = 5'd10;

  function automatic logic [11:0] zigzag(input logic [11:0] coef);
    return {coef[10:0], 1'b0} ^ {12{coef[11]}};
  endfunction

  function automatic logic [3:0] top_bit(input logic [15:0] value);
    logic [3:0] position;
    position = 4'd0;
    for (int index = 1; index < 16; index++)
      if (value[index])
        position = 4'(index);
    return position;
  endfunction

  // TILE FIELDS
  // Latched at c28 rather than with the result at c27, because the last code cycle (c43) must still see
  // this tile's orders when the next tile's result arrives.

  logic        tile_clk;
  logic [39:0] tile_orders;
  logic        tile_raw;
  logic [10:0] tile_size;
  logic [1:0]  tile_plane;
  logic [9:0]  tile_band_row;
  logic [5:0]  tile_col;

  clock_gate u_tile_gate (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (scan_en),
    .gated_clk   (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    tile_orders   <= result_orders;
    tile_raw      <= result_raw;
    tile_size     <= result_size;
    tile_plane    <= result_plane;
    tile_band_row <= result_band_row;
    tile_col      <= result_tile_col;
  end

  assign header_word = {56'd0, tile_orders, 2'b00, tile_band_row, tile_col, tile_plane, tile_raw, tile_size};

  // STAGE 1: CODEWORD VALUES

  logic [3:0]  next_cycle;
  logic [3:0]  cycle;
  logic        value_clk;
  logic [15:0] s1_value [4];
  logic [3:0]  s1_order [4];
  logic        s1_raw;
  logic        s1_valid;
  logic        s1_first;
  logic        s1_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      next_cycle <= 4'd0;
    else if (code_valid)
      next_cycle <= cycle + 4'd1;
  end

  assign cycle = code_first ? 4'd0 : next_cycle;

  clock_gate u_value_gate (
    .clk         (clk),
    .enable      (code_valid),
    .test_enable (scan_en),
    .gated_clk   (value_clk)
  );

  always_ff @(posedge value_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [3:0] order;
      case (cycle)
        4'd0, 4'd1, 4'd2, 4'd3:   order = tile_orders[3:0];
        4'd4, 4'd5, 4'd6, 4'd7:   order = tile_orders[7:4];
        4'd8, 4'd9, 4'd10, 4'd11: order = tile_orders[11:8];
        4'd12:                    order = tile_orders[15:12];
        4'd13:                    order = tile_orders[19:16];
        4'd14:                    order = tile_orders[23:20];
        default:                  order = tile_orders[4*(6 + lane) +: 4];
      endcase
      s1_order[lane] <= order;
      if (tile_raw)
        s1_value[lane] <= 16'(code_sample[10*lane +: 10]);
      else
        s1_value[lane] <= 16'(zigzag(code_coef[12*lane +: 12])) + (16'd1 << order);
    end
    s1_raw <= tile_raw;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_first <= 1'b0;
      s1_last  <= 1'b0;
    end else begin
      s1_valid <= code_valid;
      s1_first <= code_valid && code_first;
      s1_last  <= code_valid && cycle == 4'd15;
    end
  end

  // STAGE 2: CODEWORD LENGTHS
  // L = 2 floor(log2 m) - k + 1

  logic length_clk;

  clock_gate u_length_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (length_clk)
  );

  always_ff @(posedge length_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      word_value[16*lane +: 16] <= s1_value[lane];
      if (s1_raw)
        word_length[5*lane +: 5] <= RAW_LENGTH;
      else
        word_length[5*lane +: 5] <= 5'({top_bit(s1_value[lane]), 1'b0} - 5'(s1_order[lane]) + 5'd1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_last  <= 1'b0;
    end else begin
      word_valid <= s1_valid;
      word_first <= s1_first;
      word_last  <= s1_last;
    end
  end

endmodule
