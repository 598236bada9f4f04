// Unit testbench of the back end, driven by a stub of the two tile streams at any N_ORDERS.
`timescale 1ps/1ps
module back_end_tb;

  parameter int N_ORDERS = 10;

  localparam int CORE_PERIOD = 909;
  localparam int FABRIC_PERIOD = 1250;

  // CLOCKS AND RESETS

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic core_reset_seen = 1'b1;
  logic scan_en = 1'b0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #317;
    forever #(FABRIC_PERIOD / 2) clk_fabric = ~clk_fabric;
  end

  // STREAM STUB SIGNALS

  logic        stats_valid = 1'b0;
  logic        stats_first = 1'b0;
  logic [47:0] stats_coef;
  logic [19:0] stats_attr;
  logic        code_valid = 1'b0;
  logic        code_first = 1'b0;
  logic [47:0] code_coef;
  logic [39:0] code_sample;
  logic        tile_admit = 1'b0;
  logic        admit_fallback_en = 1'b0;
  logic        admit_ok;

  // BACK END

  logic         result_valid;
  logic [39:0]  result_orders;
  logic [10:0]  result_size;
  logic         result_raw;
  logic [1:0]   result_plane;
  logic [9:0]   result_band_row;
  logic [5:0]   result_tile_col;
  logic [127:0] header_word;
  logic         word_valid;
  logic         word_first;
  logic         word_last;
  logic [63:0]  word_value;
  logic [19:0]  word_length;
  logic         packed_valid;
  logic [127:0] packed_word;
  logic         packed_last;
  logic [3:0]   cdc_level;
  logic         cdc_write;
  logic [127:0] cdc_word;
  logic         cdc_last;
  logic         read_valid;
  logic [127:0] read_word;
  logic         read_last;
  logic         read_take;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tlast;

  band_stats #(.N_ORDERS(N_ORDERS)) u_band_stats (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .stats_valid     (stats_valid),
    .stats_first     (stats_first),
    .stats_coef      (stats_coef),
    .stats_attr      (stats_attr),
    .result_valid    (result_valid),
    .result_orders   (result_orders),
    .result_size     (result_size),
    .result_raw      (result_raw),
    .result_plane    (result_plane),
    .result_band_row (result_band_row),
    .result_tile_col (result_tile_col)
  );

  eg_coder u_eg_coder (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .result_valid    (result_valid),
    .result_orders   (result_orders),
    .result_size     (result_size),
    .result_raw      (result_raw),
    .result_plane    (result_plane),
    .result_band_row (result_band_row),
    .result_tile_col (result_tile_col),
    .code_valid      (code_valid),
    .code_first      (code_first),
    .code_coef       (code_coef),
    .code_sample     (code_sample),
    .header_word     (header_word),
    .word_valid      (word_valid),
    .word_first      (word_first),
    .word_last       (word_last),
    .word_value      (word_value),
    .word_length     (word_length)
  );

  bit_packer u_bit_packer (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .header_word (header_word),
    .word_valid  (word_valid),
    .word_first  (word_first),
    .word_last   (word_last),
    .word_value  (word_value),
    .word_length (word_length),
    .out_valid   (packed_valid),
    .out_word    (packed_word),
    .out_last    (packed_last)
  );

  out_stage u_out_stage (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .in_valid          (packed_valid),
    .in_word           (packed_word),
    .in_last           (packed_last),
    .tile_admit        (tile_admit),
    .admit_fallback_en (admit_fallback_en),
    .admit_ok          (admit_ok),
    .cdc_level         (cdc_level),
    .cdc_write         (cdc_write),
    .cdc_word          (cdc_word),
    .cdc_last          (cdc_last)
  );

  out_cdc u_out_cdc (
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .write_en        (cdc_write),
    .write_word      (cdc_word),
    .write_last      (cdc_last),
    .write_level     (cdc_level),
    .clk_fabric      (clk_fabric),
    .fabric_rst_n    (fabric_rst_n),
    .core_reset_seen (core_reset_seen),
    .read_valid      (read_valid),
    .read_word       (read_word),
    .read_last       (read_last),
    .read_take       (read_take)
  );

  axis_out u_axis_out (
    .clk             (clk_fabric),
    .rst_n           (fabric_rst_n),
    .core_reset_seen (core_reset_seen),
    .read_valid      (read_valid),
    .read_word       (read_word),
    .read_last       (read_last),
    .read_take       (read_take),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tlast    (m_axis_tlast)
  );

  // REFERENCE MODEL
  // Written from the interface note's code rules, with the window of N_ORDERS orders.

  typedef logic [127:0] beat_t;

  typedef struct {
    int          coef[64];
    int          sample[64];
    logic [19:0] attr;
    longint      c0;
    realtime     c0_time;
  } tile_t;

  function automatic int floor_log2(int value);
    int result;
    result = -1;
    while (value > 0) begin
      value = value >> 1;
      result++;
    end
    return result;
  endfunction

  function automatic int zigzag(int value);
    return value >= 0 ? 2 * value : -2 * value - 1;
  endfunction

  function automatic int code_length(int u, int order);
    return 2 * floor_log2(u + (1 << order)) - order + 1;
  endfunction

  function automatic int band_start(int band);
    return band < 3 ? 16 * band : band < 6 ? 48 + 4 * (band - 3) : 60 + band - 6;
  endfunction

  function automatic int band_size(int band);
    return band < 3 ? 16 : band < 6 ? 4 : 1;
  endfunction

  function automatic int window_base(int previous);
    int base;
    base = previous - N_ORDERS / 2;
    if (base < 0)
      base = 0;
    if (base > 16 - N_ORDERS)
      base = 16 - N_ORDERS;
    return base;
  endfunction

  int      previous_order[10];
  beat_t   expected[$][$];
  realtime expected_c0_time[$];

  task automatic model_tile(tile_t tile);
    int    order[10];
    int    size;
    bit    raw;
    bit    bits[$];
    beat_t packet[$];
    beat_t header;
    size = 0;
    for (int band = 0; band < 10; band++) begin
      int base;
      int best_sum;
      base = window_base(tile.attr[19] ? 3 : previous_order[band]);
      best_sum = -1;
      for (int k = base; k < base + N_ORDERS; k++) begin
        int sum;
        sum = 0;
        for (int i = 0; i < band_size(band); i++)
          sum += code_length(zigzag(tile.coef[band_start(band) + i]), k);
        if (best_sum < 0 || sum < best_sum) begin
          best_sum = sum;
          order[band] = k;
        end
      end
      previous_order[band] = order[band];
      size += best_sum;
    end
    raw = tile.attr[18] && size >= 640;
    if (raw)
      size = 640;

    header = '0;
    header[10:0] = 11'(size);
    header[11] = raw;
    header[13:12] = tile.attr[17:16];
    header[19:14] = tile.attr[5:0];
    header[29:20] = tile.attr[15:6];
    for (int band = 0; band < 10; band++)
      header[32 + 4 * band +: 4] = 4'(order[band]);
    packet.push_back(header);

    if (raw) begin
      for (int i = 0; i < 64; i++)
        for (int b = 9; b >= 0; b--)
          bits.push_back(tile.sample[i][b]);
    end else begin
      for (int band = 0; band < 10; band++)
        for (int i = 0; i < band_size(band); i++) begin
          int u;
          int value;
          u = zigzag(tile.coef[band_start(band) + i]);
          value = u + (1 << order[band]);
          for (int b = code_length(u, order[band]) - 1; b >= 0; b--)
            bits.push_back(b < 31 ? value[b] : 1'b0);
        end
    end
    if (bits.size() != size)
      $fatal(1, "model: %0d payload bits for a size of %0d", bits.size(), size);
    for (int beat = 0; beat < (size + 127) / 128; beat++) begin
      beat_t payload;
      payload = '0;
      for (int n = 0; n < 128; n++)
        if (128 * beat + n < size)
          payload[127 - n] = bits[128 * beat + n];
      packet.push_back(payload);
    end
    expected.push_back(packet);
    expected_c0_time.push_back(tile.c0_time);
  endtask

  // TILE CONTENTS
  // Kinds: 0 small, 1 moderate, 2 full-range noise, 3 large coarse bands, 4 mixed magnitudes, 5 every coefficient
  // at its most negative limit.

  function automatic int random_between(int low, int high);
    return int'($urandom_range(high - low)) + low;
  endfunction

  function automatic tile_t make_tile(int kind, bit first, bit fallback_en, int column, int row);
    tile_t tile;
    for (int i = 0; i < 64; i++) begin
      int limit;
      int magnitude;
      bit diagonal;
      diagonal = (i >= 32 && i < 48) || (i >= 56 && i < 60) || i == 62;
      limit = diagonal ? 2046 : 1023;
      case (kind)
        0:       magnitude = 2;
        1:       magnitude = 40;
        2:       magnitude = limit;
        3:       magnitude = i < 48 ? 1 : 300;
        default: magnitude = 1 << random_between(0, 11);
      endcase
      if (magnitude > limit)
        magnitude = limit;
      tile.coef[i] = random_between(-magnitude, magnitude);
      if (kind == 5)
        tile.coef[i] = -limit;
      if (i == 63)
        tile.coef[i] = kind == 5 ? 1023 : random_between(0, magnitude);
      tile.sample[i] = random_between(0, 1023);
    end
    tile.attr = {first, fallback_en, 2'(random_between(0, 3)), 10'(row), 6'(column)};
    return tile;
  endfunction

  // STREAM STUB
  // A tile is admitted at c0 when admit_ok was 1 in the cycle before. Its statistics stream runs in c8 to c23 and
  // its coder stream in c28 to c43.

  longint cycle = 0;
  longint last_c0 = -100;
  tile_t  active[$];
  int     tiles_left = 0;
  int     tile_gap = 0;
  int     tile_kind = -1;
  bit     tile_fallback_en = 1'b1;
  bit     every_tile_first = 1'b0;
  int     column = 0;
  int     row = 0;

  always @(posedge clk_core) begin
    automatic tile_t tile;
    automatic bit    admitted = 1'b0;
    cycle++;

    if (core_rst_n && tiles_left > 0 && admit_ok && cycle - last_c0 >= 16 + tile_gap) begin
      tile = make_tile(tile_kind >= 0 ? tile_kind : random_between(0, 5),
                       every_tile_first || (column == 0 && row == 0), tile_fallback_en, column, row);
      tile.c0 = cycle;
      tile.c0_time = $realtime;
      model_tile(tile);
      active.push_back(tile);
      last_c0 = cycle;
      tiles_left--;
      admitted = 1'b1;
      column = (column + 1) % 64;
      if (column == 0)
        row = (row + 1) % 4;
    end
    tile_admit <= admitted;
    admit_fallback_en <= admitted && tile.attr[18];

    stats_valid <= 1'b0;
    stats_first <= 1'b0;
    stats_coef <= 'x;
    stats_attr <= 'x;
    code_valid <= 1'b0;
    code_first <= 1'b0;
    code_coef <= 'x;
    code_sample <= 'x;
    foreach (active[a]) begin
      automatic longint stats_cycle = cycle - active[a].c0 - 8;
      automatic longint code_cycle = cycle - active[a].c0 - 28;
      if (stats_cycle >= 0 && stats_cycle < 16) begin
        stats_valid <= 1'b1;
        stats_first <= stats_cycle == 0;
        stats_attr <= active[a].attr;
        for (int lane = 0; lane < 4; lane++)
          stats_coef[12 * lane +: 12] <= 12'(active[a].coef[4 * stats_cycle + lane]);
      end
      if (code_cycle >= 0 && code_cycle < 16) begin
        code_valid <= 1'b1;
        code_first <= code_cycle == 0;
        for (int lane = 0; lane < 4; lane++) begin
          code_coef[12 * lane +: 12] <= 12'(active[a].coef[4 * code_cycle + lane]);
          code_sample[10 * lane +: 10] <= 10'(active[a].sample[4 * code_cycle + lane]);
        end
      end
    end
    while (active.size() > 0 && cycle - active[0].c0 > 50)
      void'(active.pop_front());
  end

  // OUTPUT CHECK

  int      ready_percent = 100;
  int      beat_index = 0;
  int      packets_done = 0;
  int      errors = 0;
  real     worst_latency = 0.0;
  int      run_first_packet = 0;
  int      run_last_packet = 0;
  realtime first_header_time;
  realtime last_header_time;

  always @(posedge clk_fabric) begin
    m_axis_tready <= $urandom_range(99) < ready_percent;
  end

  always @(posedge clk_fabric) begin
    if (fabric_rst_n && m_axis_tvalid && m_axis_tready) begin
      if (expected.size() == 0) begin
        $error("beat %h with no packet expected", m_axis_tdata);
        errors++;
      end else begin
        automatic beat_t want = expected[0][beat_index];
        automatic bit    want_last = beat_index == expected[0].size() - 1;
        if (m_axis_tdata !== want || m_axis_tlast !== want_last) begin
          $error("packet %0d beat %0d: %h last %b, expected %h last %b", packets_done, beat_index,
                 m_axis_tdata, m_axis_tlast, want, want_last);
          errors++;
        end
        if (beat_index == 0) begin
          automatic real latency = ($realtime - expected_c0_time[0]) / CORE_PERIOD;
          if (latency > worst_latency)
            worst_latency = latency;
          if (packets_done == run_first_packet)
            first_header_time = $realtime;
          last_header_time = $realtime;
        end
        beat_index++;
        if (want_last) begin
          beat_index = 0;
          packets_done++;
          void'(expected.pop_front());
          void'(expected_c0_time.pop_front());
        end
      end
    end
  end

  // RUNS

  task automatic run(string name, int tiles, int gap, int kind, bit fallback_en, int ready);
    worst_latency = 0.0;
    run_first_packet = packets_done;
    run_last_packet = packets_done + tiles;
    tiles_left = tiles;
    tile_gap = gap;
    tile_kind = kind;
    tile_fallback_en = fallback_en;
    ready_percent = ready;
    wait (tiles_left == 0);
    fork
      wait (packets_done == run_last_packet);
      begin
        #(200_000 + tiles * 100_000);
        $error("%s: %0d of %0d packets before the timeout", name, packets_done - run_first_packet, tiles);
        errors++;
      end
    join_any
    disable fork;
    $display("RUN %-12s %4d tiles, worst latency %5.2f cycles, header spacing %5.2f cycles", name, tiles,
             worst_latency, (last_header_time - first_header_time) / (tiles - 1) / CORE_PERIOD);
    repeat (20) @(posedge clk_core);
  endtask

  initial begin
    for (int band = 0; band < 10; band++)
      previous_order[band] = 3;
    repeat (30) @(posedge clk_core);
    @(posedge clk_fabric);
    fabric_rst_n <= 1'b1;
    core_reset_seen <= 1'b0;
    @(posedge clk_core);
    core_rst_n <= 1'b1;
    repeat (5) @(posedge clk_core);

    run("full_rate", 300, 0, -1, 1'b1, 100);
    run("small", 100, 0, 0, 1'b1, 100);
    run("noise", 100, 0, 2, 1'b1, 100);
    run("worst_coded", 60, 0, 5, 1'b0, 100);
    run("no_fallback", 200, 0, -1, 1'b0, 100);
    run("backpressure", 300, 0, -1, 1'b1, 35);
    run("bp_coded", 150, 0, -1, 1'b0, 25);
    run("gaps", 100, 7, -1, 1'b1, 100);
    every_tile_first = 1'b1;
    run("first_worst", 80, 0, 5, 1'b0, 100);
    run("first_mixed", 100, 0, -1, 1'b1, 100);
    every_tile_first = 1'b0;
    run("after_first", 50, 0, -1, 1'b1, 100);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

  initial begin
    #2_000_000_000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
