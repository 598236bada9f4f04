// Packs a tile's codewords most significant bit first into 128-bit words behind its header word.
module bit_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [127:0] header_word,
  input  logic         word_valid,
  input  logic         word_first,
  input  logic         word_last,
  input  logic [63:0]  word_value,
  input  logic [19:0]  word_length,
  output logic         out_valid,
  output logic [127:0] out_word,
  output logic         out_last
);

  // Four codewords of at most 23 bits reach at most 91 bits past the end of the current word.
  localparam int SPILL  = 91;
  localparam int WINDOW = 128 + SPILL;

  // STAGE 1: RUNNING OFFSET
  // Only the offset modulo 128 is kept. The carry out of bit 6 marks a completed word.

  logic [6:0] length_sum [4];
  logic [7:0] field_end [4];
  logic [6:0] offset;
  logic       end_clk;
  logic [7:0] s1_end [4];
  logic [15:0] s1_value [4];
  logic       s1_valid;
  logic       s1_first;
  logic       s1_last;
  logic       s1_done;
  logic       s1_partial;

  assign length_sum[0] = 7'(word_length[4:0]);
  assign length_sum[1] = 7'(word_length[4:0]) + 7'(word_length[9:5]);
  assign length_sum[2] = 7'(word_length[4:0]) + 7'(word_length[9:5]) + 7'(word_length[14:10]);
  assign length_sum[3] = 7'(word_length[4:0]) + 7'(word_length[9:5]) + 7'(word_length[14:10])
                       + 7'(word_length[19:15]);

  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      field_end[lane] = {1'b0, offset} + {1'b0, length_sum[lane]};
  end

  // This loop is the adder and the register alone, and is not retimed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      offset <= 7'd0;
    else if (word_valid)
      offset <= word_last ? 7'd0 : field_end[3][6:0];
  end

  clock_gate u_end_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .gated_clk   (end_clk)
  );

  always_ff @(posedge end_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      s1_end[lane]   <= field_end[lane];
      s1_value[lane] <= word_value[16*lane +: 16];
    end
    s1_done    <= field_end[3][7];
    s1_partial <= field_end[3][6:0] != 7'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_first <= 1'b0;
      s1_last  <= 1'b0;
    end else begin
      s1_valid <= word_valid;
      s1_first <= word_valid && word_first;
      s1_last  <= word_valid && word_last;
    end
  end

  // STAGE 2: PLACEMENT
  // Window bit WINDOW-1-q holds bit q of the current word. A codeword that ends before position e has its
  // least significant bit at WINDOW-e.

  logic [WINDOW-1:0] placed;
  logic              chunk_clk;
  logic [WINDOW-1:0] s2_chunk;
  logic              s2_valid;
  logic              s2_first;
  logic              s2_last;
  logic              s2_done;
  logic              s2_partial;

  always_comb begin
    placed = '0;
    for (int lane = 0; lane < 4; lane++)
      placed = placed | WINDOW'({s1_value[lane], {WINDOW{1'b0}}} >> s1_end[lane]);
  end

  clock_gate u_chunk_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (chunk_clk)
  );

  always_ff @(posedge chunk_clk) begin
    s2_chunk   <= placed;
    s2_done    <= s1_done;
    s2_partial <= s1_partial;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_first <= 1'b0;
      s2_last  <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_first <= s1_first;
      s2_last  <= s1_last;
    end
  end

  // STAGE 3: MERGE

  logic [127:0]      current;
  logic              current_clk;
  logic [WINDOW-1:0] merged;
  logic [127:0]      merged_word;
  logic [127:0]      spill_word;
  logic              push_first;
  logic              push_second;
  logic [127:0]      first_word;
  logic              first_last;

  assign merged      = (s2_first ? {WINDOW{1'b0}} : {current, {SPILL{1'b0}}}) | s2_chunk;
  assign merged_word = merged[WINDOW-1 -: 128];
  assign spill_word  = {merged[SPILL-1:0], {(128 - SPILL){1'b0}}};

  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current <= s2_done ? spill_word : merged_word;
  end

  // The header goes out in the tile's first cycle, which never completes a payload word. The last cycle can
  // complete a word and leave a partial one, so it pushes two.
  assign push_first  = s2_valid && (s2_first || s2_done || (s2_last && s2_partial));
  assign push_second = s2_valid && s2_last && s2_done && s2_partial;
  assign first_word  = s2_first ? header_word : merged_word;
  assign first_last  = s2_last && !(s2_done && s2_partial);

  // OUTPUT QUEUE

  logic [127:0] queue_word [3];
  logic         queue_last [3];
  logic [1:0]   queue_count;
  logic         pop;
  logic [1:0]   kept;
  logic [2:0]   queue_load;
  logic [2:0]   queue_clk;

  assign pop  = queue_count != 2'd0;
  assign kept = queue_count - 2'(pop);

  always_comb begin
    for (int entry = 0; entry < 3; entry++)
      queue_load[entry] = (pop && 2'(entry) < kept) || (push_first && 2'(entry) == kept)
                        || (push_second && 2'(entry) == kept + 2'd1);
  end

  for (genvar entry = 0; entry < 3; entry++) begin : g_queue
    logic [127:0] word;
    logic         last;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_load[entry]),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[entry])
    );

    always_ff @(posedge queue_clk[entry]) begin
      if (2'(entry) < kept) begin
        word <= queue_word[(entry + 1) % 3];
        last <= queue_last[(entry + 1) % 3];
      end else if (2'(entry) == kept) begin
        word <= first_word;
        last <= first_last;
      end else begin
        word <= spill_word;
        last <= 1'b1;
      end
    end

    assign queue_word[entry] = word;
    assign queue_last[entry] = last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      queue_count <= 2'd0;
    else
      queue_count <= kept + 2'(push_first) + 2'(push_second);
  end

  assign out_valid = pop;
  assign out_word  = queue_word[0];
  assign out_last  = queue_last[0];

  // CHECKS
  // A check fails only on a known 0, since registers are unknown before the first reset in four-state simulation.

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    (3'(kept) + 3'(push_first) + 3'(push_second) <= 3'd3) !== 1'b0);

  header_alone: assert property (@(posedge clk) disable iff (!rst_n)
    (!(s2_valid && s2_first) || !s2_done && !s2_last) !== 1'b0);

  last_word_pushed: assert property (@(posedge clk) disable iff (!rst_n)
    (!(s2_valid && s2_last) || s2_done || s2_partial) !== 1'b0);

endmodule
