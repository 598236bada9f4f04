// Untimed reference model of the tile coder, its packets and their decoder.
`timescale 1ns/1ps
package fbc_model_pkg;

  // CONSTANTS
  localparam int TILE_SAMPLES = 64;
  localparam int BANDS = 10;
  localparam int ORDERS = 10;                  // orders evaluated per band
  localparam int START_ORDER = 3;
  localparam int RAW_BITS = 640;
  localparam int MAX_BEATS = 13;              // header and up to 12 payload beats

  // CONFIGURATION BEAT
  typedef struct packed {
    logic [5:0] width_code;
    logic [9:0] height_code;
    logic [1:0] plane;
    logic       fallback_en;
  } config_t;

  localparam config_t CONFIG_AFTER_RESET = '{width_code: 6'd63, height_code: 10'd1023, plane: 2'd0,
                                             fallback_en: 1'b1};

  function automatic config_t config_from_data(logic [39:0] data);
    config_t c;
    c.width_code = data[5:0];
    c.height_code = data[15:6];
    c.plane = data[17:16];
    c.fallback_en = data[18];
    return c;
  endfunction

  function automatic logic [39:0] config_to_data(config_t c);
    logic [39:0] data;
    data = '0;
    data[5:0] = c.width_code;
    data[15:6] = c.height_code;
    data[17:16] = c.plane;
    data[18] = c.fallback_en;
    return data;
  endfunction

  function automatic config_t make_config(int width, int height, int plane, bit fallback_en);
    config_t c;
    c.width_code = 6'(width / 8 - 1);
    c.height_code = 10'(height / 8 - 1);
    c.plane = 2'(plane);
    c.fallback_en = fallback_en;
    return c;
  endfunction

  // BAND LAYOUT
  function automatic int band_start(int band);
    case (band)
      0: return 0;
      1: return 16;
      2: return 32;
      3: return 48;
      4: return 52;
      5: return 56;
      6: return 60;
      7: return 61;
      8: return 62;
      default: return 63;
    endcase
  endfunction

  function automatic int band_size(int band);
    if (band < 3)
      return 16;
    if (band < 6)
      return 4;
    return 1;
  endfunction

  // CODE LENGTHS
  function automatic int floor_log2(int value);
    int result;
    result = 0;
    while ((value >> (result + 1)) != 0)
      result++;
    return result;
  endfunction

  function automatic int zigzag(int value);
    return (value >= 0) ? 2 * value : -2 * value - 1;
  endfunction

  function automatic int unzigzag(int u);
    return (u % 2 == 0) ? u / 2 : -(u + 1) / 2;
  endfunction

  function automatic int code_length(int u, int order);
    return 2 * floor_log2(u + (1 << order)) - order + 1;
  endfunction

  function automatic int window_base(int previous);
    int base;
    base = previous - ORDERS / 2;
    if (base < 0)
      base = 0;
    if (base > 16 - ORDERS)
      base = 16 - ORDERS;
    return base;
  endfunction

  // TILE
  // Samples in raster order, coefficients in coding order.
  class fbc_tile;
    int sample[TILE_SAMPLES];
    int coef[TILE_SAMPLES];
    int band_row;
    int tile_col;
    int plane;
    bit fallback_en;
    bit first_of_stripe;
    int stripe;                               // stripes started since the model's creation
    longint complete_cycle;                   // core edge that took the band's last beat

    // Forward three-level Haar lifting.
    function void transform();
      int block[8][8];
      int low[8][4];
      int high[8][4];
      int ll[4][4];
      int hl[4][4];
      int lh[4][4];
      int hh[4][4];
      int n;
      int half;
      int a;
      int b;
      int d;
      for (int r = 0; r < 8; r++)
        for (int c = 0; c < 8; c++)
          block[r][c] = sample[8 * r + c];

      n = 8;
      for (int level = 1; level <= 3; level++) begin
        half = n / 2;

        // rows
        for (int r = 0; r < n; r++)
          for (int i = 0; i < half; i++) begin
            a = block[r][2 * i];
            b = block[r][2 * i + 1];
            d = a - b;
            low[r][i] = b + (d >>> 1);
            high[r][i] = d;
          end

        // columns
        for (int i = 0; i < half; i++)
          for (int j = 0; j < half; j++) begin
            a = low[2 * j][i];
            b = low[2 * j + 1][i];
            d = a - b;
            ll[j][i] = b + (d >>> 1);
            lh[j][i] = d;
            a = high[2 * j][i];
            b = high[2 * j + 1][i];
            d = a - b;
            hl[j][i] = b + (d >>> 1);
            hh[j][i] = d;
          end

        // bands of this level in coding order
        for (int j = 0; j < half; j++)
          for (int i = 0; i < half; i++) begin
            coef[band_start(3 * (level - 1)) + half * j + i] = hl[j][i];
            coef[band_start(3 * (level - 1) + 1) + half * j + i] = lh[j][i];
            coef[band_start(3 * (level - 1) + 2) + half * j + i] = hh[j][i];
          end

        for (int j = 0; j < half; j++)
          for (int i = 0; i < half; i++)
            block[j][i] = ll[j][i];
        n = half;
      end
      coef[63] = block[0][0];
    endfunction

    // Inverse lifting, level 3 back to level 1, columns before rows.
    function void inverse();
      int block[8][8];
      int low[8][4];
      int high[8][4];
      int n;
      int half;
      int b;
      int s;
      int d;
      block[0][0] = coef[63];
      for (int level = 3; level >= 1; level--) begin
        half = 8 >> level;
        n = 2 * half;

        // columns
        for (int i = 0; i < half; i++)
          for (int j = 0; j < half; j++) begin
            s = block[j][i];
            d = coef[band_start(3 * (level - 1) + 1) + half * j + i];
            b = s - (d >>> 1);
            low[2 * j + 1][i] = b;
            low[2 * j][i] = b + d;
            s = coef[band_start(3 * (level - 1)) + half * j + i];
            d = coef[band_start(3 * (level - 1) + 2) + half * j + i];
            b = s - (d >>> 1);
            high[2 * j + 1][i] = b;
            high[2 * j][i] = b + d;
          end

        // rows
        for (int r = 0; r < n; r++)
          for (int i = 0; i < half; i++) begin
            b = low[r][i] - (high[r][i] >>> 1);
            block[r][2 * i + 1] = b;
            block[r][2 * i] = b + high[r][i];
          end
      end
      for (int r = 0; r < 8; r++)
        for (int c = 0; c < 8; c++)
          sample[8 * r + c] = block[r][c];
    endfunction
  endclass

  // PACKET
  class fbc_packet;
    logic [127:0] beat[MAX_BEATS];
    int beats;                                // header included
    int size;
    bit raw;
    int order[BANDS];
    int fill;                                 // payload bits written so far
    fbc_tile tile;

    function new();
      for (int i = 0; i < MAX_BEATS; i++)
        beat[i] = '0;
      beats = 0;
      fill = 0;
    endfunction

    // Payload bit n goes to bit 127 - n mod 128 of payload beat n / 128.
    function void put_bits(int value, int length);
      for (int i = length - 1; i >= 0; i--) begin
        beat[1 + fill / 128][127 - fill % 128] = 1'((value >> i) & 1);
        fill++;
      end
    endfunction
  endclass

  // CODER
  // Keeps the previous orders across tiles, as the block does.
  class fbc_coder;
    int previous[BANDS];

    function new();
      reset();
    endfunction

    function void reset();
      for (int b = 0; b < BANDS; b++)
        previous[b] = START_ORDER;
    endfunction

    function fbc_packet encode(fbc_tile tile);
      fbc_packet packet;
      int total;
      int base;
      int sum;
      int best;
      int best_sum;
      int u;
      int k;
      packet = new();
      packet.tile = tile;
      tile.transform();

      // order choice
      total = 0;
      for (int band = 0; band < BANDS; band++) begin
        base = window_base(tile.first_of_stripe ? START_ORDER : previous[band]);
        best = base;
        best_sum = 0;
        for (int order = base; order < base + ORDERS; order++) begin
          sum = 0;
          for (int i = 0; i < band_size(band); i++)
            sum += code_length(zigzag(tile.coef[band_start(band) + i]), order);
          if (order == base || sum < best_sum) begin
            best = order;
            best_sum = sum;
          end
        end
        packet.order[band] = best;
        previous[band] = best;
        total += best_sum;
      end

      packet.raw = tile.fallback_en && total >= RAW_BITS;
      packet.size = packet.raw ? RAW_BITS : total;
      packet.beats = 1 + (packet.size + 127) / 128;

      // header
      packet.beat[0][10:0] = 11'(packet.size);
      packet.beat[0][11] = packet.raw;
      packet.beat[0][13:12] = 2'(tile.plane);
      packet.beat[0][19:14] = 6'(tile.tile_col);
      packet.beat[0][29:20] = 10'(tile.band_row);
      for (int band = 0; band < BANDS; band++)
        packet.beat[0][32 + 4 * band +: 4] = 4'(packet.order[band]);

      // payload
      if (packet.raw) begin
        for (int i = 0; i < TILE_SAMPLES; i++)
          packet.put_bits(tile.sample[i], 10);
      end else begin
        for (int band = 0; band < BANDS; band++) begin
          k = packet.order[band];
          for (int i = 0; i < band_size(band); i++) begin
            u = zigzag(tile.coef[band_start(band) + i]);
            packet.put_bits(u + (1 << k), code_length(u, k));
          end
        end
      end
      return packet;
    endfunction
  endclass

  // DECODER
  // Rebuilds the 64 samples from the beats of one packet as a receiver would.
  class fbc_decoder;
    logic [127:0] beat[MAX_BEATS];
    int beats;
    int position;
    int sample[TILE_SAMPLES];
    string error;

    function int next_bit();
      int value;
      if (position >= 128 * (beats - 1)) begin
        position++;
        return 0;
      end
      value = int'(beat[1 + position / 128][127 - position % 128]);
      position++;
      return value;
    endfunction

    function int read_bits(int length);
      int value;
      value = 0;
      for (int i = 0; i < length; i++)
        value = (value << 1) | next_bit();
      return value;
    endfunction

    // Returns 1 when the packet decodes cleanly; error says why not.
    function bit decode();
      fbc_tile tile;
      int size;
      int raw;
      int order;
      int zeros;
      int m;
      tile = new();
      error = "";
      position = 0;
      size = int'(beat[0][10:0]);
      raw = int'(beat[0][11]);
      if (beats != 1 + (size + 127) / 128) begin
        error = $sformatf("packet has %0d beats, size %0d needs %0d", beats, size, 1 + (size + 127) / 128);
        return 0;
      end
      if (beat[0][31:30] != 0 || beat[0][127:72] != 0) begin
        error = "header has nonzero spare bits";
        return 0;
      end
      if (raw) begin
        if (size != RAW_BITS) begin
          error = $sformatf("raw tile with size %0d", size);
          return 0;
        end
        for (int i = 0; i < TILE_SAMPLES; i++)
          sample[i] = read_bits(10);
      end else begin
        for (int band = 0; band < BANDS; band++) begin
          order = int'(beat[0][32 + 4 * band +: 4]);
          for (int i = 0; i < band_size(band); i++) begin
            zeros = 0;
            while (next_bit() == 0) begin
              zeros++;
              if (zeros > 24) begin
                error = $sformatf("band %0d coefficient %0d has a prefix over 24 zeros", band, i);
                return 0;
              end
            end
            m = 1;
            m = (m << (zeros + order)) | read_bits(zeros + order);
            tile.coef[band_start(band) + i] = unzigzag(m - (1 << order));
          end
        end
        if (position != size) begin
          error = $sformatf("codewords take %0d bits, header says %0d", position, size);
          return 0;
        end
        tile.inverse();
        for (int i = 0; i < TILE_SAMPLES; i++)
          sample[i] = tile.sample[i];
      end

      // padding
      while (position < 128 * (beats - 1))
        if (next_bit() != 0) begin
          error = $sformatf("padding bit %0d is not 0", position - 1);
          return 0;
        end
      return 1;
    endfunction
  endclass

  // STRIPE FRAMING
  // Takes every accepted beat and hands out the tiles of each completed band.
  class fbc_framer;
    config_t pending;
    config_t active;
    bit in_stripe;
    int line;
    int column;                               // next sample's column in the line
    int band_sample[8][512];
    fbc_tile done[$];
    int bands_done;
    int bands_dropped;
    int stripes;

    function new();
      reset(1'b1);
    endfunction

    function void reset(bit clear_config);
      if (clear_config) begin
        pending = CONFIG_AFTER_RESET;
        active = CONFIG_AFTER_RESET;
      end
      in_stripe = 0;
      line = 0;
      column = 0;
      done.delete();
    endfunction

    function int width();
      return 8 * (int'(active.width_code) + 1);
    endfunction

    function int height();
      return 8 * (int'(active.height_code) + 1);
    endfunction

    function void end_stripe();
      if (in_stripe && (line % 8 != 0 || column != 0))
        bands_dropped++;
      in_stripe = 0;
    endfunction

    function void accept(logic [1:0] kind, logic [39:0] data, bit first, bit last, longint cycle);
      fbc_tile tile;
      if (kind == 2'd1) begin
        pending = config_from_data(data);
        return;
      end
      if (kind != 2'd0)
        return;

      // stripe start
      if (first) begin
        end_stripe();
        active = pending;
        in_stripe = 1;
        stripes++;
        line = 0;
        column = 0;
      end
      if (!in_stripe)
        return;

      // write four samples
      for (int i = 0; i < 4; i++)
        band_sample[line % 8][column + i] = int'(data[10 * i +: 10]);
      column += 4;
      if (column == width()) begin
        column = 0;
        line++;
        if (line % 8 == 0) begin
          for (int t = 0; t < width() / 8; t++) begin
            tile = new();
            for (int r = 0; r < 8; r++)
              for (int c = 0; c < 8; c++)
                tile.sample[8 * r + c] = band_sample[r][8 * t + c];
            tile.band_row = line / 8 - 1;
            tile.tile_col = t;
            tile.plane = int'(active.plane);
            tile.fallback_en = active.fallback_en;
            tile.first_of_stripe = (line == 8 && t == 0);
            tile.stripe = stripes;
            tile.complete_cycle = cycle;
            done.push_back(tile);
          end
          bands_done++;
        end
        if (line == height())
          in_stripe = 0;
      end

      // early end
      if (last)
        end_stripe();
    endfunction
  endclass

endpackage
