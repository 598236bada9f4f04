// Four-state check that the control outputs are known after both resets, from an unknown start.
`timescale 1ns/1ps

module reset_check_tb;

  localparam real CORE_PERIOD_NS   = 0.909;
  localparam real FABRIC_PERIOD_NS = 1.25;
  localparam real RESET_NS         = 25.0;   // the interface note's minimum length
  localparam int  LEAVE_EDGES      = 3;      // a domain leaves reset on this edge after its pin rises
  localparam int  REPORT_LIMIT     = 10;
  localparam int  WIDTH_CODE       = 0;      // W = 8
  localparam int  HEIGHT_CODE      = 0;      // H = 8

  // PORTS
  logic         clk_core   = 1'b0;
  logic         clk_fabric = 1'b0;
  logic         rst_core_n   = 1'b1;
  logic         rst_fabric_n = 1'b1;
  logic         pix_valid = 1'b0;
  logic         pix_ready;
  logic [39:0]  pix_data  = '0;
  logic [1:0]   pix_type  = '0;
  logic         pix_first = 1'b0;
  logic         pix_last  = 1'b0;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tlast;
  logic         scan_en   = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in   = '0;
  logic [7:0]   scan_out;

  fbc dut (.*);

  // CLOCKS
  int  seed;
  real fabric_phase_ns;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    fabric_phase_ns = ($urandom % 1000) * FABRIC_PERIOD_NS / 1000.0;
    forever #(CORE_PERIOD_NS / 2) clk_core = !clk_core;
  end

  initial begin
    #(fabric_phase_ns + 0.001);
    forever #(FABRIC_PERIOD_NS / 2) clk_fabric = !clk_fabric;
  end

  // RESET STATE
  // Each domain counts its own edges after its pin rises, so that the window in reset is known at every sample.
  bit  asserted;
  bit  released;
  int  core_edges_after;
  int  fabric_edges_after;
  bit  core_in_reset;
  bit  fabric_in_reset;

  always @(posedge clk_core)
    if (released)
      core_edges_after++;

  always @(posedge clk_fabric)
    if (released)
      fabric_edges_after++;

  assign core_in_reset   = asserted && core_edges_after < LEAVE_EDGES;
  assign fabric_in_reset = asserted && fabric_edges_after < LEAVE_EDGES;

  // CHECKS
  // Outputs are sampled mid-cycle, away from the edges that change them. m_axis_tdata is data, not control, so it is
  // judged only on a presented beat, whose bits the packet format fixes. scan_out is gated by scan_en in the layout,
  // so in functional mode it must be 0 from the reset on, in the RTL and on a routed netlist alike.
  typedef enum int {PIX_READY, TVALID, TLAST, TDATA, SCAN_OUT} output_index;
  localparam string OUTPUT_NAME [5] = '{"pix_ready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tdata", "scan_out"};
  localparam bit    JUDGED [5]      = '{1, 1, 1, 1, 1};

  int unknown [5];
  int unknown_samples;
  int reset_faults;
  int samples;
  int reported;

  function automatic void report(input string text);
    if (reported++ < REPORT_LIMIT)
      $display("RESET %t: %s", $realtime, text);
  endfunction

  function automatic void note_unknown(input output_index index, input string value, input string domain);
    unknown[index]++;
    if (!JUDGED[index])
      return;
    unknown_samples++;
    report($sformatf("%s is %s (%s sample)", OUTPUT_NAME[index], value, domain));
  endfunction

  function automatic void check_known(input string domain);
    if (!asserted)
      return;
    samples++;
    if ($isunknown(pix_ready))
      note_unknown(PIX_READY, $sformatf("%b", pix_ready), domain);
    if ($isunknown(m_axis_tvalid))
      note_unknown(TVALID, $sformatf("%b", m_axis_tvalid), domain);
    if ($isunknown(m_axis_tlast))
      note_unknown(TLAST, $sformatf("%b", m_axis_tlast), domain);
    if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata))
      note_unknown(TDATA, $sformatf("%h", m_axis_tdata), domain);
    if ($isunknown(scan_out))
      note_unknown(SCAN_OUT, $sformatf("%b", scan_out), domain);
    else if (scan_out !== 8'd0) begin
      reset_faults++;
      report($sformatf("scan_out is %b in functional mode (%s sample)", scan_out, domain));
    end
  endfunction

  always @(negedge clk_core) begin
    check_known("clk_core");
    if (core_in_reset && pix_ready !== 1'b0) begin
      reset_faults++;
      report($sformatf("pix_ready is %b while the core domain is in reset", pix_ready));
    end
  end

  always @(negedge clk_fabric) begin
    check_known("clk_fabric");
    if (fabric_in_reset && m_axis_tvalid !== 1'b0) begin
      reset_faults++;
      report($sformatf("m_axis_tvalid is %b while the fabric domain is in reset", m_axis_tvalid));
    end
  end

  // PIXEL SOURCE
  // Beats change just after a clk_core edge. A beat is taken at the edge where pix_ready, sampled mid-cycle, was 1.
  logic ready_sampled;

  always @(negedge clk_core)
    ready_sampled = pix_ready;

  task automatic send(input logic [1:0] kind, input logic [39:0] data, input logic first, input logic last);
    pix_valid = 1'b1;
    pix_type  = kind;
    pix_data  = data;
    pix_first = first;
    pix_last  = last;
    forever begin
      @(posedge clk_core);
      #0.1;
      if (ready_sampled === 1'b1)
        break;
    end
    pix_valid = 1'b0;
    pix_first = 1'b0;
    pix_last  = 1'b0;
  endtask

  // STREAM SINK
  // m_axis_tready is drawn at random each fabric cycle, and beats are counted where it meets m_axis_tvalid.
  int beats;
  int packets;
  logic taken_sampled;

  always @(negedge clk_fabric)
    taken_sampled = m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1;

  always @(posedge clk_fabric) begin
    if (taken_sampled) begin
      beats++;
      if (m_axis_tlast === 1'b1)
        packets++;
    end
    #0.1;
    m_axis_tready = released ? ($urandom % 4 != 0) : 1'b0;
  end

  // SEQUENCE
  initial begin
    static int lines = 8 * (HEIGHT_CODE + 1);
    static int beats_per_line = 2 * (WIDTH_CODE + 1);
    $timeformat(-9, 3, " ns", 10);
    $display("RESET seed %0d, clk_fabric phase %.3f ns, reset %.1f ns", seed, fabric_phase_ns, RESET_NS);

    // Both pins fall together between edges, after the unknown state has run for a few cycles.
    #(5.3);
    rst_core_n   = 1'b0;
    rst_fabric_n = 1'b0;
    asserted     = 1'b1;
    #(RESET_NS);
    rst_core_n   = 1'b1;
    rst_fabric_n = 1'b1;
    released     = 1'b1;

    // One configuration beat and one stripe of a single band, so that a packet leaves the unknown datapath.
    repeat (20) @(posedge clk_core);
    #0.1;
    send(2'd1, 40'((1 << 18) | (HEIGHT_CODE << 6) | WIDTH_CODE), 1'b0, 1'b0);
    for (int line = 0; line < lines; line++)
      for (int beat = 0; beat < beats_per_line; beat++)
        send(2'd0, {$urandom, $urandom}, line == 0 && beat == 0, line == lines - 1 && beat == beats_per_line - 1);

    fork
      wait (packets >= 1);
      repeat (400) @(posedge clk_core);
    join_any
    disable fork;
    repeat (40) @(posedge clk_fabric);

    $display("RESET %0d samples, %0d beats and %0d packets taken, %0d unknown outputs, %0d outputs at a wrong level",
             samples, beats, packets, unknown_samples, reset_faults);
    foreach (unknown[index])
      $display("RESET %s unknown in %0d samples%s", OUTPUT_NAME[index], unknown[index],
               JUDGED[index] ? "" : " (test output, not judged)");
    if (packets < 1)
      $error("RESET CHECK FAIL: no packet left the block after reset");
    else if (unknown_samples != 0 || reset_faults != 0)
      $error("RESET CHECK FAIL: %0d unknown outputs, %0d outputs at a wrong level", unknown_samples, reset_faults);
    else
      $display("RESET CHECK PASS");
    $finish;
  end

  initial begin
    #(20us);
    $fatal(1, "RESET CHECK FAIL: watchdog");
  end

endmodule
