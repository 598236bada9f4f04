// Known answers and round trips for the reference model alone.
`timescale 1ns/1ps
module fbc_model_test;
  import fbc_model_pkg::*;

  int errors = 0;
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("MODEL ERROR: %s", message);
    end
  endfunction

  function automatic fbc_tile flat_tile(int value);
    fbc_tile tile;
    tile = new();
    for (int i = 0; i < TILE_SAMPLES; i++)
      tile.sample[i] = value;
    tile.first_of_stripe = 1;
    tile.fallback_en = 1;
    return tile;
  endfunction

  // Samples of a few kinds, all in 0 to 1023.
  function automatic fbc_tile random_tile(int kind);
    fbc_tile tile;
    int base;
    tile = new();
    base = int'(next_random() % 1024);
    for (int i = 0; i < TILE_SAMPLES; i++)
      case (kind % 5)
        0: tile.sample[i] = int'(next_random() % 1024);
        1: tile.sample[i] = (next_random() % 2) ? 1023 : 0;
        2: tile.sample[i] = (base + int'(next_random() % 9) - 4) & 1023;
        3: tile.sample[i] = ((i / 8 + i % 8) % 2) ? 1023 - int'(next_random() % 4) : int'(next_random() % 4);
        default: tile.sample[i] = (base + 3 * (i % 8) + 5 * (i / 8)) % 1024;
      endcase
    tile.first_of_stripe = (next_random() % 4) == 0;
    tile.fallback_en = next_random() % 2;
    tile.plane = int'(next_random() % 4);
    tile.tile_col = int'(next_random() % 64);
    tile.band_row = int'(next_random() % 1024);
    return tile;
  endfunction

  initial begin
    fbc_coder coder;
    fbc_decoder decoder;
    fbc_packet packet;
    fbc_tile tile;
    logic [127:0] expected;
    int largest;
    int largest_first;
    int sizes[4];
    coder = new();
    decoder = new();

    // FLAT TILE
    // 63 zero coefficients of one bit at order 0, LL3 = 1024 at order 9 in 12 bits.
    tile = flat_tile(512);
    packet = coder.encode(tile);
    check(packet.size == 75, $sformatf("flat tile size %0d, expected 75", packet.size));
    check(packet.beats == 2, $sformatf("flat tile beats %0d", packet.beats));
    expected = '0;
    expected[10:0] = 11'd75;
    expected[71:68] = 4'd9;
    check(packet.beat[0] == expected, $sformatf("flat tile header %h", packet.beat[0]));
    expected = '0;
    expected[127:65] = '1;
    expected[64:53] = 12'd1536;
    check(packet.beat[1] == expected, $sformatf("flat tile payload %h", packet.beat[1]));

    // SINGLE SAMPLES
    tile = flat_tile(0);
    tile.sample[0] = 1;
    tile.transform();
    for (int i = 0; i < TILE_SAMPLES; i++)
      check(tile.coef[i] == ((i == 32) ? 1 : 0), $sformatf("x[0][0] = 1: coefficient %0d is %0d", i, tile.coef[i]));
    tile = flat_tile(0);
    tile.sample[1] = 1;
    tile.transform();
    for (int i = 0; i < TILE_SAMPLES; i++)
      check(tile.coef[i] == ((i == 0 || i == 32) ? -1 : 0),
            $sformatf("x[0][1] = 1: coefficient %0d is %0d", i, tile.coef[i]));

    // CODE LENGTHS
    check(code_length(0, 0) == 1, "L(0, 0)");
    check(code_length(4092, 0) == 23, "L(4092, 0)");
    check(code_length(1, 0) == 3, "L(1, 0)");
    check(code_length(0, 15) == 16, "L(0, 15)");
    check(window_base(3) == 0 && window_base(9) == 4 && window_base(15) == 6, "window base");

    // RAW DECISION
    // A noise tile codes to well over 640 bits, so it goes raw with fallback enabled.
    random_state = 32'h0bad_cafe;
    tile = random_tile(0);
    tile.fallback_en = 1;
    packet = coder.encode(tile);
    check(packet.raw && packet.size == 640 && packet.beats == 6, "noise tile is not raw");
    check(packet.beat[1][127:118] == 10'(tile.sample[0]), "raw sample 0 is not first");

    // ROUND TRIPS AND RANGES
    largest = 0;
    largest_first = 0;
    sizes = '{0, 0, 0, 0};
    coder.reset();
    for (int n = 0; n < 20000; n++) begin
      tile = random_tile(n);
      packet = coder.encode(tile);
      for (int i = 0; i < TILE_SAMPLES; i++)
        check(tile.coef[i] >= -2046 && tile.coef[i] <= 2046, "coefficient out of range");
      decoder.beats = packet.beats;
      for (int i = 0; i < MAX_BEATS; i++)
        decoder.beat[i] = packet.beat[i];
      if (!decoder.decode())
        check(0, $sformatf("tile %0d does not decode: %s", n, decoder.error));
      else
        for (int i = 0; i < TILE_SAMPLES; i++)
          if (decoder.sample[i] != tile.sample[i]) begin
            check(0, $sformatf("tile %0d sample %0d decodes to %0d, was %0d", n, i, decoder.sample[i],
                               tile.sample[i]));
            break;
          end
      if (!packet.raw) begin
        if (packet.size > largest)
          largest = packet.size;
        if (tile.first_of_stripe && packet.size > largest_first)
          largest_first = packet.size;
        sizes[packet.size > 1024 ? 3 : packet.size > 640 ? 2 : packet.size > 128 ? 1 : 0]++;
      end
      if (errors > 10)
        break;
    end
    $display("MODEL coded sizes: %0d up to 128, %0d up to 640, %0d up to 1024, %0d above; largest %0d, largest first of stripe %0d",
             sizes[0], sizes[1], sizes[2], sizes[3], largest, largest_first);

    if (errors == 0)
      $display("MODEL PASS");
    else begin
      $display("MODEL FAIL %0d errors", errors);
      $error("model self-test failed");
    end
    $finish;
  end
endmodule
