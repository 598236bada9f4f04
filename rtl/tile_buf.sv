// Three tile slots feeding the statistics and coder streams.
module tile_buf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         coef_valid,
  input  logic [767:0] coef,
  input  logic [639:0] tile_samples,
  input  logic [19:0]  tile_attr,

  output logic         stats_valid,
  output logic         stats_first,
  output logic [47:0]  stats_coef,
  output logic [19:0]  stats_attr,

  output logic         code_valid,
  output logic         code_first,
  output logic [47:0]  code_coef,
  output logic [39:0]  code_sample
);

  // SLOT PACKING
  // Slots keep each coefficient at its band's width: 10 bits for LL3, 11 for HL and LH, 12 for HH.
  localparam int PACKED_BITS = 724;

  function automatic int coef_width(int index);
    if (index == 63) begin
      return 10;
    end
    if ((index >= 32 && index < 48) || (index >= 56 && index < 60) || index == 62) begin
      return 12;
    end
    return 11;
  endfunction

  function automatic int coef_offset(int index);
    int offset;
    offset = 0;
    for (int k = 0; k < index; k++) begin
      offset += coef_width(k);
    end
    return offset;
  endfunction

  // STATISTICS STREAM
  // Coefficients 4t to 4t+3 leave at c8 + t straight from the transform's stages, which hold them long enough.
  // The row registers are one-hot on the row shown, so the row that loads next is a plain shift of flops.
  logic [15:0] stats_row;
  logic [15:0] stats_load;
  logic [47:0] stats_next;

  assign stats_load = {stats_row[14:0], coef_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stats_row <= 16'd0;
      stats_valid <= 1'b0;
      stats_first <= 1'b0;
    end else begin
      stats_row <= stats_load;
      stats_valid <= |stats_load;
      stats_first <= coef_valid;
    end
  end

  always_comb begin
    stats_next = '0;
    for (int row = 0; row < 16; row++) begin
      stats_next |= coef[48 * row +: 48] & {48{stats_load[row]}};
    end
  end

  always_ff @(posedge clk) begin
    stats_coef <= stats_next;
    if (coef_valid) begin
      stats_attr <= tile_attr;
    end
  end

  // SLOT WRITE
  // A slot is written at c10, when all three levels are out, and read by the coder stream until c43.
  logic                   slot_write;
  logic [2:0]             write_slot;        // one-hot
  logic [PACKED_BITS-1:0] coef_packed;

  assign slot_write = stats_row[1];

  for (genvar index = 0; index < 64; index++) begin : g_pack
    localparam int WIDTH = coef_width(index);
    localparam int OFFSET = coef_offset(index);

    assign coef_packed[OFFSET +: WIDTH] = coef[12 * index +: WIDTH];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 3'b001;
    end else if (slot_write) begin
      write_slot <= {write_slot[1:0], write_slot[2]};
    end
  end

  // CODER STREAM
  // The coder stream of a tile starts 5 cycles after its statistics stream ends, at c28.
  logic [3:0]  code_delay;
  logic [14:0] code_row;
  logic [15:0] code_load;
  logic [2:0]  read_slot;            // one-hot

  assign code_load = {code_row[14:0], code_delay[3]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_delay <= 4'd0;
      code_row <= 15'd0;
      code_valid <= 1'b0;
      code_first <= 1'b0;
      read_slot <= 3'b001;
    end else begin
      code_delay <= {code_delay[2:0], stats_row[15]};
      code_row <= code_load[14:0];
      code_valid <= |code_load;
      code_first <= code_delay[3];
      // Moving on with the last row's load lets a following tile's first row come from its own slot.
      if (code_load[15]) begin
        read_slot <= {read_slot[1:0], read_slot[2]};
      end
    end
  end

  // SLOTS
  logic [47:0] code_next;
  logic [39:0] sample_next;
  logic [47:0] slot_coef_row [3];
  logic [39:0] slot_sample_row [3];

  for (genvar slot = 0; slot < 3; slot++) begin : g_slot
    logic                   slot_clk;
    logic [PACKED_BITS-1:0] slot_coef;
    logic [639:0]           slot_sample;
    logic [767:0]           slot_unpacked;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_write & write_slot[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_coef <= coef_packed;
      slot_sample <= tile_samples;
    end

    for (genvar index = 0; index < 64; index++) begin : g_unpack
      localparam int WIDTH = coef_width(index);
      localparam int OFFSET = coef_offset(index);

      if (index == 63) begin : g_unsigned
        assign slot_unpacked[12 * index +: 12] = {2'b00, slot_coef[OFFSET +: WIDTH]};
      end else begin : g_signed
        assign slot_unpacked[12 * index +: 12] = 12'($signed(slot_coef[OFFSET +: WIDTH]));
      end
    end

    always_comb begin
      slot_coef_row[slot] = '0;
      slot_sample_row[slot] = '0;
      for (int row = 0; row < 16; row++) begin
        slot_coef_row[slot] |= slot_unpacked[48 * row +: 48] & {48{code_load[row]}};
        slot_sample_row[slot] |= slot_sample[40 * row +: 40] & {40{code_load[row]}};
      end
    end
  end

  always_comb begin
    code_next = '0;
    sample_next = '0;
    for (int slot = 0; slot < 3; slot++) begin
      code_next |= slot_coef_row[slot] & {48{read_slot[slot]}};
      sample_next |= slot_sample_row[slot] & {40{read_slot[slot]}};
    end
  end

  always_ff @(posedge clk) begin
    code_coef <= code_next;
    code_sample <= sample_next;
  end

  // CHECKS
  // slot_free looks at the rows still to be read rather than at code_valid, which stays high for a cycle after
  // read_slot has moved on to the slot that the next tile may be writing.
  slot_free: assert property (@(posedge clk) disable iff (!rst_n)
    (!(slot_write && code_load[14:0] != 15'd0 && (write_slot & read_slot) != 3'd0)) !== 1'b0);
  stats_gap: assert property (@(posedge clk) disable iff (!rst_n)
    (!coef_valid || stats_row[14:0] == 15'd0) !== 1'b0);
  code_gap: assert property (@(posedge clk) disable iff (!rst_n)
    (!code_delay[3] || code_row[14:0] == 15'd0) !== 1'b0);

endmodule
