// Pixel capture, stripe framing, line-buffer writer and tile reader.
module tile_asm (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         config_rst_n,
  input  logic         fabric_reset_seen,
  input  logic         scan_en,

  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic [39:0]  pix_data,
  input  logic [1:0]   pix_type,
  input  logic         pix_first,
  input  logic         pix_last,

  input  logic         admit_ok,
  output logic         tile_admit,
  output logic         admit_fallback_en,

  output logic         tile_valid,
  output logic [639:0] tile_samples,
  output logic [19:0]  tile_attr
);

  localparam int FIFO_DEPTH = 4;
  localparam logic [18:0] CONFIG_RESET = {1'b1, 2'd0, 10'd1023, 6'd63};

  // PIXEL CAPTURE
  logic        capture_valid;
  logic        capture_ready;       // pix_ready at the capturing edge
  logic [39:0] capture_data;
  logic [1:0]  capture_type;
  logic        capture_first;
  logic        capture_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_ready <= 1'b0;
    end else begin
      capture_valid <= pix_valid;
      capture_ready <= pix_ready;
    end
  end

  always_ff @(posedge clk) begin
    capture_data <= pix_data;
    capture_type <= pix_type;
    capture_first <= pix_first;
    capture_last <= pix_last;
  end

  logic beat_taken;
  logic sample_beat;
  logic config_beat;

  assign beat_taken = capture_valid & capture_ready;
  assign sample_beat = beat_taken & (capture_type == 2'd0);
  assign config_beat = beat_taken & (capture_type == 2'd1);

  // CONFIGURATION
  logic [18:0] pending_config;
  logic [18:0] active_config;
  logic        stripe_start;

  assign stripe_start = sample_beat & capture_first;

  always_ff @(posedge clk or negedge config_rst_n) begin
    if (!config_rst_n) begin
      pending_config <= CONFIG_RESET;
      active_config <= CONFIG_RESET;
    end else begin
      if (config_beat) begin
        pending_config <= capture_data[18:0];
      end
      if (stripe_start) begin
        active_config <= pending_config;
      end
    end
  end

  logic [5:0] width_code;
  logic [9:0] height_code;
  logic [1:0] plane;
  logic       fallback_en;

  assign width_code = active_config[5:0];
  assign height_code = active_config[15:6];
  assign plane = active_config[17:16];
  assign fallback_en = active_config[18];

  // STRIPE FRAMING
  logic       in_stripe;
  logic [6:0] beat_count;
  logic [2:0] line_count;
  logic [9:0] band_count;
  logic       frame_set;

  logic       write_beat;
  logic [6:0] beat_index;
  logic [2:0] line_index;
  logic [9:0] band_index;
  logic       line_end;
  logic       band_end;
  logic       height_end;

  // A beat with pix_first is line 0 of band 0 and follows the pending width, which only matters from beat 1 on.
  assign write_beat = sample_beat & (capture_first | in_stripe);
  assign beat_index = capture_first ? 7'd0 : beat_count;
  assign line_index = capture_first ? 3'd0 : line_count;
  assign band_index = capture_first ? 10'd0 : band_count;
  assign line_end = ~capture_first & (beat_count == {width_code, 1'b1});
  assign band_end = write_beat & line_end & (line_count == 3'd7);
  assign height_end = band_end & (band_count == height_code);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_stripe <= 1'b0;
      beat_count <= 7'd0;
      line_count <= 3'd0;
      band_count <= 10'd0;
      frame_set <= 1'b0;
    end else if (write_beat) begin
      in_stripe <= ~(height_end | capture_last);
      beat_count <= line_end ? 7'd0 : beat_index + 7'd1;
      line_count <= line_end ? line_index + 3'd1 : line_index;
      band_count <= band_end ? band_index + 10'd1 : band_index;
      frame_set <= frame_set ^ band_end;
    end
  end

  // WRITE FIFO
  typedef struct packed {
    logic [39:0] data;
    logic        set;
    logic [1:0]  macro;
    logic [7:0]  word;
    logic        band_start;
  } write_entry_t;

  write_entry_t fifo_entry [FIFO_DEPTH];
  logic [1:0]   fifo_write_ptr;
  logic [1:0]   fifo_read_ptr;
  logic [2:0]   fifo_count;
  write_entry_t fifo_head;
  logic         fifo_pop;
  logic         writer_stall;
  logic [1:0]   set_full;

  assign fifo_head = fifo_entry[fifo_read_ptr];
  assign writer_stall = fifo_head.band_start & set_full[fifo_head.set];
  assign fifo_pop = (fifo_count != 3'd0) & ~writer_stall;

  for (genvar slot = 0; slot < FIFO_DEPTH; slot++) begin : g_fifo
    logic         entry_clk;
    write_entry_t entry;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_beat & (fifo_write_ptr == slot)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= '{
        data: capture_data,
        set: frame_set,
        macro: line_index[1:0],
        word: {line_index[2], beat_index},
        band_start: (line_index == 3'd0) & (beat_index == 7'd0)
      };
    end

    assign fifo_entry[slot] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_ptr <= 2'd0;
      fifo_read_ptr <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      fifo_write_ptr <= fifo_write_ptr + {1'b0, write_beat};
      fifo_read_ptr <= fifo_read_ptr + {1'b0, fifo_pop};
      fifo_count <= fifo_count + {2'd0, write_beat} - {2'd0, fifo_pop};
    end
  end

  // PIXEL READY
  // Ready assumes no further pops, and counts the beat in capture and the one that the current ready may still take.
  logic [2:0] fifo_claim;

  assign fifo_claim = fifo_count - {2'd0, fifo_pop} + {2'd0, write_beat} + {2'd0, pix_ready};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_ready <= 1'b0;
    end else begin
      pix_ready <= ~fabric_reset_seen & (fifo_claim < 3'(FIFO_DEPTH));
    end
  end

  // BAND DESCRIPTORS
  typedef struct packed {
    logic       fallback_en;
    logic [1:0] plane;
    logic [9:0] band_row;
    logic [5:0] width_code;
  } band_t;

  band_t      band_queue [2];
  logic       band_write_ptr;
  logic       band_read_ptr;
  logic [1:0] band_count_queued;
  logic [3:0] band_wait;            // cycles A+1 to A+4 of the newest band
  band_t      band_head;
  logic       band_startable;
  logic       band_pop;

  always_ff @(posedge clk) begin
    if (band_end) begin
      band_queue[band_write_ptr] <= '{
        fallback_en: fallback_en,
        plane: plane,
        band_row: band_count,
        width_code: width_code
      };
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_write_ptr <= 1'b0;
      band_read_ptr <= 1'b0;
      band_count_queued <= 2'd0;
      band_wait <= 4'd0;
    end else begin
      band_write_ptr <= band_write_ptr ^ band_end;
      band_read_ptr <= band_read_ptr ^ band_pop;
      band_count_queued <= band_count_queued + {1'b0, band_end} - {1'b0, band_pop};
      band_wait <= {band_wait[2:0], band_end};
    end
  end

  // The first tile of a band starts at A + 6, so a band queued alone waits out band_wait.
  assign band_head = band_queue[band_read_ptr];
  assign band_startable = (band_count_queued == 2'd2) | ((band_count_queued == 2'd1) & (band_wait == 4'd0));

  // SET OWNERSHIP
  logic read_set;
  logic tile_set;
  logic tile_last;
  logic release_set;
  logic [5:0] phase;                // cycles c0 to c5 of the current tile

  assign release_set = phase[2] & tile_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_full <= 2'b00;
    end else begin
      for (int set = 0; set < 2; set++) begin
        if (band_end && frame_set == 1'(set)) begin
          set_full[set] <= 1'b1;
        end else if (release_set && tile_set == 1'(set)) begin
          set_full[set] <= 1'b0;
        end
      end
    end
  end

  // TILE READER
  logic [3:0] issue_gap;
  logic [5:0] next_col;
  logic [5:0] tile_col;
  logic       issue;
  logic       band_last_tile;

  assign issue = band_startable & (issue_gap == 4'd0) & admit_ok;
  assign band_last_tile = (next_col == band_head.width_code);
  assign band_pop = issue & band_last_tile;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_gap <= 4'd0;
      next_col <= 6'd0;
      read_set <= 1'b0;
      tile_admit <= 1'b0;
      phase <= 6'd0;
      tile_valid <= 1'b0;
    end else begin
      if (issue) begin
        issue_gap <= 4'd15;
      end else if (issue_gap != 4'd0) begin
        issue_gap <= issue_gap - 4'd1;
      end
      if (issue) begin
        next_col <= band_last_tile ? 6'd0 : next_col + 6'd1;
      end
      read_set <= read_set ^ band_pop;
      tile_admit <= issue;
      phase <= {phase[4:0], issue};
      tile_valid <= phase[5];
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      tile_set <= read_set;
      tile_col <= next_col;
      tile_last <= band_last_tile;
      tile_attr <= {
        (band_head.band_row == 10'd0) & (next_col == 6'd0),
        band_head.fallback_en,
        band_head.plane,
        band_head.band_row,
        next_col
      };
    end
  end

  assign admit_fallback_en = tile_attr[18];

  // LINE BUFFERS
  // Reads c0 to c3 take words 2t and 2t+1 of lines m, then of lines m+4.
  logic       read_request;
  logic       read_request_set;
  logic [7:0] read_word;
  logic [39:0] read_data [8];

  assign read_request = issue | phase[0] | phase[1] | phase[2];
  assign read_request_set = issue ? read_set : tile_set;
  assign read_word = issue ? {1'b0, next_col, 1'b0} : {phase[1] | phase[2], tile_col, phase[0] | phase[2]};

  for (genvar ram = 0; ram < 8; ram++) begin : g_ram
    localparam logic SET = 1'(ram / 4);
    localparam logic [1:0] MACRO = 2'(ram % 4);

    logic write_en;
    logic read_en;

    assign write_en = fifo_pop & (fifo_head.set == SET) & (fifo_head.macro == MACRO);
    assign read_en = read_request & (read_request_set == SET);

    lb_ram u_lb_ram (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write_en   (write_en),
      .write_addr (fifo_head.word),
      .write_data (fifo_head.data),
      .read_en    (read_en),
      .read_addr  (read_word),
      .read_data  (read_data[ram])
    );
  end

  // TILE REGISTER
  // Read p lands in the tile register at c3 + p, as rows m (p < 2) or m + 4 and columns 0 to 3 (p even) or 4 to 7.
  for (genvar piece = 0; piece < 4; piece++) begin : g_piece
    logic piece_clk;

    clock_gate u_piece_gate (
      .clk         (clk),
      .enable      (phase[2 + piece]),
      .test_enable (scan_en),
      .gated_clk   (piece_clk)
    );

    for (genvar macro = 0; macro < 4; macro++) begin : g_macro
      localparam int ROW = macro + 4 * (piece / 2);
      localparam int OFFSET = 10 * (8 * ROW + 4 * (piece % 2));

      logic [39:0] quarter_row;

      always_ff @(posedge piece_clk) begin
        quarter_row <= tile_set ? read_data[4 + macro] : read_data[macro];
      end

      assign tile_samples[OFFSET +: 40] = quarter_row;
    end
  end

  // CHECKS
  fifo_bound: assert property (@(posedge clk) disable iff (!rst_n)
    (fifo_count <= 3'(FIFO_DEPTH)) !== 1'b0);
  queue_bound: assert property (@(posedge clk) disable iff (!rst_n)
    (!(band_end && band_count_queued == 2'd2 && !band_pop)) !== 1'b0);
  issue_full: assert property (@(posedge clk) disable iff (!rst_n)
    (!issue || set_full[read_set]) !== 1'b0);

endmodule
