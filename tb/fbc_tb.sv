// Self-checking top-level testbench of the frame compressor.
`timescale 1ns/1ps
module fbc_tb;
  import fbc_model_pkg::*;

  // RUN SETTINGS
  string test_name = "workload";
  int seed = 1;
  // The clk_core period is read from +period_ns when the variables are set up, before any process starts, so
  // that the clock's first edge and every figure derived from the period use the run's value.
  longint core_period_ps = period_ps_given();
  longint core_high_ps = period_ps_given() / 2;
  longint fabric_period_ps = 1250;
  longint fabric_phase_ps = 317;              // first rising edge of clk_fabric
  longint drive_delay_ps = 120;
  longint watchdog_ns = 200000;
  int error_limit = 20;

  // PORTS
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b0;                    // the block powers up in reset
  logic rst_fabric_n = 1'b0;
  logic pix_valid = 1'b0;
  logic pix_ready;
  logic [39:0] pix_data = '0;
  logic [1:0] pix_type = 2'd0;
  logic pix_first = 1'b0;
  logic pix_last = 1'b0;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic [127:0] m_axis_tdata;
  logic m_axis_tlast;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  fbc dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data),
    .pix_type      (pix_type),
    .pix_first     (pix_first),
    .pix_last      (pix_last),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ERRORS
  int errors = 0;

  // Goes through a variable, because Verilator takes $realtime as an integer inside an expression.
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit)
      $display("BENCH ERROR at %0d ps: %s", now_ps(), message);
  endfunction

  // The clk_core period of the run in ps: +period_ns when given, 0.909 ns otherwise.
  function automatic longint period_ps_given();
    real period_ns;
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    return longint'(period_ns * 1000.0);
  endfunction

  // RANDOM NUMBERS
  // An own generator keeps every simulator on the same stimulus for a seed.
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic int unsigned hash3(int a, int b, int c);
    int unsigned h;
    h = 32'(a) * 32'h9e37_79b1 ^ 32'(b) * 32'h85eb_ca77 ^ 32'(c) * 32'hc2b2_ae3d ^ 32'(seed) * 32'h27d4_eb2f;
    h ^= h >> 15;
    h *= 32'h2c1b_3c6d;
    h ^= h >> 12;
    h *= 32'h297a_2d39;
    h ^= h >> 15;
    return h;
  endfunction

  // CLOCKS
  initial begin
    #(real'(core_period_ps - core_high_ps) / 1000.0);
    forever begin
      clk_core = 1'b1;
      #(real'(core_high_ps) / 1000.0);
      clk_core = 1'b0;
      #(real'(core_period_ps - core_high_ps) / 1000.0);
    end
  end

  initial begin
    #(real'(fabric_phase_ps) / 1000.0);
    forever begin
      clk_fabric = 1'b1;
      #(real'(fabric_period_ps / 2) / 1000.0);
      clk_fabric = 1'b0;
      #(real'(fabric_period_ps - fabric_period_ps / 2) / 1000.0);
    end
  end

  // CLOCK CHECK
  // The first two rising edges of each clock must lie where clear_of_edges and the cycle figures put them: clk_core
  // at core_period_ps - core_high_ps and one period later, clk_fabric at fabric_phase_ps and one period later.
  // Otherwise the run stops with an error. The places are worked out from the settings after the edges.
  task automatic check_first_edges(bit is_core);
    longint seen_ps[2];
    longint first_ps;
    longint period_ps;
    for (int i = 0; i < 2; i++) begin
      if (is_core)
        @(posedge clk_core);
      else
        @(posedge clk_fabric);
      seen_ps[i] = now_ps();
    end
    first_ps = is_core ? core_period_ps - core_high_ps : fabric_phase_ps;
    period_ps = is_core ? core_period_ps : fabric_period_ps;
    if (seen_ps[0] != first_ps || seen_ps[1] != first_ps + period_ps) begin
      fail($sformatf("the first rising edges of %s came at %0d and %0d ps, not at %0d and %0d ps",
                     is_core ? "clk_core" : "clk_fabric", seen_ps[0], seen_ps[1], first_ps, first_ps + period_ps));
      finish_run();
    end
  endtask

  initial check_first_edges(1'b1);
  initial check_first_edges(1'b0);

  // Moves a pin change at least 5 ps away from every edge of both clocks.
  function automatic longint clear_of_edges(longint t);
    longint core_offset;
    longint fabric_offset;
    for (int i = 0; i < 100; i++) begin
      core_offset = (t - (core_period_ps - core_high_ps)) % core_period_ps;
      fabric_offset = (t - fabric_phase_ps) % (fabric_period_ps / 2);
      if (core_offset < 0)
        core_offset += core_period_ps;
      if (fabric_offset < 0)
        fabric_offset += fabric_period_ps / 2;
      if (core_offset >= 5 && core_offset <= core_period_ps - 5 && (core_offset < core_high_ps - 5 ||
          core_offset > core_high_ps + 5) && fabric_offset >= 5 && fabric_offset <= fabric_period_ps / 2 - 5)
        return t;
      t += 3;
    end
    return t;
  endfunction

  task automatic wait_until_ps(longint t);
    if (t > now_ps())
      #(real'(t - now_ps()) / 1000.0);
  endtask

  // STIMULUS QUEUE
  typedef struct {
    logic [1:0] kind;
    logic [39:0] data;
    logic first;
    logic last;
    int gap;                                  // idle cycles before the beat is offered
  } beat_t;

  beat_t offer_queue[$];
  beat_t after_fall[$];                       // offered once a reset has taken effect
  bit hold_for_reset = 0;
  bit idle_noise = 0;                         // random beats before a reset of one pin
  beat_t current;
  bit offering = 0;
  int gap_left = 0;
  bit gap_loaded = 0;
  int gap_mode = 0;                           // 0 none, 1 random gaps

  function automatic int next_gap();
    int draw;
    if (gap_mode == 0)
      return 0;
    draw = random_below(100);
    if (draw < 55)
      return 0;
    if (draw < 90)
      return 1 + random_below(3);
    if (draw < 98)
      return 4 + random_below(12);
    return 20 + random_below(60);
  endfunction

  function automatic void push_beat(logic [1:0] kind, logic [39:0] data, bit first, bit last);
    beat_t beat;
    beat.kind = kind;
    beat.data = data;
    beat.first = first;
    beat.last = last;
    beat.gap = next_gap();
    if (hold_for_reset)
      after_fall.push_back(beat);
    else
      offer_queue.push_back(beat);
  endfunction

  function automatic void push_config(int width, int height, int plane, bit fallback_en);
    push_beat(2'd1, config_to_data(make_config(width, height, plane, fallback_en)), 1'b0, 1'b0);
  endfunction

  // TILE CONTENT
  localparam int FLAT = 0;
  localparam int GRADIENT = 1;
  localparam int TEXTURE = 2;
  localparam int NOISE = 3;
  localparam int WORST = 4;
  localparam int CHECKER = 5;

  localparam int MIX_NATURAL = 0;             // coded tiles with about one noise tile in five
  localparam int MIX_NOISE = 1;
  localparam int MIX_WORST = 2;               // worst-case tiles and noise
  localparam int MIX_SWING = 3;               // band statistics that move every tile
  localparam int MIX_SMOOTH = 4;

  logic [9:0] worst_sample[256];
  int stripe_count = 0;                       // stripes pushed, salts the content

  function automatic int tile_pattern(int mix, int stripe, int band, int column);
    int draw;
    draw = int'(hash3(stripe, band, column) % 100);
    case (mix)
      MIX_NOISE:
        return NOISE << 16;
      MIX_WORST:
        if (band == 0 && column == 0)
          return (WORST << 16) | (stripe % 4);
        else
          return (draw < 70) ? (WORST << 16) | (draw % 4) : (NOISE << 16);
      MIX_SWING:
        case ((column + band) % 4)
          0: return FLAT << 16;
          1: return (TEXTURE << 16) | 512;
          2: return (TEXTURE << 16) | 4;
          default: return CHECKER << 16;
        endcase
      MIX_SMOOTH:
        return (draw < 50) ? (GRADIENT << 16) : (TEXTURE << 16) | (1 << (draw % 5));
      default:
        if (draw < 20)
          return NOISE << 16;
        else if (draw < 30)
          return FLAT << 16;
        else if (draw < 55)
          return GRADIENT << 16;
        else if (draw < 97)
          return (TEXTURE << 16) | (1 << (draw % 8));
        else
          return CHECKER << 16;
    endcase
  endfunction

  function automatic int sample_value(int pattern, int stripe, int line, int x);
    int kind;
    int parameter_value;
    int value;
    int unsigned h;
    kind = pattern >> 16;
    parameter_value = pattern & 16'hffff;
    h = hash3(stripe * 8192 + line, x, 77);
    case (kind)
      FLAT:
        value = int'(hash3(stripe, line / 8, x / 8) % 1024);
      GRADIENT:
        value = (int'(hash3(stripe, line / 8, x / 8) % 512) + 3 * (x % 8) + 5 * (line % 8)) % 1024;
      TEXTURE: begin
        value = int'(hash3(stripe, line / 8, x / 8) % 1024) + int'(h % 32'(2 * parameter_value + 1)) -
                parameter_value;
        if (value < 0)
          value = 0;
        if (value > 1023)
          value = 1023;
      end
      NOISE:
        value = int'(h % 1024);
      WORST:
        value = int'(worst_sample[64 * parameter_value + 8 * (line % 8) + x % 8]);
      default:
        value = ((line + x) % 2 == 1) ? 1023 : 0;
    endcase
    return value;
  endfunction

  // Pushes lines first_line to last_line - 1 of a stripe of the given width.
  function automatic void push_lines(int width, int first_line, int last_line, int mix, bit first, bit last);
    logic [39:0] data;
    int beats;
    int count;
    beats = (last_line - first_line) * width / 4;
    count = 0;
    for (int line = first_line; line < last_line; line++)
      for (int x = 0; x < width; x += 4) begin
        for (int i = 0; i < 4; i++)
          data[10 * i +: 10] = 10'(sample_value(tile_pattern(mix, stripe_count, line / 8, (x + i) / 8),
                                                 stripe_count, line, x + i));
        push_beat(2'd0, data, first && count == 0, last && count == beats - 1);
        count++;
      end
  endfunction

  function automatic void push_stripe(int width, int lines, int mix);
    stripe_count++;
    push_lines(width, 0, lines, mix, 1'b1, 1'b0);
  endfunction

  // EXPECTED PACKETS
  class expected_packet;
    fbc_packet packet;
    longint c0_ps;
    int stripe;
  endclass

  fbc_framer framer;
  fbc_coder coder;
  fbc_decoder decoder;
  expected_packet expected_queue[$];
  expected_packet lost_queue[$];              // sent before a core reset, may still leave
  longint lost_deadline_ps = 0;
  bit reader_started = 0;
  longint reader_last_c0 = 0;
  longint band_edges[$];                      // clk_core edge at which each band's last beat was taken
  longint core_edges = 0;
  longint core_edge_ps = 0;
  bit freeze = 0;                             // fabric pin low, core domain not yet seen in reset
  int freeze_edges = 0;

  // Tiles of a completed band, with c0 from the reader start rule.
  function automatic void schedule_tiles(longint taken_edge);
    fbc_tile tile;
    expected_packet entry;
    longint c0;
    if (framer.done.size() > 0)
      band_edges.push_back(taken_edge);
    while (framer.done.size() > 0) begin
      tile = framer.done.pop_front();
      c0 = taken_edge + 6;
      if (tile.tile_col != 0)
        c0 = reader_last_c0 + 16;
      else if (reader_started && reader_last_c0 + 16 > c0)
        c0 = reader_last_c0 + 16;
      reader_started = 1;
      reader_last_c0 = c0;
      entry = new();
      entry.packet = coder.encode(tile);
      entry.c0_ps = core_edge_ps + (c0 - taken_edge) * core_period_ps;
      entry.stripe = tile.stripe;
      expected_queue.push_back(entry);
    end
  endfunction

  // Tiles of the stripe before that the reader has not started when a stripe's first beat is taken, by stripe
  int boundary_tiles[int];

  function automatic void note_stripe_start();
    int count;
    count = 0;
    foreach (expected_queue[i])
      if (expected_queue[i].stripe == framer.stripes - 1 && expected_queue[i].c0_ps > core_edge_ps)
        count++;
    boundary_tiles[framer.stripes] = count;
  endfunction

  function automatic void reset_model(bit clear_config);
    framer.reset(clear_config);
    coder.reset();
    reader_started = 0;
  endfunction

  // CORE SIDE
  bit checks_on = 0;
  bit expect_ready_high = 0;                  // fixed width, no back-pressure
  bit count_stall = 0;
  int stall_stripe = 0;                       // count only inside this stripe, if not 0
  int stall_cycles = 0;
  longint ready_deadline = -1;                // core edge by which pix_ready must be high
  longint core_pin_rise_edge = -1;            // last core edge before rst_core_n rose
  longint core_pin_fall_ps = -1;
  longint fabric_pin_fall_ps = -1;
  int beats_taken = 0;
  bit ready_seen = 0;

  always @(posedge clk_core) begin : core_side
    bit valid_now;
    bit ready_now;
    core_edges++;
    core_edge_ps = now_ps();
    valid_now = (pix_valid === 1'b1);
    ready_now = (pix_ready === 1'b1);
    ready_seen = ready_now;

    if (checks_on) begin
      if ($isunknown(pix_ready))
        fail("pix_ready is unknown");
      if (!rst_core_n && pix_ready !== 1'b0)
        fail("pix_ready is high while rst_core_n is low");

      // The core domain leaves reset on the third edge after the pin rises and core_rst_n one edge later, so
      // pix_ready can first be loaded with 1 on the fifth edge, and is seen at the sixth.
      if (core_pin_rise_edge >= 0 && core_edges - core_pin_rise_edge <= 5 && ready_now)
        fail($sformatf("pix_ready high at the clk_core edge %0d after rst_core_n rose",
                       core_edges - core_pin_rise_edge));
      if (expect_ready_high && !ready_now && rst_core_n && rst_fabric_n && ready_deadline < 0)
        fail("pix_ready is low at a fixed width without back-pressure");
      if (count_stall && !ready_now && (stall_stripe == 0 || (framer.stripes == stall_stripe && framer.in_stripe)))
        stall_cycles++;
      if (ready_deadline >= 0) begin
        if (ready_now)
          ready_deadline = -1;
        else if (core_edges > ready_deadline) begin
          fail("pix_ready did not rise in time after reset");
          ready_deadline = -1;
        end
      end
    end

    // fabric reset seen by the core domain
    if (freeze) begin
      freeze_edges++;
      if (!ready_now) begin
        freeze = 0;
        reset_model(1'b0);
      end else if (freeze_edges > 4) begin
        fail("pix_ready did not fall within 4 clk_core edges of rst_fabric_n");
        freeze = 0;
        reset_model(1'b0);
      end
    end

    // handshake
    if (offering && valid_now && ready_now) begin
      beats_taken++;
      if (freeze) begin
        if (current.kind == 2'd1)
          framer.accept(current.kind, current.data, current.first, current.last, core_edges);
      end else begin
        framer.accept(current.kind, current.data, current.first, current.last, core_edges);
        if (current.kind == 2'd0 && current.first)
          note_stripe_start();
        schedule_tiles(core_edges);
      end
      offering = 0;
    end

    // next beat
    #(real'(drive_delay_ps) / 1000.0);
    if (!offering && offer_queue.size() > 0) begin
      if (!gap_loaded) begin
        gap_left = offer_queue[0].gap;
        gap_loaded = 1;
      end
      if (gap_left > 0)
        gap_left--;
      else begin
        current = offer_queue.pop_front();
        offering = 1;
        gap_loaded = 0;
      end
    end
    drive_pins();
  end

  function automatic void drive_pins();
    pix_valid = offering || (idle_noise && random32() % 2 == 1);
    pix_type = offering ? current.kind : 2'(random_below(4));
    pix_data = offering ? current.data : {random32(), 8'(random32())};
    pix_first = offering ? current.first : 1'(random32());
    pix_last = offering ? current.last : 1'(random32());
  endfunction

  function automatic void flush_offers();
    offer_queue.delete();
    offering = 0;
    gap_loaded = 0;
    drive_pins();
  endfunction

  // FABRIC SIDE
  int tready_mode = 0;                        // 0 high, 1 random, 2 long stalls, 3 forced
  bit tready_forced = 1;
  int stall_left = 0;
  bit timed = 1;                              // tready stays high, so latencies count
  longint fabric_edge_ps = 0;
  longint fabric_edges = 0;
  bit held_valid = 0;
  logic [127:0] held_data = '0;
  logic held_last = 0;
  longint present_start_ps = 0;
  bit open = 0;
  bit closing = 0;                            // core reset while open: padding may follow
  bit padding = 0;
  expected_packet open_entry;
  int open_index = 0;
  logic [127:0] received[MAX_BEATS];
  int headers_taken = 0;
  int packets_checked = 0;
  int packets_closed_by_reset = 0;
  int late_headers = 0;                       // loaded after rst_core_n fell, before the core side stopped
  longint latest_header_ps = 0;               // longest such delay
  int padding_beats = 0;
  int raw_packets = 0;
  int coded_packets = 0;
  int largest_size = 0;
  int longest_packet = 0;
  real worst_latency = 0.0;
  longint first_header_ps = -1;
  longint last_header_ps = -1;
  int timed_headers = 0;
  int order_changes = 0;
  int tiles_without_order_change = 0;
  int previous_orders[BANDS];
  bit have_previous_orders = 0;
  bit record_headers = 0;
  logic [127:0] recorded_headers[$];
  longint stripe_first_ps[int];
  longint stripe_last_ps[int];
  int stripe_headers[int];

  function automatic bit next_tready();
    case (tready_mode)
      1:
        return random_below(100) < 60;
      2: begin
        if (stall_left > 0) begin
          stall_left--;
          return 0;
        end
        if (random_below(1000) < 4) begin
          stall_left = 100 + random_below(300);
          return 0;
        end
        return random_below(100) < 85;
      end
      3:
        return tready_forced;
      default:
        return 1;
    endcase
  endfunction

  function automatic void check_header(expected_packet entry, logic [127:0] data);
    logic [127:0] want;
    want = entry.packet.beat[0];
    if (data !== want)
      fail($sformatf("header of tile (%0d, %0d) is %h, expected %h (size %0d, raw %0d, orders %h)",
                     entry.packet.tile.band_row, entry.packet.tile.tile_col, data, want, want[10:0], want[11],
                     want[71:32]));
  endfunction

  function automatic void finish_packet();
    fbc_packet packet;
    int changed;
    packet = open_entry.packet;
    open = 0;
    if (closing) begin
      packets_closed_by_reset++;
      return;
    end
    packets_checked++;

    // round trip from the received beats
    decoder.beats = packet.beats;
    for (int i = 0; i < MAX_BEATS; i++)
      decoder.beat[i] = (i < packet.beats) ? received[i] : '0;
    if (!decoder.decode())
      fail($sformatf("tile (%0d, %0d) does not decode: %s", packet.tile.band_row, packet.tile.tile_col,
                     decoder.error));
    else
      for (int i = 0; i < TILE_SAMPLES; i++)
        if (decoder.sample[i] != packet.tile.sample[i]) begin
          fail($sformatf("tile (%0d, %0d) sample %0d decodes to %0d, input was %0d", packet.tile.band_row,
                         packet.tile.tile_col, i, decoder.sample[i], packet.tile.sample[i]));
          break;
        end

    // statistics
    if (packet.raw)
      raw_packets++;
    else
      coded_packets++;
    if (!packet.raw && packet.size > largest_size)
      largest_size = packet.size;
    if (packet.beats > longest_packet)
      longest_packet = packet.beats;
    changed = 0;
    for (int b = 0; b < BANDS; b++) begin
      if (have_previous_orders && previous_orders[b] != packet.order[b])
        changed++;
      previous_orders[b] = packet.order[b];
    end
    if (have_previous_orders) begin
      order_changes += changed;
      if (changed == 0)
        tiles_without_order_change++;
    end
    have_previous_orders = 1;
  endfunction

  function automatic void take_output(logic [127:0] data, logic last);
    logic [127:0] want;
    bit want_last;
    real latency;
    if (!open) begin

      // header
      if (lost_queue.size() > 0 && present_start_ps <= lost_deadline_ps) begin
        open_entry = lost_queue.pop_front();
        closing = 1;
        if (present_start_ps > core_pin_fall_ps) begin
          late_headers++;
          if (present_start_ps - core_pin_fall_ps > latest_header_ps)
            latest_header_ps = present_start_ps - core_pin_fall_ps;
        end
      end else begin
        lost_queue.delete();
        if (expected_queue.size() == 0) begin
          fail($sformatf("beat %h with no tile to send", data));
          return;
        end
        open_entry = expected_queue.pop_front();
        closing = 0;
      end
      check_header(open_entry, data);
      received[0] = data;
      if (record_headers)
        recorded_headers.push_back(data);
      open = 1;
      padding = 0;
      open_index = 1;
      headers_taken++;
      if (last)
        fail("tlast on a header beat");
      if (!closing) begin
        latency = real'(now_ps() - open_entry.c0_ps) / real'(core_period_ps);
        if (timed) begin
          timed_headers++;
          if (latency > worst_latency)
            worst_latency = latency;
          if (latency > 48.0)
            fail($sformatf("tile (%0d, %0d) header taken %0.2f cycles after c0", open_entry.packet.tile.band_row,
                           open_entry.packet.tile.tile_col, latency));
          if (latency < 0.0)
            fail("header taken before the tile's c0");
        end
        if (first_header_ps < 0)
          first_header_ps = now_ps();
        last_header_ps = now_ps();
        if (!stripe_headers.exists(open_entry.stripe)) begin
          stripe_headers[open_entry.stripe] = 0;
          stripe_first_ps[open_entry.stripe] = now_ps();
        end
        stripe_headers[open_entry.stripe]++;
        stripe_last_ps[open_entry.stripe] = now_ps();
      end
      return;
    end

    // payload
    want = open_entry.packet.beat[open_index];
    want_last = (open_index == open_entry.packet.beats - 1);
    if (closing) begin
      if (data == '0 && (want != '0 || padding)) begin
        padding = 1;
        padding_beats++;
      end else if (padding || data !== want)
        fail($sformatf("beat %0d of a packet closed by a core reset is neither its data nor padding",
                       open_index));
    end else if (data !== want)
      fail($sformatf("tile (%0d, %0d) payload beat %0d differs: %h, expected %h",
                     open_entry.packet.tile.band_row, open_entry.packet.tile.tile_col, open_index, data, want));
    received[open_index] = data;
    if (last !== want_last)
      fail($sformatf("tlast %0d on beat %0d of a %0d-beat packet", last, open_index, open_entry.packet.beats));
    open_index++;
    if (want_last || last === 1'b1)
      finish_packet();
  endfunction

  always @(posedge clk_fabric) begin : fabric_side
    bit valid_now;
    bit ready_now;
    logic [127:0] data_now;
    logic last_now;
    fabric_edges++;
    fabric_edge_ps = now_ps();
    valid_now = (m_axis_tvalid === 1'b1);
    ready_now = (m_axis_tready === 1'b1);
    data_now = m_axis_tdata;
    last_now = m_axis_tlast;

    if (checks_on) begin
      if ($isunknown(m_axis_tvalid) || $isunknown(m_axis_tlast))
        fail("m_axis_tvalid or m_axis_tlast is unknown");
      if (valid_now && $isunknown(m_axis_tdata))
        fail("m_axis_tdata is unknown on a valid beat");
      if (!rst_fabric_n && valid_now)
        fail("m_axis_tvalid is high while rst_fabric_n is low");
      if (held_valid) begin
        if (!valid_now)
          fail("m_axis_tvalid fell before the beat was taken");
        else if (data_now !== held_data || last_now !== held_last)
          fail("m_axis_tdata or m_axis_tlast changed before the beat was taken");
      end
      if (valid_now && ready_now)
        take_output(data_now, last_now);
      held_valid = valid_now && !ready_now;
      held_data = data_now;
      held_last = last_now;
      if (!held_valid)
        present_start_ps = fabric_edge_ps;
      if (lost_queue.size() > 0 && !held_valid && !open && present_start_ps > lost_deadline_ps)
        lost_queue.delete();
    end

    #(real'(drive_delay_ps) / 1000.0);
    m_axis_tready = next_tready();
  end

  // PORT CHANGES BETWEEN EDGES
  // A handshake output may change only on its own clock's rising edge, or when its own reset pin asserts.
  longint deposit_ps = -1;                    // random register values written, with the pin falling

  always @(pix_ready)
    if (checks_on && now_ps() != core_edge_ps && !(pix_ready === 1'b0 && now_ps() == core_pin_fall_ps) &&
        now_ps() != deposit_ps)
      fail("pix_ready changed between clk_core edges");

  always @(m_axis_tvalid or m_axis_tlast or m_axis_tdata)
    if (checks_on && now_ps() != fabric_edge_ps && now_ps() != fabric_pin_fall_ps)
      fail("an m_axis output changed between clk_fabric edges");

  // RESETS
  localparam int CORE_PIN = 1;
  localparam int FABRIC_PIN = 2;
  localparam int BOTH_PINS = 3;
  longint reset_length_ps = 25000;

`ifdef RANDOM_STATE
  // RANDOM REGISTER STATE
  // The include is written at build time from the RTL's register list and names registers inside the design, so
  // it stays out of the default build, which also runs on gate netlists.
  `include "domain_registers.svh"

  bit deposit_on = 0;
  int deposits = 0;
  int deposits_mid_packet = 0;                // a packet open on m_axis as the pin fell
  int deposits_mid_stripe = 0;                // a pixel beat on the pins as the pin fell
  bit await_access = 0;
  int first_cycle_accesses = 0;               // beat taken at the first edge with pix_ready high

  // The pins fall in the same time step, so registers with an asynchronous reset keep a random value only if they
  // have lost that reset. At a core reset alone the crossing FIFO's words, its write pointer's Gray copy and the
  // read-side synchronizers keep their values, because the fabric side still reads from them until it sees the
  // reset.
  task automatic deposit_state(int pins);
    if (!deposit_on)
      return;
    deposit_ps = now_ps();
    deposits++;
    if (open || held_valid)
      deposits_mid_packet++;
    if (offering)
      deposits_mid_stripe++;
    if (pins & CORE_PIN)
      deposit_clk_core_own();
    if (pins == BOTH_PINS)
      deposit_clk_core_crossing();
    if (pins & FABRIC_PIN) begin
      deposit_clk_fabric_own();
      deposit_clk_fabric_crossing();
    end
  endtask

  always @(posedge clk_core)
    if (await_access && rst_core_n && pix_ready === 1'b1) begin
      if (pix_valid === 1'b1)
        first_cycle_accesses++;
      await_access = 0;
    end
`endif

  function automatic void on_core_pin_fall();
    core_pin_fall_ps = now_ps();
    foreach (expected_queue[i])
      lost_queue.push_back(expected_queue[i]);
    expected_queue.delete();
    lost_deadline_ps = now_ps() + 4 * fabric_period_ps;
    if (open)
      closing = 1;
    freeze = 0;
    reset_model(1'b1);
  endfunction

  function automatic void on_fabric_pin_fall();
    fabric_pin_fall_ps = now_ps();
    open = 0;
    held_valid = 0;
    lost_queue.delete();
    expected_queue.delete();
    if (rst_core_n) begin
      freeze = 1;
      freeze_edges = 0;
    end
  endfunction

  // Asserts the chosen pins at time start, holds them for length and releases them clear of clock edges.
  // The beats held in after_fall are offered once the core domain is in reset, so that the first is on the
  // pins when pix_ready rises.
  task automatic pulse_reset(int pins, longint start, longint length);
    longint fall;
    fall = clear_of_edges(start);
    wait_until_ps(fall);
`ifdef RANDOM_STATE
    deposit_state(pins);
`endif
    if (pins & CORE_PIN)
      rst_core_n = 1'b0;
    if (pins & FABRIC_PIN)
      rst_fabric_n = 1'b0;
    if (checks_on) begin
      if (pins & CORE_PIN)
        on_core_pin_fall();
      if (pins & FABRIC_PIN)
        on_fabric_pin_fall();
    end
    flush_offers();
    #0.001;
    if (checks_on && (pins & CORE_PIN) && pix_ready !== 1'b0)
      fail("pix_ready did not fall at once with rst_core_n");
    if (checks_on && (pins & FABRIC_PIN) && m_axis_tvalid !== 1'b0)
      fail("m_axis_tvalid did not fall at once with rst_fabric_n");
    wait (!freeze);
    foreach (after_fall[i])
      offer_queue.push_back(after_fall[i]);
    after_fall.delete();
    wait_until_ps(clear_of_edges(fall + length));
    release_pins();
    if (checks_on)
      ready_deadline = core_edges + ((pins & FABRIC_PIN) ? 17 : 11);
  endtask

  function automatic void release_pins();
    if (!rst_core_n)
      core_pin_rise_edge = core_edges;
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
  endfunction

  // Power-up from the simulator's start state, both pins low from time 0 for the shortest reset and up to two
  // core cycles more. The checks start once every register has seen a clock edge in reset. A run of the fabric
  // pin alone then drives random beats and tready through the running block before it pulses that pin.
  task automatic random_start(int pins);
    #5;
    checks_on = 1;
    wait_until_ps(clear_of_edges(reset_length_ps + random_below(2 * int'(core_period_ps))));
    release_pins();
    ready_deadline = core_edges + 17;
    if (pins == BOTH_PINS)
      return;

    repeat (6)
      @(posedge clk_core);
    checks_on = 0;
    ready_deadline = -1;
    idle_noise = 1;
    tready_mode = 1;
    repeat (100 + random_below(300))
      @(posedge clk_core);
    idle_noise = 0;
    tready_mode = 0;
    pulse_reset(pins, now_ps() + 200 + random_below(900), reset_length_ps);
    #5;
    checks_on = 1;
    held_valid = 0;
    reset_model(pins != FABRIC_PIN);
    ready_deadline = core_edges + 17;
  endtask

  task automatic plain_start();
    #5;
    checks_on = 1;
    wait_until_ps(clear_of_edges(30000));
    release_pins();
    ready_deadline = core_edges + 17;
  endtask

  // WAITS
  function automatic bit all_sent();
    return offer_queue.size() == 0 && !offering && expected_queue.size() == 0 && !open && lost_queue.size() == 0
           && !freeze;
  endfunction

  task automatic wait_sent(longint timeout_ns);
    longint deadline;
    deadline = now_ps() + timeout_ns * 1000;
    while (!all_sent() && now_ps() < deadline)
      @(posedge clk_fabric);
    if (!all_sent())
      fail($sformatf("%0d beats not offered, %0d packets not sent after %0d ns", offer_queue.size(),
                     expected_queue.size() + open, timeout_ns));
    repeat (4) @(posedge clk_fabric);
  endtask

  task automatic wait_offered(longint timeout_ns);
    longint deadline;
    deadline = now_ps() + timeout_ns * 1000;
    while ((offer_queue.size() > 0 || offering) && now_ps() < deadline)
      @(posedge clk_core);
    if (offer_queue.size() > 0 || offering)
      fail("beats were not taken in time");
  endtask

  // Core cycles per tile over one stripe's headers. It is printed, not judged, because tile-to-tile latency
  // varies by more than the quantization over a few tiles. The rate is held by pix_ready staying high and by
  // every header meeting the latency bound from a c0 that advances 16 cycles a tile.
  function automatic void check_stripe_rate(int stripe, string label);
    real rate;
    real allowance;
    int n;
    if (!stripe_headers.exists(stripe) || stripe_headers[stripe] < 2) begin
      fail($sformatf("%s: too few tiles to measure", label));
      return;
    end
    n = stripe_headers[stripe];
    rate = real'(stripe_last_ps[stripe] - stripe_first_ps[stripe]) / real'((n - 1) * core_period_ps);
    allowance = 2.0 * real'(fabric_period_ps) / real'((n - 1) * core_period_ps);
    $display("BENCH %s: %0d tiles, %0.3f cycles per tile, %0.3f allowed for quantization alone", label, n, rate,
             16.0 + allowance);
  endfunction

  // TESTS
  task automatic run_workload();
    plain_start();
    expect_ready_high = 1;
    push_config(512, 24, 1, 1'b1);
    for (int s = 0; s < 3; s++)
      push_stripe(512, 24, MIX_NATURAL);
    wait_sent(60000);
    if (raw_packets == 0 || coded_packets == 0)
      fail("the workload did not mix raw and coded tiles");
    if (timed_headers > 1)
      $display("FIGURE tile_cycles %0.2f", real'(last_header_ps - first_header_ps) /
               real'((timed_headers - 1) * core_period_ps));
    $display("FIGURE tile_latency_cycles %0.2f", worst_latency);
  endtask

  task automatic run_widths();
    int widths[4];
    int heights[4];
    widths = '{8, 16, 24, 512};
    heights = '{64, 32, 24, 16};
    plain_start();
    expect_ready_high = 1;
    push_config(widths[0], heights[0], 0, 1'b1);
    for (int w = 0; w < 4; w++) begin
      stripe_count++;
      push_lines(widths[w], 0, heights[w] - 8, MIX_NATURAL, 1'b1, 1'b0);
      if (w < 3)
        push_config(widths[w + 1], heights[w + 1], w + 1, 1'b1);
      push_lines(widths[w], heights[w] - 8, heights[w], MIX_NATURAL, 1'b0, 1'b0);
    end
    wait_sent(40000);
    for (int w = 0; w < 4; w++)
      check_stripe_rate(w + 1, $sformatf("width %0d", widths[w]));
  endtask

  task automatic run_narrowing();
    int pairs[2][2];
    pairs = '{'{512, 384}, '{64, 16}};
    plain_start();
    for (int p = 0; p < 2; p++) begin
      push_config(pairs[p][0], 16, p, 1'b1);
      stripe_count++;
      push_lines(pairs[p][0], 0, 8, MIX_NATURAL, 1'b1, 1'b0);
      push_config(pairs[p][1], 24, p + 1, 1'b1);
      push_lines(pairs[p][0], 8, 16, MIX_NATURAL, 1'b0, 1'b0);
      push_stripe(pairs[p][1], 24, MIX_NATURAL);
      stall_cycles = 0;
      stall_stripe = 2 * p + 2;
      count_stall = 1;
      wait_offered(40000);
      count_stall = 0;
      $display("BENCH narrowing %0d to %0d: pix_ready low %0d cycles, bound %0d", pairs[p][0], pairs[p][1],
               stall_cycles, 2 * (pairs[p][0] - pairs[p][1]));
      if (stall_cycles > 2 * (pairs[p][0] - pairs[p][1]))
        fail("pix_ready low for longer than the narrowing bound");
      wait_sent(20000);
    end
  endtask

  task automatic run_config();
    plain_start();

    // before the first stripe
    push_lines(16, 0, 3, MIX_NATURAL, 1'b0, 1'b1);
    push_beat(2'd2, 40'hff_ffff_ffff, 1'b1, 1'b0);
    push_beat(2'd3, 40'h12_3456_789a, 1'b0, 1'b1);

    // configuration beats replace each other, flags and reserved bits ignored
    push_config(64, 8, 1, 1'b0);
    push_beat(2'd1, config_to_data(make_config(16, 16, 2, 1'b1)) | 40'hff_fff8_0000, 1'b1, 1'b1);
    push_stripe(16, 16, MIX_NATURAL);

    // configuration inside a stripe takes effect at the next one
    stripe_count++;
    push_lines(16, 0, 5, MIX_NATURAL, 1'b1, 1'b0);
    push_config(8, 24, 3, 1'b1);
    push_beat(2'd2, 40'h0, 1'b0, 1'b1);
    push_lines(16, 5, 16, MIX_NATURAL, 1'b0, 1'b0);
    push_lines(16, 16, 17, MIX_NATURAL, 1'b0, 1'b1);
    push_stripe(8, 24, MIX_NATURAL);

    // early pix_last inside a band, then on a band boundary, each followed by beats to discard
    push_config(8, 64, 0, 1'b1);
    stripe_count++;
    push_lines(8, 0, 12, MIX_NATURAL, 1'b1, 1'b1);
    push_lines(8, 12, 16, MIX_NATURAL, 1'b0, 1'b0);
    stripe_count++;
    push_lines(8, 0, 16, MIX_NATURAL, 1'b1, 1'b1);
    push_lines(8, 16, 24, MIX_NATURAL, 1'b0, 1'b0);

    // late pix_last after the stripe's last line
    push_config(24, 8, 1, 1'b1);
    push_stripe(24, 8, MIX_NATURAL);
    push_lines(24, 8, 10, MIX_NATURAL, 1'b0, 1'b1);
    push_beat(2'd0, 40'h3ff, 1'b0, 1'b1);

    // pix_first inside a band and on a band boundary
    push_config(16, 32, 2, 1'b0);
    stripe_count++;
    push_lines(16, 0, 11, MIX_NATURAL, 1'b1, 1'b0);
    push_config(32, 16, 3, 1'b1);
    stripe_count++;
    push_lines(32, 0, 8, MIX_NATURAL, 1'b1, 1'b0);
    stripe_count++;
    push_lines(32, 0, 16, MIX_NATURAL, 1'b1, 1'b0);

    // pix_first and pix_last on one beat, then a stripe of one band
    push_config(8, 8, 0, 1'b1);
    push_beat(2'd0, 40'h1, 1'b1, 1'b1);
    push_lines(8, 0, 2, MIX_NATURAL, 1'b0, 1'b0);
    push_stripe(8, 8, MIX_NATURAL);

    // reserved beats with both flags inside a band
    push_config(16, 16, 1, 1'b1);
    stripe_count++;
    push_lines(16, 0, 6, MIX_NATURAL, 1'b1, 1'b0);
    push_beat(2'd3, 40'hab_cdef_0123, 1'b1, 1'b1);
    push_beat(2'd2, 40'h0, 1'b1, 1'b0);
    push_lines(16, 6, 16, MIX_NATURAL, 1'b0, 1'b0);

    // stripes back to back, ended by the height, orders far from the start value
    push_config(64, 8, 2, 1'b0);
    push_stripe(64, 8, MIX_NOISE);
    push_stripe(64, 8, MIX_SMOOTH);
    push_stripe(64, 8, MIX_NOISE);
    wait_sent(40000);
    $display("BENCH config: %0d bands coded, %0d dropped", framer.bands_done, framer.bands_dropped);
  endtask

  task automatic run_fallback();
    plain_start();

    // noise tiles go raw with fallback enabled
    push_config(64, 16, 1, 1'b1);
    push_stripe(64, 16, MIX_NOISE);
    push_stripe(64, 16, MIX_NATURAL);

    // worst-case tiles stay coded with fallback disabled, the worst as the first of each stripe
    push_config(64, 8, 2, 1'b0);
    for (int s = 0; s < 4; s++)
      push_stripe(64, 8, MIX_WORST);
    push_stripe(64, 8, MIX_NOISE);
    wait_sent(40000);
    $display("BENCH fallback: %0d raw, %0d coded, largest coded %0d bits, longest packet %0d beats",
             raw_packets, coded_packets, largest_size, longest_packet);
    if (raw_packets < 16)
      fail("too few raw tiles");
    if (largest_size <= 768 || longest_packet < 8)
      fail("no long coded tile with fallback disabled");
  endtask

  // RAW LIMIT TILES
  // A random walk on the samples reaches an exact coded size, since one sample moves the size by a few bits. A tile
  // after the first of its stripe is searched from the previous orders that the tiles before it leave.
  typedef int tile_samples_t[TILE_SAMPLES];

  typedef struct {
    int size;                                 // coded size with fallback disabled
    bit fallback_en;
  } edge_tile_t;

  fbc_coder edge_coder;
  int edge_previous[BANDS];
  int edge_sample[TILE_SAMPLES];
  int edge_found_size = 0;
  tile_samples_t edge_row[$];
  edge_tile_t edge_sent[$];                   // in tile order
  int edge_checked[3][2];                     // headers of sizes 639 to 641 by fallback enable

  function automatic int edge_size(int samples[TILE_SAMPLES], bit first);
    fbc_tile tile;
    fbc_packet packet;
    tile = new();
    tile.sample = samples;
    tile.first_of_stripe = first;
    tile.fallback_en = 0;
    edge_coder.previous = edge_previous;
    packet = edge_coder.encode(tile);
    return packet.size;
  endfunction

  function automatic int edge_distance(int samples[TILE_SAMPLES], bit first, int target);
    int distance;
    distance = edge_size(samples, first) - target;
    return (distance < 0) ? -distance : distance;
  endfunction

  // Finds a tile of the target size to follow the row so far, and takes its orders as the previous ones.
  function automatic void edge_find(int target);
    int trial[TILE_SAMPLES];
    int distance;
    int trial_distance;
    int index;
    int value;
    bit first;
    first = (edge_row.size() == 0);
    for (int i = 0; i < TILE_SAMPLES; i++)
      edge_sample[i] = 452 + random_below(121);
    distance = edge_distance(edge_sample, first, target);
    for (int step = 0; step < 20000 && distance > 0; step++) begin
      trial = edge_sample;
      index = random_below(TILE_SAMPLES);
      value = (random_below(2) == 0) ? trial[index] + random_below(9) - 4 : random_below(1024);
      if (value < 0 || value > 1023)
        continue;
      trial[index] = value;
      trial_distance = edge_distance(trial, first, target);
      if (trial_distance <= distance) begin
        edge_sample = trial;
        distance = trial_distance;
      end
    end
    edge_found_size = edge_size(edge_sample, first);
    edge_previous = edge_coder.previous;
    if (distance != 0)
      fail($sformatf("no tile of %0d bits was found, closest %0d", target, edge_found_size));
  endfunction

  function automatic void edge_keep(bit fallback_en);
    edge_tile_t sent;
    sent.size = edge_found_size;
    sent.fallback_en = fallback_en;
    edge_sent.push_back(sent);
    edge_row.push_back(edge_sample);
  endfunction

  // The row goes out as one stripe of eight lines. The next stripe's configuration follows line config_line, so 7
  // puts it between the stripes and -1 leaves it out.
  function automatic void push_edge_row(int config_line, int next_width, int next_plane, bit next_fallback);
    logic [39:0] data;
    int width;
    width = 8 * edge_row.size();
    stripe_count++;
    for (int line = 0; line < 8; line++) begin
      for (int x = 0; x < width; x += 4) begin
        for (int i = 0; i < 4; i++)
          data[10 * i +: 10] = 10'(edge_row[(x + i) / 8][8 * line + (x + i) % 8]);
        push_beat(2'd0, data, line == 0 && x == 0, 1'b0);
      end
      if (line == config_line)
        push_config(next_width, 8, next_plane, next_fallback);
    end
    edge_row.delete();
  endfunction

  // Each header must carry the coded size with fallback disabled or below 640 bits, and 640 with the raw bit
  // otherwise.
  function automatic void check_edge_headers(string label);
    logic [127:0] header;
    bit want_raw;
    if (recorded_headers.size() != edge_sent.size()) begin
      fail($sformatf("%s: %0d headers for %0d tiles", label, recorded_headers.size(), edge_sent.size()));
      return;
    end
    foreach (edge_sent[t]) begin
      header = recorded_headers[t];
      want_raw = edge_sent[t].fallback_en && edge_sent[t].size >= RAW_BITS;
      if (header[11] !== want_raw || header[10:0] != 11'(want_raw ? RAW_BITS : edge_sent[t].size))
        fail($sformatf("%s: tile %0d of %0d bits with fallback %0d has header size %0d, raw %0d", label, t,
                       edge_sent[t].size, edge_sent[t].fallback_en, header[10:0], header[11]));
      if (edge_sent[t].size >= 639 && edge_sent[t].size <= 641)
        edge_checked[edge_sent[t].size - 639][edge_sent[t].fallback_en]++;
    end
    recorded_headers.delete();
    edge_sent.delete();
  endfunction

  // Stripes of three tiles at 639 to 641 bits, back to back at full rate, with fallback enabled and disabled in
  // turn. Each change falls between two tiles of 640 or 641 bits, and the tiles of the stripe before are still to
  // be read when the next stripe's first beat makes its configuration active. The second configuration beat comes
  // between the stripes, the others inside the stripe before.
  task automatic edge_fallback_changes(string label);
    int sizes[4][3];
    int first_stripe;
    bit fallback_en;
    sizes = '{'{639, 641, 640}, '{640, 639, 641}, '{641, 639, 640}, '{640, 641, 639}};
    wait_sent(20000);
    first_stripe = framer.stripes + 1;
    recorded_headers.delete();
    record_headers = 1;
    push_config(24, 8, 0, 1'b1);
    for (int s = 0; s < 4; s++) begin
      fallback_en = (s % 2 == 0);
      for (int t = 0; t < 3; t++) begin
        edge_find(sizes[s][t]);
        edge_keep(fallback_en);
      end
      push_edge_row((s == 3) ? -1 : (s == 1) ? 7 : 3, 24, (s + 1) % 4, !fallback_en);
    end
    wait_sent(20000);
    record_headers = 0;
    check_edge_headers(label);
    for (int s = first_stripe + 1; s < first_stripe + 4; s++) begin
      if (!boundary_tiles.exists(s)) begin
        fail($sformatf("%s: stripe %0d did not start", label, s));
        continue;
      end
      $display("BENCH %s: fallback %0d to %0d with %0d tiles of the stripe before not yet read", label,
               (s - first_stripe) % 2 == 1, (s - first_stripe) % 2 == 0, boundary_tiles[s]);
      if (boundary_tiles[s] == 0)
        fail($sformatf("%s: no tile in flight at the change of fallback", label));
    end
  endtask

  // Single tiles of 639, 640 and 641 bits, each as its own stripe with fallback disabled and then enabled, then
  // the changes of fallback between stripes.
  task automatic run_raw_edge();
    int missing;
    plain_start();
    record_headers = 1;
    for (int t = 0; t < 3; t++) begin
      push_config(8, 8, t, 1'b0);
      edge_find(639 + t);
      edge_keep(1'b0);
      push_edge_row(7, 8, t, 1'b1);
      edge_keep(1'b1);
      push_edge_row(-1, 0, 0, 1'b0);
    end
    wait_sent(20000);
    record_headers = 0;
    check_edge_headers("raw_edge");

    edge_fallback_changes("raw_edge");
    missing = 0;
    for (int size = 639; size <= 641; size++) begin
      $display("BENCH raw_edge: %0d bits: %0d tiles with fallback disabled, %0d enabled", size,
               edge_checked[size - 639][0], edge_checked[size - 639][1]);
      if (edge_checked[size - 639][0] < 3 || edge_checked[size - 639][1] < 3)
        missing++;
    end
    if (missing > 0)
      fail("some size lacks a tile with fallback disabled or enabled, alone and beside a change");
  endtask

  task automatic run_orders();
    plain_start();
    push_config(128, 16, 0, 1'b1);
    push_stripe(128, 16, MIX_SWING);
    push_config(64, 24, 3, 1'b0);
    push_stripe(64, 24, MIX_SWING);
    push_stripe(64, 8, MIX_SWING);
    wait_sent(40000);
    $display("BENCH orders: %0d band orders changed over %0d tiles, %0d tiles with no change", order_changes,
             packets_checked, tiles_without_order_change);
    if (tiles_without_order_change > 0)
      fail("some tiles kept every band's order");
  endtask

  task automatic run_gaps();
    plain_start();
    gap_mode = 1;
    push_config(32, 16, 1, 1'b1);
    push_stripe(32, 16, MIX_NATURAL);
    push_config(128, 16, 2, 1'b0);
    push_stripe(128, 16, MIX_NATURAL);
    push_config(8, 32, 0, 1'b1);
    push_stripe(8, 32, MIX_NATURAL);
    push_config(96, 8, 3, 1'b1);
    push_stripe(96, 8, MIX_NOISE);
    wait_sent(60000);
  endtask

  task automatic run_backpressure();
    plain_start();
    timed = 0;

    // random tready
    tready_mode = 1;
    push_config(64, 16, 1, 1'b1);
    push_stripe(64, 16, MIX_NATURAL);
    wait_sent(40000);

    // a long stall fills the staging buffer until admission stops and pix_ready falls
    tready_mode = 3;
    tready_forced = 0;
    push_config(128, 64, 2, 1'b1);
    push_stripe(128, 64, MIX_NOISE);
    stall_cycles = 0;
    count_stall = 1;
    #4000;
    count_stall = 0;
    $display("BENCH backpressure: pix_ready low %0d cycles while tready was low", stall_cycles);
    if (stall_cycles < 100)
      fail("a stalled m_axis did not reach pix_ready");

    // random stalls, with the larger credit of fallback disabled
    tready_mode = 2;
    push_config(128, 16, 3, 1'b0);
    push_stripe(128, 16, MIX_WORST);
    push_config(32, 16, 0, 1'b1);
    push_stripe(32, 16, MIX_NATURAL);
    wait_offered(100000);
    tready_mode = 1;
    wait_sent(100000);
  endtask

  // One tile pair per step, reset at a later phase of its transfer in each step.
  task automatic sweep_resets(int pins, int steps);
    longint start;
    expected_packet first;
    for (int step = 0; step < steps; step++) begin
      push_config(16, 8, step % 4, step % 3 != 0);
      push_stripe(16, 8, (step % 2) ? MIX_NOISE : MIX_NATURAL);
      wait_offered(2000);
      if (expected_queue.size() == 0) begin
        fail("sweep stripe gave no tile");
        return;
      end
      first = expected_queue[0];

      // 937 ps steps walk the reset across every phase of both clocks
      start = first.c0_ps + 22 * core_period_ps + step * 937;
      hold_for_reset = 1;
      push_beat(2'd0, 40'h0, 1'b1, 1'b0);
      push_beat(2'd0, 40'h0, 1'b0, 1'b1);
      hold_for_reset = 0;
      pulse_reset(pins, start, reset_length_ps + (step % 7) * 113);
      wait_sent(2000);
    end
  endtask

  task automatic run_reset_core();
    random_start(BOTH_PINS);

    // packet open on m_axis, completed with padding
    push_config(32, 16, 2, 1'b1);
    push_stripe(32, 16, MIX_NOISE);
    wait (headers_taken > 0);
    tready_mode = 3;
    tready_forced = 0;
    #3;
    fork
      pulse_reset(CORE_PIN, now_ps() + 100, reset_length_ps);
      begin
        #10;
        tready_forced = 1;
      end
    join
    wait_sent(4000);
    if (packets_closed_by_reset == 0 || padding_beats == 0)
      fail("the core reset did not meet an open packet");

    // configuration back to its reset values, pix_first offered as the reset ends
    push_config(32, 16, 1, 1'b0);
    push_stripe(32, 16, MIX_NATURAL);
    wait_offered(4000);
    hold_for_reset = 1;
    stripe_count++;
    push_lines(512, 0, 8, MIX_NATURAL, 1'b1, 1'b1);
    hold_for_reset = 0;
    pulse_reset(CORE_PIN, now_ps() + 300, reset_length_ps);
    wait_sent(10000);

    // empty crossing FIFO with tready high
    tready_mode = 0;
    pulse_reset(CORE_PIN, now_ps() + 500, reset_length_ps);
    repeat (60) @(posedge clk_fabric);

    sweep_resets(CORE_PIN, 44);
  endtask

  task automatic run_reset_fabric();
    random_start(FABRIC_PIN);

    // configuration kept, samples discarded up to pix_first
    push_config(16, 16, 3, 1'b0);
    push_stripe(16, 16, MIX_NOISE);
    wait (headers_taken > 1);
    #2;
    hold_for_reset = 1;
    push_lines(16, 4, 8, MIX_NATURAL, 1'b0, 1'b0);
    push_stripe(16, 16, MIX_NOISE);
    hold_for_reset = 0;
    pulse_reset(FABRIC_PIN, now_ps(), reset_length_ps);
    wait_sent(10000);

    // pix_first offered as the reset ends, in the middle of a stripe
    push_stripe(16, 32, MIX_NATURAL);
    wait (offer_queue.size() < 40);
    hold_for_reset = 1;
    push_stripe(16, 16, MIX_NATURAL);
    hold_for_reset = 0;
    pulse_reset(FABRIC_PIN, now_ps(), reset_length_ps);
    wait_sent(10000);

    sweep_resets(FABRIC_PIN, 44);
  endtask

  task automatic run_reset_both();
    random_start(BOTH_PINS);

    // both pins in mid-traffic
    push_config(32, 16, 2, 1'b0);
    push_stripe(32, 16, MIX_NOISE);
    wait (headers_taken > 1);
    #1;
    hold_for_reset = 1;
    stripe_count++;
    push_lines(512, 0, 8, MIX_NATURAL, 1'b1, 1'b1);
    hold_for_reset = 0;
    pulse_reset(BOTH_PINS, now_ps(), reset_length_ps);
    wait_sent(10000);

    sweep_resets(BOTH_PINS, 44);
  endtask

  // CORE RESET WITH M_AXIS STALLED
  // Each case holds tready low from a given beat of a raw tile's packet on, across a core reset of the shortest
  // length, and raises it ten clk_fabric edges after the pin rises. Case n stalls once n beats are taken, so case 0
  // stalls with the header presented. The output is a single register slice and tready stays low until the fabric
  // side has seen the reset, so only the presented beat carries data and every later beat must be padding.
  task automatic run_reset_stall();
    expected_packet stalled;
    int padding_before;
    int closed_before;
    int checked_before;
    int beats_at_fall;
    plain_start();
    tready_mode = 3;
    for (int stall_beat = 0; stall_beat < 5; stall_beat++) begin
      tready_forced = (stall_beat > 0);
      push_config(8, 8, 1, 1'b1);
      push_stripe(8, 8, MIX_NOISE);
      wait_offered(2000);
      if (expected_queue.size() != 1) begin
        fail($sformatf("reset_stall: %0d tiles for one band", expected_queue.size()));
        return;
      end
      stalled = expected_queue[0];
      if (!stalled.packet.raw || stalled.packet.beats != 6)
        fail($sformatf("reset_stall: the noise tile is not raw (size %0d, %0d beats)", stalled.packet.size,
                       stalled.packet.beats));

      // stall at the chosen beat
      if (stall_beat == 0)
        wait (m_axis_tvalid === 1'b1);
      else begin
        wait (open && open_index == stall_beat);
        tready_forced = 0;
      end
      repeat (10)
        @(posedge clk_fabric);

      // next tile waits on the pins through the reset
      hold_for_reset = 1;
      push_config(8, 8, 2, 1'b1);
      push_stripe(8, 8, MIX_NATURAL);
      hold_for_reset = 0;
      padding_before = padding_beats;
      closed_before = packets_closed_by_reset;
      checked_before = packets_checked;
      fork
        pulse_reset(CORE_PIN, now_ps() + 100, reset_length_ps);
        begin
          wait (!rst_core_n);
          beats_at_fall = open ? open_index : 0;
          if (!held_valid || beats_at_fall != stall_beat)
            fail($sformatf("reset_stall: %0d beats taken and a beat %0s as rst_core_n fell, %0d taken expected",
                           beats_at_fall, held_valid ? "presented" : "not presented", stall_beat));
          wait (rst_core_n);
          repeat (10)
            @(posedge clk_fabric);
          tready_forced = 1;
        end
      join
      wait_sent(4000);

      // closed by padding, then the new tile's packet
      $display("BENCH reset_stall: tready low after %0d beats taken, %0d padding beats", stall_beat,
               padding_beats - padding_before);
      if (packets_closed_by_reset != closed_before + 1)
        fail($sformatf("reset_stall: %0d packets closed by the reset, 1 expected",
                       packets_closed_by_reset - closed_before));
      if (padding_beats - padding_before != stalled.packet.beats - 1 - stall_beat)
        fail($sformatf("reset_stall: %0d padding beats after the presented beat %0d, %0d expected",
                       padding_beats - padding_before, stall_beat, stalled.packet.beats - 1 - stall_beat));
      if (packets_checked != checked_before + 1)
        fail($sformatf("reset_stall: %0d packets after the reset, 1 expected", packets_checked - checked_before));
    end
  endtask

  // TILE SPACING
  // Pairs of one-band tiles 8 wide whose bands end 16 to 99 clk_core edges apart, each pair after 200 idle cycles.
  // The spacing moves the second tile's slot write (its c10) across the first tile's coder stream.
  function automatic void push_band_after(int idle_cycles, int mix);
    int first;
    first = offer_queue.size();
    push_stripe(8, 8, mix);
    offer_queue[first].gap = idle_cycles;
  endfunction

  task automatic run_tile_spacing();
    int seen[100];
    int spacing;
    int missing;
    foreach (seen[s])
      seen[s] = 0;
    plain_start();
    expect_ready_high = 1;
    push_config(8, 8, 3, 1'b1);
    for (int target = 16; target < 100; target++) begin
      push_band_after(200, MIX_NATURAL);
      push_band_after(target - 16, MIX_NATURAL);
      wait_offered(2000);
      spacing = int'(band_edges[band_edges.size() - 1] - band_edges[band_edges.size() - 2]);
      if (spacing != target)
        fail($sformatf("tile_spacing: bands %0d edges apart, %0d intended", spacing, target));
      if (spacing >= 0 && spacing < 100)
        seen[spacing]++;
    end
    wait_sent(4000);
    missing = 0;
    for (int s = 16; s < 100; s++)
      if (seen[s] == 0)
        missing++;
    $display("BENCH tile_spacing: %0d of 84 spacings from 16 to 99 edges met", 84 - missing);
    if (missing > 0)
      fail("tile_spacing: some spacing was not met");
  endtask

`ifdef RANDOM_STATE
  // RANDOM-STATE RESETS
  // Each step resets at the shortest length in mid-traffic, with the reset domain's registers drawn at random as
  // the pin falls. The first beat after the reset waits on the pins as pix_ready rises.
  int random_steps = 24;

  task automatic run_random_core();
    int headers_before;
    random_start(BOTH_PINS);
    deposit_on = 1;
    timed = 0;
    tready_mode = 1;
    for (int step = 0; step < random_steps; step++) begin
      push_config(32, 16, step % 4, step % 3 != 0);
      push_stripe(32, 16, (step % 2) ? MIX_NOISE : MIX_NATURAL);
      headers_before = headers_taken;
      wait (headers_taken > headers_before + step % 3);

      // even steps open a stripe with the reset configuration, odd ones send a configuration first
      hold_for_reset = 1;
      if (step % 2 == 0) begin
        stripe_count++;
        push_lines(512, 0, 8, MIX_NATURAL, 1'b1, 1'b1);
      end else begin
        push_config(16, 8, 3, 1'b0);
        push_stripe(16, 8, MIX_NATURAL);
      end
      hold_for_reset = 0;
      pulse_reset(CORE_PIN, now_ps() + random_below(4000), reset_length_ps);
      await_access = 1;
      wait_sent(20000);
    end
    if (packets_closed_by_reset == 0 || padding_beats == 0)
      fail("no core reset met an open packet");
  endtask

  // The configuration is sent once and must survive every step. tready is held high from the fall until the
  // fabric domain has been out of reset for a few cycles, so that a beat could be taken in its first cycle.
  task automatic run_random_fabric();
    random_start(BOTH_PINS);
    deposit_on = 1;
    timed = 0;
    push_config(32, 64, 2, 1'b1);
    for (int step = 0; step < random_steps; step++) begin
      tready_mode = 1;
      stripe_count++;
      push_lines(32, 0, 64, (step % 3 == 0) ? MIX_NOISE : MIX_NATURAL, 1'b1, 1'b0);
      repeat (100 + random_below(400))
        @(posedge clk_core);

      hold_for_reset = 1;
      push_stripe(32, 16, MIX_NATURAL);
      hold_for_reset = 0;
      fork
        begin
          pulse_reset(FABRIC_PIN, now_ps() + random_below(4000), reset_length_ps);
          await_access = 1;
        end
        begin
          wait (!rst_fabric_n);
          tready_forced = 1;
          tready_mode = 3;
        end
      join
      repeat (8)
        @(posedge clk_fabric);
      tready_mode = 1;
      wait_sent(20000);
    end
  endtask

  task automatic run_random_both();
    int headers_before;
    random_start(BOTH_PINS);
    deposit_on = 1;
    timed = 0;
    tready_mode = 1;
    for (int step = 0; step < random_steps; step++) begin
      push_config(32, 16, step % 4, step % 2 == 0);
      push_stripe(32, 16, (step % 3 == 0) ? MIX_NATURAL : MIX_NOISE);
      headers_before = headers_taken;
      wait (headers_taken > headers_before + step % 3);
      hold_for_reset = 1;
      stripe_count++;
      push_lines(512, 0, 8, MIX_NATURAL, 1'b1, 1'b1);
      hold_for_reset = 0;
      pulse_reset(BOTH_PINS, now_ps() + random_below(4000), reset_length_ps);
      await_access = 1;
      wait_sent(20000);
    end
  endtask
`endif

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
    if (random_state == 0)
      random_state = 1;
    foreach (worst_sample[i])
      worst_sample[i] = '0;
    $readmemh("tests/cases/worst_tiles.hex", worst_sample);
    if (worst_sample[0] == 0 && worst_sample[255] == 0)
      fail("tests/cases/worst_tiles.hex was not read");
    framer = new();
    coder = new();
    decoder = new();
    edge_coder = new();
    $display("BENCH test %s, seed %0d, clk_core %0d ps, clk_fabric %0d ps", test_name, seed, core_period_ps,
             fabric_period_ps);

    case (test_name)
      "workload": run_workload();
      "widths": run_widths();
      "narrowing": run_narrowing();
      "config": run_config();
      "fallback": run_fallback();
      "raw_edge": run_raw_edge();
      "orders": run_orders();
      "gaps": begin
        run_gaps();
        gap_mode = 0;
        run_tile_spacing();
      end
      "backpressure": run_backpressure();
      "reset_core": begin
        run_reset_core();
        wait_sent(20000);
        run_reset_stall();
      end
      "reset_fabric": run_reset_fabric();
      "reset_both": run_reset_both();
      "reset_stall": run_reset_stall();
      "tile_spacing": run_tile_spacing();
`ifdef RANDOM_STATE
      "random_core": run_random_core();
      "random_fabric": run_random_fabric();
      "random_both": run_random_both();
`endif
      default: fail({"unknown test ", test_name});
    endcase

    // nothing more may leave
    wait_sent(20000);
    repeat (100) @(posedge clk_fabric);
    finish_run();
  end

  task automatic finish_run();
    $display("BENCH %0d beats taken, %0d packets checked (%0d raw, %0d coded), %0d closed by a core reset",
             beats_taken, packets_checked, raw_packets, coded_packets, packets_closed_by_reset);
    if (late_headers > 0)
      $display("BENCH %0d headers were loaded after rst_core_n fell, the latest %0d ps after it", late_headers,
               latest_header_ps);
    if (timed_headers > 0)
      $display("BENCH worst latency %0.2f cycles over %0d tiles", worst_latency, timed_headers);
    if (packets_checked == 0)
      fail("no packet was checked");
`ifdef RANDOM_STATE
    if (deposit_on) begin
      $display("BENCH %0d resets from random register values, %0d variables drawn, %0d with a packet on m_axis",
               deposits, deposit_count, deposits_mid_packet);
      $display("BENCH %0d resets with a beat offered, %0d with a beat taken in the first cycle of pix_ready",
               deposits_mid_stripe, first_cycle_accesses);
      if (deposits != random_steps)
        fail($sformatf("%0d resets drew random values, %0d expected", deposits, random_steps));
      if (first_cycle_accesses != random_steps)
        fail("a reset was not followed by a beat offered as pix_ready rose");
      if (deposits_mid_packet == 0)
        fail("no reset met a packet on m_axis");
      if (test_name == "random_fabric" && deposits_mid_stripe == 0)
        fail("no fabric reset met a beat offered on the pixel port");
    end
`endif
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL with %0d errors", errors);
      $error("bench failed");
    end
    $finish;
  endtask

  // WATCHDOG
  initial begin
    #(real'(watchdog_ns));
    fail("watchdog expired");
    finish_run();
  end

endmodule
