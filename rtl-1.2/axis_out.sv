// Register slice onto m_axis that closes an open packet with padding beats after a core reset.
module axis_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_reset_seen,
  input  logic         read_valid,
  input  logic [127:0] read_word,
  input  logic         read_last,
  output logic         read_take,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tlast
);

  logic       slot_free;
  logic       pad;
  logic       packet_open;   // header loaded, last beat not yet loaded
  logic [3:0] beats_left;    // payload beats not yet loaded

  assign slot_free = !m_axis_tvalid || m_axis_tready;
  assign read_take = slot_free && read_valid && !core_reset_seen;
  assign pad       = slot_free && core_reset_seen && packet_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
      packet_open   <= 1'b0;
      beats_left    <= 4'd0;
    end else if (read_take) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tlast  <= read_last;
      if (!packet_open) begin
        packet_open <= 1'b1;
        beats_left  <= 4'((12'(read_word[10:0]) + 12'd127) >> 7);
      end else begin
        packet_open <= !read_last;
        beats_left  <= beats_left - 4'd1;
      end
    end else if (pad) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tlast  <= beats_left == 4'd1;
      packet_open   <= beats_left != 4'd1;
      beats_left    <= beats_left - 4'd1;
    end else if (slot_free) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_take)
      m_axis_tdata <= read_word;
    else if (pad)
      m_axis_tdata <= 128'd0;
  end

  // CHECKS
  // A check fails only on a known 0, since registers are unknown before the first reset in four-state simulation.

  header_not_last: assert property (@(posedge clk) disable iff (!rst_n)
    (!(read_take && !packet_open) || !read_last) !== 1'b0);

  last_on_count: assert property (@(posedge clk) disable iff (!rst_n)
    (!(read_take && packet_open) || read_last == (beats_left == 4'd1)) !== 1'b0);

endmodule
