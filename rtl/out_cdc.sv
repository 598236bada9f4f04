// Asynchronous FIFO of eight 129-bit words from clk_core to clk_fabric with Gray-coded pointers.
module out_cdc (
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         write_en,
  input  logic [127:0] write_word,
  input  logic         write_last,
  output logic [3:0]   write_level,
  input  logic         clk_fabric,
  input  logic         fabric_rst_n,
  input  logic         core_reset_seen,
  output logic         read_valid,
  output logic [127:0] read_word,
  output logic         read_last,
  input  logic         read_take
);

  function automatic logic [3:0] to_gray(input logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int index = 2; index >= 0; index--)
      binary[index] = binary[index + 1] ^ gray[index];
    return binary;
  endfunction

  // WRITE SIDE
  // The write pointer has no asynchronous reset. It is cleared on a clk_core edge while the core domain is in
  // reset and the read side is seen to be held, so the read side never takes a pointer that jumps to zero.

  logic [3:0]   write_pointer;
  logic [3:0]   write_gray;
  logic [3:0]   read_gray;
  logic [3:0]   read_gray_synced;
  logic         read_hold;
  logic         read_hold_seen;
  logic [127:0] memory_word [8];
  logic         memory_last [8];
  logic [7:0]   entry_clk;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n && read_hold_seen) begin
      write_pointer <= 4'd0;
      write_gray    <= 4'd0;
    end else if (write_en) begin
      write_pointer <= write_pointer + 4'd1;
      write_gray    <= to_gray(write_pointer + 4'd1);
    end
  end

  for (genvar entry = 0; entry < 8; entry++) begin : mem
    logic [127:0] word;
    logic         last;

    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (write_en && write_pointer[2:0] == 3'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      word <= write_word;
      last <= write_last;
    end

    assign memory_word[entry] = word;
    assign memory_last[entry] = last;
  end

  sync_cell #(.WIDTH(4)) u_sync_read_pointer (
    .clk (clk_core),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  sync_cell #(.WIDTH(1)) u_sync_read_hold (
    .clk (clk_core),
    .d   (read_hold),
    .q   (read_hold_seen)
  );

  // The level is registered for timing. It counts this cycle's write at once and sees reads a cycle late, so it
  // never shows less than the FIFO holds.
  always_ff @(posedge clk_core) begin
    write_level <= write_pointer + 4'(write_en) - from_gray(read_gray_synced);
  end

  // READ SIDE
  // The read side is held while its own domain is in reset or while it sees the core pin in reset. It reads
  // nothing then, and clears its pointer on a clk_fabric edge.

  logic [3:0] read_pointer;
  logic [3:0] write_gray_synced;

  always_ff @(posedge clk_fabric or negedge fabric_rst_n) begin
    if (!fabric_rst_n)
      read_hold <= 1'b1;
    else
      read_hold <= core_reset_seen;
  end

  always_ff @(posedge clk_fabric) begin
    if (read_hold) begin
      read_pointer <= 4'd0;
      read_gray    <= 4'd0;
    end else if (read_take) begin
      read_pointer <= read_pointer + 4'd1;
      read_gray    <= to_gray(read_pointer + 4'd1);
    end
  end

  sync_cell #(.WIDTH(4)) u_sync_write_pointer (
    .clk (clk_fabric),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  assign read_valid = !read_hold && read_gray != write_gray_synced;
  assign read_word  = memory_word[read_pointer[2:0]];
  assign read_last  = memory_last[read_pointer[2:0]];

  // CHECKS
  // A check fails only on a known 0, since registers are unknown before the first reset in four-state simulation.

  no_overrun: assert property (@(posedge clk_core) disable iff (!core_rst_n)
    (!(write_en && !read_hold_seen) || write_level < 4'd8) !== 1'b0);

  no_underrun: assert property (@(posedge clk_fabric) disable iff (!fabric_rst_n)
    (!read_take || read_valid) !== 1'b0);

endmodule
