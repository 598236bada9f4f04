// Three-level 2D Haar lifting of a whole tile, one register stage per level.
module haar_xform (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         tile_valid,
  input  logic [639:0] tile_samples,

  output logic         coef_valid,
  output logic [767:0] coef
);

  typedef struct packed {
    logic [9:0]         ll;
    logic signed [10:0] lh;
    logic signed [10:0] hl;
    logic signed [11:0] hh;
  } block_t;

  // 2x2 LIFT
  // The row lifts and the column lifts of a 2x2 block are merged into one sum of the four samples per output, with
  // the low bits that the row lifts drop (drop_top, drop_bottom) put back, so that a level has a single carry chain.
  function automatic block_t lift_block(logic [9:0] top_left, logic [9:0] top_right, logic [9:0] bottom_left,
                                        logic [9:0] bottom_right);
    logic   drop_top;
    logic   drop_bottom;
    block_t block;

    drop_top = top_left[0] ^ top_right[0];
    drop_bottom = bottom_left[0] ^ bottom_right[0];
    block.ll = 10'((12'(top_left) + 12'(top_right) + 12'(bottom_left) + 12'(bottom_right) - 12'(drop_top)
                    - 12'(drop_bottom)) >> 2);
    block.lh = 11'((13'(top_left) + 13'(top_right) - 13'(bottom_left) - 13'(bottom_right) - 13'(drop_top)
                    + 13'(drop_bottom)) >> 1);
    block.hl = 11'((13'(top_left) - 13'(top_right) + 13'(bottom_left) - 13'(bottom_right)) >> 1);
    block.hh = 12'(13'(top_left) - 13'(top_right) - 13'(bottom_left) + 13'(bottom_right));
    return block;
  endfunction

  // LEVEL 1
  logic [9:0] sample [8][8];
  block_t     level_1 [4][4];
  logic       level_1_clk;

  for (genvar r = 0; r < 8; r++) begin : g_sample_row
    for (genvar c = 0; c < 8; c++) begin : g_sample
      assign sample[r][c] = tile_samples[10 * (8 * r + c) +: 10];
    end
  end

  clock_gate u_level_1_gate (
    .clk         (clk),
    .enable      (tile_valid),
    .test_enable (scan_en),
    .gated_clk   (level_1_clk)
  );

  always_ff @(posedge level_1_clk) begin
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < 4; i++) begin
        level_1[j][i] <= lift_block(sample[2 * j][2 * i], sample[2 * j][2 * i + 1], sample[2 * j + 1][2 * i],
                                    sample[2 * j + 1][2 * i + 1]);
      end
    end
  end

  // LEVEL 2
  block_t level_2 [2][2];
  logic   level_2_valid;
  logic   level_2_clk;

  clock_gate u_level_2_gate (
    .clk         (clk),
    .enable      (coef_valid),
    .test_enable (scan_en),
    .gated_clk   (level_2_clk)
  );

  always_ff @(posedge level_2_clk) begin
    for (int j = 0; j < 2; j++) begin
      for (int i = 0; i < 2; i++) begin
        level_2[j][i] <= lift_block(level_1[2 * j][2 * i].ll, level_1[2 * j][2 * i + 1].ll,
                                    level_1[2 * j + 1][2 * i].ll, level_1[2 * j + 1][2 * i + 1].ll);
      end
    end
  end

  // LEVEL 3
  block_t level_3;
  logic   level_3_clk;

  clock_gate u_level_3_gate (
    .clk         (clk),
    .enable      (level_2_valid),
    .test_enable (scan_en),
    .gated_clk   (level_3_clk)
  );

  always_ff @(posedge level_3_clk) begin
    level_3 <= lift_block(level_2[0][0].ll, level_2[0][1].ll, level_2[1][0].ll, level_2[1][1].ll);
  end

  // STAGE VALIDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
      level_2_valid <= 1'b0;
    end else begin
      coef_valid <= tile_valid;
      level_2_valid <= coef_valid;
    end
  end

  // CODING ORDER
  for (genvar j = 0; j < 4; j++) begin : g_out_1
    for (genvar i = 0; i < 4; i++) begin : g_coef
      assign coef[12 * (4 * j + i) +: 12] = 12'(level_1[j][i].hl);
      assign coef[12 * (16 + 4 * j + i) +: 12] = 12'(level_1[j][i].lh);
      assign coef[12 * (32 + 4 * j + i) +: 12] = level_1[j][i].hh;
    end
  end

  for (genvar j = 0; j < 2; j++) begin : g_out_2
    for (genvar i = 0; i < 2; i++) begin : g_coef
      assign coef[12 * (48 + 2 * j + i) +: 12] = 12'(level_2[j][i].hl);
      assign coef[12 * (52 + 2 * j + i) +: 12] = 12'(level_2[j][i].lh);
      assign coef[12 * (56 + 2 * j + i) +: 12] = level_2[j][i].hh;
    end
  end

  assign coef[12 * 60 +: 12] = 12'(level_3.hl);
  assign coef[12 * 61 +: 12] = 12'(level_3.lh);
  assign coef[12 * 62 +: 12] = level_3.hh;
  assign coef[12 * 63 +: 12] = {2'b00, level_3.ll};

endmodule
