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

  // Scan mode hands the pin straight through, so that test can control every reset.
  assign rst_out_n = scan_mode ? rst_in_n : stages[2];

endmodule
