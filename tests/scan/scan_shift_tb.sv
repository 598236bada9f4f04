// Shifts a known pattern through every scan chain of a layout netlist and checks it against the chain list.
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real HALF_PERIOD_NS = 5.0;   // both clocks at 10 ns in shift mode
  localparam int  PROBE_CYCLES   = 16;
  localparam int  REPORT_LIMIT   = 5;    // lines per chain

  // PORTS
  logic         clk_core   = 1'b1;
  logic         clk_fabric = 1'b1;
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
  logic         scan_en   = 1'b1;
  logic         scan_mode = 1'b1;
  logic [7:0]   scan_in   = '0;
  logic [7:0]   scan_out;

  fbc dut (.*);

  always #(HALF_PERIOD_NS) clk_core   = !clk_core;
  always #(HALF_PERIOD_NS) clk_fabric = !clk_fabric;

  // PATTERN
  // Each chain gets a walking one, a walking zero and then bits of its own LFSR.
  int  longest;
  int  cycles;
  bit  pattern [CHAINS][];
  int  out_errors [CHAINS];
  int  probe_errors [CHAINS];
  int  reported [CHAINS];

  function automatic void make_patterns();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
    cycles = 2 * longest + 32;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit [31:0] lfsr = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      pattern[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle < 16)
          pattern[chain][cycle] = cycle == 0;
        else if (cycle < 32)
          pattern[chain][cycle] = cycle != 16;
        else begin
          pattern[chain][cycle] = lfsr[0];
          lfsr = {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
        end
      end
    end
  endfunction

  // CHECKS
  // After shift edge j, scan_out shows the bit that entered LENGTH edges earlier, inverted if the chain inverts.
  function automatic void check_outputs(input int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int   entered = cycle - LENGTH[chain] + 1;
      logic expected;
      if (entered < 0)
        continue;
      expected = pattern[chain][entered] ^ INVERTING[chain];
      if (scan_out[chain] !== expected) begin
        out_errors[chain]++;
        if (reported[chain]++ < REPORT_LIMIT)
          $display("SCAN chain %0d: scan_out is %b after shift %0d, expected %b", chain, scan_out[chain], cycle,
                   expected);
      end
    end
  endfunction

  // Every register inverts, so the register at position p holds the bit of edge j - p inverted p + 1 times.
  function automatic void probe(input int chain, input int position, input logic value, input int cycle);
    logic expected = pattern[chain][cycle - position] ^ ((position + 1) % 2 == 1);
    if (value !== expected) begin
      probe_errors[chain]++;
      if (reported[chain]++ < REPORT_LIMIT)
        $display("SCAN chain %0d position %0d: QN is %b after shift %0d, expected %b", chain, position, value, cycle,
                 expected);
    end
  endfunction

  // SHIFT
  // Inputs change on the falling edge and outputs are read there, half a period after the shifting edge.
  initial begin
    int total;
    make_patterns();
    $display("SCAN %0d chains, %0d registers listed, longest %0d, %0d shift cycles", CHAINS, LISTED, longest, cycles);

    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clk_core);
      if (cycle > 0) begin
        check_outputs(cycle - 1);
        if (cycle - 1 >= longest - 1 && cycle - 1 < longest - 1 + PROBE_CYCLES)
          probe_registers(cycle - 1);
      end
      if (cycle < cycles)
        for (int chain = 0; chain < CHAINS; chain++)
          scan_in[chain] = pattern[chain][cycle];
    end

    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d: length %0d, %0d scan_out mismatches, %0d register mismatches", chain, LENGTH[chain],
               out_errors[chain], probe_errors[chain]);
      total += out_errors[chain] + probe_errors[chain];
    end
    if (total != 0)
      $error("SCAN SHIFT FAIL: %0d mismatches", total);
    else
      $display("SCAN SHIFT PASS");
    $finish;
  end

  initial begin
    #(1ms);
    $fatal(1, "SCAN SHIFT FAIL: watchdog");
  end

endmodule
