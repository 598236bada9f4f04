// Staging FIFO over two macros with a bypass to the crossing FIFO, and the admission credits.
module out_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [127:0] in_word,
  input  logic         in_last,
  input  logic         tile_admit,
  input  logic         admit_fallback_en,
  output logic         admit_ok,
  input  logic [3:0]   cdc_level,
  output logic         cdc_write,
  output logic [127:0] cdc_word,
  output logic         cdc_last
);

  localparam logic [9:0] DEPTH         = 10'd512;
  localparam logic [5:0] WORST_RAW     = 6'd6;    // header and five payload words
  localparam logic [5:0] WORST_CODED   = 6'd13;   // header and twelve payload words
  localparam logic [3:0] CDC_DEPTH     = 4'd8;

  // STAGING POINTERS

  logic [8:0] write_pointer;
  logic [8:0] read_pointer;
  logic [9:0] stored;
  logic [2:0] read_pipe;      // read in the request register, in the macro, in the read data register
  logic [2:0] read_odd;
  logic [1:0] in_flight;
  logic       bypass;
  logic       stage_write;
  logic       read_issue;
  logic [9:0] stored_next;

  assign in_flight = 2'(read_pipe[0]) + 2'(read_pipe[1]) + 2'(read_pipe[2]);

  // The bypass is taken only when nothing older is stored or on its way to out_cdc.
  assign bypass      = in_valid && stored == 10'd0 && in_flight == 2'd0 && cdc_level != CDC_DEPTH;
  assign stage_write = in_valid && !bypass;

  // A read is issued only when out_cdc is sure to have room once the reads in flight have landed. A write to
  // the same macro wins, and the read is tried again in the next cycle.
  assign read_issue = stored != 10'd0 && cdc_level + 4'(in_flight) < CDC_DEPTH
                      && !(stage_write && write_pointer[0] == read_pointer[0]);
  assign stored_next = stored + 10'(stage_write) - 10'(read_issue);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      read_pointer  <= 9'd0;
      stored        <= 10'd0;
      read_pipe     <= 3'd0;
    end else begin
      if (stage_write)
        write_pointer <= write_pointer + 9'd1;
      if (read_issue)
        read_pointer <= read_pointer + 9'd1;
      stored    <= stored_next;
      read_pipe <= {read_pipe[1:0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    read_odd <= {read_odd[1:0], read_pointer[0]};
  end

  // STAGING MACROS
  // Even words in u_stg_ram0, odd words in u_stg_ram1.

  logic [1:0]   bank_write;
  logic [1:0]   bank_read;
  logic [127:0] read_data [2];

  assign bank_write = {stage_write && write_pointer[0], stage_write && !write_pointer[0]};
  assign bank_read  = {read_issue && read_pointer[0], read_issue && !read_pointer[0]};

  stg_ram u_stg_ram0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .access     (bank_write[0] || bank_read[0]),
    .write      (bank_write[0]),
    .address    (bank_write[0] ? write_pointer[8:1] : read_pointer[8:1]),
    .write_data (in_word),
    .read_data  (read_data[0])
  );

  stg_ram u_stg_ram1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .access     (bank_write[1] || bank_read[1]),
    .write      (bank_write[1]),
    .address    (bank_write[1] ? write_pointer[8:1] : read_pointer[8:1]),
    .write_data (in_word),
    .read_data  (read_data[1])
  );

  // TO OUT_CDC
  // The macros hold no last bit, so it is rebuilt from the header's size on the way out.

  logic       expect_header;
  logic [3:0] beats_left;

  assign cdc_write = bypass || read_pipe[2];
  assign cdc_word  = read_pipe[2] ? read_data[read_odd[2]] : in_word;
  assign cdc_last  = !expect_header && beats_left == 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_header <= 1'b1;
      beats_left    <= 4'd0;
    end else if (cdc_write) begin
      if (expect_header) begin
        expect_header <= 1'b0;
        beats_left    <= 4'((12'(cdc_word[10:0]) + 12'd127) >> 7);
      end else begin
        expect_header <= beats_left == 4'd1;
        beats_left    <= beats_left - 4'd1;
      end
    end
  end

  // ADMISSION CREDITS
  // A tile holds its worst-case packet from admission until its last word has left the packer. Tiles leave in
  // admission order, so their fallback enables wait in a short shift register.

  logic [5:0] reserved;
  logic [3:0] tile_fallback;
  logic [2:0] tiles;
  logic       tile_leaves;
  logic [2:0] tiles_kept;
  logic [5:0] reserved_next;

  assign tile_leaves   = in_valid && in_last;
  assign tiles_kept    = tiles - 3'(tile_leaves);
  assign reserved_next = reserved
                       + (tile_admit ? (admit_fallback_en ? WORST_RAW : WORST_CODED) : 6'd0)
                       - (tile_leaves ? (tile_fallback[0] ? WORST_RAW : WORST_CODED) : 6'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= 6'd0;
      tiles    <= 3'd0;
      admit_ok <= 1'b0;
    end else begin
      reserved <= reserved_next;
      tiles    <= tiles_kept + 3'(tile_admit);
      // The next tile's fallback enable is not known yet, so it is counted at its larger size. The sums are a
      // cycle old, which is safe because tiles are admitted at least 16 cycles apart.
      admit_ok <= 11'(stored) + 11'(reserved) + 11'(WORST_CODED) <= 11'(DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (tile_leaves)
      tile_fallback <= {1'b0, tile_fallback[3:1]};
    if (tile_admit)
      tile_fallback[tiles_kept[1:0]] <= admit_fallback_en;
  end

  // CHECKS
  // A check fails only on a known 0, since registers are unknown before the first reset in four-state simulation.

  tiles_bounded: assert property (@(posedge clk) disable iff (!rst_n)
    (tiles_kept + 3'(tile_admit) <= 3'd4) !== 1'b0);

  staging_bounded: assert property (@(posedge clk) disable iff (!rst_n)
    (stored <= DEPTH) !== 1'b0);

endmodule
