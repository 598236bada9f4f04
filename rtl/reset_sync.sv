// Reset synchronizer with asynchronous assertion and release on the third clock edge.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic [2:0] stages;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n)
      stages <= '0;
    else
      stages <= {stages[1:0], 1'b1};
  end

  // Scan mode hands the pin straight through, so that test can control every reset. Written as an OR rather than
  // a multiplexer so that synthesis adds no consensus term from the pin, which would reach every reset register
  // past the stages in functional mode. The stages are 0 whenever the pin is low, so both forms agree.
  assign rst_out_n = stages[2] || (scan_mode && rst_in_n);

endmodule
